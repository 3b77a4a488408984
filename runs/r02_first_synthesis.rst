r02: first synthesis of both levels and the choice of P
========================================================

Both levels were synthesized at full size with the flow's Yosys script (SS
libraries, RVT and LVT, clock 1.0 ns, every flip-flop mapped to one with a
scan twin), with POSITIONS_PER_CYCLE at 2 and at 3. The top counts its own
cells, with the four slices as black boxes.

.. list-table::
   :header-rows: 1

   * - P
     - top's own cells
     - top flip-flops
     - slice cells
     - total (top plus four slices)
   * - 2
     - 40,714
     - 9,442
     - 36,205
     - 185,534
   * - 3
     - 44,588
     - 9,745
     - 36,205
     - 189,408

P = 2 comes nearer the requirements' 112,000 cells, so the design is built
at P = 2. The hash pipeline alone gives 19,025 cells at P = 2 and 21,104 at
P = 3 (its own synthesis), and needs 34,518 and 23,757 cycles for a stripe,
so both values meet the insertion-time limit.

Both values are far above the estimate. The slice is 36,205 cells against
24,000 planned and the top 40,714 against 16,000. About one cell in five is
a flip-flop, and each flip-flop mapped to the scan-capable DFFHQNx1 brings
an inverter where its output feeds another register or a port. The largest
parts are the slice's insertion queue and bank contexts, the top's hash
pipeline (2,304 bits of running state, 640 of pixel row, 816 of B8 window),
the reorder buffer and the distributor's recent-key filter. No logic was
added to reach a size, and none was cut. The counts after placement are in
the placement records.
