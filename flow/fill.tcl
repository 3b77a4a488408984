source flow/load.tcl
read_db $out_dir/13_eco.odb

# filler cells only, since decaps added after routing can break spacing to
# the wires above them; the taps stay where they are
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
# global_connect skips a cell held do-not-touch (ODB-0383), and the tree and
# repair stages hold the clock tree's cells, which left 1,588 supply pins of
# the slice's clock buffers on no net (sign-off's grid check, r20); the hold
# is lifted for the connection and set again after it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "global_connect: [llength $held] held cells connected"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
