source flow/load.tcl
read_db $out_dir/12_route.odb

# net names
# insert_buffer can give a buffer and its net the same name (r31: 467 of
# the tree's balancing nets), and a parasitics file then names a node of
# that net like a pin of the cell, so STA drops the net's parasitics.
set cell_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set cell_names [$inst getName] 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $cell_names [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their cells"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $wire_rc_file
# a clock net that the edits make or change is estimated on the tree's layer,
# as the tree stage builds it (the platform's clock wire is 2.7 times as
# resistive as M5)
if {[info exists clock_layer]} {
  set_wire_rc -clock -layer $clock_layer
}
file mkdir $out_dir/reports

# parasitics of the routed wires
# Slew is judged at both corners, since a long wire can pass the limit at FF
# alone. In such a session the top's divided clocks get the slow latency at
# FF too, which only makes setup here pessimistic, and hold is judged one
# corner a session after the stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/reports/13_eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/reports/13_eco_routed.spef
}

# The SDC's case analysis stays until it is unset, so a mode read after
# another starts from none.
proc read_mode {mode} {
  foreach port {test_mode scan_en mbist_en} {
    catch {unset_case_analysis [get_ports $port]}
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc constraints/$::design.sdc
  set_propagated_clock [all_clocks]
}

proc overloaded_drivers {slew_limit} {
  set_max_transition $slew_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $drivers]
}

# the next larger drive of the same function and flavour
proc larger_cell {master} {
  global dont_use
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $master -> function flavour]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  foreach cell [get_lib_cells */${function}x*_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${function}x\[0-9p\]+f?_$flavour\$" $name]} {
      continue
    }
    set usable 1
    foreach pattern $dont_use {
      if {[string match $pattern $name] && ![string match SDFH* $name]} {
        set usable 0
      }
    }
    set cell_area [get_property $cell area]
    if {$usable && $cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

# new guides only for the nets that the edits make or change
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

set instances_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}
set resized {}

# port paths pulled to their ports
# In r35 the query router's count and ready registers sat at the crossing,
# about 310 um from cand_ready on the west edge, and the cand_fire gate that
# they share with the merge's read-pointer copies sat beside them, so the
# copies, 55 um from the port, took the signal over a 300 um round trip
# (-161.5 ps at SS); ready_q's own path to qry_ready runs back to the same
# edge, so a later clock could not serve it. The registers whose input path
# from a port of eco_port_pull_ports fails setup by more than
# eco_port_pull_slack ps here, and which lie more than
# eco_port_pull_distance um from that port, move toward their ports' centre
# with the cells that feed only them, scaled about that centre so that
# theirs comes within eco_port_pull_target um of it, and each takes its
# clock from the nearest register whose clock comes through the same gates
# within eco_port_pull_clock ps. Then the cells on the failing paths from
# those ports are straightened between their ends; the setup repair below
# buffers the new wires.
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}
# the gates and inverters between a clock pin and the root, root first
proc clock_gating {pin} {
  set chain {}
  set net [get_nets -quiet -of_objects $pin]
  while {[llength $net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set chain [linsert $chain 0 [get_full_name $cell]]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {![llength $inputs]} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
  return $chain
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc combinational {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"
      || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  set cell [get_cells -quiet [$inst getName]]
  if {![llength $cell]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]] == 0}]
}
# the parasitics read from the routed wires stay with a net until it is
# estimated again, so the nets of a moved cell are
proc estimate_moved {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}
# A point inside a hardened block or a memory, with eco_port_pull_halo um
# round it, goes to the nearest point outside: on r35's layout the straight
# line from the west edge's ports to the query router crosses the south-west
# slice, and the legalizer then put the cells so placed up to 45 um away on
# the arm's edge, which left 10 nets over the slew limit in run r36.
proc outside_blocks {x y} {
  global eco_port_pull_halo
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {$eco_port_pull_halo * $units}]
  for {set round 0} {$round < 4} {incr round} {
    set inside 0
    foreach block_inst [[ord::get_db_block] getInsts] {
      if {![[$block_inst getMaster] isBlock]} {
        continue
      }
      set box [$block_inst getBBox]
      set x0 [expr {[$box xMin] - $halo}]
      set x1 [expr {[$box xMax] + $halo}]
      set y0 [expr {[$box yMin] - $halo}]
      set y1 [expr {[$box yMax] + $halo}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      }
    }
    if {!$inside} {
      break
    }
  }
  return [list $x $y]
}
proc move_inst {inst x y} {
  global core_box relocated
  if {[info exists ::eco_port_pull_halo]} {
    lassign [outside_blocks $x $y] x y
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {int(round(min(max($x - $width / 2.0, [$core_box xMin]), [$core_box xMax] - $width)))}]
  set y [expr {int(round(min(max($y - $height / 2.0, [$core_box yMin]), [$core_box yMax] - $height)))}]
  $inst setLocation $x $y
  dict set relocated [$inst getName] 1
}

