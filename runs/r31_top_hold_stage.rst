r31: the top with the hold stage and the distributor's send registers
=====================================================================

r31 is the first top built through the flow's hold stage, and the first
with the distributor's send registers (commit 58f1fc0). The top was built
from synthesis to GDS by the Makefile at eight threads (`make top-gds
top-route feed-points`), on r30's slice, whose database is unchanged. The
slice's stages after the tree were not run again for the new hold stage:
a copy of the slice's build folder, rebuilt from synthesis beside the top,
gave a tree database and a hold-stage database byte for byte equal to r30's
(the hold stage copies the tree database for the slice) before it was
stopped to free its cores.

Changes against r30
-------------------

- The hold stage (flow/hold.tcl) put a delay cell on 4,662 scan inputs
  in five rounds and then 3,421 hold buffers, with both corners loaded.
- The distributor's sends leave through registers, and its credits and
  recent-key ring take them from there a cycle later. Run r30's slack
  report gave the reason: 1.07 ns of data path from the lanes' slice masks
  through the filter and the choice to the boundaries' insertion registers,
  and 1.11 ns to the ring. The bench's workload stripe went from 37,131
  to 38,924 cycles, since the credit loop gained a cycle.
- The ECO renames a net that has its buffer's name, and releases a tree
  cell held for repair when its own slew needs a swap (commit ee3d87e). The
  first ECO of r31 stopped on both: the tree stage had given 467 balancing
  nets the names of their buffers, so the parasitics lost their nodes
  (STA-1652 on every one), and the slew fix tried to swap the held
  clkbuf_3_3_0_clk (ODB-0368). The stage was run again with the change.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r30
     - r31
   * - setup after the tree, SS alone, placement parasitics
     - -147.2 ps
     - -138.0 ps (757 endpoints)
   * - global route: overflow, setup at SS after repair
     - 0, -162.5 ps
     - 15 (M2 9, M4 5, M5 1), -146.9 ps
   * - detailed route: violations after each pass
     - 28,809 to 0 in 7 passes
     - 30,933, 7,168, 5,944, 531, 174, 36, 35, 35, 0
   * - routed, extracted, SS (flow report): func setup (TNS)
     - -216.3 ps (-172.5 ns)
     - -191.2 ps (-95.5 ns)
   * - func hold at SS and at FF (FF TNS)
     - -157.2 ps, -140.0 ps (-37.0 ns)
     - -86.9 ps, -80.7 ps (-62.1 ns)
   * - mbist setup at SS, mbist hold at FF
     - -119.8 ps, not read
     - -90.8 ps, -68.7 ps
   * - clock slew at SS (flow report)
     - passes
     - 359.0 ps at the 8x8 ring gate's CLK pin against 320
   * - cells routed (check-figures)
     - 52,433
     - 61,287

The tree stage's balance target rose from 909 to 965 ps, since the 416
send registers joined the hash root gate's branch and its latest register
came at 995 ps (r30: 960 ps). Global routing left 15 overflows, which r30
did not have, and detailed routing cleared them. The ECO's first slew round
released clkbuf_3_3_0_clk and swapped it to the L flavour, but 11 drivers
stayed over its 290 ps target, that clock buffer among them, and the ECO
added no buffer on clock nets.

Sign-off on the top
-------------------

The whole run (`signoff run signoff/hme_top.toml -j 12 --record`, signoff
1.6d) started at once on the routed top and took 77 minutes. Its bench and
mutants are those of r31's RTL commit (58f1fc0): the later bench changes had
not reached them. It gave SIGNOFF FAIL: 24 checks passed (lock, size,
structure, design, equiv, crossings, placement, lvs, bench 15 of 15,
coverage, gatesim 24 of 24, grid, rtl, parasitics, corners, power, macros,
mutants, exceptions, constrained, sdc, drc on 370 windows, routing and
goals), electrical and levels failed, and slack, ir and clocks were open
under their r30 rows.

- slack (58 of 72): setup -191.2 ps at SS in func and mbist, from
  ins_code[76] through the recent-key filter to the send register
  g_boundary[0].u_boundary.ins_bucket[16] (the distributor's send register,
  named after the net it drives), 1,170 endpoints and 95.5 ns; hold -86.9 ps
  at SS (477 endpoints, scan_in[3] to u_control.request_data[9]'s scan
  input), -69.8 ps at TT and -80.7 ps at FF (1,966 endpoints, 62.1 ns, the
  merge's port_read_q to stored_response_q[806]'s scan input) in every mode;
  the reset's removal at boundary 0's reset register -9.6 ps at SS (r30:
  -72.0 ps at the synchronizer); the candidate outputs now meet their
  budget.
- electrical (10 of 19): slew 359.0 ps at SS against 320 at the 8x8 ring
  gate's CLK pin, and 320.8 ps at _41925_/Y.
- clocks (17 of 24): register clock slew 88.4 ps at TT against 60 at 9 pins
  behind the same gate; port skew passes at SS and misses at TT (54.8 ps)
  and FF (58.4 ps), now at the stream input's port registers.
- ir (0 of 2): 2.93% on VDD and 2.88% on VSS, as in r30.
- levels: the check read the slice's latest whole run, a repeat of r30's
  slice run beside this one (below), which failed its record check.

