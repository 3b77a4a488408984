source flow/load.tcl
read_db $out_dir/9_place.odb
read_sdc constraints/$design.sdc
source $wire_rc_file
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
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

# SRAM clock taps
# Each SRAM is joined to the tree net, among those above the registers that
# take its read data, whose arrival is nearest the registers' less the lead.
foreach inst $srams {
  set name [$inst getName]
  set sinks {}
  foreach pin [get_pins -of_objects [all_fanout -from [get_pins $name/rd_out*] -endpoints_only -flat]] {
    set register [get_full_name [$pin instance]]
    set register_clock [get_pins -quiet $register/CLK]
    if {[llength $register_clock]} {
      lappend sinks $register_clock
    }
  }
  set sinks [lsort -unique $sinks]
  set total 0.0
  set leaves {}
  foreach pin $sinks {
    set total [expr {$total + [late_arrival $pin]}]
    lappend leaves [get_full_name [get_nets -of_objects $pin]]
  }
  set mean [expr {$total / [llength $sinks]}]
  set target [expr {$mean - $sram_clock_lead}]

  # the leaf net shared by most of the registers, then up the tree
  set counts {}
  foreach net $leaves {
    dict incr counts $net
  }
  set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set best {}
  set best_error 1e9
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set error [expr {abs([late_arrival $driver] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    set input [get_pins -quiet [get_full_name [$driver instance]]/A]
    if {![llength $input]} {
      break
    }
    set net [get_full_name [get_nets -of_objects $input]]
  }
  [$inst findITerm clk] connect [$block findNet $best]
  puts "sram $name: [llength $sinks] registers at [format %.0f $mean] ps, joined to $best"
}

# timing after the tree
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

report_clock_skew
foreach inst $srams {
  set name [$inst getName]
  puts "sram $name clock at [format %.0f [late_arrival [get_pins $name/clk]]] ps"
}

repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/10_cts.odb
write_def $out_dir/10_cts.def
