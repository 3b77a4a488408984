r35: the top with the hash root gate up the tree, port registers on the balanced tree and setup repair at every endpoint
========================================================================================================================

r35 is the top built again on r34's RTL (commit c4734de's RTL, unchanged)
and the flow of commits ae865e5 and fe982a8, from r34's placement, which the
changed settings reproduce bit for bit (`make top-gds top-route feed-points`
with the slice's outputs and the top's netlist and placement taken as they
were, eight threads, 13:57 to 16:38 UTC). The slice is r34's (r30's figures).

Changes against r34
-------------------

- Tree stage: the hash root gate, and the query root gate where its branch
  is the later, moves up the plain buffers above it by at most 150 ps, until
  its registers come no later than the rest at the 97% level. The tree
  builder hangs it at a leaf, and its 1,699 registers, a subtree below, set
  the balancing target (at its leaf, 588 ps, they reached 944 ps against
  830 ps for the other 8,717 registers). The gate now takes the clock at
  510 ps, from clknet_4_6_0_clk; the query gate stays at its leaf, its
  registers (815 ps) being the earlier.
- Tree stage: port registers (the 390 registers on core-clock port paths,
  the count sign-off's port skew check finds) are not delayed to a slice's
  latency, so mbist_mode_reg, the registered mbist_en that drives every
  slice, stays on the balanced tree (r34: 13 chain buffers, 56.1 ps past
  the mean at SS).
- Tree and global-route stages: setup repair works on every failing
  endpoint (r34: on the worst alone, 1 of 748 and 1 of 585).
- The flow's setup repair times mbist_en, as the functional mode does; only
  scan_en stays out.
- ECO: the mode pins' case analysis is unset before each mode is read (a
  mode read after shift kept mbist_en at 0, so r34's functional hold repair
  never saw its port path); a port register whose input path fails setup
  takes delay buffers at its clock pin, within 35 ps after the mean
  register arrival at SS and within its own paths' slack; setup repair on
  every failing endpoint on the extracted wires, in func and mbist; a clock
  net's far pins go in groups of at most five, each behind a tree buffer at
  the group's centre.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r34
     - r35
   * - tree stage: the hash root gate's clock pin
     - at a leaf of the ungated tree
     - 510 ps, at clknet_4_6_0_clk (588 ps at its leaf); its 1,699
       registers at 944 ps against 830 ps for the other 8,717 (97% levels)
       before it moved
   * - tree stage: the slice gates' clock pins
     - 391 to 404 ps, wanted for registers at 938 ps
     - 288 to 339 ps, wanted for registers at 873 ps
   * - tree stage: registers after the placement rounds (5% to 95%)
     - 963 ps target, 948 to 978 ps
     - 902 ps target, 887 to 917 ps
   * - tree stage: round on a global route (5% to 95%)
     - 963 to 1,043 ps before, 1,005 to 1,040 ps after (target 1,044 ps)
     - 900 to 967 ps before, 938 to 971 ps after (118 buffers, target
       969 ps); on the stage's last global route 928 to 994 ps
   * - tree stage: setup repair (placement estimate)
     - 1 of 748 failing endpoints worked on, -156.6 ps after
     - 587 of 587 worked on, 13 left, -162.9 ps after
   * - hold stage: delay cells on scan inputs, hold buffers
     - 3,652, 2,991
     - 3,495, 3,196
   * - global route: overflow, func setup at SS (TNS)
     - 6, -152.7 ps (-5.73 ns); mbist -145.9 ps
     - 7, -149.7 ps (-1.85 ns); mbist -143.0 ps; FF +22.7 ps
   * - detailed route: violations after each pass
     - 31,178 to 0 in 8 passes
     - 31,828, 7,386, 6,254, 507, 36, 23, 23, 0
   * - ECO: clock slew pass
     - 25 tree buffers sized up, 10 split
     - 19 tree buffers sized up, 40 groups of far pins split off
   * - ECO: port registers' clock delay
     - none
     - one delay buffer at each of 12 registers (the router's four count
       registers and its ready register, seven of the eight read-pointer
       copies); port_read_q[5] took none, its path to cand_data having
       38 ps
   * - ECO: setup repair on the extracted wires (new nets unextracted)
     - none
     - func -152.9 ps (-1.96 ns) before, -106.4 ps (-0.85 ns) after; mbist
       -99.0 ps
   * - ECO: delay cells on scan inputs, hold buffers
     - 1,154, 2,436
     - 818, 2,142
   * - ECO: detailed route again
     - 34,501 to 0 in 17 passes
     - 34,235, 7,995, 6,502, 476, 65, 12, 7, 7, 0
   * - routed, extracted, SS (flow report): func setup (TNS)
     - -179.6 ps (-24.82 ns)
     - -161.5 ps (-1.83 ns)
   * - func hold at SS, at FF (flow report)
     - -30.8 ps, -10.8 ps
     - -0.2 ps, -5.3 ps
   * - func setup at FF (flow report)
     - -6.7 ps
     - +0.6 ps