set relocated {}
set left_nets {}
set pulled_cluster {}
if {[info exists eco_port_pull_distance]} {
  read_mode func
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  sta::worst_slack -max
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend clock_pins [list $inst [get_full_name $pin] [late_arrival $pin]]
    }
  }
  # each register's worst failing path from the ports
  set worst {}
  set pull_ports {}
  foreach port [get_ports -quiet $eco_port_pull_ports] {
    # the cells of each failing path, as database objects, since the moves
    # below leave no path object valid
    set chains {}
    foreach path [find_timing_paths -path_delay max -from $port -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max 0] {
      set chain {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        set name [expr {[llength $cell] ? [sta::sta_to_db_inst $cell] : "port:[get_full_name $pin]"}]
        if {[lindex $chain end] ne $name} {
          lappend chain $name
        }
      }
      lappend chains $chain
      set slack [get_property $path slack]
      set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {$slack >= -$eco_port_pull_slack || ![llength $cell]} {
        continue
      }
      dict set pull_ports [get_full_name $port] 1
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [llength [get_pins -of_objects $cell -filter "is_clock == 1"]] != 1} {
        continue
      }
      if {![dict exists $worst [$inst getName]] || $slack < [lindex [dict get $worst [$inst getName]] 1]} {
        dict set worst [$inst getName] [list $inst $slack [get_full_name $port]]
      }
    }
    set port_paths([get_full_name $port]) $chains
  }
  # the far ones, and the centre of their ports
  set group {}
  set port_x 0.0
  set port_y 0.0
  dict for {name entry} $worst {
    lassign $entry inst slack port
    lassign [bterm_center [$block findBTerm $port]] x0 y0
    lassign [inst_center $inst] x y
    if {abs($x - $x0) + abs($y - $y0) > $eco_port_pull_distance * $units} {
      dict set group $name $inst
      set port_x [expr {$port_x + $x0}]
      set port_y [expr {$port_y + $y0}]
      puts "eco: port register $name: setup [format %.1f $slack] ps from $port,\
        [format %.1f [expr {(abs($x - $x0) + abs($y - $y0)) / $units}]] um from it"
    }
  }
  if {[dict size $group]} {
    set port_x [expr {$port_x / [dict size $group]}]
    set port_y [expr {$port_y / [dict size $group]}]
    # the cells whose every load is in the group or among these cells
    set members $group
    set changed 1
    while {$changed} {
      set changed 0
      foreach {name inst} $members {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
            continue
          }
          foreach driver [$net getITerms] {
            set candidate [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $members [$candidate getName]] || ![combinational $candidate]} {
              continue
            }
            set exclusive 1
            foreach output [$candidate getITerms] {
              set output_net [$output getNet]
              if {![$output isOutputSignal] || $output_net eq "NULL"} {
                continue
              }
              if {[llength [$output_net getBTerms]]} {
                set exclusive 0
              }
              foreach load [$output_net getITerms] {
                if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                  set exclusive 0
                }
              }
            }
            if {$exclusive} {
              dict set members [$candidate getName] $candidate
              set changed 1
            }
          }
        }
      }
    }
    set center_x 0.0
    set center_y 0.0
    foreach {name inst} $group {
      lassign [inst_center $inst] x y
      set center_x [expr {$center_x + $x / [dict size $group]}]
      set center_y [expr {$center_y + $y / [dict size $group]}]
    }
    set distance [expr {abs($center_x - $port_x) + abs($center_y - $port_y)}]
    set fraction [expr {min(1.0, $eco_port_pull_target * $units / $distance)}]
    if {[dict size $members] > $eco_port_pull_cells} {
      puts "eco: [dict size $group] port registers with [expr {[dict size $members] - [dict size $group]}] cells of their\
        own, over $eco_port_pull_cells, left in place"
      set group {}
    } else {
      # towards the ports' centre, scaled about it
      foreach {name inst} $members {
        lassign [inst_center $inst] x y
        move_inst $inst [expr {$port_x + ($x - $port_x) * $fraction}] [expr {$port_y + ($y - $port_y) * $fraction}]
      }
      set pulled_cluster $members
      puts "eco: [dict size $group] port registers and [expr {[dict size $members] - [dict size $group]}] cells of their own\
        moved from [format %.1f [expr {$distance / $units}]] to [format %.1f [expr {$distance * $fraction / $units}]] um\
        of their ports' centre"
    }
    # clock from the nearest register behind the same gates
    set gating {}
    foreach {name inst} $group {
      set pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
      set own_arrival [late_arrival $pin]
      set own_gating [clock_gating $pin]
      lassign [inst_center $inst] x y
      set candidates {}
      foreach entry $clock_pins {
        lassign $entry other other_pin arrival
        if {[dict exists $group [$other getName]] || abs($arrival - $own_arrival) > $eco_port_pull_clock} {
          continue
        }
        lassign [inst_center $other] other_x other_y
        lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other_pin $arrival]
      }
      set chosen ""
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance other_pin arrival
        set net_name [get_full_name [get_nets -of_objects [get_pins $other_pin]]]
        if {![dict exists $gating $net_name]} {
          dict set gating $net_name [clock_gating [get_pins $other_pin]]
        }
        if {[dict get $gating $net_name] eq $own_gating} {
          set chosen $candidate
          break
        }
      }
      if {$chosen eq ""} {
        puts "eco: $name: no register within $eco_port_pull_clock ps behind the same gates, clock left as it was"
        continue
      }
      lassign $chosen distance other_pin arrival
      set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      set net [[sta::sta_to_db_pin [get_pins $other_pin]] getNet]
      lappend left_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      puts "eco: $name clocked from [$net getName] ([format %.1f [expr {$distance / $units}]] um away,\
        [format %.1f $arrival] ps against [format %.1f $own_arrival] ps)"
    }
  }
  # The cells on the failing paths from those ports, as timed before the
  # move, each to the mean of its neighbours on those paths, ten times over:
  # the ports, the registers and the cells off the paths stay where they
  # are, and each path between them is straightened.
  set neighbours {}
  foreach port [dict keys $pull_ports] {
    foreach chain $port_paths($port) {
      foreach previous [lrange $chain 0 end-1] name [lrange $chain 1 end] {
        dict lappend neighbours $name $previous
        dict lappend neighbours $previous $name
      }
    }
  }
  # a port's own input buffer stays at the port
  set path_cells {}
  dict for {inst others} $neighbours {
    if {[string match port:* $inst] || ![combinational $inst]} {
      continue
    }
    set at_port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set at_port 1
      }
    }
    if {!$at_port} {
      dict set path_cells $inst [lsort -unique $others]
    }
  }
  proc neighbour_center {inst} {
    if {[string match port:* $inst]} {
      return [bterm_center [[ord::get_db_block] findBTerm [string range $inst 5 end]]]
    }
    return [inst_center $inst]
  }
  for {set sweep 0} {$sweep < 10} {incr sweep} {
    dict for {inst others} $path_cells {
      set sum_x 0.0
      set sum_y 0.0
      foreach other $others {
        lassign [neighbour_center $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      move_inst $inst [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]
    }
  }
  puts "eco: [dict size $path_cells] cells on failing paths from [join [dict keys $pull_ports]] straightened,\
    [dict size $relocated] cells moved in all"
}

# the moved cells are legalized at once, with every other cell locked, so
# that the repairs below time them where they will stay
if {[dict size $relocated]} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $relocated [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every net now takes an estimate from placement and then the extracted
# wires, and the nets of the moved cells an estimate again, so that a net
# which the edits below make or change is estimated too, where r35's ECO,
# with the extracted wires alone, timed its new clock groups and repair
# buffers with no wire at all (setup -106.4 ps here against -161.5 ps after
# the reroute, and hold and clock slew misses on the new groups). The moves
# above come first, since a cell moved by hand after the estimate leaves the
# estimator's state behind it (EST-0104 in the repair).
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out_dir/reports/13_eco_routed.spef
}
foreach name [dict keys $relocated] {
  estimate_moved [[ord::get_db_block] findInst $name]
}
foreach net $left_nets {
  est::estimate_parasitic_net [get_nets [$net getName]]
}

# The nets between the moved registers' cells and the rest: where a driver
# that stayed keeps loads beside it, the moved loads go behind a buffer at
# the driver, and where a moved driver keeps loads beside it, the loads left
# behind do, so that the move lengthens no other path (a trial on r35's
# routed database without this left the stream input's count_q[1], whose
# scan link ran into a moved register, with 45 fF of wire and -126 ps on 606
# paths into the pixel row).
if {[dict size $pulled_cluster]} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set links 0
  set seen {}
  foreach {name inst} $pulled_cluster {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver ""
      set inside {}
      set outside {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        } elseif {[$other isInputSignal]} {
          if {[dict exists $pulled_cluster [[$other getInst] getName]]} {
            lappend inside $other
          } else {
            lappend outside $other
          }
        }
      }
      # the clock tree's cells are held, and their nets stay as they are
      if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
        continue
      }
      if {[dict exists $pulled_cluster [[$driver getInst] getName]]} {
        lassign [list $outside $inside] far near
      } else {
        lassign [list $inside $outside] far near
      }
      if {![llength $far] || ![llength $near]} {
        continue
      }
      lassign [inst_center [$driver getInst]] x y
      set pins [lmap load $far {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
      insert_buffer -buffer_cell $eco_port_pull_buffer -load_pins $pins -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name eco_pull_link -net_name eco_pull_link_net
      incr links
    }
  }
  puts "eco: $links nets between the moved cells and the rest split behind a buffer at their driver"
}
if {[dict size $relocated]} {
  read_mode func
  puts "eco: func setup [format %.1f [sta::worst_slack -max]] ps after the moves"
}

