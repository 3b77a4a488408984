source flow/load.tcl
read_db $out_dir/8_repair.odb

# repair cells into fences
# A cell that repair added joins the fence that most of its neighbours are
# in, since legalising would otherwise push it out of the fence that it
# serves.
set block [ord::get_db_block]
if {[llength [$block getRegions]]} {
  set joined 1
  while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set count {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fence_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict incr count $group
          }
        }
      }
      if {[dict size $count]} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
        $best addInst $inst
        incr joined
      }
    }
    puts "fences: $joined repair cells joined"
  }

  # Repair places buffers along the wire, often over a slice and beyond the
  # legaliser's reach, so each fenced cell is first moved into its fence.
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[$inst isFixed]} {
          continue
        }
        set cell [$inst getBBox]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$cell getDX])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$cell getDY])}]
        $inst setLocation $x $y
      }
    }
  }
}

# The channel between the line buffers fills first, and its overflow has to
# travel the length of a buffer pair to the arm above, so the top legalises
# with a wider reach.
if {[llength [$block getRegions]]} {
  detailed_placement -max_displacement {2000 400}
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose

write_db $out_dir/9_place.odb
write_def $out_dir/9_place.def
