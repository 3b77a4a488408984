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

![top placement, run r08](runs/images/top_r08_placement.png)

The top after detailed placement (run r08): the four slices around the
cross-shaped spine, the line buffers in the vertical arm.

The design is **not signed off**. The figures below are from the runs named
beside them, and runs/ holds their records.

## Targets

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 5% OCV, 30 ps uncertainty | slice +0.49 ps routed (sign-off); top -35.2 ps after placement (ideal clocks), -265.5 ps after its tree | r12, r08, r11 |
| hold at FF | 8 ps uncertainty | slice +9.1 ps routed (sign-off); top -290 ps after its tree, not repaired | r12, r11 |
| flat timing | setup and hold in every mode across both levels | not run on final databases; -413.4 ps setup and -290.0 ps hold on the top's tree | `check-flat-timing` dry run |
| insertion time, 1920x1080 | at most 1,200,000 cycles | 30 x 37,131 = 1,113,930 | bench test=workload |
| query latency | at most 10 cycles | 9 (12 with an overflow node) | bench test=latency |
| MBIST | every macro, under 20,000 cycles | 44 macros, 5,146 cycles | bench test=mbist |
| cells | about 112,000 as placed | 207,158 (top 47,926, slice 39,808 x 4), a miss | r08, r09 |
| slice outline | near-square, 52% starting utilization | 182.3 x 183.6 um core, 56.0% after placement | r09 |
| channels between slices | at most 12 um | 12 um between slices; spine stretches with no logic up to 30.7 um, a miss | r04, `check-figures` on r08 |
| scan | 8 chains a slice, 4 at the top, within 10% | slice 892 to 893 flops (r07's database), top 2,442 to 2,443 (a trial top database) | `make check-scan-slice`, `check-scan-top` |
| SLVT share | at most 25% | 0% (slice and top) | r08, r09 |
| slew | Liberty's limit, 320 ps at SS | slice 60 pins over, up to 412 ps, a miss | r12 |
| static IR drop | 3% in all (1% slice, 2% top) | slice within its 1% (sign-off ir passes); top not run | r12 |
| idle power | at most 15% of full load | 8.1% on the synthesised netlists (dry run); not run on final netlists | `check-idle-power` |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF FAIL (gatesim, rtl, electrical); top not routed, not run | r12, r11 |

Figures from the flow rest on typical-only SRAM views with a 10% derate,
and are estimates. Every miss stands in signoff/pending with its figure. RTL
freeze has not been declared: the rtl and gatesim misses of r12 may still
call for RTL changes. The cell count misses the estimate by 85% with
POSITIONS_PER_CYCLE = 2 (run r02 chose 2 over 3, which gave more cells);
the design is neither padded nor cut to meet it.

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
| `make slice-gds`, `make top-gds` | a level through routing, fill and GDS |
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
