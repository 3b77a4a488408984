read_db $::env(BAD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

if {[$block getName] eq "hme_slice"} {
  # a slice half as wide again as it is high
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 3 * [$die dx] / 2}] [$die yMax]]
} else {
  # a top whose spine has lost its logic, so that every arm carries only wires
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        # the routed top holds its tree and repair cells as do-not-touch
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
write_db $::env(BAD_OUT)
