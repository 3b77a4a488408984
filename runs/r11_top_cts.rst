r11: first clock tree of the top
================================

The top's tree was built from the placement of r08, with the views of the
first routed slice (clock latency 357 ps at SS). The line buffers' clock
pins and each slice's clock pin were taken off the tree and tapped back on
it, and the registers on each slice's root gate were delayed by eight or
nine BUFx4 at the root of their tree until they arrived with the slice's
own registers (346 to 371 ps after the slice's clock pin, against 357).
Setup was repaired at SS and FF together. Hold repair found 3,658
endpoints, up to -896 ps on scan enables, and had not finished a pass in
40 minutes, so it was left out for this run.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold / TNS
   * - func
     - -265.5 ps / -166.2 ns
     - -534.8 ps
     - -43.3 ps
     - -290.0 ps / -211.9 ns
   * - mbist
     - -215.7 ps / -23.5 ns
     - -476.1 ps
     - +88.2 ps
     - -215.3 ps / -15.0 ns
   * - shift
     - +7,395 ps
     - -737.0 ps
     - +7,603 ps
     - -490.1 ps / -88.7 ns

Figures are the flow's, with placement parasitics and propagated clocks.
The tree itself is the main fault. Clock insertion at the top is 690 to
930 ps for clk and 1,180 to 1,350 ps for axil_clk at SS, where the slice's
is 357 ps, so skews of 200 to 700 ps appear between the domains'
registers. The axil_clk figures may be raised by OpenSTA's tracing of a
gated clock's latency through its enable register, which the sign-off
manual warns of. The worst setup paths are the slices' scan outputs to
the south-edge scan_out ports under the 500 ps func budget of every port
(-265 ps), the cand_ready port into the query router (-265 ps), and the
boundary registers, now delayed by about 200 ps, into the response merge
(-255 ps). The worst hold paths are scan shift links into the delayed
boundary registers and the AXI4-Lite read data between the two clocks.

Global routing of this tree did not converge. It had run 50 extra
iterations to remove overflow and then began to drop the clock nets'
non-default rules, 66 minutes in with 8 threads, when it was stopped. The
log prints no overflow figure before the end, so the congested layers and
places are not known. The top logic fills the arms (7,893 um2 of cells in
about 19,600 um2 of spine), the 20 um horizontal arm carries the stream,
query, candidate and response wires between the west edge and the crossing,
and above the slices only M7 is free for the top, so the arms are the
likely place. The top therefore has no routed database or GDS yet.

A global route of the same tree with five iterations and congestion
allowed then finished in 10 minutes and shows where it lies. Overflow was 11,042
(M2 5,731, M3 2,646, M4 1,885, M5 197, M6 583, M7 none), while M7 was 2.2%
used and the whole 18.5%. Of that overflow 8,248 lies on grid cells of
zero capacity, all within 50 um of the crossing on the east side, where
the nets of the slices' data pins (the response data of slices 1 and 3
among them) meet the slice outlines. The slices' abstracts block M1 to M6
up to their edges, and their pins stand 0.192 um apart, so the cells at the
pins have little room to leave them. That points at the slice's pins and
abstract (a wider pin pitch over two layers, or an abstract that leaves
room at the pins) rather than at the router's settings; it has not been
tried.

What the next run needs, from these paths: a trunk from the south clock pin
to the crossing and a tree below the root gates that is balanced across
clk and axil_clk, the gated AXI4-Lite clock made a combinational generated
clock as the manual describes, scan outputs gated by test_mode at both
levels so that they carry no func path, and the boundary balance moved
from the response merge's side. Hold repair then follows. For routing, a
global route of the placed top on its own, with the congestion map read
before any setting is changed.
