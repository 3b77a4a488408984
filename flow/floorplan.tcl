source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $out_dir/synth.v
link_design $design

write_db $out_dir/1_synth.odb
