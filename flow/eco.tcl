source flow/load.tcl
read_db $out_dir/13_fill.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
# scan flops came in by swap, and only repair sizes them
unset_dont_use {SDFH*}
source $wire_rc_file
file mkdir $out_dir/reports

# parasitics of the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/reports/14_eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/reports/14_eco_routed.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_terms {} {
  set terms {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set terms [$net getName] [lsort $names]
  }
  return $terms
}

remove_fillers
set instances_before [instance_states]
set nets_before [net_terms]
global_route -start_incremental

# slew and load on the routed wires
repair_design -slew_margin 10 -cap_margin 10

# setup at SS, then hold at SS and FF
# As at global route, the static mode pins and the collar bypass, which
# carries data only in shift mode, are kept out of setup repair.
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en mbist_en}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 40
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# legalize with the untouched cells locked, so that only new and resized
# cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before $name]
      && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the router keeps the old wires of every net whose pins it is not told
# about, so the wires of changed nets are destroyed before routing
set changed_instances {}
dict for {name state} [instance_states] {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
    dict set changed_instances $name 1
  }
}
set rerouted 0
dict for {name names} [net_terms] {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $names}]
  foreach term $names {
    if {[dict exists $changed_instances [file dirname $term]]} {
      set changed 1
    }
  }
  set net [[ord::get_db_block] findNet $name]
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed_instances] cells new or changed, $rerouted nets rerouted"
global_route -end_incremental

detailed_route \
  -droute_end_iter 64 \
  -output_drc $out_dir/reports/14_eco_drc.rpt \
  -verbose 1
check_antennas -report_file $out_dir/reports/14_eco_antennas.txt

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
