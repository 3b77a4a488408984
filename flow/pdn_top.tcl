source flow/load.tcl
read_db $out_dir/3_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine cells
# M6 and M8 both run east-west, so M7 straps carry the spine's M6 up to
# the mesh. Without them every M6 strap in the spine is left unjoined.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# mesh
# M7 also crosses the slices, where it takes their M6 supply pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $slice_bar_pitch -offset $slice_bar_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
# pdngen packs V6 cuts 34 nm apart and V8 cuts too close, against the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master -orient $slice_orients
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# line buffers bring their supplies as M4 bars
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $regfile_master -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid regfile -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/4_pdn.odb
