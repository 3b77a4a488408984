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

![routed top, run r36](runs/images/top_r36_route.png)

The routed top (run r36): the four slices around the
cross-shaped spine, with the line buffers in the vertical arm and a
horizontal arm of 40 um.

The slice `hme_slice` gave SIGNOFF PASS (27 checks passed) in its whole run
on r30's database and the RTL of commit 24ebd39. Rebuilt with r30's figures
in r34, its whole runs beside r35 and r36 gave SIGNOFF OPEN with 27 checks passed,
its rtl check open on a 'tool:' row in signoff/pending (it fails in the
whole run and passes when run alone).
The top, and so the design, is **not signed off**: its whole run on r36
gave SIGNOFF FAIL: electrical failed (slew at 10 pins, a miss that r35 did
not have), and slack, clocks and levels were open. The figures below are from the runs named
beside them, and runs/ holds their records.

## Targets

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 5% OCV, 30 ps uncertainty | slice +7.2 ps routed (r18, rebuilt equal in r20, r25, r30 and r34); top -80.4 ps routed and extracted (r36, 104 endpoints, TNS -0.67 ns, all in the query router's port logic; r35 -161.5 ps over 103 endpoints, TNS -1.83 ns; r33 -109.1 ps over 245, TNS -5.54 ns), a miss | r25, r36 |
| hold at FF | 8 ps uncertainty | slice +8.1 ps routed (r30, r34); top passes at every corner in every mode in sign-off's slack check (r36; flow report +2.3 ps at FF and +4.9 ps at SS; r35 -5.3 ps at FF, r33 -0.085 ps) | r25, r36 |
| flat timing | setup and hold in every mode across both levels | on r36: func -104.3 ps setup at SS (the query router's ready_q) and +103.6 ps at FF, hold +14.2 ps at SS and +2.3 ps at FF, mbist setup -95.9 ps, every driver annotated; a miss (r35: -183.5 ps setup, -5.3 ps hold; r33: -109.1 ps setup, -0.1 ps hold) | `check-flat-timing` on r36 |
| insertion time, 1920x1080 | at most 1,200,000 cycles | 30 x 38,928 = 1,167,840 at POSITIONS_PER_CYCLE = 2 (the RTL of r33 to r35); 30 x 37,089 = 1,112,670 at 3 (`make bench-p3` on commit c4734de) | bench test=workload, r35 |
| query latency | at most 10 cycles | 9 (12 with an overflow node) | bench test=latency |
| MBIST | every macro, under 20,000 cycles | 44 macros, 5,146 cycles | bench test=mbist |
| cells | about 112,000 as placed | 248,650 routed (top 69,910, slice 44,685 x 4), +122.0%, a miss; r35 248,832 (top 70,092), r30 231,173 (top 52,433) before the hold stages' cells and the send registers | `check-figures` on r25 and r36 |
| slice outline | near-square, 52% starting utilization | 186.6 x 187.9 um, aspect 1.007, 57.5% routed with taps and macros | r14 |
| channels between slices | at most 12 um | 12 um between slices; spine stretches with no logic of 50.1, 29.2, 41.0 and 19.7 um, a miss | `check-figures` on r36 |
| scan | 8 chains a slice, 4 at the top, within 10% | slice 890 to 891 flops, top 2,603 to 2,604 flops a chain (chains traced in the databases); the shift flush passes on r18's routed slice and on the routed tops of r28 and r30 to r35, all 36 chains | `check-figures` on r36; `check-scan-slice` on r18; `check-scan-top` on r35 (not run on r36) |
| SLVT share | at most 25% | 0% (slice and top) | r14, r15 |
| slew | Liberty's limit, 320 ps at SS | slice passes sign-off electrical (r34's rebuild, run beside r36); the top misses it at 10 pins at SS (474.7 ps) and 2 at TT on the query router's next_id_q nets, where r36's ECO timed moved cells at places inside a slice's outline (r35 passed); register clock pins have their own limit of 60 ps at TT in the clocks check, which the top misses at 12 pins (86.5 ps, r36; r35 79.5 ps at 12 pins) | r36 |
| static IR drop | 3% in all (1% slice, 2% top) | slice 0.72% (sign-off ir, r25); top 1.42% on VDD and 1.28% on VSS in r36's whole run, with M8 and M9 straps 1.8 um wide every 5.6 um and M7 every 5.4 um | r25, r36 |
| idle power | at most 15% of full load | 3.6% on r30's final netlists (3.62 of 100.51 mW of standard-cell power at TT; the top's own cells 11.2%, each slice 0.7 to 0.8%); not measured on r31 to r36 (the run takes about 2 hours 20 minutes alone) | `check-idle-power` on r30 |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS in its whole run on r30's database (r33), SIGNOFF OPEN with 27 checks passed on r34's equal rebuild (runs beside r35 and r36), rtl open on a 'tool:' row, failing in the whole run and passing alone; top: SIGNOFF FAIL on r36's database, 25 checks passed (drc, routing, lvs, equiv, rtl, gatesim, ir, bench, coverage, mutants and goals among them), electrical failed on 10 slew pins, slack and clocks open under their rows, levels open on the slice's 'tool:' row; r35's gave SIGNOFF OPEN with 26 passed | r33, r36 |

