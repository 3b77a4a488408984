r27: top with the 40 um arm, from synthesis to GDS
==================================================

The top was built by the Makefile from synthesis, with the horizontal arm
at 40 um (r26) and the views of r25's routed slice, at 8 threads. Synthesis
to detailed placement took 8 minutes, the tree stage 35, global routing 25,
detailed routing 36, and the ECO, fill and GDS 27. It is the top's first
GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (32 um arm)
     - r27
   * - cells placed
     - 49,970 (r22)
     - 49,874 (9,810 flops), 84.8% of the core with the macros
   * - setup after placement (SS, ideal clocks)
     - -23.1 ps (r22)
     - -40.8 ps, TNS -8.17 ns (mbist -29.4 ps)
   * - slices' root gates
     - 295-349 ps
     - 317-380 ps, for registers at 906 ps
   * - registers after balancing
     - 892-945 ps, 464 chain buffers
     - 909-980 ps (5% to 95%: 913 to 940 ps), 323 chain buffers
   * - slices' lead over their read registers (362.2 wanted)
     - 349-361 ps
     - 344-375 ps, 9 delay buffers on slice 2's send registers
   * - setup after the tree's repair (two corners)
     - -146.0 ps
     - -139.0 ps, 1,506 endpoints
   * - func after the tree, SS alone: setup, hold
     - -142.2 ps, -122.6 ps
     - -146.5 ps (TNS -53.9 ns), -126.4 ps
   * - func after the tree, FF alone: hold
     - -88.1 ps
     - -102.1 ps (TNS -27.8 ns)
   * - overflow, first route and after the last repair
     - 554, 735
     - 0, 1 (x 256-264 um, y 216-224 um)
   * - setup after global-route repair (two corners)
     - -266.8 ps
     - -174.9 ps, 1,708 endpoints
   * - func at global route, SS alone: setup, hold
     - -278.1 ps (two corners)
     - -174.9 ps (TNS -114.2 ns), -142.1 ps (TNS -23.9 ns)
   * - func at global route, FF alone: setup, hold
     - +64.3 ps (two corners)
     - +62.6 ps, -126.9 ps (TNS -39.7 ns)

The one-corner figures at global route come from a session that loads the
stage's database with one corner and routes it globally again. The stage's
own mode reports load both corners, and there the AXI4-Lite paths read
about 400 ps of hold at both corners, since a generated clock takes its
latency from the other corner.

The failing setup endpoints at SS group as in r26: the distributor's key
history (432), the pixel row's run registers (320), the boundaries'
insertion registers (390), the candidate outputs (143), the block-16 hash's
entry registers (140) and the response merge's port registers (137). The
failing hold endpoints are mostly the boundaries' response registers (191)
and the distributor's key history (101).

Detailed routing to GDS
-----------------------

Detailed routing went from 28,422 violations after the first pass to 0
after the tenth (5,831, 4,780, 194, 31, 12, 3, 2, 2, 0), and its antenna
check found no net or pin over the limit. The routed ECO first stopped on
a slice: it takes the driver of every net over the slew target, and the
slices' response nets are driven by a block with 176 outputs, which the
flavour step could not read as one pin (STA-2201). A driver with more than
one output is now left as it is and named in the log. The ECO then swapped
6 cells to the L flavour and added or resized none, so nothing was routed
again.

.. list-table::
   :header-rows: 1

   * - routed, extracted, one corner a session
     - SS
     - FF
   * - func setup
     - -227.0 ps, TNS -176.4 ns
     - +72.8 ps
   * - func hold
     - -155.4 ps, TNS -20.4 ns
     - -137.3 ps, TNS -37.4 ns
   * - mbist setup
     - -125.6 ps, TNS -10.7 ns
     - +81.4 ps
   * - mbist hold
     - -80.1 ps
     - -81.1 ps
   * - slew
     - clkbuf_0_clk/A, 406 ps against 320
     - clkbuf_0_clk/A, 358 ps

The slew miss is the clock's trunk from the south-edge port to the root
buffer at the crossing, about 200 um of wire that the tree builder does not
buffer. Setup at SS is 52 ps worse than at global routing.

.. image:: images/top_r27_route.png

Shift mode in the flow's reports
--------------------------------

In shift mode the tree stage's reports give -804.7 ps of hold at SS, from
an AXI4-Lite register to a core register's scan input. There the AXI4-Lite
clock arrives at 78.8 ps: test_mode holds the root gate's test enable at 1,
through which OpenSTA passes no clock edge, so the generated clock loses
its source latency. The flow's shift-mode hold figures for paths between
the two clocks are therefore not meaningful; sign-off times such gates.

Hold repair with the fast corner alone
--------------------------------------

On r26's tree database (tree-stage slice views), hold repair in a session
with the FF corner alone (flow mode, the tree's cells held as in the tree
stage, 15 ps margin) ran for 32 minutes and inserted 677 hold buffers. The
same repair with both corners loaded (r26) had not printed its first pass
in 30 minutes. Measured one corner a session with placement parasitics:

.. list-table::
   :header-rows: 1

   * - func
     - r26 tree database
     - after hold repair at FF alone
   * - setup at SS
     - -149.7 ps, TNS -49.1 ns
     - -153.9 ps, TNS -51.6 ns
   * - hold at SS
     - -140.1 ps, TNS -29.7 ns
     - -68.6 ps, TNS -0.86 ns
   * - hold at FF
     - -106.1 ps, TNS -33.3 ns
     - -73.3 ps, TNS -2.72 ns

