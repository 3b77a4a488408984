source flow/load.tcl
read_db $out_dir/9_place.odb
read_sdc constraints/$design.sdc
source $wire_rc_file
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

proc late_arrival {pin} {
  sta::worst_slack -max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

# SRAM clock pins leave the tree
# The tree builder would give the SRAMs a macro tree of their own, far
# earlier than the registers. They are joined to the register tree below.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $bank_master $chain_master]} {
    set clock_pin [$inst findITerm clk]
    lappend srams $inst
    $clock_pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pins of the registers that take an SRAM's read data
proc read_registers {sram} {
  set pins {}
  foreach pin [get_fanout -from [get_pins $sram/rd_out*] -endpoints_only -flat] {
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

# Moves an SRAM's clock buffer one level up or down the tree when its lead
# is off by more than the tolerance, and keeps the better of the two.
proc retune_tap {name} {
  global taps sram_clock_lead sram_lead_tolerance
  set path [dict get $taps $name path]
  set level [dict get $taps $name level]
  set input [dict get $taps $name input]
  set registers [read_registers $name]
  set lead [expr {[mean_arrival $registers] - [late_arrival [get_pins $name/clk]]}]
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
    set moved_lead [expr {[mean_arrival $registers] - [late_arrival [get_pins $name/clk]]}]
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

# SRAM clock taps
# Each SRAM gets a buffer at its clock pin, fed from the tree net above its
# read registers whose arrival puts the pin nearest the lead. The guess from
# the drivers' arrivals is measured and retuned.
set taps {}
set tap_index 0
foreach inst $srams {
  set name [$inst getName]
  set mean [mean_arrival [read_registers $name]]

  # tree nets from the registers' most common leaf up to the root
  set counts {}
  foreach pin [read_registers $name] {
    dict incr counts [get_full_name [get_nets -of_objects $pin]]
  }
  set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set path {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    lappend path [list $net [late_arrival $driver]]
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set net [get_full_name [get_nets -of_objects $input]]
  }
  set level 0
  set wanted [expr {$mean - $sram_clock_lead - $sram_buffer_delay}]
  while {$level < [llength $path] - 1 && [lindex $path $level 1] > $wanted} {
    incr level
  }

  # insert_buffer crashes when it has to make up the buffer's name
  connect_pin [lindex $path $level 0] [get_pins $name/clk]
  estimate_parasitics -placement
  set pin_box [[$inst findITerm clk] getBBox]
  set location [list [expr {[$pin_box xCenter] / 1000.0}] [expr {[$pin_box yCenter] / 1000.0}]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] -location $location \
    -buffer_name sram_clock_buffer_$tap_index -net_name sram_clock_$tap_index
  incr tap_index
  set buffer_output [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]
  set buffer_input [get_pins -of_objects [get_cells -of_objects $buffer_output] -filter "direction == input"]
  dict set taps $name [dict create path $path level $level input $buffer_input]
  retune_tap $name
}

# timing after the tree
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
# scan_en switches only in shift mode, at a tenth of the flow's clock, so
# its fanout tree is kept out of setup repair at the functional period
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# taps again, now that the buffers are legal and the other taps are in
foreach name [dict keys $taps] {
  set lead [retune_tap $name]
  set net [lindex [dict get $taps $name path] [dict get $taps $name level] 0]
  puts "sram $name: fed from $net, [format %.0f $lead] ps ahead of its read registers"
}
report_clock_skew

repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach name [dict keys $taps] {
  set lead [expr {[mean_arrival [read_registers $name]] - [late_arrival [get_pins $name/clk]]}]
  puts "sram $name: [format %.0f $lead] ps ahead after repair"
}

write_db $out_dir/10_cts.odb
write_def $out_dir/10_cts.def
