source flow/load.tcl
read_db $out_dir/9_place.odb
read_sdc constraints/$design.sdc
source $wire_rc_file
estimate_parasitics -placement

# placed views give the top its floorplan early and are estimates only
file mkdir $out_dir/views
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
}
write_timing_model -library_name ${design}_$corners $out_dir/views/${design}_$corners.lib
