source flow/load.tcl
read_db $out_dir/7_scan_stitch.odb
read_sdc constraints/$design.sdc
source $wire_rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
# scan flops came in by swap, and only repair sizes them
unset_dont_use {SDFH*}
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20

# setup repair at the functional period
# The test pins that every mode holds by case analysis start no timed path.
# Left in, their 1 ns paths to every scan enable pin and collar select would
# take all the repair effort.
if {[info exists setup_repair_margin]} {
  set free_ports {test_mode scan_en mbist_en}
  if {[info exists flow_setup_free_ports]} {
    set free_ports [concat test_mode $flow_setup_free_ports]
  }
  set_false_path -from [get_ports $free_ports]
  repair_timing -setup -setup_margin $setup_repair_margin
}

repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

write_db $out_dir/8_repair.odb
