source flow/load.tcl
read_db $out_dir/9_place.odb
read_sdc constraints/$design.sdc
source $wire_rc_file
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
# scan flops came in by swap, and only repair sizes them
unset_dont_use {SDFH*}

proc late_arrival {pin} {
  sta::worst_slack -max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

# macro clock pins leave the tree
# The tree builder would give the macros a tree of their own, far earlier
# than the registers. They are joined to the register tree below.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_taps $master]} {
    lappend macros $inst
    set first [lindex [dict get $clock_taps $master pins] 0]
    set original_net([$inst getName]) [get_nets -of_objects [get_pins [$inst getName]/$first]]
    foreach pin [dict get $clock_taps $master pins] {
      [$inst findITerm $pin] disconnect
    }
  }
}

# registers that drive a hardened block
# Only they are delayed to the block's latency below, for hold at its
# inputs, while the registers that take its outputs stay on time for the
# logic after them. The tree builder removes buffers that stand on a clock
# net before it runs, so they are grouped by leaf after the tree.
set send_pins {}
foreach inst $macros {
  if {![info exists block_latency([[$inst getMaster] getName])]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach input [get_pins $name/*] {
    if {[get_property $input direction] ne "input" || ![llength [get_nets -quiet -of_objects $input]]} {
      continue
    }
    # back through buffers to the register
    set net [get_nets -of_objects $input]
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
      if {[llength $clock_pin]} {
        lappend pins [get_full_name $clock_pin]
        break
      }
      set cell_inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $cell_inputs] != 1} {
        break
      }
      set net [get_nets -of_objects $cell_inputs]
    }
  }
  dict set send_pins $name [lsort -unique $pins]
  puts "block $name: [llength [dict get $send_pins $name]] registers drive it"
}

# port registers
# Sign-off holds every register on a core-clock port path within the port
# skew limit of the mean register arrival, so none of them is delayed to a
# block's latency: a register that both takes a port and drives a slice
# (the registered mbist_en) stays on the balanced tree, and hold repair
# delays its data to the slice instead.
set port_clock_pins {}
set core_ports_in [get_ports -quiet {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser qry_valid qry_key* qry_size cand_ready rst_n mbist_en scan_in*}]
set core_ports_out [get_ports -quiet {s_pix_tready qry_ready cand_valid cand_count* cand_data* scan_out*}]
foreach pin [concat \
    [get_fanout -from $core_ports_in -endpoints_only -flat] \
    [get_fanin -to $core_ports_out -startpoints_only -flat]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell] || $cell eq "NULL"} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
  if {[llength $clock_pin] == 1 && ![dict exists $clock_taps [get_property $cell ref_name]]} {
    dict set port_clock_pins [get_full_name $clock_pin] 1
  }
}
puts "port registers: [dict size $port_clock_pins]"
foreach name [dict keys $send_pins] {
  set kept {}
  foreach pin [dict get $send_pins $name] {
    if {[dict exists $port_clock_pins $pin]} {
      puts "block $name: port register [get_full_name [get_cells -of_objects [get_pins $pin]]] stays on the balanced tree"
    } else {
      lappend kept $pin
    }
  }
  dict set send_pins $name $kept
}

set clock_tree_options {}
if {[info exists clock_tree_flags]} {
  set clock_tree_options $clock_tree_flags
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable {*}$clock_tree_options
set_propagated_clock [all_clocks]

# clock trunk
# The tree builder leaves the wire from the clock port to its root buffer
# unbuffered. At the top that is about 250 um, and r27 read 406 ps of slew at
# the root buffer's input, so repeaters stand along the wire's path, up from
# the port and then across to the root, laid from the root end back.
if {[info exists clock_trunk_step]} {
  set units [$block getDbUnitsPerMicron]
  set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]
  set port_net [get_nets [[[$block findBTerm clk] getNet] getName]]
  set root_pins [get_pins -of_objects $port_net -filter "direction == input"]
  unset_dont_touch $port_net
  unset_dont_touch [get_cells -of_objects $root_pins]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $root_pins 0]]] getLocation] root_x root_y
  set root_x [expr {double($root_x) / $units}]
  set root_y [expr {double($root_y) / $units}]
  set rise [expr {abs($root_y - $port_y)}]
  set length [expr {$rise + abs($root_x - $port_x)}]
  set count [expr {int($length / $clock_trunk_step)}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$length * $index / ($count + 1)}]
    if {$distance <= $rise} {
      set location [list $port_x [expr {$port_y + ($root_y > $port_y ? 1 : -1) * $distance}]]
    } else {
      set location [list [expr {$port_x + ($root_x > $port_x ? 1 : -1) * ($distance - $rise)}] $root_y]
    }
    set loads [get_pins -of_objects $port_net -filter "direction == input"]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads -location $location \
      -buffer_name clock_trunk -net_name clock_trunk_net
  }
  puts "clock trunk: $count repeaters over [format %.0f $length] um"
}
estimate_parasitics -placement

# register balancing
# Without the tree builder's latency balancing, the registers behind nested
# clock gates arrive up to 700 ps after the free ones (r16): more than the
# port skew limit allows, and more than hold repair can take. Each tree net
# whose latest leaf falls short of a target (a quantile of all register
# arrivals) gets a chain of buffers ahead of all its loads, from the root
# down, so that a whole early branch shares one chain. The first round
# stays under the target, the later ones round to the nearest buffer.
proc clock_parent {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -quiet -of_objects $driver]
  if {![llength $cell] || $cell eq "NULL"} {
    return ""
  }
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    return [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# the tree above every register, as parent and children of each net, and
# the latest leaf (its registers' mean arrival) below each net
proc clock_forest {} {
  global forest_children forest_latest forest_roots forest_arrivals forest_sinks forest_leaf
  set forest_children {}
  set forest_sinks {}
  set forest_roots {}
  set forest_arrivals {}
  set parent {}
  set leaf_sum {}
  set leaf_count {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # the macros' clock pins are off the tree for now
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set net [get_full_name $net]
    set arrival [late_arrival $pin]
    lappend forest_arrivals $arrival
    dict lappend forest_sinks $net [get_full_name $pin]
    dict set leaf_sum $net [expr {[expr {[dict exists $leaf_sum $net] ? [dict get $leaf_sum $net] : 0.0}] + $arrival}]
    dict incr leaf_count $net
    while {![dict exists $parent $net]} {
      set up [clock_parent [get_nets $net]]
      if {$up eq ""} {
        dict set parent $net ""
        lappend forest_roots $net
        break
      }
      set up [get_full_name $up]
      dict set parent $net $up
      dict lappend forest_children $up $net
      set net $up
    }
  }
  set forest_latest {}
  set forest_leaf {}
  foreach root $forest_roots {
    forest_latest_below $root $leaf_sum $leaf_count
  }
}

proc forest_children_of {net} {
  global forest_children
  if {[dict exists $forest_children $net]} {
    return [dict get $forest_children $net]
  }
  return {}
}

proc forest_latest_below {net leaf_sum leaf_count} {
  global forest_children forest_latest forest_leaf
  set latest -1e9
  if {[dict exists $leaf_count $net]} {
    set latest [expr {[dict get $leaf_sum $net] / [dict get $leaf_count $net]}]
    dict set forest_leaf $net $latest
  }
  foreach child [forest_children_of $net] {
    set latest [expr {max($latest, [forest_latest_below $child $leaf_sum $leaf_count])}]
  }
  dict set forest_latest $net $latest
  return $latest
}

# a chain of buffers ahead of every load of a net; the buffer next to the
# loads is a tree buffer, the rest delay buffers
set balance_index 0
proc balance_chain {net count {load_pins {}}} {
  global balance_index clock_buffers block_delay_buffer
  set net [get_nets $net]
  if {![llength $load_pins]} {
    set load_pins [get_pins -of_objects $net -filter "direction == input"]
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  for {set step 0} {$step < $count} {incr step} {
    set cell $block_delay_buffer
    if {$step == 0} {
      set cell [lindex $clock_buffers 0]
    }
    insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
      -buffer_name clock_balance_$balance_index -net_name clock_balance_$balance_index
    set output [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]
    set load_pins [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
    incr balance_index
  }
}

proc balance_below {net offset round} {
  global forest_children forest_latest forest_leaf forest_sinks balance_protected balance_target balance_delay clock_balance_tolerance balance_added
  set short [expr {$balance_target - [dict get $forest_latest $net] - $offset}]
  if {$short > $clock_balance_tolerance && ![dict exists $balance_protected $net]} {
    if {$round == 0} {
      set count [expr {int(floor($short / $balance_delay))}]
    } else {
      set count [expr {int(round($short / $balance_delay))}]
    }
    if {$count > 0} {
      # Below a clock gate, the chain goes ahead of the gate, so that the
      # gate takes the clock as late as its registers allow and its enable
      # keeps the time: the hash pipeline's output gate, chained below, took
      # the clock 490 ps before the register that drives its enable (r22).
      set gate_input {}
      if {[info exists clock_balance_quantile] && [string match ICG* [clock_driver_master [get_nets $net]]]} {
        set gate [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
        set gate_input [get_pins -of_objects $gate -filter "name == CLK"]
      }
      balance_chain $net $count $gate_input
      set offset [expr {$offset + $count * $balance_delay}]
      incr balance_added $count
    }
  }
  foreach child [forest_children_of $net] {
    balance_below $child $offset $round
  }

  # registers on a net that also feeds later branches, or that stays as it
  # is, get a chain of their own
  if {[dict exists $forest_sinks $net] && ([llength [forest_children_of $net]] || [dict exists $balance_protected $net])} {
    set short [expr {$balance_target - [dict get $forest_leaf $net] - $offset}]
    set count [expr {int(round($short / $balance_delay))}]
    if {$short > $clock_balance_tolerance && $count > 0} {
      balance_chain $net $count [get_pins [dict get $forest_sinks $net]]
      incr balance_added $count
    }
  }
}

proc clock_driver_master {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -quiet -of_objects $driver]
  if {![llength $cell] || $cell eq "NULL"} {
    return ""
  }
  return [get_property $cell ref_name]
}

# A net above a macro keeps its arrival, so that the macro's clock tap can
# still lead its registers.
proc protect_above {net} {
  global balance_protected
  while {$net ne ""} {
    dict set balance_protected [get_full_name $net] 1
    set net [clock_parent $net]
  }
}

# a global route of the whole design with the global route stage's settings,
# kept only for its parasitics
# Congestion is allowed whatever the level's setting, since only the wires'
# lengths are wanted. insert_buffer crashed in the legalizer while the
# parasitics came from global routes, so the placement estimate is restored
# before every edit. The chain buffers are legalized first. Left stacked on
# their drivers after a routed round, they put 5% to 95% of r32's registers
# at 988 to 1,059 ps on the next route, against 964 to 999 ps legalized.
proc clock_route {} {
  global min_routing_layer max_routing_layer grt_layer_adjustment grt_congestion_iterations
  set adjustment 0.25
  if {[info exists grt_layer_adjustment]} {
    set adjustment $grt_layer_adjustment
  }
  set iterations 50
  if {[info exists grt_congestion_iterations]} {
    set iterations $grt_congestion_iterations
  }
  detailed_placement
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
  global_route -congestion_iterations $iterations -allow_congestion
  estimate_parasitics -global_routing
}

proc balance_protect {} {
  global balance_protected macros original_net
  set balance_protected {}
  foreach inst $macros {
    protect_above $original_net([$inst getName])
  }
}

# block gates up the tree
# The tree builder hangs every clock gate at a leaf. There the slices' root
# gates took the clock at 493 to 561 ps, the slices' pins at 717 to 853 ps
# and the registers inside them 362 ps later, up to 290 ps after the top's
# registers (r22): every path out of a slice lost that much setup, and the
# top's registers that drive a slice, delayed to it, as much hold against
# the rest. A gate that clocks a hardened block moves up the buffers above
# it to the latest net that lets the block's registers meet the arrival
# that the top's registers are balanced to below; the block's tap can then
# still move later within the gate's branch.
proc clock_quantile {quantile} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
      lappend arrivals [late_arrival $pin]
    }
  }
  set sorted [lsort -real $arrivals]
  return [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
}
# root gates up the tree
# The tree builder hangs a root gate at a leaf of the ungated tree, so the
# registers behind it sit a whole subtree below a leaf, and where they are
# the latest branch every other branch is delayed to them. A gate named in
# clock_lift_gates moves up the plain buffers above it until its registers'
# balance quantile comes down to that of the registers outside it, by at most
# clock_lift_limit ps, which its enable's clock-gating check gives up.
proc clock_behind {net gate_net} {
  global behind_cache
  set key [get_full_name $net]
  if {[dict exists $behind_cache $key]} {
    return [dict get $behind_cache $key]
  }
  if {$key eq $gate_net} {
    set result 1
  } else {
    set up [clock_parent $net]
    set result [expr {$up eq "" ? 0 : [clock_behind $up $gate_net]}]
  }
  dict set behind_cache $key $result
  return $result
}
proc list_quantile {values quantile} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
}
if {[info exists clock_lift_gates] && [info exists clock_balance_quantile]} {
  foreach gate_name $clock_lift_gates {
    set gate_input [get_pins $gate_name/CLK]
    set gate_net [get_full_name [get_nets -of_objects [get_pins $gate_name/GCLK]]]
    set behind_cache {}
    set own {}
    set others {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || $net eq "NULL"} {
        continue
      }
      if {[clock_behind $net $gate_net]} {
        lappend own [late_arrival $pin]
      } else {
        lappend others [late_arrival $pin]
      }
    }
    set own_level [list_quantile $own $clock_balance_quantile]
    set other_level [list_quantile $others $clock_balance_quantile]
    set lift [expr {min($own_level - $other_level, $clock_lift_limit)}]
    set before [late_arrival $gate_input]
    set choice [get_full_name [get_nets -of_objects $gate_input]]
    if {$lift > $clock_balance_tolerance} {
      set wanted [expr {$before - $lift}]
      set net [get_nets -of_objects $gate_input]
      while {1} {
        if {![string match BUF* [clock_driver_master $net]]} {
          break
        }
        set up [clock_parent $net]
        if {$up eq "" || ![string match BUF* [clock_driver_master $up]]} {
          break
        }
        # the driver of the net above is the arrival that the gate would take
        set driver [get_pins -of_objects $up -filter "direction == output"]
        if {[late_arrival $driver] < $wanted} {
          break
        }
        set choice [get_full_name $up]
        set net $up
      }
      if {$choice ne [get_full_name [get_nets -of_objects $gate_input]]} {
        disconnect_pin [get_nets -of_objects $gate_input] $gate_input
        connect_pin [get_nets $choice] $gate_input
        estimate_parasitics -placement
      }
    }
    puts "root gate $gate_name: [llength $own] registers at [format %.0f $own_level] ps, [llength $others] others at\
      [format %.0f $other_level] ps ([format %.0f [expr {$clock_balance_quantile * 100}]]%), clock from $choice,\
      [format %.0f $before] ps before, [format %.0f [late_arrival $gate_input]] ps after"
  }
}

if {[array exists block_latency] && [info exists clock_balance_quantile]} {
  set register_target [clock_quantile $clock_balance_quantile]
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists block_latency($master)] || ![string match ICG* [clock_driver_master $original_net($name)]]} {
      continue
    }
    set gate [get_cells -of_objects [get_pins -of_objects $original_net($name) -filter "direction == output"]]
    set gate_input [get_pins -of_objects $gate -filter "name == CLK"]
    set gate_output [get_pins -of_objects $gate -filter "name == GCLK"]
    set before [late_arrival $gate_input]
    set gate_delay [expr {[late_arrival $gate_output] - $before}]
    set wanted [expr {$register_target - $block_latency($master) - $block_tap_delay - $gate_delay}]
    # up through plain buffers only, never past another gate or an inverter
    set net [get_nets -of_objects $gate_input]
    set choice [get_full_name $net]
    while {1} {
      set master_above [clock_driver_master $net]
      if {![string match BUF* $master_above]} {
        break
      }
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[late_arrival $driver] <= $wanted} {
        set choice [get_full_name $net]
        break
      }
      set up [clock_parent $net]
      if {$up eq "" || ![string match BUF* [clock_driver_master $up]]} {
        set choice [get_full_name $net]
        break
      }
      set choice [get_full_name $up]
      set net $up
    }
    if {$choice ne [get_full_name [get_nets -of_objects $gate_input]]} {
      disconnect_pin [get_nets -of_objects $gate_input] $gate_input
      connect_pin [get_nets $choice] $gate_input
      estimate_parasitics -placement
    }
    puts "block gate [get_full_name $gate]: clock from $choice, [format %.0f $before] ps before,\
      [format %.0f [late_arrival $gate_input]] ps after, [format %.0f $wanted] wanted for registers at\
      [format %.0f $register_target] ps"
  }
}

set balance_protected {}
if {[info exists clock_balance_quantile]} {
  balance_protect
  puts "clock balance: [dict size $balance_protected] tree nets above the macros keep their arrival"
  estimate_parasitics -placement
  clock_forest
  set sorted [lsort -real $forest_arrivals]
  set balance_target [lindex $sorted [expr {int($clock_balance_quantile * ([llength $sorted] - 1))}]]
  puts "clock balance: [llength $sorted] registers from [format %.0f [lindex $sorted 0]] to\
    [format %.0f [lindex $sorted end]] ps, target [format %.0f $balance_target] ps"

  # the delay of one chain buffer, measured on the first net that needs one
  set balance_delay 0
  foreach root $forest_roots {
    set queue [list $root]
    while {[llength $queue] && !$balance_delay} {
      set queue [lassign $queue net]
      if {$balance_target - [dict get $forest_latest $net] > 2 * $clock_balance_tolerance
          && ![dict exists $balance_protected $net]} {
        set pin [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set before [late_arrival [lindex $pin 0]]
        balance_chain $net 2
        estimate_parasitics -placement
        set balance_delay [expr {max(5.0, ([late_arrival [lindex $pin 0]] - $before) / 2.0)}]
        puts "clock balance: [format %.1f $balance_delay] ps a buffer, measured at $net"
        break
      }
      lappend queue {*}[forest_children_of $net]
    }
  }
  for {set round 0} {$round < 3 && $balance_delay} {incr round} {
    balance_protect
    clock_forest
    set balance_added 0
    foreach root $forest_roots {
      balance_below $root 0.0 $round
    }
    estimate_parasitics -placement
    clock_forest
    set sorted [lsort -real $forest_arrivals]
    set count [llength $sorted]
    puts "clock balance: round $round, $balance_added buffers, registers from\
      [format %.0f [lindex $sorted 0]] to [format %.0f [lindex $sorted end]] ps,\
      5% to 95% [format %.0f [lindex $sorted [expr {int(0.05 * $count)}]]] to\
      [format %.0f [lindex $sorted [expr {int(0.95 * $count)}]]] ps"
    if {!$balance_added} {
      break
    }
  }

  # rounds on global routes
  # The placement estimate misses the detours that a few upper tree nets take
  # through the crowded crossing. After routing, r31's registers behind the
  # query root gate arrived 113 ps later than the estimate had them, those
  # behind the slice gates and clk_hash 35 ps later and the beat gates on
  # time, and a global route of the whole design at this point showed the
  # same spread within 33 ps. So a level with routed rounds then balances on
  # a global route, routed again before each round, towards the same
  # quantile of the routed arrivals.
  if {[info exists clock_balance_routed_rounds] && $balance_delay} {
    for {set round 0} {$round <= $clock_balance_routed_rounds} {incr round} {
      clock_route
      balance_protect
      clock_forest
      set sorted [lsort -real $forest_arrivals]
      set count [llength $sorted]
      if {$round == 0} {
        set balance_target [lindex $sorted [expr {int($clock_balance_quantile * ($count - 1))}]]
      }
      puts "clock balance: routed round $round, registers from [format %.0f [lindex $sorted 0]] to\
        [format %.0f [lindex $sorted end]] ps, 5% to 95% [format %.0f [lindex $sorted [expr {int(0.05 * $count)}]]] to\
        [format %.0f [lindex $sorted [expr {int(0.95 * $count)}]]] ps, target [format %.0f $balance_target] ps"
      if {$round == $clock_balance_routed_rounds} {
        break
      }
      estimate_parasitics -placement
      set balance_added 0
      foreach root $forest_roots {
        balance_below $root 0.0 $round
      }
      puts "clock balance: routed round $round, $balance_added buffers"
      if {!$balance_added} {
        break
      }
    }
    estimate_parasitics -placement
  }
}

# clock pins of the registers that take a macro's outputs
proc read_registers {macro} {
  global clock_taps
  set master [get_property [get_cells $macro] ref_name]
  set pins {}
  foreach pin [get_fanout -from [get_pins $macro/[dict get $clock_taps $master outputs]] -endpoints_only -flat] {
    set register [get_cells -of_objects $pin]
    lappend pins {*}[get_pins -of_objects $register -filter "direction == input && is_clock == 1"]
  }
  return [lsort -unique $pins]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Moves a macro's clock buffer one level up or down the tree when its lead
# is off by more than the tolerance, and keeps the better of the two.
proc retune_tap {name} {
  global taps sram_lead_tolerance
  set path [dict get $taps $name path]
  set level [dict get $taps $name level]
  set input [dict get $taps $name input]
  set sram_clock_lead [dict get $taps $name lead]
  set clock_pin [get_pins $name/[dict get $taps $name pin]]
  set registers [read_registers $name]
  set lead [expr {[mean_arrival $registers] - [late_arrival $clock_pin]}]
  set next $level
  if {$lead < $sram_clock_lead - $sram_lead_tolerance} {
    set next [expr {min($level + 1, [llength $path] - 1)}]
  } elseif {$lead > $sram_clock_lead + $sram_lead_tolerance} {
    set next [expr {max($level - 1, 0)}]
  }
  if {$next != $level} {
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin [lindex $path $next 0] $input
    estimate_parasitics -placement
    set moved_lead [expr {[mean_arrival $registers] - [late_arrival $clock_pin]}]
    if {abs($moved_lead - $sram_clock_lead) < abs($lead - $sram_clock_lead)} {
      dict set taps $name level $next
      set lead $moved_lead
    } else {
      disconnect_pin [get_nets -of_objects $input] $input
      connect_pin [lindex $path $level 0] $input
      estimate_parasitics -placement
    }
  }
  return $lead
}

# macro clock taps
# Each macro gets a buffer at its clock pins, fed from the tree net above
# the registers that read it, at the arrival that puts the pins its lead
# ahead of them. An SRAM leads by a fixed margin, a hardened block by the
# clock latency inside it, from its own views. The guess from the drivers'
# arrivals is measured and retuned.
set taps {}
set tap_index 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set pins [dict get $clock_taps $master pins]
  set lead $sram_clock_lead
  if {[info exists block_latency($master)]} {
    set lead $block_latency($master)
  }
  set mean [mean_arrival [read_registers $name]]

  # tree nets from the registers' most common leaf up to the root
  set counts {}
  foreach pin [read_registers $name] {
    dict incr counts [get_full_name [get_nets -of_objects $pin]]
  }
  # the most common leaf below the macro's own net, else the most common
  set leaves [lsort -stride 2 -index 1 -integer -decreasing $counts]
  set net [lindex $leaves 0]
  foreach {leaf count} $leaves {
    set up [get_nets $leaf]
    while {$up ne "" && [get_full_name $up] ne [get_full_name $original_net($name)]} {
      set up [clock_parent $up]
    }
    if {$up ne ""} {
      set net $leaf
      break
    }
  }
  set macro_enable ""
  set macro_driver [get_pins -quiet -of_objects $original_net($name) -filter "direction == output"]
  if {[string match ICG* [clock_driver_master $original_net($name)]]} {
    set enable [get_pins -of_objects [get_cells -of_objects $macro_driver] -filter "name == ENA"]
    set macro_enable [get_full_name [get_nets -of_objects $enable]]
  }
  set path {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    lappend path [list $net [late_arrival $driver]]
    if {[get_full_name [get_nets $net]] eq [get_full_name $original_net($name)]} {
      break
    }
    # The macro's own gate, or a clone of it with the same enable, ends the
    # walk. Any other gate leaves the nets below it out, since the macro is
    # not behind it.
    set enable [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "name == ENA"]
    if {[llength $enable]} {
      if {[get_full_name [get_nets -of_objects $enable]] eq $macro_enable} {
        break
      }
      set path {}
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input && is_clock == 1"]
    if {![llength $input]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    if {[llength $input] != 1} {
      break
    }
    set net [get_full_name [get_nets -of_objects $input]]
  }
  set level 0
  set wanted [expr {$mean - $lead - $sram_buffer_delay}]
  while {$level < [llength $path] - 1 && [lindex $path $level 1] > $wanted} {
    incr level
  }

  # insert_buffer crashes when it has to make up the buffer's name
  set clock_pins {}
  foreach pin $pins {
    lappend clock_pins [get_pins $name/$pin]
    connect_pin [lindex $path $level 0] [get_pins $name/$pin]
  }
  estimate_parasitics -placement
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set location [list [expr {[$pin_box xCenter] / 1000.0}] [expr {[$pin_box yCenter] / 1000.0}]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $clock_pins -location $location \
    -buffer_name sram_clock_buffer_$tap_index -net_name sram_clock_$tap_index
  incr tap_index
  set buffer_output [get_pins -of_objects [get_nets -of_objects [lindex $clock_pins 0]] -filter "direction == output"]
  set buffer_input [get_pins -of_objects [get_cells -of_objects $buffer_output] -filter "direction == input"]
  dict set taps $name [dict create path $path level $level input $buffer_input lead $lead pin [lindex $pins 0] \
    block [info exists block_latency($master)]]
  retune_tap $name
}

# timing after the tree
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
# The mode pins that hold one value in each mode are kept out of setup
# repair, as at global route: scan_en switches only in shift mode, at a tenth
# of the flow's clock. The collar bypass that test_mode selects carries data
# only in shift mode. A level whose functional mode times mbist_en from its
# port names the free pins in flow_setup_free_ports.
set_case_analysis 0 [get_ports test_mode]
set setup_free_ports {scan_en mbist_en}
if {[info exists flow_setup_free_ports]} {
  set setup_free_ports $flow_setup_free_ports
}
set_false_path -setup -from [get_ports $setup_free_ports]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# taps again, now that the buffers are legal and the other taps are in
# A macro whose highest tap is still too early, because its registers sit
# behind a gate of their own, gets a chain at its clock pins.
foreach name [dict keys $taps] {
  set lead [retune_tap $name]
  set net [lindex [dict get $taps $name path] [dict get $taps $name level] 0]
  puts "macro $name: fed from $net, [format %.0f $lead] ps ahead of its read registers"
  set excess [expr {$lead - [dict get $taps $name lead]}]
  if {[info exists balance_delay] && $balance_delay && $excess > $sram_lead_tolerance} {
    set pins [get_pins $name/[dict get $clock_taps [get_property [get_cells $name] ref_name] pins]]
    balance_chain [get_nets -of_objects [lindex $pins 0]] [expr {int(round($excess / $balance_delay))}] $pins
    estimate_parasitics -placement
    set clock_pin [get_pins $name/[dict get $taps $name pin]]
    set lead [expr {[mean_arrival [read_registers $name]] - [late_arrival $clock_pin]}]
    puts "macro $name: [format %.0f $lead] ps ahead after a chain at its pins"
  }
}
# hardened blocks
# A block's registers arrive its own latency after its clock pin, which is
# later than the top's registers on the same gate. The top's registers that
# drive the block are moved, leaf by leaf, behind a chain of buffers that
# delays them until the lead is met: first by the estimated buffer delay,
# then by measurement.
set delay_index 0
proc delay_chain {pins count} {
  global block_delay_buffer delay_index
  set load_pins $pins
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set cell [get_cells -quiet -of_objects $driver]
  if {![llength $cell]} {
    set cell [get_cells -of_objects [lindex $pins 0]]
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $block_delay_buffer -load_pins $load_pins -location $location \
      -buffer_name block_clock_delay_$delay_index -net_name block_clock_delay_$delay_index
    set output [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]
    set load_pins [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
    incr delay_index
  }
}

foreach name [dict keys $taps] {
  if {![dict get $taps $name block]} {
    continue
  }
  set wanted [dict get $taps $name lead]
  set clock_pin [get_pins $name/[dict get $taps $name pin]]
  set registers [get_pins [dict get $send_pins $name]]
  for {set round 0} {$round < 3} {incr round} {
    set leaves {}
    foreach pin $registers {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set added 0
    set pin_arrival [late_arrival $clock_pin]
    dict for {leaf pins} $leaves {
      set short [expr {$wanted - ([mean_arrival $pins] - $pin_arrival)}]
      if {$short <= $sram_lead_tolerance} {
        continue
      }
      # the first buffer of a chain measures the delay of the rest
      if {![info exists buffer_delay]} {
        set before [mean_arrival $pins]
        delay_chain $pins 1
        estimate_parasitics -placement
        set buffer_delay [expr {max(5.0, [mean_arrival $pins] - $before)}]
        puts "block delay buffer: [format %.1f $buffer_delay] ps"
        set short [expr {$short - $buffer_delay}]
        incr added
      }
      set count [expr {min($block_delay_steps, int(round($short / $buffer_delay)))}]
      if {$count > 0} {
        delay_chain $pins $count
        incr added $count
      }
    }
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $registers] - [late_arrival $clock_pin]}]
    puts "block $name: round $round, [dict size $leaves] leaves, $added delay buffers,\
      drivers [format %.0f $lead] ps after its clock pin, $wanted wanted"
    if {!$added} {
      break
    }
  }
}
if {$delay_index || $balance_index} {
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew

# Timing repair swaps the flavour of clock buffers on critical paths, which
# took about 100 ps out of some balanced branches (r17), so every cell that
# drives the tree is left alone from here on.
set tree_cells {}
foreach net [get_nets -quiet {clk* clock_trunk* clock_balance* sram_clock* block_clock_delay*}] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -quiet -of_objects $driver]
    if {[llength $cell] && $cell ne "NULL"} {
      lappend tree_cells $cell
    }
  }
}
set tree_cells [concat $tree_cells [get_cells * -filter "ref_name =~ ICG*"]]
set_dont_touch $tree_cells
puts "clock tree: [llength $tree_cells] cells held for repair"

# The last-gasp phase restores its journal once for each failing endpoint,
# which took over 40 minutes with 1,700 of them at the top. With a
# repair_tns of 0 the resizer works on the worst endpoint alone.
set repair_tns 0
if {[info exists cts_repair_tns]} {
  set repair_tns $cts_repair_tns
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_passes 20 -skip_last_gasp
unset_case_analysis [get_ports test_mode]
if {![info exists hold_repair] || $hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach name [dict keys $taps] {
  set clock_pin [get_pins $name/[dict get $taps $name pin]]
  set lead [expr {[mean_arrival [read_registers $name]] - [late_arrival $clock_pin]}]
  puts "macro $name: [format %.0f $lead] ps ahead after repair, [dict get $taps $name lead] wanted"
}

# arrivals and leads on a global route
if {[info exists clock_balance_routed_rounds]} {
  clock_route
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $clock_taps [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [late_arrival $pin]
    }
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  puts "clock tree on a global route: registers from [format %.0f [lindex $sorted 0]] to\
    [format %.0f [lindex $sorted end]] ps, 5% to 95% [format %.0f [lindex $sorted [expr {int(0.05 * $count)}]]] to\
    [format %.0f [lindex $sorted [expr {int(0.95 * $count)}]]] ps"
  foreach name [dict keys $taps] {
    set clock_pin [get_pins $name/[dict get $taps $name pin]]
    set lead [expr {[mean_arrival [read_registers $name]] - [late_arrival $clock_pin]}]
    puts "macro $name: [format %.0f $lead] ps ahead of its read registers on a global route"
    if {[dict get $taps $name block]} {
      set lead [expr {[mean_arrival [get_pins [dict get $send_pins $name]]] - [late_arrival $clock_pin]}]
      puts "block $name: drivers [format %.0f $lead] ps after its clock pin on a global route"
    }
  }
  puts "clock tree on a global route: setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps"

  # The timing route stays out of the database, since the next stages expect
  # none and a later session would take its parasitics from the guides.
  foreach net [$block getNets] {
    $net clearGuides
  }
  set grid [$block getGCellGrid]
  if {$grid ne "NULL"} {
    $grid resetGrid
  }
}

write_db $out_dir/10_cts.odb
write_def $out_dir/10_cts.def
