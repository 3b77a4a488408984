source flow/load.tcl
read_db $out_dir/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $out_dir/reports
write_spef $out_dir/reports/views_$corners.spef
read_spef $out_dir/reports/views_$corners.spef

set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
}
write_timing_model -library_name ${design}_$corners $out_dir/views/${design}_$corners.lib
