source flow/load.tcl
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
file mkdir $out_dir/reports

# one corner a session, with parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/reports/${stage}_$corners.spef
read_spef $out_dir/reports/${stage}_$corners.spef

set report $out_dir/reports/${stage}_$corners.txt
set stream [open $report w]
puts $stream "stage $stage, corner $corners, extracted parasitics, propagated clocks"
close $stream
foreach mode {func mbist shift} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
  set stream [open $report a]
  puts $stream "$mode setup wns [format %.1f [sta::worst_slack -max]] ps tns [format %.1f [sta::total_negative_slack -max]] ps"
  puts $stream "$mode hold wns [format %.1f [sta::worst_slack -min]] ps tns [format %.1f [sta::total_negative_slack -min]] ps"
  close $stream
  report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/reports/${stage}_${corners}_$mode.paths
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $out_dir/reports/${stage}_${corners}_$mode.paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
