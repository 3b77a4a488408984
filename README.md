# Massif-HME

Massif-HME is the hash-based motion search engine of one encoder core, in
ASAP7 at 1.0 GHz. It hashes every reference frame as the encoder writes it
(CRC-32C row hashes, 8x8 and 16x16 block hashes, two positions a cycle),
keeps the block hashes of the last four references in a table of four
hardened slices with 40 SRAMs, and answers encoder queries with the
positions whose hash matches. Four line-buffer register files, MBIST on all
44 macros and full scan complete the block. The top level `hme_top` holds
the hash pipeline, the distributor, the query router and merge, the register
block and the MBIST controller in a cross-shaped spine between the four
copies of `hme_slice`.

![routed top, run r31](runs/images/top_r31_route.png)

The routed top (run r31): the four slices around the
cross-shaped spine, with the line buffers in the vertical arm and a
horizontal arm of 40 um.

The design is **not signed off**. The figures below are from the runs named
beside them, and runs/ holds their records.

## Targets

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 5% OCV, 30 ps uncertainty | slice +7.2 ps routed (r18, rebuilt equal in r20, r25 and r30); top -138.0 ps after its tree, -146.9 ps at global route and -191.2 ps routed and extracted (r31, sign-off slack, 1,170 endpoints, TNS -95.5 ns; r30 -216.3 ps and -172.4 ns), a miss; the worst paths run from the distributor's lanes through its recent-key filter to its send registers | r25, r31 |
| hold at FF | 8 ps uncertainty | slice +8.1 ps routed (r30); top -80.7 ps at FF and -86.9 ps at SS routed (r31, sign-off slack, 1,966 endpoints at FF, TNS -62.1 ns; r30 -140.0 ps and -157.2 ps before the flow's hold stage), a miss; the worst end at scan inputs into the query root gate's branch, whose clock comes later after routing than the hold stage sees it | r25, r31 |
| flat timing | setup and hold in every mode across both levels | on r31: func -191.2 ps setup at SS, -80.6 ps hold at SS and -80.7 ps at FF, mbist -90.8 ps setup, every driver annotated; a miss | `check-flat-timing` on r31 |
| insertion time, 1920x1080 | at most 1,200,000 cycles | 30 x 38,924 = 1,167,720 with the distributor's send registers (r31's RTL; 30 x 37,131 = 1,113,930 before them) | bench test=workload, r31 |
| query latency | at most 10 cycles | 9 (12 with an overflow node) | bench test=latency |
| MBIST | every macro, under 20,000 cycles | 44 macros, 5,146 cycles | bench test=mbist |
| cells | about 112,000 as placed | 240,027 routed (top 61,287, slice 44,685 x 4), a miss; r30 231,173 (top 52,433) before the hold stage's 8,083 cells and the send registers | `check-figures` on r25 and r31 |
| slice outline | near-square, 52% starting utilization | 186.6 x 187.9 um, aspect 1.007, 57.5% routed with taps and macros | r14 |
| channels between slices | at most 12 um | 12 um between slices; spine stretches with no logic up to 50.1 um, a miss | `check-figures` on r31 |
| scan | 8 chains a slice, 4 at the top, within 10% | slice 890 to 891 flops, top 2,546 flops a chain (chains traced in the databases); the shift flush passes on r18's routed slice and on r28's, r30's and r31's routed tops, all 36 chains | `check-figures` on r31; `check-scan-slice` on r18; `check-scan-top` on r31 |
| SLVT share | at most 25% | 0% (slice and top) | r14, r15 |
| slew | Liberty's limit, 320 ps at SS | slice passes sign-off electrical (r30); top: 359.0 ps at the 8x8 ring gate's clock pin and 320.8 ps at one logic output in r31, a miss (r30 passed) | r30, r31 |
| static IR drop | 3% in all (1% slice, 2% top) | slice 0.72% (sign-off ir, r25); top 2.93% on VDD and 2.88% on VSS in r31's whole run (r30 the same), at the middle of two slices, where the check loads each slice's power at its supply pins; the spine alone about 2.1%, a miss | r25, r31 |
| idle power | at most 15% of full load | 3.6% on r30's final netlists (3.62 of 100.51 mW of standard-cell power at TT; the top's own cells 11.2%, each slice 0.7 to 0.8%); not measured on r31 | `check-idle-power` on r30 |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF OPEN on r30's database (26 checks passed, rtl open, the tool item below), repeated in r31 with the same rtl item and a failed record check on the bench figure that the distributor change moved, since recorded again; top: SIGNOFF FAIL on r31's database, 24 checks passed (drc, routing, lvs, equiv, structure, gatesim, bench and mutants among them), electrical (a clock slew) and levels (the slice's repeated run) failed, slack, clocks and ir open, each now listed in signoff/pending | r30, r31 |

Figures from the flow rest on typical-only SRAM views with a 10% derate,
and are estimates. Every miss stands in signoff/pending with its figure.

One item is held open against the sign-off command itself (a pending row
whose reason starts with 'tool:'): in the slice's whole run the rtl check
reports 949 of 7,753 registers whose next states differ from the RTL, the
same count on four different databases (r14, r20, r25 and r30, the last
two with signoff 1.6d, and r30's again in r31), while the same check run
alone on r25's final database (`signoff run signoff/hme_slice.toml --only
rtl`) passes. That run alone,
with gatesim and equiv from the whole run, stands in for it.

RTL freeze is declared at the commit that moves the hash pipeline's inner
clock gates onto the ungated clock (commit bab2f50).
From then on an RTL change needs a reason from a report, a review or a
failing test. That change came from the tree of r21, where every gate behind
the hash root gate got a full tree of its own, so the top's registers sat
about 900 ps deep at SS and the 5% derate counted on most of it. The bench
passes all 15 runs with it and synthesis shows no clock gate behind another,
and the top's figures above from r22 on are from the frozen RTL. The reset net was taken off the root gates' enable after the
tree of r17 failed it by 364 ps. The cell count misses the estimate by 104%
with POSITIONS_PER_CYCLE = 2 (run r02 chose 2 over 3, which gave more
cells); the design is neither padded nor cut to meet it. Two distributor
changes followed the freeze: send registers, from r30's slack report
(commit 58f1fc0, built in r31), and the lane's code in the recent-key
ring's order, from a failing dither test (commit 263110a, not yet through
layout).

`.ci/run` took 65 minutes 50 seconds with an empty HOME on a new machine
(all 10 steps passed, on commit 851c693, beside a slice build at eight
threads), and 4,370 seconds on the landing of commit 0eb0b23, against an
aim of 20 minutes and a limit of 180. Its longest
steps are the slice's mutants in bench-slice (3,498 s) and the top's bench
and coverage (3,165 s and 3,199 s, of which the simulator build of the top
took 16 minutes); the four groups run side by side.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the testbench with coverage and
mutants through `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the slice flow through placement with the floorplan check and
its bad input, `signoff run --early` at both levels, and the four-state
reset check with its bad input. It prints a closing line `N passed, N
failed`.

Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the bucket update protocol (needs rumur) |
| `make slice-place`, `make top-place` | a level through detailed placement |
| `make slice-gds`, `make top-gds` | a level through routing, the routed ECO, fill and GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, the own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty a corner, netlist, SPEF and a resolved SDC a mode for each level, in build/handoff |
| `make check-reset-x`, `check-scan-slice`, `check-scan-top` | own checks: no unknown control output after reset (Icarus), a pattern flushed through every scan chain |

Build products go to `build/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and numpy,
rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Documents

- doc/plan.rst: the specification, floorplan and clocking
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the review cases and what covers them
- runs/index.rst: the run table and records
