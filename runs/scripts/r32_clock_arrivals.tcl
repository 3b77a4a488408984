# clock arrivals and slews on every pin of the clock tree, one database and
# one parasitics source a session, from the project folder
#   LEVEL=hme_top OUT_DIR=... DB=10_hold.odb PARASITICS=placement|spef
#   [SPEF=file] [CLOCK_R=kohm/um CLOCK_C=fF/um] TAG=name
#   RESULT_DIR=folder THREADS=n openroad -exit -no_init runs/scripts/r32_clock_arrivals.tcl
source flow/load.tcl
set_thread_count $::env(THREADS)
set tag $::env(TAG)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir
read_db $::env(DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

if {$::env(PARASITICS) eq "placement"} {
  source $wire_rc_file
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_wire_rc -clock -layer $clock_layer
  if {[info exists ::env(CLOCK_R)]} {
    set_wire_rc -clock -resistance $::env(CLOCK_R) -capacitance $::env(CLOCK_C)
  }
  set corner [sta::cmd_scene]
  puts "clock wire: [format %.4f [expr {[est::wire_clk_resistance $corner] * 1e-6 / 1e3}]] kohm/um,\
    [format %.4f [expr {[est::wire_clk_capacitance $corner] * 1e-6 / 1e-15}]] fF/um;\
    signal wire: [format %.4f [expr {[est::wire_signal_resistance $corner] * 1e-6 / 1e3}]] kohm/um,\
    [format %.4f [expr {[est::wire_signal_capacitance $corner] * 1e-6 / 1e-15}]] fF/um"
  estimate_parasitics -placement -spef_file $result_dir/$tag.spef
} elseif {$::env(PARASITICS) eq "grt"} {
  # global route of the clock tree nets alone, or of every net
  source $wire_rc_file
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_wire_rc -clock -layer $clock_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_layer_adjustment
  if {[info exists ::env(ALPHA)]} {
    set_routing_alpha -clock_nets $::env(ALPHA)
  }
  if {$::env(GRT_NETS) eq "clock"} {
    set block [ord::get_db_block]
    set names {}
    set queue [list [[$block findBTerm clk] getNet]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      # brackets as wildcards, since the escaped names are not found
      lappend names [string map {"\\\[" ? "\\\]" ?} [$net getName]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set port [[$iterm getMTerm] getName]
        if {([string match ICG* $master] && $port eq "CLK") || [regexp {^(BUF|INV|HB|CKINV)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
    puts "global route of [llength $names] clock tree nets"
    set_nets_to_route $names
  }
  global_route -congestion_iterations $grt_congestion_iterations -allow_congestion
  estimate_parasitics -global_routing -spef_file $result_dir/$tag.spef
} else {
  read_spef $::env(SPEF)
}
sta::worst_slack -max
puts "setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return nan
  }
  return [format %.2f [expr {[$path arrival] * 1e12}]]
}

proc pin_slew {pin} {
  if {[catch {set slew [get_property $pin slew_max_rise]}]} {
    return nan
  }
  return $slew
}

proc visit_pin {net name pin} {
  global stream queue
  if {[$pin is_top_level_port]} {
    return
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {[get_property $pin direction] eq "output"} {
    set role driver
  } else {
    set role load
  }
  puts $stream "$name\t[get_full_name $pin]\t$master\t$role\t[pin_arrival $pin]\t[pin_slew $pin]"
  if {$role ne "load"} {
    return
  }
  if {([string match ICG* $master] && $port eq "CLK") || [regexp {^(BUF|INV|HB)} $master]} {
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set out_net [get_nets -quiet -of_objects $out]
      if {[llength $out_net] && $out_net ne "NULL"} {
        lappend queue $out_net
      }
    }
  }
}

# the tree from the clock port, through buffers, inverters and gates
set stream [open $result_dir/$tag.pins.tsv w]
puts $stream "net\tpin\tmaster\trole\tarrival\tslew"
set queue [list [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]]
set seen {}
set nets 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  incr nets
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin eq "NULL"} {
      puts "NULL pin on $name"
      continue
    }
    if {[catch {visit_pin $net $name $pin} message]} {
      puts "skipped $pin on $name: $message"
    }
  }
}
close $stream
puts "clock tree: $nets nets written to $result_dir/$tag.pins.tsv"
