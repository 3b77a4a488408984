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

![top placement](runs/images/top_placement_small.png)

The design is **not signed off**. The figures below are from the runs named
beside them, and runs/ holds their records.

## Targets

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 5% OCV, 30 ps uncertainty | slice -25 ps, top -721 ps after placement (ideal clocks) | r03, r04 |
| hold at FF | 8 ps uncertainty | not run after routing | |
| insertion time, 1920x1080 | at most 1,200,000 cycles | 30 x 37,133 = 1,113,990 | bench test=workload |
| query latency | at most 10 cycles | 9 (12 with an overflow node) | bench test=latency |
| MBIST | every macro, under 20,000 cycles | 44 macros, 5,146 cycles | bench test=mbist |
| cells | about 112,000 as placed | 185,534 after synthesis (P = 2) | r02 |
| slice outline | near-square, 52% starting utilization | 182.7 x 183.6 um, 56.1% after placement | r03 |
| channels between slices | at most 12 um | 12 um | r04 |
| scan | 8 chains a slice, 4 at the top, within 10% | slice 8 chains, 0.1% spread | r03 |
| SLVT share | at most 25% | 0% | r03 |
| static IR drop | 3% in all (1% slice, 2% top) | not run | |
| idle power | at most 15% of full load | not run | |
| sign-off | SIGNOFF PASS at every level | not run | |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the testbench through `signoff run
--only lock,design,bench` at both levels, the slice flow through global
placement, `signoff run --early` at both levels and the floorplan check. It
prints a closing line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the bucket update protocol (needs rumur) |
| `make slice-place`, `make top-place` | a level through detailed placement |
| `make signoff` | every level through the whole sign-off run |

Build products go to `build/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang),
OpenROAD, Verilator, KLayout, Python 3 with pytest and numpy, rumur for
`make model`, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Documents

- doc/plan.rst: the specification, floorplan and clocking
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the review cases and what covers them
- runs/index.rst: the run table and records
