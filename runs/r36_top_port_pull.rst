r36: the top's ECO with the query router's count and ready registers pulled to the west edge's ports
====================================================================================================

r36 is the ECO stage of the top run again on r35's routed database
(``12_route.odb``, r34's RTL of commit c4734de, unchanged), with the flow of
commit 3184b4a (the file that ran differs from it in one comment line), then
fill, GDS and the flow's reports (`make top-gds top-route feed-points`
with the slice's outputs and the top's netlist and routed database taken as
they were, eight threads, 23:07 to 00:38 UTC; a first start at 22:40 stopped
in the setup repair with GRT-0703, see below). The slice is r34's (r30's
figures).

Changes against r35
-------------------

- ECO, before any other edit: the registers whose input path from a stream,
  query or candidate port fails setup by more than 50 ps on the extracted
  wires, and which lie more than 150 um from that port, move toward their
  ports' centre with the cells that feed only them, scaled about that centre
  until theirs lies 90 um from it; each takes its clock from the nearest
  register behind the same clock gates within 25 ps of its own arrival; the
  cells on the failing paths from those ports are placed between their
  neighbours on those paths (ten sweeps); the nets between the moved cells
  and the rest are split behind a buffer at their driver.
- ECO: every net takes a placement estimate before the extracted wires are
  read, and the nets of the moved cells are estimated again, so that the
  nets which the ECO makes or changes are timed with a wire (r35's ECO timed
  them with none); clock nets are estimated on M5.
- ECO: the setup repair removes no buffer. The first start, with buffer
  removal, stopped with GRT-0703 (no global-route segment reaching a pin)
  when the repair merged the routes of two nets, one of them a moved cell's.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r35
     - r36
   * - ECO: registers pulled to their ports
     - none
     - the query router's ready_q and outstanding_q[0] to [3] (setup -101.5
       to -143.0 ps from cand_ready, 312 to 316 um from it), with 27 cells
       of their own, from 314.5 to 90.0 um of their ports' centre; clocks
       from three leaf nets of the stream input and the merge, 924 to 935 ps
       against 915 ps before
   * - ECO: cells straightened on the failing paths from cand_ready and
       qry_valid, nets split at the move's edge
     - none
     - 51 cells (63 cells moved in all), 17 nets; func setup -268.0 ps
       after the moves, before any repair
   * - ECO: clock slew pass
     - 19 tree buffers sized up, 40 groups split off
     - 19 sized up, 41 groups
   * - ECO: port registers' clock delay
     - 12 delay buffers
     - 7 (next_id_q[0] to [2], outstanding_q[0] to [3]); ready_q none, its
       path to qry_ready at -162.4 ps
   * - ECO: setup repair, changed nets estimated
     - func -152.9 ps (-1.96 ns) to -106.4 ps (-0.85 ns), new nets without
       wire
     - func -259.2 ps (-1.97 ns) to -101.8 ps (-0.27 ns), 8 endpoints left;
       mbist -89.2 ps to -31.0 ps
   * - ECO: delay cells on scan inputs, hold buffers
     - 818, 2,142
     - 778, 370 (336 in func, 34 in mbist)
   * - ECO: detailed route again
     - 34,235 to 0 in 9 passes
     - 34,407, 8,320, 6,840, 459, 41, 22, 16, 16, 1, 0
   * - routed, extracted, SS (flow report): func setup (TNS)
     - -161.5 ps (-1.83 ns)
     - -80.4 ps (-0.74 ns)
   * - mbist setup at SS (flow report)
     - -143.0 ps at global route; routed as func
     - -72.1 ps (-0.66 ns)
   * - func hold at SS, at FF (flow report)
     - -0.2 ps, -5.3 ps
     - +4.9 ps, +2.3 ps
   * - func setup at FF (flow report)
     - +0.6 ps
     - +116.9 ps
   * - slew over 320 ps at SS (flow report)
     - none
     - 10 pins on the nets of next_id_q[0] and [1] and _67615_, 342 to
       475 ps
   * - cells placed and routed (check-figures)
     - 248,832 (top 70,092)
     - 248,650 (top 69,910)

