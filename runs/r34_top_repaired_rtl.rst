r34: the top on the RTL of the top-level repairs and the beat gates' one-hot enable
===================================================================================

r34 is the slice and the top built from a clean checkout on a new machine.
The slice was built on its unchanged RTL and flow (`make slice-gds
slice-route slice-views`, eight threads, 03:03 to 05:15 UTC). The top was
built on the RTL of commits c20620c and c4734de and the flow settings of
c4734de (`make top-gds top-route feed-points`, eight threads, 05:15 to
08:20 UTC).

Changes against r33
-------------------

- Slice: none. It came out with r30's figures, +7.2 ps setup and +23.2 ps
  hold at SS and +8.1 ps hold at FF (routed, extracted, every mode), and a
  mean register clock arrival of 362.2 ps at SS for the top's tree.
- Top RTL, commit c20620c: the root gates stay open while the stream input
  holds a start beat and in the reference-start cycle; the distributor's
  room sums are as wide as the lane count needs; FRAME is registered and
  taken at the start beat; SCRUBBING is set only in the scrub wait; the
  root gate enable is a register of the run control that also holds the
  gates open in MBIST, and every MBIST user takes the registered mbist_en.
- Top RTL, commit c4734de, for r33's slack report: each pixel-row beat gate
  opens from a one-hot register of the next beat (r33: -109.1 ps from
  front_group through the intake compare to the gates' enables).
- Constraints: the functional mode leaves mbist_en free, so its port is
  timed to the registers that take it.
- Flow settings: the top's synthesis leaves out OR5x1 and OR5x2 (r33's
  filter compare path, -92.8 ps), the ECO's scan-input hold margin is 12 ps
  (r33: -0.085 ps at FF) and its clock-slew target 60 ps at SS (r33: two
  pins at 60.5 ps at TT).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r33
     - r34
   * - tree stage: registers after the placement rounds (5% to 95%)
     - 891 ps target, 877 to 904 ps
     - 963 ps target, 948 to 978 ps
   * - tree stage: round on a global route (5% to 95%)
     - 963 to 1,003 ps after (186 buffers, target 1,000 ps)
     - 963 to 1,043 ps before, 1,005 to 1,040 ps after (153 buffers, target
       1,044 ps); on the stage's last global route 1,011 to 1,059 ps
   * - hold stage: delay cells on scan inputs, hold buffers
     - 4,671, 2,373
     - 3,652, 2,991
   * - global route: overflow, func setup at SS (TNS)
     - 8, -80.2 ps (-2.04 ns); mbist -66.2 ps
     - 6, -152.7 ps (-5.73 ns); mbist -145.9 ps
   * - detailed route: violations after each pass
     - 30,809 to 0 in 9 passes
     - 31,178, 7,607, 6,270, 384, 51, 1, 1, 0
   * - ECO: clock slew pass
     - 11 tree buffers sized up, 2 split
     - 25 tree buffers sized up, 10 split, 7 nets left with 3 to 7 pins over
       60 ps at SS
   * - ECO: delay cells on scan inputs, hold buffers
     - 1,429, 2,968
     - 1,154, 2,436 (8,868 buffers added in all)
   * - ECO: detailed route again
     - 33,673 to 0 in 12 passes
     - 34,501 to 0 in 17 passes
   * - routed, extracted, SS (flow report): func setup (TNS)
     - -109.1 ps (-5.54 ns)
     - -179.6 ps (-24.82 ns)
   * - func hold at SS, at FF (flow report)
     - +21.9 ps, -0.1 ps (one endpoint)
     - -30.8 ps (mbist_en to its register), -10.8 ps
   * - func setup at FF (flow report)
     - met
     - -6.7 ps (cand_ready to the merge's read pointer copies)
   * - mbist setup at SS (flow report)
     - -51.1 ps (-0.84 ns)
     - -179.6 ps (-24.66 ns)

The worst setup paths at SS after routing (sign-off slack, func) all miss
by less than r33's worst except the first group:

.. list-table::
   :header-rows: 1

   * - from, to
     - worst
     - endpoints
   * - cand_ready to the response merge's read-pointer copies and the query
       router's count and ready register
     - -179.6 ps
     - 13
   * - ins_ready to the enables of the hash pipeline's ring, issue, phase and
       output gates (clock-gating checks)
     - -94.2 ps
     - 10
   * - scan_in to slice 0's scan inputs
     - -82.2 ps
     - 3
   * - the slices' response id and valid to the merge's port and
       stored-response registers
     - -80.0 ps
     - 315
   * - the intake's beat count and front group to the pixel row's columns,
       through beat_write
     - -77.4 ps
     - 501
   * - the root gates' enable register to the root gates (clock-gating
       check)
     - -67.6 ps
     - 4

Excerpt of the worst path (sign-off report, func, SS, times in ns)::

    1.0232         input external delay reference (mean register arrival)
    1.5732 v       input external delay (550 ps)
    1.7013 v place12729/Y (BUFx12f_ASAP7_75t_L)
    1.7911 ^ _61961_/Y (NAND2x2_ASAP7_75t_L)
    1.9258 v _61962_/Y (INVx3_ASAP7_75t_L)
    1.9829 ^ u_response_merge.port_read_q[5]_reg/D (SDFHx1_ASAP7_75t_R)
    1.8707 ^ u_response_merge.port_read_q[5]_reg/CLK
   -0.1796   slack (VIOLATED)

