set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# core clock
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]

# AXI4-Lite clock
# The root gate passes every other clk pulse, so axil_clk rises on clk edges
# and stays high for 500 ps. In shift mode test_mode holds the gate open.
set axil_gate_clock [get_pins u_clock_root.u_axil_gate.u_cell/GCLK]
if {$shift} {
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 $axil_gate_clock
} else {
  create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} $axil_gate_clock
}
# forwarded to the AXI4-Lite master, whose budgets count from this pin
create_generated_clock -name axil_clk_out -source $axil_gate_clock -master_clock axil_clk -divide_by 1 [get_ports s_axil_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they carry twice the cell derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test mode pins
# The flow mode leaves them free, so that placement repairs the union of
# the three modes at the functional period.
switch $mode {
  func {
    # functional mode: chains off
    # mbist_en stays free, because the interface lets it change with clk
    # running. The port reaches registers alone, and its registered copy the
    # root gate enable, the collars and the slices' table clear.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # memory test: collars take the BIST side, chains off
    set_case_analysis 1 [get_ports mbist_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift: root gates open, collars bypassed, chains shifting
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_en]
  }
}

# boundary
# The timing views are written without a driving cell, because the model
# would count it into every arc.
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set pixel_inputs [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser}]
set query_inputs [get_ports {qry_valid qry_key* qry_size}]
set candidate_outputs [get_ports {cand_valid cand_count* cand_data*}]
set test_inputs [get_ports {rst_n test_mode scan_en mbist_en scan_in*}]
set core_inputs [concat $pixel_inputs $query_inputs [get_ports cand_ready] $test_inputs]
set core_outputs [concat [get_ports {s_pix_tready qry_ready scan_out*}] $candidate_outputs]
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
  s_axil_rresp* s_axil_rvalid}]

if {$shift} {
  set_input_delay {*}$outside -max 2000 $core_inputs
  set_output_delay {*}$outside -max 2000 $core_outputs
  set_input_delay -clock axil_clk_out -max 2000 $axil_inputs
  set_output_delay -clock axil_clk_out -max 2000 $axil_outputs
} else {
  # pixel stream
  set_input_delay {*}$outside -max 450 $pixel_inputs
  set_output_delay {*}$outside -max 450 [get_ports s_pix_tready]

  # queries
  set_input_delay {*}$outside -max 500 $query_inputs
  set_output_delay {*}$outside -max 500 [get_ports qry_ready]

  # candidates
  set_input_delay {*}$outside -max 550 [get_ports cand_ready]
  set_output_delay {*}$outside -max 550 $candidate_outputs

  # AXI4-Lite, against the forwarded clock
  set_input_delay -clock axil_clk_out -max 900 $axil_inputs
  set_output_delay -clock axil_clk_out -max 900 $axil_outputs

  # reset and test access
  set_input_delay {*}$outside -max 500 $test_inputs
  set_output_delay {*}$outside -max 500 [get_ports scan_out*]
}

set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay -clock axil_clk_out -min 0 $axil_inputs
set_output_delay -clock axil_clk_out -min 0 $axil_outputs
