r26: horizontal arm 32 um against 40 um, to global routing
=========================================================

Every global route of the top since r15 overflowed in the first 20 um of
the horizontal arm east of the crossing (622 edges in r22, 735 in r23).
The two east slices put their 580 data pins (insertion, query and response,
290 each) into that stretch, from 6 um east of the crossing, and each of
those wires turns west there towards the distributor, the query router and
the response merge. The arm's horizontal tracks at the crossing's east edge
carry all of them beside the arm's own logic.

The slice was being rebuilt at the time (r25), so both tops ran on views
written from the slice's tree database (placement parasitics, mean register
latency 378.4 ps, against 362.2 ps from the routed slice), in build folders
of their own. The Makefile's stages ran unchanged apart from the arm's
height. Each top was placed, and the placement was routed globally with the
stage's own settings (five congestion iterations, 15% of each layer held
back).

.. list-table::
   :header-rows: 1

   * - figure
     - arm 32 um
     - arm 40 um
   * - core
     - 423.4 x 408.2 um
     - 423.4 x 416.9 um
   * - cells placed
     - 49,877
     - 50,074
   * - setup after placement (SS, ideal clocks)
     - -24.9 ps, TNS -1.13 ns
     - -13.8 ps, TNS -0.76 ns
   * - global route of the placement, overflow
     - 412 edges, 307 markers, all in x 232-256 um, y 192-232 um
     - none

The 40 um top then went through the tree and global-routing stages as the
Makefile runs them:

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (32 um, routed slice views)
     - 40 um, tree-stage slice views
   * - registers after balancing
     - 892-945 ps
     - 888-969 ps, 529 chain buffers
   * - setup after the tree's repair (two corners)
     - -146.0 ps
     - -153.9 ps, 1,737 endpoints
   * - overflow, first route and after each repair
     - 554, 785, 735
     - 0, 0, 0
   * - setup after global-route repair (two corners)
     - -266.8 ps
     - -197.5 ps, 1,926 endpoints
   * - func, SS alone: setup, hold
     - -278.1 ps, not measured alone
     - -210.6 ps (TNS -110.2 ns), -144.8 ps (TNS -30.3 ns)
   * - func, FF alone: setup, hold
     - +64.3 ps, not measured alone
     - +93.8 ps, -160.3 ps (TNS -62.2 ns)

The arm is therefore 40 um high from this run on.

What the timing shows
---------------------

The worst setup path runs from the distributor's key history of slice 3 to
slice 2's insertion registers at the boundary. Its logic takes 949 ps; the
launch clock arrives at 1,041 ps (late) and the capture clock at 814 ps
(early), so the skew and the 5% derate on two branches that part early
(30.9 ps of reconvergence credit) cost more than the whole miss. Measured
late at SS, the registers' clock arrivals moved between the tree stage and
global routing:

.. list-table::
   :header-rows: 1

   * - quantile
     - tree stage (placement parasitics)
     - global route
   * - 5%
     - 866.7 ps
     - 945.8 ps
   * - 50%
     - 918.6 ps
     - 986.9 ps
   * - 95%
     - 953.0 ps
     - 1,041.9 ps

The tree is balanced on placement estimates of its wires, and after global
routing it sits about 65 ps later and 10 ps wider. With about 950 ps of
insertion and branches that part near the root, the derate alone takes 60
to 90 ps of a path between two branches. The failing setup endpoints at SS
group as the distributor's key history (431), the pixel row's run registers
(320), the boundaries' insertion registers (377), the response merge's port
registers (248), the block-16 hash's entry registers (203) and the candidate
outputs (134).

Hold repair at the tree stage
-----------------------------

A third build folder ran the tree stage on the same placement with hold
repair on, and with the paths to and from the AXI4-Lite clocks kept out of
it, since a session with both corners gives the divided clock the slow
latency at FF too. Repair found 3,987 endpoints, the worst -142.6 ps at a
scan input of the pixel row, and had not printed its first pass 30 minutes
later. It was stopped, and the top is still routed without hold repair.

Not run on these databases: detailed routing and everything after it.
