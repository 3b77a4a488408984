source flow/load.tcl
read_db $out_dir/10_hold.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
source $wire_rc_file
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
# scan flops came in by swap, and only repair sizes them
unset_dont_use {SDFH*}
set_propagated_clock [all_clocks]
file mkdir $out_dir/reports

# global route
set layer_adjustment 0.25
if {[info exists grt_layer_adjustment]} {
  set layer_adjustment $grt_layer_adjustment
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set congestion_args [list -congestion_iterations 50]
if {[info exists grt_congestion_iterations]} {
  set congestion_args [list -congestion_iterations $grt_congestion_iterations]
}
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  lappend congestion_args -allow_congestion
}
global_route -verbose {*}$congestion_args \
  -congestion_report_file $out_dir/reports/11_grt_congestion.rpt

# A level that is routed with congestion left is routed again in full after
# each repair, since the incremental router's search for congested nets ran
# for over 30 minutes at the top's 2,068 overflows (r21).
proc reroute {step} {
  global congestion_args out_dir grt_allow_congestion
  if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
    detailed_placement
    global_route {*}$congestion_args -congestion_report_file $out_dir/reports/11_grt_congestion_$step.rpt
  } else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/reports/11_grt_congestion_$step.rpt
  }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# electrical repair
# The tree stage holds the clock gates, and a held gate's enable pin can't
# take a buffer (RSZ-3006 at the top), so they are free for this step only.
set clock_gates [get_cells -quiet * -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  unset_dont_touch $clock_gates
}
repair_design -slew_margin 30 -cap_margin 30
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
reroute design
estimate_parasitics -global_routing

# setup repair
# The mode pins that hold one value in each mode are kept out of setup
# repair (flow_setup_free_ports, as at the tree stage). The collar bypass
# that test_mode selects carries data only in shift mode, at ten times the
# period. Hold repair sees all of them again.
set_case_analysis 0 [get_ports test_mode]
set setup_free_ports {scan_en mbist_en}
if {[info exists flow_setup_free_ports]} {
  set setup_free_ports $flow_setup_free_ports
}
set_false_path -setup -from [get_ports $setup_free_ports]
set repair_tns 100
if {[info exists grt_repair_tns]} {
  set repair_tns $grt_repair_tns
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_passes 40 -skip_last_gasp
unset_case_analysis [get_ports test_mode]

# hold repair at SS and FF
if {![info exists hold_repair] || $hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
}
reroute timing

# antennas
# The kit has no antenna diode cell (GRT-0246), so repair_antennas can only
# report. On a level routed with congestion left it also dropped the global
# routes, and the estimate after it stopped the top's r21 stage (EST-0005):
# such a level skips it, and detailed routing's antenna check reports.
if {![info exists grt_allow_congestion] || !$grt_allow_congestion} {
  repair_antennas -iterations 5 -ratio_margin 20
}
check_placement -verbose
estimate_parasitics -global_routing

write_db $out_dir/11_grt.odb

# figures by mode
proc report_mode {mode} {
  global out_dir design corners
  set ::env(SIGNOFF_MODE) $mode
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
  set report $out_dir/reports/11_grt_$mode.txt
  set stream [open $report w]
  puts $stream "mode $mode, global route parasitics, propagated clocks"
  foreach corner $corners {
    foreach {check min_max} {setup -max hold -min} {
      puts $stream "$corner $check wns [format %.1f [sta::worst_slack -corner $corner $min_max]] ps\
        tns [format %.1f [sta::total_negative_slack -corner $corner $min_max]] ps"
    }
  }
  close $stream
  report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
}

foreach mode {func mbist shift} {
  report_mode $mode
}