The five failing setup paths at SS after routing (flow report, func) are all
in the query router's port logic:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - mbist_en to ready_q, through the count's AND5, the buffer that splits
       the net at the move's edge and a slew-pass split buffer (102 ps)
     - -80.4 ps
   * - qry_valid to next_id_q[1], through the transfer gate _67615_ at
       80 um from the port and an AO21 that takes 145 ps
     - -72.1 ps
   * - ready_q to qry_ready, through the INVx1 _40473_ that ready_q shares
       with the transfer gate (139 ps) and the port's AND2 near the router
     - -69.2 ps
   * - qry_valid to next_id_q[2] and next_id_q[0]
     - -50.5 ps, -27.5 ps

The read-pointer copies' paths from cand_ready, r35's worst (-161.5 ps),
no longer fail.

Slew: the ECO placed the cells of the straightened paths on the straight
line from the west edge's ports to the router, which crosses the south-west
slice, and timed them there; the final legalization put them on the
horizontal arm's edge, up to 45 um away (next_id_q's increment OR3 _67617_
from 137.9, 147.5 um to 125.2, 192.0 um), so the nets from next_id_q[0] and
[1] at the router grew to about 145 um after the slew pass had passed them.
Commit d786415 keeps a moved cell off the blocks and legalizes the moved
cells before any timing; on r35's routed database, up to the setup repair,
those nets then read 348 to 354 ps before the slew pass, which repairs what
it sees, and func setup reads -90.9 ps after the repair. Run to a routed
layout in a build folder of its own beside r36's sign-off (the same make
targets, 01:20 to 03:13 UTC, flow reports only, no sign-off run), it gave
func setup -111.4 ps at SS (TNS -0.91 ns), mbist -40.9 ps, hold +3.5 ps at
SS and +1.9 ps at FF, and 2 pins over 320 ps of slew at SS (355.4 ps at
_67617_/A): fewer slew misses than r36 but a worse setup slack, so it is no
clear step.

Sign-off
--------

The top's whole run (`signoff run signoff/hme_top.toml -j 10 --record`,
signoff 1.6d, from 00:38 UTC, beside the slice's whole run and the own
checks) (00:38 to 03:08 UTC) gave SIGNOFF FAIL: 25 checks passed (lock, size,
structure, design, equiv, crossings, grid, placement, bench, coverage,
gatesim, macros, parasitics, corners, lvs, power, rtl, exceptions,
constrained, sdc, ir, mutants, routing, drc on 370 windows and goals),
electrical failed, and slack, clocks and levels were open (levels on the
slice's run beside it, which reports OPEN). Its 16 figures are in
runs/signoff.csv (setup slack -0.080 ns, hold slack +0.0023 ns, the stripe
at 38,928 cycles).

- slack (68 of 72): setup -80.4 ps at SS in func (104 of 21,849 endpoints,
  0.67 ns in all; mbist_en to ready_q) and -72.1 ps in mbist (103
  endpoints, 0.59 ns; qry_valid to next_id_q[1]), and qry_ready's output
  budget -69.2 ps in both; hold passes at every corner in every mode
  (r35: -0.17 ps at SS and -5.3 ps at FF).
- electrical (13 of 19): slew over 320 ps at 10 pins at SS (474.7 ps at
  _67617_/C) and 2 at TT (340.0 ps), in every mode, on the nets of
  next_id_q[0] and [1] and the transfer gate's input, as above. r35 passed;
  the run started with no pending row for it, so it fails.
- clocks (21 of 24): register clock slew 86.5 ps against 60 at TT at 12 of
  10,416 pins, the worst at u_block16_hash's entry_hash[366] again (r35:
  79.5 ps). Its leaf net clock_balance_12813890 is driven by a BUFx24 at
  238.5, 225.7 um and reaches ten registers 30 to 45 um north; on the
  extracted wire the far pins read 72 to 89 ps at SS. The ECO judges clock
  slew on the routed wires from before its whole reroute, found no pin of
  this net over 60 ps there, and the reroute laid the net afresh. Estimating
  the ECO's new nets, this run's change, did not reach it. Port skew
  passes at every corner.
