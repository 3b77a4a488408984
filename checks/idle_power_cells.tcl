yosys -import

source flow/settings/kit.tcl
set out $::env(POWER_CELLS)

# functional models of the typical libraries, every Vt
set libs [kit_libs TT {RVT LVT SLVT}]
foreach lib $libs {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $out

# Yosys skips integrated clock gates, whose function is a state table, so
# they get a model of their own: a latch open while CLK is low, and an AND.
set gates {}
foreach lib $libs {
  if {[string match *.gz $lib]} {
    continue
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  foreach {match name} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
    lappend gates $name
  }
}
if {![llength $gates]} {
  error "no clock gate cells found in $libs"
}
set stream [open $out a]
foreach name [lsort -unique $gates] {
  puts $stream "module $name (input CLK, input ENA, input SE, output GCLK);"
  puts $stream "  reg enabled;"
  puts $stream "  always @* if (!CLK) enabled = ENA | SE;"
  puts $stream "  assign GCLK = CLK & enabled;"
  puts $stream "endmodule"
}
close $stream
