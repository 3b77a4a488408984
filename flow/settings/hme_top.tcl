set design hme_top
set threads 8

# synthesis
set synth_top_files [list rtl/hme_pkg.sv]
set synth_exclude_files {}
set synth_blackboxes {hme_slice}
set synth_clock_ps 1000
# The distributor's filter compare spent 110 to 119 ps in each of two
# OR5x1 cells of its reduction on r33's second-worst setup path (-92.8 ps).
lappend dont_use OR5x1_ASAP7* OR5x2_ASAP7*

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
# At 32 um a quick global route of the placed top overflowed on 412 grid
# edges, all in the first 20 um of the arm east of the crossing, where the
# east slices' data pins meet it; at 40 um it overflowed on none (r26).
set horizontal_arm 40.0
set vertical_arm 48.0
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

# power grid
set supply_pin_layer M9
set strap_pitch 5.4
# At a 20 um mesh pitch the top dropped 8.44% on VDD (r27), over 4% even
# in the spine, so each rail took an M8 and an M9 strap every 8 um, 1.6 um
# wide, which still dropped 2.93% (r31). The straps are now 1.8 um wide
# every 5.6 um, near the deck's 2 um widest and 1 um spacing, which takes
# the mesh's resistance down by about 40%.
set mesh_width 1.8
set mesh_spacing 1.0
set mesh_pitch 5.6
# The IR check loads a slice at the middles of its M6 supply pins, which
# all lie on the slice's vertical centre line, and in r31 about half of the
# drop lay on those pins between the centre line and the nearest M7 strap,
# 3.8 um away at a 10.8 um pitch. At 5.4 um, with the pairs offset so that
# both slice columns' centre lines fall within 1 um of a strap of each rail,
# M7 still leaves the top's signals 60% of its tracks (r31 routed 7.5 mm of
# signal wire on M7).
set slice_bar_pitch 5.4
set slice_bar_offset 0.548

# scan
set scan_chains 4
set scan_balance 0.10
set scan_exclude {u_reset_sync}
set scan_out_gate AND2x2_ASAP7_75t_R
# chains start and end at the core clock's port registers (flow/scan.py)
set scan_port_ends 1

# placement
# At 0.55 the logic filled the crossing so densely that global routing left
# 5,755 overflows at the west end of the horizontal arm (r17), and the arms'
# ends carried no logic for 32 to 50 um (r15).
set place_density 0.45
set setup_repair_margin 20
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# global routing
# After 50 congestion iterations the router had not cleared the overflow at
# the east slices' response pins (1,806 after five in run r14) and began
# dropping the clock nets' spacing rules, so the top hands what is left to
# detailed routing. On the balanced tree of r17, 20 iterations diverged to
# 66,669 overflows, where five on the same database left 5,755.
set grt_congestion_iterations 5
set grt_allow_congestion 1
# With a quarter of each layer held back, 2,197 overflows remained after five
# iterations, most at the west end of the horizontal arm and in the slice
# pins' cells beside it; with 15% held back, 861.
set grt_layer_adjustment 0.15
# The tree and global-route stages repair every failing setup endpoint. With
# the worst endpoint alone, the rest kept the buffering of placement, such as
# the root gate enable's two BUFx2 at 120 ps of slew to the slice gates.
set grt_repair_tns 100
set cts_repair_tns 100
# The functional mode times mbist_en from its port, so the flow's repair
# times it too; only scan_en, which switches in shift mode alone, is left
# out of setup repair.
set flow_setup_free_ports {scan_en}

