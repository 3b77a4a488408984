Massif-HME integration notes
============================

These notes are for the chip team that places ``hme_top`` in an encoder
core. The ports and registers are in the Massif-HME interface
specification, and the design, floorplan and clocking in the Massif-HME
design specification.

Hand-off views
--------------

``make handoff`` writes the views below into build/handoff/hme_top/, and
``make signoff`` ends with it after rebuilding every level from the
checkout. It writes the slice's views into build/handoff/hme_slice/ too,
which the top uses and the chip does not need.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/handoff/hme_top/
   * - layout
     - final.gds
   * - abstract
     - hme_top.lef
   * - timing, one library a corner
     - hme_top_SS.lib, hme_top_TT.lib, hme_top_FF.lib
   * - netlist
     - final.v
   * - parasitics, one file a corner
     - final_SS.spef, final_FF.spef
   * - constraints, one file a mode
     - hme_top_func.sdc, hme_top_mbist.sdc, hme_top_shift.sdc

Each SDC is written by the timing tool from the routed database, with
propagated clocks, and reads without the project's scripts. Its port delays
are referred to the clock pin of the register whose arrival at SS is
nearest the registers' mean.

The SRAM timing views of the kit are typical only. Every figure that rests
on them carries a 10% derate and is an estimate.

Placement
---------

The block is about 410 x 402 um. Pixel, query and candidate ports lie on
the west edge and face the encoder core. AXI4-Lite, scan, test, clock and
reset ports lie on the south edge, with ``clk`` and ``rst_n`` at the vertical
arm of the spine. Signals are routed on M1 to M7. M8 and M9 carry the power
mesh, and the chip's supply reaches the block on M9 at its bump pitch. Keep
chip wiring off M1 to M7 over the block.

Clocks
------

``clk`` is the only clock input. The block makes ``axil_clk`` (500 MHz) from
it with a root gate and forwards it on ``s_axil_aclk``. The AXI4-Lite master
must time its ports against that pin, with 900 ps on each side of the
block. There is no asynchronous clock. The root clock gates at the crossing
add insertion delay, and the block's own tree balances the slices' and the
top's registers, so ``clk`` needs no skew from the chip's tree beyond a
normal leaf.

Reset and start-up
------------------

1. Hold ``rst_n`` and ``s_axil_aresetn`` low while ``clk`` runs.
2. Release ``rst_n``. The table clear ends 256 to 280 cycles later, and
   s_axil_aclk starts within four cycles.
3. Release ``s_axil_aresetn`` after at least two s_axil_aclk rising edges.
4. Write FRAME, then CTRL.ENABLE, and start the pixel stream with
   s_pix_tuser on the first beat.

Test
----

Scan uses 36 chains: four at the top and eight in each slice, with inputs
and outputs on the south edge (top chains 0 to 3, slice k chains 4 + 8k to
11 + 8k). Shift at 100 MHz with test_mode and scan_en high. The chains in
one level are balanced within 10%, and the top's chains set the shift length.

MBIST runs with mbist_en high at the functional clock. Software writes
MBIST_CTRL.START and polls MBIST_STATUS. Each macro's fail bit is in
MBIST_FAIL0 and MBIST_FAIL1. Leaving MBIST clears the table, so the engine
can start a reference without a reset.

Power
-----

The IR-drop limit of 3% is shared out as 1% inside each slice and 2% at the
top. The power team's idle figure assumes CTRL.ENABLE cleared, which closes
the root clock gates of the slices, the hash pipeline and the query path
once the engine has drained.