# clock slew
# Sign-off holds register clock pins to 60 ps at TT. r32 read 91.9 ps at
# seven registers of one tree net of the hash pipeline's issue clock, whose
# loads span 135 um of the vertical arm. A tree net with a register clock pin
# over the target at SS gets its buffer sized up to the root buffer's size,
# and where the wire alone would still pass the target (as below, the root
# sum of squares), the far pins get a tree buffer midway to their center.
if {[info exists eco_clock_slew]} {
  read_mode flow
  set clock_sized 0
  set clock_split 0
  for {set round 0} {$round < 2} {incr round} {
    set nets {}
    foreach pin [all_registers -clock_pins] {
      # the macros' and the slices' clock pins have their own limits
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $eco_clock_slew} {
        set net [get_nets -of_objects $pin]
        dict lappend nets [get_full_name $net] $pin
      }
    }
    if {![dict size $nets]} {
      break
    }
    dict for {name far_loads} $nets {
      set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![string match BUF* $master]} {
        puts "eco: clock net $name has [llength $far_loads] pins over [format %.0f $eco_clock_slew] ps, driven by $master, left as it is"
        continue
      }
      set db_inst [sta::sta_to_db_inst $cell]
      $db_inst setDoNotTouch 0
      if {$master ne $clock_root_buffer} {
        replace_cell $cell $clock_root_buffer
        $db_inst setDoNotTouch 1
        dict set resized [get_full_name $cell] $clock_root_buffer
        incr clock_sized
        continue
      }
      set driver_slew [get_property $driver slew_max]
      set wire_slew 0
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      set load_x 0.0
      set load_y 0.0
      foreach pin $far_loads {
        set slew [get_property $pin slew_max]
        set wire_slew [expr {max($wire_slew, sqrt(max(0.0, $slew * $slew - $driver_slew * $driver_slew)))}]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
        set load_x [expr {$load_x + double($pin_x) / [llength $far_loads]}]
        set load_y [expr {$load_y + double($pin_y) / [llength $far_loads]}]
      }
      if {[info exists eco_clock_split_pins]} {
        # The far pins go in groups of at most eco_clock_split_pins, taken
        # in order along the longer side of their box, each behind a tree
        # buffer at the group's centre. A new net has no extracted wires in
        # this session, so the next round can't judge it.
        set points {}
        foreach pin $far_loads {
          lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
          lappend points [list $pin $pin_x $pin_y]
        }
        set xs [lsort -integer [lmap point $points {lindex $point 1}]]
        set ys [lsort -integer [lmap point $points {lindex $point 2}]]
        set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set groups [expr {int(ceil(double([llength $points]) / $eco_clock_split_pins))}]
        set size [expr {int(ceil(double([llength $points]) / $groups))}]
        for {set first 0} {$first < [llength $points]} {incr first $size} {
          set group [lrange $points $first [expr {$first + $size - 1}]]
          set group_x 0.0
          set group_y 0.0
          foreach point $group {
            set group_x [expr {$group_x + double([lindex $point 1]) / [llength $group]}]
            set group_y [expr {$group_y + double([lindex $point 2]) / [llength $group]}]
          }
          insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [lmap point $group {lindex $point 0}] \
            -location [list [expr {$group_x / $units}] [expr {$group_y / $units}]] \
            -buffer_name eco_clock_split -net_name eco_clock_split_net
          incr clock_split
        }
      } elseif {$wire_slew > $eco_clock_slew} {
        lassign [$db_inst getLocation] x y
        set location [list [expr {($x + $load_x) / 2 / $units}] [expr {($y + $load_y) / 2 / $units}]]
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $far_loads -location $location \
          -buffer_name eco_clock_split -net_name eco_clock_split_net
        incr clock_split
      } else {
        puts "eco: clock net $name keeps [llength $far_loads] pins over [format %.0f $eco_clock_slew] ps"
      }
      $db_inst setDoNotTouch 1
    }
  }
  puts "eco: clock slew: $clock_sized tree buffers sized up, $clock_split split"
}

