r33: the top with the distributor's group register and a tree balanced on a global route
=========================================================================================

r33 is the top built from synthesis to GDS on the RTL of commit 24ebd39 (the
distributor's group register and the response merge's eight read-pointer
copies), with the tree stage's balancing round on a global route (merge
7f83865) and the flow of commit c414515 (chain ends at the port
registers, the ECO's clock-slew pass and its 25 ps hold repair margin). The
slice is r30's, unchanged. The top was built by the Makefile at eight
threads (`make top-gds top-route feed-points`, 13:20 to 15:31 UTC).

Changes against r32
-------------------

- RTL (after the freeze, for r32's slack report): a group taken from the
  lanes waits one cycle in a group register with the recent-key filter's
  result as one bit a lane, and is sent or held from there, so the filter
  compare ends at that register and the choice starts from registers
  (r32: 1,025 ps from one send register through the filter and the choice
  into another, -205.8 ps at SS). The filter also compares with the group
  register and the held places. The response merge keeps its read pointer
  in eight equal copies (r32: the candidate outputs 42.6 ps past their
  budget, 274 ps of it in the one pointer's buffer tree).
- Tree: after the three rounds on the placement estimate, one round
  balances on a global route of the whole design (r32's registers on the
  hash, query and boundary branches came 35 to 69 ps later after routing
  than the tree stage saw them).
- Scan: each top chain starts at a register that a core-clock input port
  feeds and ends at one that reaches a core-clock output port (r32 began
  one chain at a send register on the hash branch, its worst port skew at
  SS, and another at an AXI4-Lite register, its worst hold).
- ECO: register clock pins over 66 ps at SS get their tree buffer sized to
  BUFx24 or a tree buffer midway to the far pins; the resizer's hold repair
  takes 25 ps of margin (scan inputs keep 10 ps).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r32
     - r33
   * - tree stage: registers after the placement rounds (5% to 95%)
     - 922 ps target, 908 to 938 ps
     - 891 ps target, 877 to 904 ps
   * - tree stage: round on a global route (5% to 95%)
     - none
     - 901 to 997 ps before, 963 to 1,003 ps after (186 buffers, target
       1,000 ps); on the stage's last global route 962 to 1,036 ps
   * - hold stage: delay cells on scan inputs, hold buffers
     - 4,552, 107
     - 4,671, 2,373
   * - global route: overflow, func setup at SS (TNS)
     - 5, -147.8 ps (-78.9 ns)
     - 8 (M2 2, M4 5, M6 1), -80.2 ps (-2.04 ns); mbist -66.2 ps
   * - detailed route: violations after each pass
     - 30,415 to 0 in 9 passes
     - 30,809, 7,131, 6,238, 441, 140, 45, 17, 17, 0
   * - ECO: clock slew pass
     - none
     - 11 tree buffers sized up, 2 split, one net left with 2 pins over
       66 ps
   * - ECO: delay cells on scan inputs, hold buffers
     - 1,628, 1,215
     - 1,429, 2,968
   * - ECO: detailed route again
     - 32,166 to 0 in 12 passes
     - 33,673 to 0 in 12 passes
   * - routed, extracted, SS (flow report): func setup (TNS)
     - -205.8 ps (-127.1 ns)
     - -109.1 ps (-5.54 ns)
   * - func hold at SS, at FF (flow report)
     - -45.1 ps, -58.1 ps
     - +21.9 ps, -0.1 ps (one endpoint)
   * - mbist setup at SS (flow report)
     - -163.5 ps
     - -51.1 ps (-0.84 ns)
   * - cells placed and routed (check-figures)
     - 243,621 (top 64,881)
     - 250,026 (top 71,286)

The worst setup paths at SS after routing (flow report, func):

- -109.1 ps to -88.2 ps: from the hash pipeline's front_group registers to
  the enables of the pixel row's beat clock gates (the clock-gating check),
  the gates' clock pins sitting high in the tree and the enable coming from
  a register at its leaves; they were -78.3 ps at global route. Excerpt
  of the sign-off report (func, SS, times in ns)::

    1.0112 ^ u_hash_pipeline.front_group[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
    1.1222 v u_hash_pipeline.front_group[2]_reg/QN (SDFHx1_ASAP7_75t_L)
    1.7090 ^ u_hash_pipeline.u_pixel_row.g_beat[15].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
    1.6832 ^ u_hash_pipeline.u_pixel_row.g_beat[15].u_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
   -0.0300   clock uncertainty
    0.0273   clock reconvergence pessimism
   -0.0806   library setup time
   -0.1091   slack (VIOLATED)

  The gate's clock arrives 328 ps before the enable register's, so the
  enable's 698 ps of data path has 672 ps less the gate's 81 ps setup
  time and the 30 ps uncertainty, with 27 ps of reconvergence credit.
- -92.8 ps: ins_code[30] to the distributor's drop_q[1] through the filter
  compare (957 ps of data path, launch clock at 980 ps and capture at
  823 ps, with 90 ps of reconvergence credit).

Sign-off
--------

The top's whole run (`signoff run signoff/hme_top.toml -j 10 --record`,
signoff 1.6d, 15:35 to 17:05 UTC, beside the slice's whole run and the own
checks) gave SIGNOFF FAIL: 26 checks passed (lock, size, structure, design,
crossings, equiv, placement, lvs, grid, bench 15 of 15, coverage, gatesim 24
of 24, power, macros, parasitics, corners, rtl, ir, constrained,
exceptions, sdc, mutants, routing, drc on 370 windows, levels and goals),
electrical failed, and slack and clocks were open under their rows.

- electrical: every item passed; the check failed only because the pending
  row for r32's split-buffer slew still stood, and the row is removed.
- slack (67 of 72): setup -109.1 ps at SS in func and mbist (245 and 243
  endpoints, 5.54 and 5.46 ns), the beat gates' enables as above; hold
  -0.085 ps at FF in func, mbist and shift, at one scan input
  (u_block16_hash's entry_hash[376]). The candidate outputs' budgets, which
  r32 missed by 42.6 ps, and the scan inputs pass.
- clocks (21 of 24): register clock slew 60.5 ps against 60 at TT at 2 of
  10,349 pins (u_hash_pipeline.block_slot[2]), against r32's 91.9 ps at 9
  pins; port skew passes at every corner (r32: 86.7 ps at SS).
- ir: 1.40% on VDD and 1.29% on VSS against the top's 2%.
- mutants: 28 of 30 and 19 of 20, the survivors those of r32 (the draw took
  one mutant in the new group register, caught by test=enable, so r32's
  survivor 4 is now 5).
- levels: passes, on the slice's whole run repeated beside this one on
  r30's database and the RTL of 24ebd39 (`signoff run
  signoff/hme_slice.toml -j 3 --record --out build/signoff/hme_slice_r33`,
  13:22 to 16:27 UTC), which gave SIGNOFF PASS with 27 checks passed: its
  rtl check, held open since r14 under a 'tool:' row (949 of 7,753
  registers differing in every whole run), proved 8,064 of 8,084 registers
  equal to the RTL and found no difference in 64 random runs of 20,000
  cycles, so that row is removed.

A run of the electrical check alone on the same database, with the row
removed (`--only electrical --out build/signoff/r33_electrical`, 17:15 to
17:25 UTC), passes 19 of 19 items. The whole run was not repeated, so no
whole-run verdict of r33 stands without the row.

Own checks on r33
-----------------

- check-flat-timing (both levels' final netlists, each slice copy's SPEF at
  its instance): func setup -109.1 ps at SS (TNS -6.26 ns), the beat
  gates' enables; func hold +7.3 ps at SS and -0.1 ps at FF (one scan input
  of the block-16 hash's entry register); mbist setup -51.1 ps at SS
  (u_response_merge.port_q) and hold -0.1 ps at FF; shift hold -786.8 ps
  at SS and -470.4 ps at FF from the AXI4-Lite clock losing its source
  latency through the root gate's held test enable in OpenSTA, as in r32.
  FAIL (r32: func setup -233.2 ps, hold -55.4 ps at FF, mbist setup
  -163.5 ps).
- check-figures: 250,026 cells (top 71,286, slice 44,685 x 4), +123.2%
  against about 112,000, a miss; SLVT 0%; top chains of 2,586 to 2,587
  flops, slice chains of 890 to 891; spine stretches with no logic of
  50.1, 28.6, 41.0 and 14.4 um against 12, FAIL.
- check-scan-top: passes on all 36 chains (the top's four of 2,586 to
  2,587 flops, from the query router's port registers to stream-input and
  merge port registers, and the slices' 32), with no reset synchronizer on
  a chain and no chain ending on one.
- check-reset-x: passes (14,348 samples, none unknown, up to cycle 608).

Not done
--------

- The idle power check was not run on r33; it takes about 2 hours 20
  minutes alone, and the sign-off runs had the cores. Its last figure is
  r30's (3.6%).
- Setup at SS: the beat gates' enables (-109.1 ps) are a clock-gating check
  between a gate high in the tree and an enable register at its leaves, and
  the distributor's filter compare into drop_q (-92.8 ps) is a data path of
  957 ps whose two registers' clocks come 157 ps apart. Neither was
  repaired here. For the first, the registers that drive the beat gates'
  enables could take their clock from the gates' own level of the tree, as
  the tree stage already does for the SRAMs' clock pins, or the enables
  could be decoded a cycle earlier; the second spends 110 to 119 ps in
  each of two OR5x1 cells of the compare's reduction.
- Hold: one scan input misses by 0.085 ps at FF; no ECO round followed the
  reroute.
- The ECO's trial on r32's routed database found no scan input into an
  AXI4-Lite register at SS within the 45 ps that it asks for, so the
  allowance for FF was not exercised; in r33 no top chain starts at such a
  register.
