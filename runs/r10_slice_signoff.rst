r10: whole sign-off run of the first routed slice
=================================================

`signoff run signoff/hme_slice.toml -j 4` ran on the first pass of r09
(routed, filled, -35.9 ps at SS in the flow) in 1 hour 58 minutes on a
loaded machine. The verdict was SIGNOFF FAIL with 22 checks passing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, crossings, placement, grid
     - pass
   * - routing, macros, parasitics, corners, constrained, exceptions
     - pass
   * - clocks, sdc, power (61.8 mW), ir, drc, lvs
     - pass
   * - bench
     - pass, 15 of 15 (stripe 37,131 cycles, latency 9, MBIST 5,146)
   * - mutants
     - pass; survivors in the word merge's empty constant, the slice's
       input valid reset, the chain store's clear way and the unlink
       condition
   * - slack
     - fail, setup -35.862 ps at SS in func and mbist, 89 of 15,527
       endpoints, the one-hot bank select to the response registers
   * - electrical
     - fail, 151 pins over the 320 ps slew limit at SS, up to 690 ps
   * - coverage
     - fail, branches 89.369% (269 of 301) against 90%; lines pass. The
       insertion control's node states account for most of the misses
   * - rtl
     - fail, 1,660 of 6,170 registers' next states differ from the RTL,
       1,899 RTL registers and 963 netlist registers without a partner
   * - gatesim
     - fail on the final netlist in the three MBIST runs from every
       random start ("response without an outstanding query", cycle 294);
       the synthesised netlist and the final one from all ones pass
   * - record
     - error, runs/signoff.csv had no row yet

The slack figure equals the flow's own routed figure, so the flow's
extraction one corner a session can be trusted for slack. The slack and
slew misses led to the second pass of r09.

The rtl misses are not yet explained. Equivalence between the final and
the synthesised netlists passes, so the difference lies between the RTL as
the check reads it and the synthesised netlist. The unmatched registers
are wide data registers (the response queue and output registers, the
insertion entries), whose flops end on QN and whose names carry the
synthesis script's `_reg` suffix. The sign-off manual's advice is to keep
the register names (`rename -wire` before `dfflibmap`), which the script
does with a suffix. This is the first thing to try.

The gatesim misses depend on the start state: equivalence holds from
matching states, the synthesised netlist passes from the same seeds, and
only the MBIST runs fail. A register that the reset or the clear after
MBIST does not reach in the response path is the likely cause; it has
not been found.