# slew and load
# A weak driver goes to the L flavour, then to a larger size. Where the wire
# alone would pass the target (the load slew taken as the root sum of
# squares of driver and wire parts), the loads over it get a buffer midway to
# their center instead. Every net is held 30 ps inside the library's 320 ps,
# because the router lays all wires again, and one net near the changes came
# out 25 ps slower than extracted before.
set slew_target 290
set eco_moves 1
if {[info exists eco_resize]} {
  set eco_moves $eco_resize
}
read_mode flow
set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set drivers [overloaded_drivers $slew_target]
  if {$drivers eq {}} {
    break
  }
  foreach name $drivers {
    # a hardened block or a cell with several outputs is left as it is
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $outputs] != 1} {
      puts "eco: $name has [llength $outputs] outputs, left as it is"
      continue
    }
    set output [lindex $outputs 0]
    set driver_slew [get_property $output slew_max]
    set db_inst [sta::sta_to_db_inst [get_cells $name]]
    if {[$db_inst isDoNotTouch]} {
      # the repair stages hold the tree's cells, but slew comes first here
      $db_inst setDoNotTouch 0
      puts "eco: $name, held for the tree, is released for its slew"
    }
    set far_loads {}
    set wire_slew 0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set wire_slew [expr {max($wire_slew, sqrt(max(0.0, $slew * $slew - $driver_slew * $driver_slew)))}]
      if {$slew > $slew_target} {
        lappend far_loads $pin
      }
    }
    if {$wire_slew > $slew_target && $eco_moves} {
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
      set load_x 0.0
      set load_y 0.0
      foreach pin $far_loads {
        # a block's pin can lie 200 um from its origin (r32: a split buffer
        # for a slice's pin went halfway to the slice's corner)
        set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$load getMaster] isBlock]} {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        } else {
          lassign [$load getLocation] pin_x pin_y
        }
        set load_x [expr {$load_x + double($pin_x) / [llength $far_loads]}]
        set load_y [expr {$load_y + double($pin_y) / [llength $far_loads]}]
      }
      set location [list [expr {($x + $load_x) / 2 / $units}] [expr {($y + $load_y) / 2 / $units}]]
      # the tree stage holds clock gates, which refuse a buffer ahead of them
      set held_loads {}
      foreach pin $far_loads {
        set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[$load isDoNotTouch]} {
          $load setDoNotTouch 0
          lappend held_loads $load
        }
      }
      # the net's name differs from the buffer's: both get the same number
      # appended, and r29's written netlist declared a wire and a cell of one
      # name where the tree stage's trunk used one name for both
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $far_loads -location $location \
        -buffer_name eco_split -net_name eco_split_net
      foreach load $held_loads {
        $load setDoNotTouch 1
      }
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    if {[regsub {_R$} $master _L flavour]} {
      replace_cell $name $flavour
      dict set swapped $name $flavour
      continue
    }
    if {!$eco_moves} {
      continue
    }
    set cell [larger_cell $master]
    if {$cell eq ""} {
      puts "eco: no larger cell than $master for $name"
      continue
    }
    replace_cell $name $cell
    dict set resized $name $cell
  }
}
set drivers [overloaded_drivers $slew_target]
if {$drivers ne {}} {
  puts "eco: slew or load still over the target on the nets of [join $drivers]"
}

