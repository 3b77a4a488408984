r07: first whole sign-off run of the slice
==========================================

The slice was taken from the clock tree of r06 through global and detailed
routing, fill and GDS, and the whole `signoff run signoff/hme_slice.toml`
ran on it in 34 minutes 49 seconds. The verdict was SIGNOFF FAIL. The run's
folder was lost with the machine, so only the figures noted from its report
at the time stand here.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, size, structure, equiv, crossings
     - pass
   * - placement, macros, grid, routing, ir, drc, lvs
     - pass
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - power
     - pass, 62 mW on the workload (estimate, typical-only SRAM views)
   * - slack
     - fail, setup -39.8 ps at SS on 103 endpoints, from the response
       stage's bank select to the response registers
   * - electrical
     - fail, 80 pins over the 320 ps slew limit at SS
   * - rtl
     - fail, 1,635 registers differ from the RTL
   * - gatesim
     - fail on the final netlist in the MBIST runs ("response without an
       outstanding query" at cycle 291); the synthesised netlist passed
   * - coverage
     - fail, branches 89.4% against 90%
   * - mutants
     - error, the baseline saw the node query path differ in the netlist
       that Yosys reads from the RTL
   * - record
     - fail, no runs/signoff.csv yet

Two causes were found from this run. The response pack used a part-select
with a variable index, which Yosys writes out as a select with a negative
base that the netlist simulation gets wrong. It now uses constant selects
only. The worst setup path ran from the registered bank number through a
decoded select of eight 128-bit words and the link compare into the enables
of the response registers. The bank select is now registered one-hot a
stage early, and the response registers load every cycle (r08).

The clock tree stage had repaired setup with the mode pins free, and most
of its effort went into the 500 ps input budget of mbist_en. It now holds
test_mode by case analysis and keeps scan_en and mbist_en out of setup
repair, as global routing already did.
