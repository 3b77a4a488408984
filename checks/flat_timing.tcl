set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
suppress_msg 1212

# libraries, every Vt that repair may use
source flow/settings/kit.tcl
foreach lib [concat [kit_libs $corner {RVT LVT SLVT}] $macro_libs] {
  read_liberty $lib
}

# both levels, the slice as a module of the top
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hme_top

set copies {}
foreach cell [get_cells * -filter "ref_name == hme_slice"] {
  lappend copies [get_full_name $cell]
}
if {[info exists ::env(FLAT_SLICE_PATHS)]} {
  set paths $::env(FLAT_SLICE_PATHS)
} else {
  set paths $copies
}

# parasitics, the top's own and each slice copy's at its instance
set stream [open $out/summary.txt w]
puts $stream "slice_copies [llength $copies] [join $copies ,]"
if {$::env(FLAT_PARASITICS) eq "spef"} {
  foreach file [list $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)] {
    if {![file readable $file]} {
      error "no parasitics file $file"
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach path $paths {
    read_spef -path $path $::env(FLAT_SLICE_SPEF)
  }
  report_parasitic_annotation -report_unannotated > $out/annotation.txt

  # the SDC then counts port budgets from the propagated clock arrivals
  set ::clock_tree_built 1

  # An output left open, such as a clock tree's dummy load, has no net and
  # no parasitics. Only drivers that reach a load count.
  set report [open $out/annotation.txt]
  set loaded [open $out/unannotated_loaded.txt w]
  set section none
  set unannotated 0
  set partial 0
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [$pin net]
      } else {
        # a port, whose net has its name
        set net [get_nets -quiet $name]
      }
      if {$net ni {"" NULL} && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                            [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
        incr unannotated
        puts $loaded $name
      }
    }
  }
  close $report
  close $loaded
  puts $stream "unannotated_drivers $unannotated"
  puts $stream "partially_unannotated_drivers $partial"
}

read_sdc constraints/hme_top.sdc
if {$::env(FLAT_PARASITICS) eq "spef"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  source $::env(FLAT_EXTRA_SDC)
}

# figures in ps, then the worst paths
puts $stream "setup_wns [format %.1f [sta::worst_slack -max]]"
puts $stream "setup_tns [format %.1f [sta::total_negative_slack -max]]"
puts $stream "hold_wns [format %.1f [sta::worst_slack -min]]"
puts $stream "hold_tns [format %.1f [sta::total_negative_slack -min]]"
puts $stream "cells [sta::network_leaf_instance_count]"
close $stream

report_checks -path_delay max -group_path_count 5 -format end > $out/setup_end.txt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold_end.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/hold_paths.txt
