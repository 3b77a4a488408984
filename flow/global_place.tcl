source flow/load.tcl
read_db $out_dir/5_scan_swap.odb
read_sdc constraints/$design.sdc
source $wire_rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

global_placement -timing_driven -density $place_density

write_db $out_dir/6_gplace.odb
