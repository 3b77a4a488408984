r06: slice clock tree
=====================

The slice's tree was built with the SRAM clock pins taken off the tree
first. Each SRAM then gets a BUFx4 at its clock pin, fed from the tree net
above its bank unit's registers that comes nearest a lead of 60 ps, checked
again after legalization. Left on the tree, the builder puts the SRAMs on a
macro tree of their own with an arrival nobody controls. The clock wires
are estimated on M5. The SDC is read again with the tree built, and timing
and hold are repaired at SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - before the tree (r03)
     - after, hold margin 5 ps
     - after, hold margin 15 ps (kept)
   * - SS setup WNS / TNS
     - -25.3 ps / -0.70 ns
     - -64.5 ps / -8.34 ns
     - -64.5 ps / -8.34 ns
   * - SS hold
     - +20.9 ps
     - +8.0 ps
     - +14.7 ps
   * - FF hold / TNS
     -
     - -6.5 ps / -0.20 ns
     - +3.4 ps / 0
   * - hold buffers
     -
     - 546
     - 1,296

The tree has 792 buffers in six levels. Register insertion delay is 372 to
487 ps at SS (mean 443) and 208 to 292 ps at FF, a skew of about 115 ps.
The worst path after the tree, from the insertion queue's dispatch choice
to a bank address register, loses 63 ps to that skew. The SRAM leads came
out at 64 ps for banks 0 and 1, 40 ps for banks 2 and 3, 18 ps for banks 4
and 5, 38 ps for banks 6 and 7 and about 60 ps for the chain store, because
the tree's levels lie 40 to 60 ps apart. A trial with 50 um between tree
buffers gave -65.4 ps and leads of 45 to 102 ps and was not kept. The worst
path out of an SRAM has 266 ps of slack at SS.