# setup at SS
# Cells on the failing paths go from the R to the L flavour. A path more
# than 20 ps short is left alone, since a swap recovers less.
set setup_target 2.0
foreach mode {func mbist} {
  read_mode $mode
  for {set round 0} {$round < 20} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -slack_max $setup_target -slack_min -20] 0]
    if {$path eq ""} {
      break
    }
    set points [get_property $path points]
    set start [get_cells -of_objects [get_property [lindex $points 0] pin]]
    set count 0
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[get_property $pin direction] eq "output" && $inst ne $start && [regsub {_R$} $master _L flavour]} {
        replace_cell $inst $flavour
        dict set swapped [get_full_name $inst] $flavour
        incr count
      }
    }
    if {$count == 0} {
      puts "eco: no R cell left on the path to [get_full_name [get_property $path endpoint]]"
      break
    }
  }
}

# port registers later on their clock
# Sign-off holds a register on a core-clock port path within the port skew
# limit of the mean register arrival, and measures an input budget from that
# mean. A port register whose input path fails setup here takes delay buffers
# at its clock pin: as many as its setup asks for, as its own paths from it
# allow, and as keep it within eco_port_skew ps after the mean, at SS on the
# extracted wires.
proc pin_setup_slack {args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
if {[info exists eco_port_skew]} {
  read_mode func
  sta::worst_slack -max
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [late_arrival $pin]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set limit [expr {$mean + $eco_port_skew}]
  set port_inputs [get_ports -quiet {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser qry_valid qry_key* qry_size
    cand_ready rst_n mbist_en scan_in*}]
  set delayed 0
  set seen {}
  foreach data_pin [get_fanout -from $port_inputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $data_pin]
    if {![llength $cell] || [dict exists $seen [get_full_name $cell]]} {
      continue
    }
    dict set seen [get_full_name $cell] 1
    set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {[llength $clock_pin] != 1 || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set data_slack [pin_setup_slack -to [get_pins -of_objects $cell -filter "name == D"]]
    if {$data_slack >= 0} {
      continue
    }
    set arrival [late_arrival $clock_pin]
    set output_slack [pin_setup_slack -from $clock_pin]
    set shift [expr {min(-$data_slack + 10.0, $limit - $arrival, $output_slack - 10.0)}]
    set steps [expr {int(floor($shift / $eco_port_skew_step))}]
    puts "eco: port register [get_full_name $cell]: setup [format %.1f $data_slack] ps, from it\
      [format %.1f $output_slack] ps, clock at [format %.1f $arrival] ps against a mean of\
      [format %.1f $mean] ps, [expr {max($steps, 0)}] delay buffers"
    if {$steps <= 0} {
      continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set load $clock_pin
    set chain {}
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $block_delay_buffer -load_pins [list $load] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name port_clock_delay -net_name port_clock_delay_net
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      lappend chain [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      incr delayed
    }
    # the later repairs leave the chain as it is, as they do the tree
    foreach buffer $chain {
      $buffer setDoNotTouch 1
    }
  }
  puts "eco: [format %.1f $mean] ps mean register arrival at SS, $delayed delay buffers at port registers' clock pins"
}

# setup repair on the extracted wires
# The tree and global-route stages repair every failing endpoint, and this
# one repairs them again on the routed wires, in each mode that the
# functional period times. The mode pins that every mode holds stay out.
if {[info exists eco_setup_repair_tns]} {
  set_dont_use $dont_use
  unset_dont_use {SDFH*}
  set setup_free_ports {scan_en mbist_en}
  if {[info exists flow_setup_free_ports]} {
    set setup_free_ports $flow_setup_free_ports
  }
  foreach mode {func mbist} {
    read_mode $mode
    set_false_path -setup -from [get_ports $setup_free_ports]
    puts "eco: $mode setup [format %.1f [sta::worst_slack -max]] ps (TNS [format %.1f [sta::total_negative_slack -max]] ps) before repair"
    # Removing a buffer merges the global routes of two nets, and a route
    # that no longer reaches a moved cell's pin stops the repair (GRT-0703),
    # so no buffer is removed here.
    repair_timing -setup -setup_margin 0 -repair_tns $eco_setup_repair_tns -max_passes 20 -skip_last_gasp \
      -skip_buffer_removal
    puts "eco: $mode setup [format %.1f [sta::worst_slack -max]] ps (TNS [format %.1f [sta::total_negative_slack -max]] ps) after repair"
  }
}

# hold on the extracted wires
# The hold stage works on placement parasitics, and after routing the query
# root gate's branch came about 70 ps later than the tree stage had seen
# (r30), so hold misses stayed at scan inputs on that branch (r31). A scan
# input that misses hold here takes a delay cell beside it, and the rest go
# to the resizer's hold repair. Only paths within the core clock are
# repaired in this session: with both corners loaded, the divided AXI4-Lite
# clocks take the slow latency at FF too (-452 ps at s_axil_rdata on r31).
# A scan input that enters a chain at a register of the AXI4-Lite clock is
# the exception (r32: -45.1 ps at SS and -58.1 ps at FF from scan_in[3] to
# u_control's request registers, the check left to the reports): its hold is
# read at SS alone, where the latency is right, and it takes the delay that
# the margin and eco_hold_fast_allowance ask for there.
if {[info exists eco_hold_margin]} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  set delay_cells 0
  foreach mode {func shift} {
    read_mode $mode
    for {set round 1} {$round <= 4} {incr round} {
      set paths [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max $eco_hold_margin]
      set buffered 0
      foreach path $paths {
        set pin [get_property $path endpoint]
        if {[lindex [split [get_full_name $pin] /] end] ne "SI"} {
          continue
        }
        set from [get_property $path startpoint_clock]
        set to [get_property $path endpoint_clock]
        if {$from eq "" || $to eq "" || [get_name $from] ne "clk" || [get_name $to] ne "clk"} {
          continue
        }
        set need [expr {$eco_hold_margin - [get_property $path slack]}]
        if {$need > 60} {
          set cell HB4xp67_ASAP7_75t_R
        } elseif {$need > 30} {
          set cell HB2xp67_ASAP7_75t_R
        } else {
          set cell HB1xp67_ASAP7_75t_R
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name eco_hold -net_name eco_hold_net
        incr buffered
      }
      set axil_target [expr {$eco_hold_margin + $eco_hold_fast_allowance}]
      set axil_paths [find_timing_paths -path_delay min -corner SS -to [get_clocks {axil_clk}] \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $axil_target]
      foreach path $axil_paths {
        set pin [get_property $path endpoint]
        set start [get_property $path startpoint]
        if {[lindex [split [get_full_name $pin] /] end] ne "SI" || ![$start is_top_level_port]} {
          continue
        }
        set need [expr {$axil_target - [get_property $path slack]}]
        if {$need > 60} {
          set cell HB4xp67_ASAP7_75t_R
        } elseif {$need > 30} {
          set cell HB2xp67_ASAP7_75t_R
        } else {
          set cell HB1xp67_ASAP7_75t_R
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name eco_hold -net_name eco_hold_net
        puts "eco: $mode round $round, [get_full_name $start] to [get_full_name $pin] at SS [format %.1f [get_property $path slack]] ps, $cell"
        incr buffered
      }
      incr delay_cells $buffered
      puts "eco: $mode round $round, $buffered scan inputs took a delay cell ($delay_cells in all)"
      if {$buffered == 0} {
        break
      }
    }
  }
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  foreach mode {func mbist} {
    read_mode $mode
    set_false_path -hold -from [get_clocks {axil_clk axil_clk_out}]
    set_false_path -hold -to [get_clocks {axil_clk axil_clk_out}]
    set repair_margin $eco_hold_margin
    if {[info exists eco_hold_repair_margin]} {
      set repair_margin $eco_hold_repair_margin
    }
    repair_timing -hold -hold_margin $repair_margin -setup_margin 0
  }
}

# slack at SS on the unchanged wires
foreach mode {func mbist shift} {
  read_mode $mode
  puts "eco: $mode setup [format %.1f [sta::worst_slack -max]] ps hold [format %.1f [sta::worst_slack -min]] ps"
}

# legalize the new and resized cells with every other cell locked
set moving {}
set added 0
set changed_size 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    dict set moving $name 1
    incr added
  } elseif {[regsub {_(R|L|SL)$} [dict get $instances_before $name] ""] ne [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]} {
    dict set moving $name 1
    incr changed_size
  } elseif {[dict exists $relocated $name]} {
    dict set moving $name 1
  }
}
puts "eco: $added cells added, $changed_size resized ([dict size $resized] by the slew passes), [dict size $relocated] moved,\
  [dict size $swapped] cells to L flavour"
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# guides for the changed nets
set changed_nets {}
foreach name [dict keys $moving] {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
global_route -end_incremental
puts "eco: [dict size $changed_nets] nets changed"

# route again
# The detailed router lays every net afresh over any wires that it finds
# (806,048 violations in its first pass on the routed slice), so every signal
# wire is removed and the level is routed again from its guides, which only
# the changed nets have new. A flavour swap alone also needs it: the
# incremental global route drops the swapped cells' wires, which left 15 nets
# of the top open (r27).
if {[dict size $moving] || [dict size $swapped]} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  detailed_route \
    -droute_end_iter 64 \
    -output_drc $out_dir/reports/13_eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $out_dir/reports/13_eco_antennas.txt
  write_db $out_dir/13_eco.odb
} else {
  # extract_parasitics dropped the router's patches from this session's
  # wires, which left 20,406 M2 min-area faults in r27's routing check, so an
  # unchanged level keeps the routed database as it was written
  file copy -force $out_dir/12_route.odb $out_dir/13_eco.odb
}
