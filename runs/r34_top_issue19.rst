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
