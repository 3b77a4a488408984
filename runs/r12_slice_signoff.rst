r12: whole sign-off run of the second routed slice
==================================================

`signoff run signoff/hme_slice.toml -j 4 --record` ran on the second pass
of r09 (repair to a 25 ps margin, scan flops sized) with the bench,
coverage exclusions and mutant tests of this session, in 2 hours 3 minutes
on a loaded machine. The verdict was SIGNOFF FAIL with 24 checks passing
and gatesim, rtl and electrical failing; the run wrote its figures to
runs/signoff.csv (setup slack +0.49 ps, hold +9.1 ps, 61.8 mW).

.. list-table::
   :header-rows: 1

   * - check
     - r10 (first pass)
     - r12 (second pass)
   * - slack
     - fail, -35.9 ps setup at SS
     - pass, 54 of 54 items
   * - electrical
     - fail, 151 pins over 320 ps at SS, up to 690 ps
     - fail, 60 pins at SS (38 at TT and FF), up to 412 ps
   * - coverage
     - fail, branches 89.4%
     - pass, with four exclusions of code that rule 2 and the slot order
       never reach
   * - rtl
     - fail, 1,660 registers differ
     - fail, 1,662 registers differ
   * - gatesim
     - fail, final netlist, MBIST runs, cycle 294
     - fail, final netlist, MBIST runs, cycle 289
   * - every other check
     - pass
     - pass; power 61.8 mW on the workload (estimate, typical-only SRAM
       views)

The flow's own routed slack (+0.5 ps at SS, +9.1 ps hold at FF) and
sign-off's agree: slack passes in every mode and corner. The slew misses
are the six nets of r09 that global routing underestimated. The rtl and
gatesim misses did not move with the layout, so they lie in the
synthesised netlist or in the RTL and are the first work of the next
session (r10 gives the leads).