The slice's whole run was repeated on r30's unchanged database, since the
tool row asks for another try (`signoff run signoff/hme_slice.toml -j 3
--out build/signoff/hme_slice_retry`, signoff 1.6d, about 2 hours 10
minutes). It gave the same 949 of 7,753 registers in the rtl check, and its
record check failed on the bench's stripe figure (38,924 cycles against
the 37,131 recorded), which the distributor's send registers moved, since
the slice's configuration runs the same bench. The slice's bench figures
were then recorded again (`--only lock,design,bench --record`).

Hold was repaired at the tree stage on placement parasitics, and the flow
report on the routed top reads -86.9 ps at SS and -80.7 ps at FF, against
-157.2 and -140.0 ps in r30. What is left ends mostly at scan inputs whose
capture clock lies behind the query root gate, the branch that came about
70 ps later after routing in r30 (below), so the next step is a hold repair
in the ECO, on the routed database and its extracted parasitics, one corner
a session. The setup miss moved from the boundaries to the distributor's
send registers, as expected; the filter and the choice in one cycle are
now the worst path.

Own checks on r31: check-figures fails on the cell estimate (240,027,
+114.3%) and four spine stretches (50.1, 28.6, 41.0 and 25.2 um);
check-flat-timing fails with func setup -191.2 ps at SS and hold -80.6 ps
at SS and -80.7 ps at FF, mbist setup -90.8 ps; check-scan-top passes all
36 chains (2,546 flops a top chain, 1,863 s of simulation).

Clock arrivals of r30 after routing
-----------------------------------

To see what the tree stage's balance misses, the register clock pins of
r30's top were timed at SS twice: on its tree database with placement
parasitics, as the tree stage sees them, and on its routed database with
sign-off's SS parasitics. On average a register's clock came 39.5 ps later
after routing (standard deviation 22.8 ps), but the shift depends on the
branch:

.. list-table::
   :header-rows: 1

   * - branch (leaf nets)
     - registers
     - mean shift after routing
   * - the pixel row's beat gates
     - 927
     - -2.0 ps
   * - the ungated clock
     - 526
     - +10.5 ps
   * - balancing chains
     - 1,103
     - +24.2 ps
   * - the boundaries' gated clocks
     - 837
     - +39.2 ps
   * - the hash root gate (clk_hash)
     - 1,114
     - +51.7 ps
   * - the query root gate (clk_query)
     - 1,080
     - +72.1 ps

So the hash and query branches, which launch r30's worst paths, came 40 to
70 ps later against the registers that capture them than the tree stage
had balanced, and the extra skew adds to the 5% derate on a tree about
950 ps deep. r30's worst setup groups had these data paths and clock
arrivals (SS, sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - endpoints and start points
     - slack
     - data path
     - launch, capture clock
   * - boundaries' insertion registers from ins_target
     - -216.3 ps
     - 1,070 ps
     - 968, 965 ps
   * - distributor's ring from ins_target
     - -182.5 ps
     - 1,108 ps
     - 967, 993 ps
   * - merge's port registers from the boundaries' rsp_valid
     - -175.1 ps
     - 972 ps
     - 953, 895 ps
   * - pixel row's run registers from intake_beat
     - -152.5 ps
     - 930 ps
     - 966, 888 ps
   * - hash state from front_select
     - -135.5 ps
     - 859 ps
     - 1,058, 934 ps

Static IR drop
--------------

The ir check run alone on r30's database (`signoff run --only ir`) read
2.93% on VDD and 2.88% on VSS, as its whole run had, so the earlier
difference lies between r29's and r30's databases, not between a whole run
and a check alone; r29's database went with the old machine. The current
file shows how the check loads a slice: of the 93.0 mA that enter slice 2
through the top's V6 cuts, 8.8 mA pass within 10 um of the slice's middle
and another 8.8 mA between 40 and 50 um out, over about nine times the area,
so each slice's 61.93 mW enters its supply pins near its middle rather than
spread over its area. The spine's own worst cells read about 15 mV (2.1%)
at the vertical arm just north of the crossing.

After the run
-------------

Tests for the top's surviving mutants followed the run. test=backpressure
now ends with a trickle stream (mutant 108 caught), the subset MBIST run
gives the chain stores and pair buffers a stuck-at-0 bit (mutant 29
caught), and test=edges sends keys across slice 1's recent-key ring. The
last showed that the ring could never match: the ring and the send
registers kept their codes as bucket, tag and size, while a lane's code was
key bits 27:2, tag first, so only repeats within one group were dropped,
since the filter's first version. A 2x2 dither that puts three of an even
row's keys in one slice (now the end of test=content) took 5,392 cycles
against 4,526 for a random 64x128 reference on r31's RTL and failed; with
the lane's code in the ring's order (commit 263110a) it takes 4,062. That
fix is not yet through layout. The mutants check on it (`--only
lock,design,coverage,mutants`) caught 27 of 30 and 18 of 20, mutant 102
among them, and coverage passed; 4, 17, 26, 95 and 106 survive.

Not done
--------

The top's idle power was not measured again on r31's netlists (r30: 3.6%).
The mesh, the bump pads and the port-register tree are as in r30, so the
ir and port-skew misses were expected to stand.
