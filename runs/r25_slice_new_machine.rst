r25: slice rebuilt on a new machine
===================================

The build folder was lost with its machine once more, so the slice was
built from a clean checkout, from synthesis to GDS and its three timing
views, with the scripts as committed (8 threads, beside the top's
experiments of r26). The run took 2 hours 15 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis to detailed placement
     - 6 min
     -
   * - tree
     - 9 min
     - 1,175 hold buffers, as in r20
   * - global route
     - 22 min
     - 0 overflows
   * - detailed route
     - 50 min
     - 18,001 violations after the first pass, 0 at the end
   * - routed ECO, with its second routing
     - 44 min
     - 7 cells sized up, 2 buffers added, 13 cells to the L flavour, 18
       nets changed, as in r20
   * - fill, GDS and views
     - 4 min
     - mean register latency 362.2 ps, as in r20

The final reports equal r20's: setup +7.2 ps and hold +23.2 ps at SS, setup
+332.2 ps and hold +8.1 ps at FF, the same in func, mbist and shift (shift
setup +7,704.6 ps at SS). The flow repeats on another machine of the same
kind at the same thread count.

Whole sign-off run
------------------

The whole `signoff run` (signoff 1.6d, `-j 4`, beside the top's build) took
2 hours 20 minutes and gave SIGNOFF OPEN: 27 checks passed and rtl open,
with the figures of runs/signoff.csv unchanged (setup +7.2 ps, hold +8.1
ps, 61.93 mW, IR drop 0.72%, mutants 90% and 85%). The rtl check again
reported 949 of 7,753 registers whose next states differ from the RTL, now
in those words, where the same check run alone on the same database
(`--only rtl`, 10 minutes) passed every item. The row stays a tool item.