# clock tree
set clock_layer M5
# repeaters on the wire from the clock port to the tree's root buffer
set clock_trunk_step 70.0
set clock_buffers {BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
# The tree builder's own latency balancing put 25 delay buffers (830 ps)
# ahead of the AXI4-Lite gate and balanced axil_clk apart from clk, which
# left -606 ps of hold between them (r15). Without it the two meet (r16).
# Global routing in the crowded crossing dropped the root nets' double
# spacing one net at a time, 20 iterations each, so the top's tree has none.
set clock_tree_flags {-no_insertion_delay -apply_ndr none}
set clock_taps [dict create \
  fakeregfile_128x64 {pins {rclk wclk} outputs rdata_out*} \
  hme_slice {pins clk outputs rsp_*}]
set sram_clock_lead 60
set sram_lead_tolerance 15
set sram_clock_buffer BUFx4_ASAP7_75t_R
set sram_buffer_delay 20
set setup_margin 0
set hold_margin 15
# Hold repair after the balanced tree of r17 found 5,246 endpoints, up to
# -451 ps at the AXI4-Lite outputs, and had not finished its first pass in
# 12 minutes (r11: 3,658 endpoints, 40 minutes). The chains sit in diverging
# branches, so the 5% derate counts on most of the 920 ps of latency. The
# top is routed without hold repair until its tree is shallower.
set hold_repair 0
# The hold stage after the tree (flow/hold.tcl) puts delay cells on scan
# inputs with less hold than this, then repairs the rest at hold_margin.
set scan_hold_margin 10

# the slice's clock latency, which its views stage measures
set latency_file $::env(OUT_DIR)/../hme_slice/views/hme_slice_latency.tcl
if {[file exists $latency_file]} {
  source $latency_file
}
set block_delay_buffer BUFx4_ASAP7_75t_R
# the tap buffer's delay to a slice's clock pin, 132 ps in r22, with which
# the tree stage chooses where the slice's root gate takes the clock
set block_tap_delay 130
set block_delay_steps 20
# Without the tree builder's balancing, the registers behind the hash
# pipeline's gates, which then sat behind the hash root gate, arrived at 750
# to 1,050 ps and the free ones at 320 to 480 (r16). The tree stage delays every early branch to the arrival that 97%
# of the registers reach, within a tolerance.
set clock_balance_quantile 0.97
# The hash root gate hangs at a leaf of the ungated tree, and its registers,
# a subtree below it, were the latest branch that every other branch was
# delayed to.
# The tree stage moves it, and the query root gate where its branch is the
# later, up the plain buffers above, by at most 150 ps, which their enable's
# clock-gating check gives up.
set clock_lift_gates {u_clock_root.u_hash_gate.u_cell u_clock_root.u_query_gate.u_cell}
set clock_lift_limit 150
set clock_balance_tolerance 15
# After routing, r31's registers behind the query root gate arrived 113 ps
# later than the placement estimate, where the crossing's congestion pushed
# clknet_3_3_0_clk 72 um off its shortest path, so one more round balances
# on a global route of the whole design. The routes move with the buffers
# that a round adds in the crossing: a second round on r32's placement added
# 272 buffers and left the registers about 28 ps later, 5% to 95% of them
# from 964 and 999 ps before it to 990 and 1,028 ps after it.
set clock_balance_routed_rounds 1

# routed ECO
# In r31 the ECO only swapped flavours in place, and the 8x8 ring gate's
# clock pin kept a slew of 359 ps against 320, since its tree buffer was
# already of the L flavour. The ECO now also sizes drivers up and splits
# long wires, and repairs hold on the extracted wires.
set eco_resize 1
# r33 missed hold by 0.085 ps at FF at one scan input after the reroute
set eco_hold_margin 12
# r32's ECO repaired hold at 10 ps on the wires extracted before it, and
# after the level was routed again 27 endpoints missed hold at FF, those
# between core registers by up to 24.0 ps (u_stream_input's ready_q to its
# port_valid_q), so the resizer's repair covers that drift. Scan inputs
# keep 10 ps, which left none of them short in r32 but the one into an
# AXI4-Lite register; at 25 ps a trial on r32's routed database put 7,361
# delay cells on them, against 1,628.
set eco_hold_repair_margin 25
# a scan input into an AXI4-Lite register is read at SS alone, and FF read
# 13 ps less hold than SS on r32's one such path (-58.1 against -45.1 ps)
set eco_hold_fast_allowance 20
# register clock pins at SS; sign-off's limit is 60 ps at TT, and r32's
# worst pin read 100.5 ps at SS against 91.9 ps at TT. At 66 ps two pins of
# r33 were left at 60.5 ps at TT after the reroute.
set eco_clock_slew 60
# far pins of a clock net over the target go in groups of at most five,
# each behind a tree buffer at its centre
set eco_clock_split_pins 5
# every failing setup endpoint is repaired on the extracted wires before
# the hold repair
set eco_setup_repair_tns 100
# A port register whose input path fails setup after routing takes delay
# buffers (block_delay_buffer, about 30 ps each at SS) at its clock pin, up to
# 35 ps after the mean register arrival at SS, 15 ps inside sign-off's port
# skew limit of 50 ps.
set eco_port_skew 35
set eco_port_skew_step 30
# Port registers whose input path fails setup by more than 50 ps after
# routing, 150 um or more from the port, move with the cells that feed only
# them to within 90 um of their ports (r35: the query router's count and
# ready registers, 315 um from cand_ready, -102 to -144 ps before the ECO).
set eco_port_pull_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser qry_valid qry_key* qry_size cand_ready}
set eco_port_pull_slack 50
set eco_port_pull_distance 150
set eco_port_pull_target 90
set eco_port_pull_clock 25
set eco_port_pull_cells 200
set eco_port_pull_buffer BUFx4_ASAP7_75t_R
# A moved cell's place keeps 2 um off a slice and a line buffer (r36: cells
# placed on the straight line from the ports to the router, across the
# south-west slice, were legalized up to 45 um away).
set eco_port_pull_halo 2.0
