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

  # mean clock arrival at the registers, which the top's tree allows for
  set total 0.0
  set count 0
  sta::worst_slack -max
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set total [expr {$total + [$path arrival] * 1e12}]
    incr count
  }
  set stream [open $out_dir/views/${design}_latency.tcl w]
  puts $stream "# written by flow/slice_views.tcl: mean clock arrival at the $count registers, SS, ps"
  puts $stream "set block_latency($design) [format %.1f [expr {$total / $count}]]"
  close $stream
}
write_timing_model -library_name ${design}_$corners $out_dir/views/${design}_$corners.lib
