source flow/load.tcl
read_db $out_dir/5_scan_swap.odb
read_sdc constraints/$design.sdc
source $wire_rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# constraints
# check_setup also lists the output port of a forwarded clock, which takes
# no output delay because the ports that it clocks count from its edge, and
# the scan inputs that are stitched after this stage. Both are taken out
# before the stage fails.
file mkdir $out_dir/reports
check_setup -verbose > $out_dir/reports/check_setup.txt
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set stream [open $out_dir/reports/check_setup.txt]
set unconstrained {}
foreach line [split [read $stream] "\n"] {
  if {[string match "Warning:*" $line]} {
    set warning $line
  } elseif {[string match "  *" $line]} {
    set name [string trim $line]
    if {$name in $clock_sources} {
      continue
    }
    if {[string match */SI $name] && [get_nets -quiet -of_objects [sta::find_pin $name]] in {{} NULL}} {
      continue
    }
    lappend unconstrained "$name ($warning)"
  }
}
close $stream
if {[llength $unconstrained]} {
  error "[llength $unconstrained] constraint problems, first: [lindex $unconstrained 0]"
}

global_placement -timing_driven -density $place_density

write_db $out_dir/6_gplace.odb
