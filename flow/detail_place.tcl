source flow/load.tcl
read_db $out_dir/8_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/9_place.odb
write_def $out_dir/9_place.def
