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
}

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/9_place.odb
write_def $out_dir/9_place.def