The hold left at SS is mostly at the boundaries' response registers (57
endpoints), which a repair at FF does not see; at FF it is the response
merge's stored responses (32), the response registers (22) and the hash
pipeline's front select (21). A second session with SS alone would take
the first. The stages are not changed in this run: the tree and
global-routing scripts are shared with the slice, whose database an edit
would send back to its tree stage.

Sign-off and the own checks
---------------------------

The whole `signoff run` on this database (signoff 1.6d, `-j 6`) was started
after the GDS. The checks that had reported when the session ended (drc, levels, goals
and record had not):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, crossings, placement
     - pass
   * - structure
     - fail: 32 loops, each through a slice chain's scan output gate and
       its output buffer, and 32 nets with fighting drivers at the same
       ports; 2 constant and 16 unread ports that were not yet listed
   * - equiv
     - fail: loops only in the final netlist, at the same scan outputs
   * - coverage, bench, grid, power
     - pass
   * - rtl
     - fail: 334 of 9,914 registers' next states and 16 of 1,264 slice
       inputs differ from the RTL (among them bist_fail[40] to [43] and
       ins_entry bits 16, 17, 56 and 57 of slices 2 and 3), beside the
       loops
   * - gatesim
     - fail: the three mbist runs on the final netlist, from every start,
       at the first cycle after reset ("write response without a write");
       all runs pass on the synthesised netlist
   * - parasitics, lvs
     - fail: 15 nets open, 9 wires or vias of the database missing from
       the GDS on M2
   * - electrical
     - fail: the clock trunk into clkbuf_0_clk, 406 ps of slew at SS
   * - slack
     - fail: 49 of 72 items pass; func setup -227.0 ps and hold -155.4 ps
       at SS
   * - corners, macros, exceptions, constrained, sdc, mutants
     - pass (mutants with survivors 4, 17 and 26 within the bars)
   * - ir
     - fail: 8.44% on VDD and 7.34% on VSS from the 32 + 32 bump feed
       points, against 2%, the worst inside slices 3 and 2
   * - clocks
     - fail: port skew 57.6 ps against 50 at 29 of 377 port registers,
       clock slew 64.1 ps against 60 at 6 pins at TT
   * - routing
     - fail: the 15 open nets, and rule faults that detailed routing did
       not report: Min_Area on M2 (20,406), Corner_Spacing on M2 to M6
       (9,287) and 46 end-of-line and spacing faults

The rtl and gatesim misses have not been traced. equiv finds the final
netlist equal to the synthesised one apart from the loops, so the loops are
the first suspect, and the next build of the top (with the stitch below)
tells. The loops come from the scan stitch. The top's 32 slice chains end at
ports whose nets keep the port's name; when the stitch puts each port
behind its test_mode gate, the port moves to a new net and the old one
keeps the name, so a netlist written from the database joins the two. The
top's scan flush (`check-scan-top`) shows the same fault: chains 4 to 35
read x from cycle 890 on, while the top's own four chains show their
patterns 2,441 and 2,442 cycles late. The stitch now gives the gated net the
port's name. The constant outputs (bit 0 of the AXI4-Lite responses) and
the unread inputs (key bits 31:28, the address byte offsets and the data
bits that no register holds) are listed in the configuration with their
reasons, and `--only structure` on this database then fails only on the
loops and drivers.

The 15 open nets are the nets of the 6 cells that the routed ECO swapped to
the L flavour. Their wires are present in the routed database and missing
after the ECO: its incremental global route drops a changed cell's wires,
and the stage routed nothing again because no cell had moved. It now routes
the level again after any swap. The flat timing check's 13 drivers without
parasitics are the same nets.

OpenROAD's own check_drc on the final database also reports thousands of
faults of every kind (shorts among them, for example between
s_pix_tdata[0] and [1] on M3 at the west edge), where detailed routing
ended at 0. The same check on the routed database before the ECO had not
finished when the session ended, so it is not yet known whether the ECO or
fill stage, or the way the database is read back, brings them.
`check-idle-power` was still building its gate-level simulation after two
hours and has no result.

The flush's tracer stopped at the test_mode gates of the top's own chains
and reported "no link"; it now follows a two-input AND whose other input
comes from test_mode through buffers, and on this run's written netlists
it traces all 36 chains to their ports.

`check-figures` on the routed databases: 231,175 cells (top 52,435), SLVT
0%, the slice's outline and the chains' balance within their limits, and
spine stretches with no logic of 50.1, 29.2, 41.0 and 18.1 um against 12,
as listed. Its bad-input run stopped on the top's do-not-touch cells
(ODB-0362), which the generator now clears before it empties the spine.

`check-flat-timing` on r25's slice and this top (both final netlists, each
slice copy's SPEF at its instance, one mode and corner a session) fails:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - func
     - -227.0 ps, TNS -176.7 ns
     - -155.4 ps
     - -137.3 ps
   * - mbist
     - -125.6 ps
     - -80.1 ps
     - -81.1 ps
   * - shift
     - +7,030.8 ps
     - -842.4 ps
     - -529.8 ps

The figures equal the flow's routed reports of the top. In every session 13
loaded drivers of the top had no parasitics and 66 had some missing; they
were not traced further in this run. Its three bad inputs were rejected.
