set design hme_slice
set threads 8

# synthesis
set synth_top_files [list rtl/hme_pkg.sv]
set synth_exclude_files {rtl/hme_top.sv}
set synth_blackboxes {}
set synth_clock_ps 1000

# hardened views
set block_lefs {}
set block_libs {}

# floorplan
set utilization 0.52
set core_margin 2.16
set bank_master fakeram_256x128
set chain_master fakeram_256x64
set pair_channel 20.0
set macro_halo 1.5
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set data_pin_pitch 0.192
set control_pin_pitch 0.288
set pin_corner_offset 6.0
set data_pin_prefixes {ins_ qry_ rsp_}
set control_pin_prefixes {clk rst ctl_ bist_ scan_ test_mode mbist_en}
set data_pin_edge south
set control_pin_edge east

# power grid
set supply_pin_layer M6
set strap_pitch 5.4

# scan
set scan_chains 8
set scan_balance 0.10
set scan_exclude {}

# placement
set place_density 0.55
set setup_repair_margin 20
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# clock tree
set clock_layer M5
set clock_buffers {BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_taps [dict create \
  fakeram_256x128 {pins clk outputs rd_out*} \
  fakeram_256x64 {pins clk outputs rd_out*}]
set sram_clock_lead 60
set sram_lead_tolerance 15
set sram_clock_buffer BUFx4_ASAP7_75t_R
set sram_buffer_delay 20
# the routed wires cost about 35 ps against global routing's estimate
set setup_margin 25
set hold_margin 15