Figures from the flow rest on typical-only SRAM views with a 10% derate,
and are estimates. Every miss stands in signoff/pending with its figure.

The slice's rtl check stands open against the sign-off command itself, in
a pending row whose reason starts with 'tool:'. In the slice's whole runs on
the databases of r14 to r30 and in the three whole runs on r34's rebuild (the
last two beside r35 and r36) it reports 949 of 7,753 registers whose next states
differ from the RTL; the whole run beside r33
on r30's database proved 8,064 of 8,084 registers equal, and the check run
alone on r34's database (`signoff run signoff/hme_slice.toml --only rtl`,
signoff 1.6d) passes 7 of 7 items. The slice's RTL is the same in r30 and r34;
the check run alone, gatesim and equiv stand in.

Known gaps of the testbench: the macro models' clock-edge check, which
shows that the root gates are closed while STATUS.IDLE is set, runs only in
test=enable's three idle windows and not in the idle time after the clear
at power-up; the MBIST pattern check takes the two words of an address pair
to be written one after the other, as March C- steps through addresses,
and another order would fail it only where a macro then gets no checked
pair; the slice's own bench and gatesim with these checks have run only
inside the slice's whole run. The sign-off bench takes at most twelve runs,
so the checks for the top-level repairs (a start beat as ENABLE clears,
every position in one slice, FRAME written in a scrub, STATUS in every
scrub, the macro clocks as MBIST is left) run at the end of existing runs
on the same subject. The MBIST exit check sees the root gates only through
the macros' clock edges, so the query gate, which clocks no macro, is not
watched. The bench at POSITIONS_PER_CYCLE = 3 runs only in `make bench-p3`,
without coverage or mutants.

RTL freeze is declared at commit bab2f50, which moves the hash pipeline's
inner clock gates onto the ungated clock. From then on an RTL change needs a
reason from a report, a review or a failing test, and every later change is
named with its reason in its commit message. The cell count misses its
estimate (the figures above); the design is neither padded nor cut to meet
it.

`.ci/run` took 65 minutes 50 seconds with an empty HOME on a new machine
(all 10 steps passed, on commit 851c693, beside a slice build at eight
threads), 4,370 seconds on the landing of commit 0eb0b23, 4,874
seconds on that of commit aba34e3, 5,400 seconds on that of commit
30f1024, 4,204 seconds on that of commit 39e09fa and 5,731 seconds
on that of commit 2b70a77, against an aim of 20 minutes and a limit of 180. Its longest
steps are the slice's mutants in bench-slice (3,498 s) and the top's bench
and coverage (3,165 s and 3,199 s, of which the simulator build of the top
took 16 minutes); the four groups run side by side.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the testbench with coverage and
mutants through `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the top's testbench again at POSITIONS_PER_CYCLE = 3
(`make bench-p3`), the slice flow through placement with the floorplan check and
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
| `make bench-p3` | the top's bench built again at POSITIONS_PER_CYCLE = 3 (Verilator), every run of its run list |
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