- The slice's whole run beside it (`signoff run signoff/hme_slice.toml -j 3
  --out build/signoff/hme_slice_r36`, 21:17 to 02:49 UTC, r34's database)
  gave SIGNOFF OPEN with 27 checks passed: rtl again reported 949 of 7,753
  registers whose next states differ from the RTL, and stays open on its
  'tool:' row, tried again here as the tracker asked.
- ir: 1.42% on VDD and 1.28% on VSS against the top's 2%; bench 15 of 15
  items; mutants passes its limits with the survivors of r35.

Own checks on r36
-----------------

- check-flat-timing (both levels' final netlists, each slice copy's SPEF at
  its instance, every driver annotated): func setup -104.3 ps at SS (TNS
  -13.16 ns; ready_q, then next_id_q[1] at -95.9 ps) and +103.6 ps at FF;
  func hold +14.2 ps at SS and +2.3 ps at FF (u_control's acknowledge_tag
  scan input); mbist setup -95.9 ps at SS, hold as func; shift hold
  -755.4 ps at SS and -460.5 ps at FF from the AXI4-Lite clock losing its
  source latency through the root gate's held test enable in OpenSTA, as in
  r32 to r35. FAIL (r35: setup -183.5 ps, hold -0.2 ps at SS and -5.3 ps at
  FF).
- check-figures: 248,650 cells (top 69,910, slice 44,685 x 4), +122.0%
  against about 112,000, a miss; SLVT 0%; top chains of 2,603 to 2,604
  flops, slice chains of 890 to 891; spine stretches with no logic of 50.1,
  29.2, 41.0 and 19.7 um against 12. FAIL.
- check-scan-top and check-reset-x: not run on r36 (the RTL is r34's; CI
  runs check-reset-x on every landing).

Against r33, the last layout before the top-level repairs
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - r33
     - r35
     - r36
   * - setup at SS, func and mbist
     - -109.1 ps, 245 endpoints, TNS -5.54 ns
     - -161.5 ps, 103 endpoints, TNS -1.83 ns
     - -80.4 ps, 104 endpoints, TNS -0.67 ns
   * - hold
     - -0.085 ps at FF, +21.9 ps at SS
     - -0.17 ps at SS, -5.3 ps at FF
     - passes (flow report +4.9 ps at SS, +2.3 ps at FF)
   * - register clock slew, 60 ps at TT
     - 60.5 ps at 2 pins
     - 79.5 ps at 12 pins
     - 86.5 ps at 12 pins
   * - port skew, 50 ps at SS
     - met
     - met
     - met
   * - flat timing
     - -109.1 ps setup, -0.1 ps hold
     - -183.5 ps setup, -5.3 ps hold
     - -104.3 ps setup, +2.3 ps hold
   * - slew, 320 ps at SS (electrical)
     - met
     - met
     - 474.7 ps at 10 pins

r36 is better than r33 on setup, hold, port skew and flat timing, and keeps
the paths that the repairs added met, but is worse on the register clock
slew and breaks the slew limit that r35 met, so issue 24 is not closed by
it.

Not done
--------

- The layout of commit d786415's flow (above) had no sign-off run; a
  whole sign-off run of the top takes about two hours.
- The query router's port logic still misses: the count takes mbist_en
  and the transfer gate, which stay at the router's side of the moved
  registers, and ready_q drives qry_ready through an inverter it shares
  with the transfer gate at the router.
- check-scan-top and check-idle-power were not run on r36.
- Register clock slew: the ECO's clock-slew pass judges the clock nets on
  the wires routed before its whole reroute, which lays every net afresh,
  so a leaf net that passed before the reroute (entry_hash[366]'s) can
  fail after it. A tighter target in the pass, or keeping the unchanged
  clock nets' wires through the reroute, are the next steps; neither was
  tried here.