The five worst setup endpoints at SS after routing (flow report, func;
sign-off's slack check agrees on the worst) start at cand_ready:

.. list-table::
   :header-rows: 1

   * - to
     - worst
   * - the response merge's read-pointer copies port_read_q[5], [4], [6]
       and [7]
     - -161.5, -132.4, -121.9, -121.9 ps
   * - the query router's ready register
     - -116.9 ps

Excerpt of the worst path (flow report, func, SS, extracted, times in ps)::

     939.6         clock network delay of the budget's reference register
    1489.6 ^       input external delay (550 ps)
    1538.0 ^ wire3277/Y (BUFx16f_ASAP7_75t_L)         at x 21.8, y 205.5 um
    1610.0 ^ place12729/Y (BUFx12f_ASAP7_75t_L)       at x 141.3, y 191.7 um
    1679.2 v _61961_/Y (NAND2x2_ASAP7_75t_L)          at x 190.6, y 137.4 um
    1716.0 v place10182/Y (BUFx16f_ASAP7_75t_L)       at x 190.5, y 138.0 um
    1848.7 v place10180/Y (BUFx12f_ASAP7_75t_L)       at x 64.6, y 200.6 um
    1899.2 ^ u_response_merge.port_read_q[5]_reg/D    at about x 54, y 203 um
    1805.0   u_response_merge.port_read_q[5]_reg/CLK (early, 0.95)
    -161.5   slack (VIOLATED)

The cand_fire gate (the port's valid bit ANDed with cand_ready) sits beside
the query router, whose count takes most of its loads, so the signal runs
from the port on the west edge to the router and back to the read-pointer
copies beside the port, about 300 um in all. Setup repair at the tree, the
global route and the ECO did not split the gate (the resizer's rebuffering
reported RSZ-0075 on these drivers). Moving place10182 beside its loads in
a trial on r35's database (placement parasitics) made the copies' paths
56 ps worse, since the gate itself stays at the router; a second cand_fire
gate beside the copies is the change the path asks for, and was not tried
to a timed result here. The router's ready register cannot take a later
clock, because its own path to qry_ready has about 40 ps to spare.

Sign-off
--------

The top's whole run (`signoff run signoff/hme_top.toml -j 10 --record`,
signoff 1.6d, 16:40 to 18:47 UTC, beside the slice's whole run and the own
checks) gave SIGNOFF OPEN: 26 checks passed (lock, size, structure, design,
equiv, crossings, grid, placement, bench, coverage, lvs, gatesim, macros,
parasitics, electrical, corners, power, rtl, exceptions, constrained, sdc,
ir, mutants, routing, drc on the whole layout and goals), and slack, clocks
and levels were open under their rows.

- slack (62 of 72): setup -161.5 ps at SS in func and mbist (103 and 102
  of about 21,850 endpoints, 1.83 and 1.72 ns), -56.3 ps at TT (8
  endpoints); setup at FF passes. Hold -0.17 ps at SS at one endpoint
  (the query router's slice_q[0] into boundary 2's query valid, in func,
  mbist and shift) and -5.3 ps at FF at 6 scan inputs of the block-16
  hash's entry registers (entry_hash[397] into entry_hash[269] the worst),
  whose clock pins the ECO's clock-slew pass moved to new groups whose nets
  it could not time before the reroute.
- clocks (21 of 24): port skew passes at every corner in every mode,
  mbist_mode_reg among the port registers; register clock slew 79.5 ps
  against 60 at TT at 12 of 10,416 pins, the worst at the block-16 hash's
  entry_hash[366], again on the groups that the ECO split off.
- Of the 103 failing setup endpoints in func at SS, 13 take cand_ready;
  the other 90 miss by at most 16.3 ps: qry_valid (-16.3 ps), the slices'
  response id into the merge's port registers (-11.8 ps, 18 endpoints),
  pair_phase (-10.8 ps), head_q (-9.3 ps), front_group and intake_beat into
  the pixel row's columns (-7.2 ps, 52 endpoints), one block-16 phase
  gate's enable from ins_ready (-4.3 ps, a clock-gating check) and scan_in
  (-2.6 ps). The root gate enable's clock-gating checks pass (+18.7 ps at
  worst, at slice 2's gate; r34 -67.6 ps), and of the hash pipeline gates'
  enables from ins_ready (r34 -94.2 ps) only that one phase gate misses.
- ir: 1.42% on VDD and 1.28% on VSS against the top's 2%.
- mutants: passes its limits.
- bench 15 of 15 items with the stripe at 38,928 cycles, query latency 9
  and MBIST 5,146 cycles.
- levels: open, since the slice's whole run below reports OPEN on its
  'tool:' row (r34's run had reported FAIL).

The slice's whole run on r34's database again
(`signoff run signoff/hme_slice.toml -j 3 --out build/signoff/hme_slice_r35`,
13:10 to 17:05 UTC) gave SIGNOFF OPEN with 27 checks passed: rtl again
reported 949 of 7,753 registers whose next states differ from the RTL, and
stays open on its 'tool:' row.

Own checks on r35
-----------------

- check-flat-timing (both levels' final netlists, each slice copy's SPEF at
  its instance): func setup -183.5 ps at SS and -10.2 ps at FF, from
  cand_ready to the read-pointer copies; func hold -0.2 ps at SS (the
  query router's slice_q into boundary 2) and -5.3 ps at FF at the block-16
  hash's entry registers' scan inputs; mbist as func; shift hold -755.0 ps
  at SS from the AXI4-Lite clock losing its source latency through the root
  gate's held test enable in OpenSTA, as in r32 to r34. FAIL.
- check-figures: 248,832 cells (top 70,092, slice 44,685 x 4), +122.2%
  against about 112,000, a miss; SLVT 0%; top chains of 2,603 to 2,604
  flops, slice chains of 890 to 891; spine stretches with no logic of
  50.1, 29.2, 41.0 and 19.7 um against 12. FAIL.
- check-scan-top: passes on all 36 chains (38,917 scan flops), with no
  reset synchronizer on a chain and no chain ending on one (3,140 s of
  simulation).
- check-reset-x: not run on r35 here (the RTL is r34's); CI runs it on
  every landing.

Against r33, the last layout before the top-level repairs
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - r33
     - r34
     - r35
   * - setup at SS, func and mbist
     - -109.1 ps, 245 endpoints, TNS -5.54 ns
     - -179.6 ps, 955 endpoints, TNS -24.82 ns
     - -161.5 ps, 103 endpoints, TNS -1.83 ns
   * - hold
     - -0.085 ps at FF, +21.9 ps at SS
     - -30.8 ps at SS, -10.8 ps at FF
     - -0.17 ps at SS, -5.3 ps at FF
   * - register clock slew, 60 ps at TT
     - 60.5 ps at 2 pins
     - 72.9 ps at 53 pins
     - 79.5 ps at 12 pins
   * - port skew, 50 ps at SS
     - met
     - 56.1 ps at mbist_mode_reg
     - met
   * - flat timing
     - -109.1 ps setup, -0.1 ps hold
     - -198.7 ps setup, -13.2 ps hold
     - -183.5 ps setup, -5.3 ps hold

r35 meets the paths that the repairs added (the mbist_en register's hold
and port skew, the root gate enable's clock-gating check) and is better
than r33 on failing endpoints, TNS and port skew, but not on the worst setup
path, hold at FF, the clock slew or flat timing.

Not done
--------

- No ECO round followed the sign-off run; each needs the whole reroute
  (about an hour) and a new whole run.
- Next steps that the reports give: a second cand_fire gate beside the
  read-pointer copies (a gate clone in the ECO, or an RTL copy with a
  testbench check), placement of the query router's count and ready
  registers nearer the west edge's ports, and parasitics for the ECO's new
  clock groups before its hold repair and slew check (an estimate of their
  wires), which left the slew and FF hold misses above.
- The idle power check was not run on r35; its last figure is r30's.
