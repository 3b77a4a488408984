source flow/load.tcl
read_db $out_dir/2_floorplan.odb

# rows stop a halo short of every macro, which keeps cells off the macro edges
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $out_dir/3_tapcell.odb
