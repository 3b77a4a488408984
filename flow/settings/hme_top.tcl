set design hme_top
set threads 8

# synthesis
set synth_top_files [list rtl/hme_pkg.sv]
set synth_exclude_files {}
set synth_blackboxes {hme_slice}
set synth_clock_ps 1000

# hardened views
set block_lefs [list $::env(OUT_DIR)/../hme_slice/views/hme_slice.lef]
# one Liberty view a corner, CORNER in place of %s
set block_libs [list $::env(OUT_DIR)/../hme_slice/views/hme_slice_%s.lib]

# floorplan
set utilization 0.52
set core_margin 2.16
set slice_master hme_slice
set slice_orients {R0 MY MX R180}
set slice_channel 12.0
set horizontal_arm 20.0
set vertical_arm 30.0
set regfile_master fakeregfile_128x64
set macro_halo 1.5
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set data_pin_pitch 0.192
set control_pin_pitch 0.192
set pin_corner_offset 6.0
set data_pin_prefixes {s_pix_ qry_ cand_}
set control_pin_prefixes {clk rst_n s_axil_ test_mode scan_ mbist_en}
set data_pin_edge west
set control_pin_edge south

# fences
# Each fence takes the cells whose names start with its prefixes, the
# longest prefix deciding, and then the unnamed cells, each joining the
# fence that most of its neighbours are in. Nets wider than fence_fanout
# are not followed.
set fence_west {u_stream_input. u_query_router. u_response_merge. port_rst_reg}
set fence_west_boundary {g_boundary[0]. g_boundary[2].}
set fence_hub {u_distributor. u_clock_root.}
set fence_east_boundary {g_boundary[1]. g_boundary[3].}
set fence_pixel {u_hash_pipeline.u_pixel_row.}
set fence_east {u_hash_pipeline.u_block16_hash.g_ u_hash_pipeline.u_block16_hash.entry_}
set fence_south {u_control. u_reset_sync. u_run_control. u_slot_control.}
set fence_north {u_hash_pipeline.}
set fence_fanout 40
set west_fence_length 150.0
set boundary_fence_length 65.0
set hub_fence_depth 50.0
set pixel_fence_height 60.0
set south_fence_height 36.0

# power grid
set supply_pin_layer M9
set strap_pitch 5.4
set mesh_pitch 20.0
set slice_bar_pitch 10.8

# scan
set scan_chains 4
set scan_balance 0.10
set scan_exclude {u_reset_sync}

# placement
set place_density 0.70
set setup_repair_margin 20
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# clock tree
set clock_layer M5
set clock_buffers {BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_taps [dict create \
  fakeregfile_128x64 {pins {rclk wclk} outputs rdata_out*} \
  hme_slice {pins clk outputs rsp_*}]
set sram_clock_lead 60
set sram_lead_tolerance 15
set sram_clock_buffer BUFx4_ASAP7_75t_R
set sram_buffer_delay 20
set setup_margin 0
set hold_margin 15

# the slice's clock latency, which its views stage measures
set latency_file $::env(OUT_DIR)/../hme_slice/views/hme_slice_latency.tcl
if {[file exists $latency_file]} {
  source $latency_file
}
