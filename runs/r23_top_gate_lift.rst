r23: top tree with the slices' root gates lifted, to global routing
===================================================================

On r22's placement database, the tree stage and the global-routing stage
of the commit that lifts the slices' root gates were run by their scripts
in a build folder of their own (the same commands and thread count as the
Makefile's stages), so that r22's detailed routing could go on beside it.
The new setting that the tree stage reads changes nothing before it.

Two changes in the tree stage:

- A clock gate that clocks a hardened block moves up the buffers above it
  to the latest net whose arrival lets the block's registers meet the
  top's. With the slices' clock latency of 362.2 ps, a tap buffer of about
  130 ps and the gates' own delay, the four slice gates moved from 539-578
  ps to 295-349 ps.
- A balancing chain that would go on a gate's output goes ahead of the
  gate instead, so that the gate takes the clock as late as its registers
  allow and its enable keeps the time.

Tree
----

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r23
   * - registers after balancing
     - 863-916 ps, 614 chain buffers
     - 892-945 ps, 464 chain buffers
   * - slices' lead over their read registers (362 wanted)
     - 138-261 ps before the send chains
     - 349-361 ps
   * - delay buffers on the send registers
     - 126 for slice 0 alone
     - 1 in all
   * - setup after repair, two-corner session
     - -140.0 ps, 1,325 endpoints
     - -146.0 ps, 1,654 endpoints
   * - func at SS, one corner (setup / hold)
     - -285.7 ps / -335.3 ps
     - -142.2 ps / -122.6 ps
   * - func at FF, one corner, hold
     - not measured
     - -88.1 ps, 1,640 endpoints (TNS -29.7 ns)

At SS the failing setup endpoints after the tree are the block-16 hash's
entry registers (358), the candidate outputs (87), the pixel row's run
registers (about 300) and the send registers of the slice boundaries; the
worst paths miss by 35 to 50 ps inside the hash pipeline and by up to
142 ps from the distributor's target register to a boundary's insertion
registers. On the worst hash path the launch and capture clocks part at
the third level of the tree and run on for about 450 and 370 ps, so the 5%
derate takes about 40 ps of its slack.

Global routing
--------------

554 overflows after the first route, 785 after electrical repair and 735
at the end of the stage, in the same part of the horizontal arm as r22.
Setup repair (worst endpoint only) went from -304.5 to -266.8 ps, on the
distributor's target register into boundary 2's insertion registers. The
stage's one-corner reports, func: setup -278.1 ps at SS (TNS -165.3 ns),
+64.3 ps at FF; hold -380.7 ps at SS and -423.3 ps at FF, the worst again at
the AXI4-Lite ports against the forwarded clock, where the two-corner
session gives the fast corner the slow latency. mbist: setup -116.6 ps.

What this leaves
----------------

The tree is now the right shape for the slices, and the top's setup and
hold misses are what repair has to take: at both stages the top repairs
its worst endpoint only, which left 1,500 endpoints as they were, and hold
repair is off at the top. Before hold repair can run at the top, the
AXI4-Lite ports need their forwarded clock judged with one corner loaded,
or repair inserts delay that sign-off does not ask for. The horizontal arm
east of the crossing still overflows. Not run on this database: detailed
routing and everything after it.
