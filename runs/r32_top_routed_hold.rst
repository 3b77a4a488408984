r32: the top with hold repair on the extracted wires and a denser mesh
=====================================================================

r32 is the top built from synthesis to GDS on the RTL of commit 263110a
(the lane's code in the recent-key ring's order), with a denser power mesh
(commit 0f07210) and a routed ECO that repairs hold on the extracted wires
and sizes drivers and splits long wires (commit 0014945). The slice is
r30's, unchanged. The top was built by the Makefile at eight threads (`make
top-gds top-route feed-points`, 05:55 to 08:20 UTC).

Changes against r31
-------------------

- Power grid: M8 and M9 straps 1.8 um wide every 5.6 um (were 1.6 um
  every 8 um), and M7 every 5.4 um (was 10.8 um), offset so that both slice
  columns' centre lines lie within 1 um of a strap of each rail. r31's
  current file showed each slice loaded at the middles of its M6 supply
  pins, all on the slice's vertical centre line, with about half of the
  drop on those pins between the centre line and an M7 strap 3.8 um away.
  The feed points grew from 256 to 384 (VDD) and 352 (VSS), since more
  straps lie under each 16 um pad.
- Routed ECO: scan inputs that miss hold on the extracted wires take a
  delay cell, the rest go to repair_timing -hold in func and mbist (10 ps
  margin, both corners, paths of the AXI4-Lite clocks left out), and drivers
  are sized up and long wires split, a held clock gate being released for
  the insertion of a buffer ahead of it.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r32
   * - tree stage: balance target, registers after balancing (placement)
     - 965 ps
     - 922 ps, 901 to 961 ps (5% to 95%: 908 to 938 ps)
   * - hold stage: delay cells on scan inputs, hold buffers
     - 4,662, 3,421
     - 4,552, 107
   * - global route: overflow, setup at SS after repair
     - 15, -146.9 ps
     - 5 (M4 3, M6 2), -147.8 ps (TNS -78.9 ns)
   * - detailed route: violations after each pass
     - 30,933 to 0 in 9 passes
     - 30,415, 7,034, 5,933, 427, 60, 38, 31, 31, 0
   * - ECO: delay cells on scan inputs, hold buffers, split buffers and
       sizing
     - none (flavour swaps only)
     - 1,628 in four rounds, 1,215, 4 splits (2,847 cells added in all),
       7 sized up, 16 to the L flavour
   * - ECO: detailed route again
     - 0 violations
     - 32,166 to 0 in 12 passes
   * - routed, extracted, SS (flow report): func setup (TNS)
     - -191.2 ps (-95.5 ns)
     - -205.8 ps (-127.1 ns)
   * - func hold at SS, at FF (FF TNS)
     - -86.9 ps, -80.7 ps (-62.1 ns)
     - -45.1 ps, -58.1 ps (-0.31 ns)
   * - mbist setup at SS
     - -90.8 ps
     - -163.5 ps
   * - slew at SS (flow report)
     - 359.0 ps at the 8x8 ring gate's clock pin
     - 433.2 ps and 394.4 ps at the inputs of two ECO split buffers
   * - cells placed and routed (check-figures)
     - 240,027 (top 61,287)
     - 243,621 (top 64,881)

Sign-off on the top
-------------------

The whole run (`signoff run signoff/hme_top.toml -j 10 --record`, signoff
1.6d, 08:25 to 10:05 UTC, beside the slice's whole run and the own checks)
gave SIGNOFF FAIL: 24 checks passed (lock, size, structure, equiv, design,
crossings, grid, placement, bench 15 of 15, coverage, lvs, gatesim 24 of
24, macros, power, parasitics, corners, rtl, exceptions, constrained, sdc,
routing, mutants, drc on 370 windows and goals), ir and levels failed, and
slack, clocks and electrical were open under their rows.

- ir: 1.40% on VDD (9.8 mV) and 1.30% on VSS (9.1 mV) against the top's
  2% (r31: 2.93% and 2.88%). It failed only because the pending row for it
  still stood, and the row is removed.
- slack (57 of 72): setup -205.8 ps at SS in func and mbist (1,239
  endpoints, 125.7 ns), between two of the distributor's send registers
  through the recent-key filter; the candidate outputs' budget missed by
  42.6 ps at SS; scan_in[8] to u_slice0's scan_in[4] missed by 37.3 ps at
  TT; hold -45.1 ps at SS, -56.2 ps at TT and -58.1 ps at FF, from
  scan_in[3] to u_control's request registers' scan input, with 7, 11 and
  27 endpoints failing (r31: 477 at SS and 1,966 at FF). The reset's
  removal passes.
- electrical (10 of 19): slew 433.2 ps and 394.4 ps at the inputs of the
  ECO's two split buffers for u_slice0's scan inputs; the 8x8 ring gate's
  clock slew passes.
- clocks (15 of 24): register clock slew 91.9 ps at TT at 9 pins; port
  skew 86.7 ps at SS, 66.4 ps at TT and 62.6 ps at FF (r31: passed at SS,
  54.8 and 58.4 ps).
- mutants: 28 of 30 and 19 of 20, with 4, 17 and 95 surviving, as in the
  check run on the bench's new macro-model checks.
- levels: the check read the slice's whole run repeated in r31, which
  failed and has an older distributor in its RTL. A new whole run of the
  slice beside this one (`signoff run signoff/hme_slice.toml -j 4 --record
  --out build/signoff/hme_slice_r32`, 07:44 to 10:37 UTC) gave SIGNOFF OPEN
  with 26 checks passed, bench 15 of 15 with the new macro-model checks, and
  the rtl check's tool item unchanged (949 of 7,753 registers); levels run
  alone afterwards (`--only levels`) reads OPEN on it.

Own checks on r32: check-figures fails on the cell estimate (243,621,
+117.5%) and four spine stretches (50.1, 22.1, 41.0 and 19.0 um);
check-flat-timing fails with func setup -233.2 ps at SS, through the scan
input wire into u_slice0, hold -44.7 ps at SS and -55.4 ps at FF, and mbist
setup -163.5 ps; check-scan-top passes all 36 chains (2,546 flops a top
chain, 2,092 s of simulation), run once more after the bench's macro models
had stopped its Icarus compile (commit d591e06).

The idle power check stopped in its first try, when the netlist
simulator's build was killed for memory beside the sign-off runs (signal
9). It was started again alone at 10:06 UTC and had not finished when this
record was written (it took about 2 hours 20 minutes on r30), so r32 has no
idle power figure.

Clock arrivals after routing
----------------------------

The register clock pins of r32's top were timed at SS on the hold stage's
database with placement parasitics and on the routed database with the flow
report's SS parasitics, grouped by branch (runs/scripts/r32_clock_arrivals.tcl
with PARASITICS=placement and spef, then r32_clock_arrivals.py):

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - mean shift after routing (sd)
   * - the pixel row's beat gates
     - 968
     - -1.6 ps (1.9)
   * - the ungated clock
     - 467
     - -16.4 ps (3.8)
   * - balancing chains
     - 2,008
     - +36.4 ps (20.6)
   * - the boundaries' gated clocks
     - 770
     - +34.8 ps (10.5)
   * - the hash root gate (clk_hash)
     - 1,503
     - +58.4 ps (21.6)
   * - the query root gate (clk_query)
     - 1,047
     - +68.6 ps (1.8)
   * - the other hash gates
     - 3,348
     - +39.8 ps (5.2)

The same analysis of r31 traced the drift to routing detours of a few
upper-tree nets through the crowded crossing: the west loads of
clknet_3_3_0_clk were routed 138 and 124 um against 66 and 52 um of
Manhattan distance, which gave the query branch about 70 ps of wire delay
and 33 ps of cell delay from the slower slew, and the 8x8 ring gate its
slew miss. Extracted clock wire came to 48.7 ohm and 0.182 fF a micron
against 19.3 ohm and 0.172 fF in the tree stage's model, but the extra
resistance sits in pin stubs and vias and moved arrivals by under 2 ps; a
per-micron model fitted to extraction made the prediction worse, while a
global route of the whole design, timed with global-route parasitics,
reproduced the branch means within about 33 ps. r32's ECO split that net,
and the drift stayed. A tree stage that balances one round on a global
route of the whole design was tried on r32's placement (branch cts-grt,
not merged): the spread between branch means on a global route fell from
74 to 36 ps, setup TNS at the global-route stage from -78.9 to -55.4 ns,
while WNS went from -147.8 to -157.0 ps at a clock-gating check. It has not
been through detailed routing.

The worst setup path at SS now runs from one send register of the
distributor through the recent-key filter and the choice into another, a
data path of 1,025 ps between registers whose clocks arrive at 1,056 and
845 ps (97 ps of reconvergence credit): the registers of one module sit on
leaves of the hash branch whose arrivals differ by 211 ps after routing.

Not done
--------

- The ECO repaired hold on the wires extracted before it, where its own
  cells had none, and the whole level was routed again after it, so a few
  endpoints miss hold by up to 58 ps at FF. A second hold round on the
  routed ECO database was not run.
- The split buffers for two of u_slice0's scan inputs were placed halfway
  to the slice's lower-left corner rather than to the pins, which lie at
  its east edge, so their input wires stay too long (433 and 394 ps of
  slew). The ECO now takes a block's pin position (commit 71d6497). Run up
  to its legalization on r32's routed database, it puts the two buffers at
  190.0, 126 um, halfway between the drivers and the pins, and makes the
  same other edits; it has not been through routing and extraction.
