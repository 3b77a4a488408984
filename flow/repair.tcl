source flow/load.tcl
read_db $out_dir/7_scan_stitch.odb
read_sdc constraints/$design.sdc
source $wire_rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

write_db $out_dir/8_repair.odb
