r20: slice rebuilt from a clean checkout
=======================================

The build folder was lost with its machine, so the slice was built again
from synthesis to GDS with the scripts as committed, which had changed since
r14: the tree stage holds the tree's cells ahead of repair, setup repair
skips its last-gasp phase, and global routing takes its repair settings from
the level. The run took 3 hours 15 minutes at 8 threads beside the top's
synthesis and placement, of which detailed routing took 57 minutes and the
ECO, with its second routing of the level, 62.

The result is the one of r14 and r18. The ECO found the same 22 edits
(7 cells sized up, 2 buffers added, 13 cells to the L flavour, 18 nets
changed), and the routed figures are equal to r18's.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree, after repair (SS and FF together)
     - setup +14.4 ps with the 25 ps margin, 1,175 hold buffers, 794 tree
       cells held, the SRAM clocks 29 to 55 ps ahead of their read registers
       (60 wanted)
   * - global route
     - 0 overflows, setup +25.4 ps after repair, 447 hold buffers
   * - detailed route
     - 18,001 violations after the first pass, 0 after the ninth
   * - routed ECO, then fill
     - setup +7.2 ps at SS, hold +23.2 ps at SS and +8.1 ps at FF, in every
       mode; 0 route violations
   * - timing view
     - mean register clock arrival 362.2 ps at SS

The routed picture that this run wrote is byte for byte the one of r18
(``images/slice_r18_route.png``).

Whole sign-off run
------------------

``signoff run signoff/hme_slice.toml -j 4 --record`` was started on this
database beside the top's flow. By the end of the session it had passed
lock, size, design, structure, equiv, lvs, crossings, bench (15 of 15) and
placement; the load from the top's runs stretched crossings and bench to
about two hours. The rest of the checks, rtl among them, had not reported
when the session ended, so this run gives no verdict and wrote no figures.

Whole sign-off run, again
-------------------------

In the next session the same command was run again on this database. It
first failed grid: 1,588 supply pins of the tree's cells were on no net,
because global_connect in the fill stage skips a cell held do-not-touch
(ODB-0383), and the tree and repair stages hold the tree's cells. The fill
stage now lifts the hold for the connection; the final database then had
no unconnected supply pin, and the GDS and the timing views came out the
same as before. The run was stopped and started again on the new final
database, beside the top's runs, and took 3 hours 45 minutes at ``-j 4``.

Verdict: SIGNOFF OPEN, 26 checks passed (lock, size, structure, design,
crossings, lvs, equiv, placement, grid, bench, parasitics, electrical,
slack, corners, coverage, macros, routing, exceptions, constrained, clocks,
sdc, power, gatesim, ir, drc, mutants), and rtl open with its pending row:
949 of 7,753 registers' next states differ from the RTL, 941 RTL registers
having no partner in the netlist. That is the count of r14's whole run on a
different database; the figures went to runs/signoff.csv (setup +7.2 ps,
hold +8.1 ps, 61.93 mW). Six mutants survive (listed by the run's mutants
check), and coverage leaves 35 of 441 points out with the reasons in the
configuration.
