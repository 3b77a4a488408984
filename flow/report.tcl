source flow/load.tcl
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design.sdc
source $wire_rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[info exists clock_layer]} {
  set_wire_rc -clock -layer $clock_layer
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set name ${stage}_$mode
set clocks "ideal clocks"
if {[info exists ::clock_tree_built]} {
  set name ${name}_$corners
  set clocks "propagated clocks"
}
set report $out_dir/reports/$name.txt
file mkdir $out_dir/reports
set stream [open $report w]
puts $stream "mode $mode, corner $corners, placement parasitics, $clocks"
puts $stream "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $stream "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $stream "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts $stream "total negative hold slack [format %.1f [sta::total_negative_slack -min]] ps"
close $stream
if {[info exists ::clock_tree_built]} {
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
