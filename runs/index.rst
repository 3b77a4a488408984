Runs
====

Every run that decided something has a record beside this file. Slack is at
the SS corner in func mode, with placement parasitics and ideal clocks unless
the record says otherwise, and the SRAM figures rest on their typical-only
views with a 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - hme_slice
     - detailed placement
     - -482
     - -630
     - +16
     - not routed
     - not routed
     - 194.0 x 194.4 um, 48,093 cells after synthesis
     - r01_slice_first_place.rst
   * - r02
     - both
     - synthesis at P = 2 and 3
     -
     -
     -
     -
     -
     - 185,534 cells (P = 2), 189,408 (P = 3)
     - r02_first_synthesis.rst
   * - r03
     - hme_slice
     - detailed placement
     - -25.3
     - -0.70
     - +20.9
     - not routed
     - not routed
     - 182.7 x 183.6 um, 36,205 cells after synthesis, 56.1% utilization
     - r03_slice_place.rst
   * - r04
     - hme_top
     - detailed placement
     - -721
     - -695
     - -9.1
     - not routed
     - not routed
     - 406.1 x 397.4 um, 48,641 cells placed
     - r04_top_first_place.rst
   * - r05
     - hme_top
     - detailed placement
     - -264.5
     - -83.4
     - +18.1
     - not routed
     - not routed
     - 41,309 cells after synthesis, 48,697 placed
     - r05_top_rtl_timing.rst
   * - r06
     - hme_slice
     - clock tree
     - -64.5
     - -8.34
     - +3.4 (FF)
     - not routed
     - not routed
     - 792 clock buffers, 1,296 hold buffers
     - r06_slice_cts.rst
   * - r07
     - hme_slice
     - whole sign-off run
     - -39.8 (sign-off)
     -
     -
     - 0
     - 0
     - SIGNOFF FAIL, 9 checks failing
     - r07_slice_first_signoff.rst
   * - r08
     - hme_top
     - detailed placement
     - -35.2
     - -0.08
     - +33.5
     - not routed
     - not routed
     - 47,926 cells placed, 403.9 x 397.4 um core
     - r08_top_place.rst
   * - r09
     - hme_slice
     - routed and filled
     - +0.5
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 39,808 cells placed, 56.0% utilization, 60 slew misses
     - r09_slice_route.rst
   * - r10
     - hme_slice
     - whole sign-off run
     - -35.9 (sign-off)
     - -0.82
     - +8.4 (FF)
     - 0
     - 0
     - SIGNOFF FAIL, 6 checks failing, 61.8 mW
     - r10_slice_signoff.rst
   * - r11
     - hme_top
     - clock tree
     - -265.5
     - -166.2
     - -290.0 (FF)
     - not routed
     - not routed
     - hold not repaired, clock insertion 690 to 1,350 ps
     - r11_top_cts.rst
   * - r12
     - hme_slice
     - whole sign-off run
     - +0.49 (sign-off)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - SIGNOFF FAIL, gatesim, rtl and electrical failing, 61.8 mW
     - r12_slice_signoff.rst
   * - r13
     - hme_top
     - clock tree; global routing stopped
     - -251.3
     - -38.0
     - -396.1 (FF)
     - 35,856 (five iterations)
     - not routed
     - 408.2 x 412.6 um, 32 um horizontal arm, hold not repaired
     - r13_top_arms.rst
   * - r14
     - hme_slice
     - whole sign-off run
     - -0.022 (sign-off)
     - -0.00002
     - +5.6 (FF)
     - 0
     - 0
     - SIGNOFF FAIL, slack, rtl, electrical and record failing, 61.9 mW
     - r14_slice_synthesis.rst
   * - r15
     - hme_top
     - clock tree; global routing stopped
     - -344.1 (+13.2 placed)
     - -49.9
     - -338.8 (FF)
     - 1,806 (five iterations)
     - not routed
     - 427.7 x 412.6 um, 47,436 cells placed, hold not repaired
     - r15_top_vertical_arm.rst
   * - r16
     - hme_top
     - clock tree (r15's placement)
     - -405.5
     - -14.1
     - -277.2 (FF)
     - not routed
     - not routed
     - tree without latency balancing, func reports only
     - r16_top_tree_balance.rst
   * - r17
     - hme_top
     - clock tree; global routing stopped
     - -163.7 (-22.8 placed)
     - -74.9
     - -94.0 (FF)
     - 66,669 (20 iterations), 5,755 (5)
     - not routed
     - balanced tree, 1,192 chain buffers, hold not repaired
     - r17_top_balanced_tree.rst
   * - r18
     - hme_slice
     - routed ECO, whole sign-off run
     - +7.2
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 22 cells changed by the ECO
     - r18_slice_eco.rst
   * - r19
     - hme_top
     - detailed placement; tree stage cut off
     - -44.1 (placed)
     - -1.87
     - not reached
     - not routed
     - not routed
     - placement density 0.45, 2,457 tree cells held for repair
     - r19_top_density.rst
   * - r20
     - hme_slice
     - clean rebuild to GDS; sign-off run cut off
     - +7.2
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - same 22 ECO edits as r18, picture identical
     - r20_slice_rebuild.rst
   * - r21
     - hme_top
     - global routing, stopped after repair
     - -223.3 (-39.8 placed)
     - -67.4
     - not repaired
     - 2,530 (five iterations)
     - not routed
     - 966 chain buffers, registers 863-924 ps
     - r21_top_first_pass.rst
   * - r22
     - hme_top
     - frozen RTL, global routing; detailed routing stopped at 166 violations
     - -193.9 at global route (-23.1 placed)
     - -96.0
     - -382.2 (SS), not repaired
     - 622
     - 166 after 15 iterations, stopped
     - 49,970 cells placed, 614 chain buffers
     - r22_top_frozen_rtl.rst
   * - r23
     - hme_top
     - slices' root gates lifted, global routing
     - -278.1 at global route (-142.2 after the tree)
     - -165.3
     - -122.6 (SS, after the tree), not repaired
     - 735
     - not routed
     - 464 chain buffers, registers 892-945 ps
     - r23_top_gate_lift.rst
   * - r24
     - hme_top
     - tree, repair of every endpoint; stopped
     - -302.9 before repair
     -
     -
     - not routed
     - not routed
     - no progress row after 45 minutes
     - r24_top_tree_repair.rst
   * - r25
     - hme_slice
     - GDS and views, rebuilt on a new machine
     - +7.2 (extracted)
     - 0
     - +23.2 (SS), +8.1 (FF)
     - 0
     - 0
     - same figures as r20, 2 hours 15 minutes
     - r25_slice_new_machine.rst
   * - r26
     - hme_top
     - arm 32 um against 40 um; 40 um to global routing
     - -210.6 at global route (-13.8 placed)
     - -110.2
     - -144.8 (SS), -160.3 (FF), not repaired
     - 412 at 32 um (placement), 0 at 40 um
     - not routed
     - 50,074 cells placed, tree-stage slice views
     - r26_top_arm_height.rst
   * - r27
     - hme_top
     - 40 um arm from synthesis to GDS
     - -227.0 routed, extracted (-174.9 at global route, -40.8 placed)
     - -176.4
     - -137.3 (FF), -155.4 (SS), not repaired
     - 0 first route, 1 after repair
     - 0 after 10 iterations
     - 49,874 cells placed, 323 chain buffers
     - r27_top_arm40.rst
   * - r28
     - hme_top
     - scan output nets renamed, ECO routes after swaps; to GDS, whole sign-off run cut off twice
     - -230.0 routed, extracted (-174.9 at global route)
     - -177.6
     - -136.9 (FF), -153.9 (SS), not repaired
     - 0 first route
     - 0 after 8 iterations, and again after the ECO's reroute
     - 52,435 cells routed; scan flush passes on all 36 chains
     - r28_top_scan_names.rst
   * - r29
     - hme_top
     - 8 um supply mesh, 16 um bump pads, clock trunk repeaters; to GDS
     - -255.9 routed, extracted (-218.7 at global route)
     - not read
     - -153.9 (FF), -168.1 (SS), not repaired
     - 0
     - 0
     - IR 2.05% VDD, 2.71% VSS; electrical passes
     - r29_top_mesh_trunk.rst
   * - r30
     - both
     - rebuilt on a new machine from synthesis to GDS; whole sign-off run at both levels
     - slice +7.2; top -216.3 routed, extracted (-162.5 at global route)
     - -172.4
     - slice +8.1 (FF); top -140.0 (FF), -157.2 (SS), not repaired
     - 0
     - 0 after 7 iterations, and again after the ECO's reroute
     - 231,173 cells routed (top 52,433); scan flush passes on all 36 chains
     - r30_rebuild_new_machine.rst
   * - r31
     - hme_top
     - hold stage and the distributor's send registers; synthesis to GDS; whole sign-off run
     - -191.2 routed, extracted (-146.9 at global route)
     - -95.5
     - -80.7 (FF), -86.9 (SS), repaired at the tree stage only
     - 15 at global route, cleared in detailed routing
     - 0 after 9 passes, and again after the ECO's reroute
     - 240,027 cells routed (top 61,287); scan flush passes on all 36 chains
     - r31_top_hold_stage.rst
   * - r32
     - hme_top
     - denser mesh, hold repair in the routed ECO, RTL of 263110a; synthesis to GDS; whole sign-off run
     - -205.8 routed, extracted (-147.8 at global route)
     - -125.7
     - -58.1 (FF), -45.1 (SS), 27 endpoints at FF
     - 5 at global route, cleared in detailed routing
     - 0 after 9 passes, and 0 after 12 passes of the ECO's reroute
     - 243,621 cells routed (top 64,881); IR drop 1.40%; scan flush passes on all 36 chains
     - r32_top_routed_hold.rst
   * - r33
     - hme_top
     - distributor group register and eight read-pointer copies (RTL of 24ebd39), tree balanced once on a global route, chains between port registers, ECO clock-slew pass and 25 ps hold repair margin; synthesis to GDS; whole sign-off run
     - -109.1 routed, extracted (-80.2 at global route)
     - -5.54
     - -0.085 (FF), +21.9 (SS), 1 endpoint at FF
     - 8 at global route, cleared in detailed routing
     - 0 after 9 passes, and 0 after 12 passes of the ECO's reroute
     - 250,026 cells routed (top 71,286); IR drop 1.40%; port skew passes; scan flush passes on all 36 chains
     - r33_top_group_register.rst
   * - r34
     - hme_slice, hme_top
     - slice rebuilt on a new machine; top on the RTL of c20620c and c4734de (top-level repairs, beat gates' one-hot enable), mbist_en timed in func; synthesis to GDS; whole sign-off runs of both levels
     - slice +7.2; top -179.6 routed, extracted (-152.7 at global route)
     - -24.82
     - -30.8 (SS), -10.8 (FF), at the mbist_en register
     - 6 at global route, cleared in detailed routing
     - 0 after 8 passes, and 0 after 17 passes of the ECO's reroute
     - 249,517 cells routed (top 70,777); IR drop 1.42%; scan flush passes on all 36 chains
     - r34_top_repaired_rtl.rst
   * - r35
     - hme_top
     - r34's RTL and placement; hash root gate moved up the tree, port registers kept off the slices' delay chains, setup repair at every endpoint at the tree, global route and ECO, port registers' clock delay and grouped clock splits in the ECO; tree to GDS; whole sign-off run (and the slice's whole run again)
     - -161.5 routed, extracted (-149.7 at global route)
     - -1.83
     - -5.3 (FF), -0.17 (SS)
     - 7 at global route, cleared in detailed routing
     - 0 after 8 passes, and 0 after 9 passes of the ECO's reroute
     - 248,832 cells routed (top 70,092); IR drop 1.42%; port skew passes; scan flush passes on all 36 chains
     - r35_top_hash_gate_lift.rst
   * - r36
     - hme_top
     - ECO of commit 3184b4a on r35's routed database: the query router's count and ready registers pulled to the west edge's ports, failing port paths straightened, changed nets estimated; fill, GDS, whole sign-off run (and the slice's whole run again)
     - -80.4 routed, extracted
     - -0.67
     - passes at every corner (flow report +4.9 SS, +2.3 FF)
     - not run (ECO on the routed database)
     - 0 after 10 passes of the ECO's reroute
     - 248,650 cells routed (top 69,910); slew over 320 ps at 10 pins; register clock slew 86.5 ps at 12 pins; port skew passes
     - r36_top_port_pull.rst