The read-pointer copies take their clock at 870.7 ps (early, at 0.95),
about 150 ps before the mean register arrival that the port budgets count
from (1,023.2 ps, late, at 1.05), and the 410 ps from the port through the
shared cand_fire gate and its inverter to the copies does not fit the
remaining 300 ps. The tree stage's placement target was 963 ps against
r33's 891 ps, so every register sits about 70 ps deeper, which widens that
gap for every port path and every clock-gating check between a gate high
in the tree and an enable at its leaves.

Sign-off
--------

The top's whole run (`signoff run signoff/hme_top.toml -j 10 --record`,
signoff 1.6d, 08:21 to 09:55 UTC, beside the own checks) gave SIGNOFF FAIL:
26 checks passed (lock, size, design, equiv, structure, placement,
crossings, lvs, coverage, bench, parasitics, electrical, corners, grid,
gatesim, power, macros, exceptions, constrained, sdc, rtl, ir, mutants,
routing, drc on the whole layout and goals), slack and clocks were open
under their rows, and levels failed.

- slack (61 of 72): setup -179.6 ps at SS in func and mbist (955 and 953
  of about 21,850 endpoints, 24.82 and 24.66 ns), -68.7 ps at TT and
  -6.7 ps at FF, the groups above; hold -30.8 ps at SS and -10.8 ps at FF
  from mbist_en to its register, and -7.8 ps at FF in mbist and shift at
  one scan input (u_block16_hash's entry_hash[490]).
- clocks (20 of 24): register clock slew 72.9 ps against 60 at TT at 53 of
  10,416 pins, the worst at u_block16_hash's entry_hash[490] on a phase
  gate's leaf net, where the ECO's clock-slew pass left 3 to 7 pins over
  60 ps at SS on each of seven nets (r33: 60.5 ps at 2 pins); port skew
  56.1 ps against 50 at SS at mbist_mode_reg, which the functional mode
  now counts as a port register.
- levels: fails because the slice's whole run below reported FAIL, its
  rtl check failing before the 'tool:' row was restored; the slice was
  not run whole again.
- ir: 1.42% on VDD and 1.28% on VSS against the top's 2%.
- mutants: passes its limits; the survivors are again 5, 17 and 95 of the
  draw (the release condition of intake beat 6, a slot-rank bit of way 0,
  a sweep's commit), as in r33.
- bench 15 of 15 items with the stripe at 38,928 cycles, query latency 9
  and MBIST 5,146 cycles, on the bench as it stood before the checks of
  commit bf4fde6 were merged (the merged bench, run after it with
  `--only lock,design,bench`, also passes 15 of 15 items in 1,771 s with
  the same figures); insertion of a 1920x1080 reference 1,167,840
  cycles against 1,200,000.

The slice's whole run on r34's database (`signoff run
signoff/hme_slice.toml -j 3 --record --out build/signoff/hme_slice_r34`,
05:15 to 08:50 UTC, beside the top's build) gave SIGNOFF FAIL with 26
checks passed: rtl reported 949 of 7,753 registers whose next states differ
from the RTL, the count of every whole run on r14's to r30's databases,
where r33's whole run on r30's database had passed it. The same check run
alone on the same database (`signoff run signoff/hme_slice.toml --only rtl
--out build/signoff/hme_slice_rtl_r34`, 213 s) passes 7 of 7 items, so the
'tool:' row hme_slice:rtl is back in signoff/pending.

Own checks on r34
-----------------

- check-flat-timing (both levels' final netlists, each slice copy's SPEF at
  its instance): func setup -198.7 ps at SS, from cand_ready to the
  response merge's read-pointer copies, and -25.9 ps at FF on the same
  paths; func hold -13.2 ps at SS from mbist_en to its register and -7.8 ps
  at FF at a scan input of the block-16 hash's entry register; mbist as
  func; shift hold -868.2 ps at SS from the AXI4-Lite clock losing its
  source latency through the root gate's held test enable in OpenSTA, as
  in r32 and r33. FAIL.
- check-figures: 249,517 cells (top 70,777, slice 44,685 x 4), +122.8%
  against about 112,000, a miss; SLVT 0%; top chains of 2,603 to 2,604
  flops, slice chains of 890 to 891; spine stretches with no logic of
  50.1, 29.2, 41.0 and 19.7 um against 12. FAIL.
- check-scan-top: passes on all 36 chains (the top's four of 2,603 to
  2,604 flops and the slices' 32, 38,917 scan flops), with no reset
  synchronizer on a chain and no chain ending on one.
- check-reset-x: not run on r34's RTL here; CI runs it on every landing.

Not done
--------

- The idle power check was not run on r34; it takes about 2 hours 20
  minutes alone. Its last figure is r30's (3.6%).
- No ECO round followed the sign-off run. The misses above come from the
  deeper tree and from the new paths that the RTL changes brought: the beat
  gates' one-hot enable moved r33's clock-gating miss on to 501 data
  endpoints of the pixel row at -77.4 ps at worst, and mbist_en, now timed
  in the functional mode, misses hold into its register and its port skew.
  What set the tree's placement target 72 ps later than in r33 was not
  traced.
- Next steps that the reports suggest: find the branch that sets the
  tree's target; split the cand_fire gate so that each read-pointer copy
  and the router's count has its own; place the mbist_en register by its
  port with a hold buffer; shorten the intake's accept, which now selects about
  1,000 column multiplexers through beat_write; give the ECO's clock-slew pass the phase gates'
  leaf nets.
