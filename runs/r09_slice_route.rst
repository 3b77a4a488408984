r09: slice routed at 1.0 GHz
============================

The slice was rebuilt from the RTL of this session (one-hot response
select, response registers without an enable) and taken through the clock
tree, global and detailed routing and fill twice. The first pass repaired
to a zero margin with the scan flops outside repair's cell list. The
second repaired setup at placement and to a 25 ps margin after the tree
and at global routing, let repair size the SDFH scan flops, and raised the
slew margin of the global-route electrical repair from 20 to 30%.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass (kept)
   * - placement, SS setup WNS (ideal clocks)
     - -83.4 ps, no repair at placement
     - +17.7 ps
   * - clock tree, SS setup WNS / FF hold
     - +0.8 ps / +12.4 ps
     - +19.0 ps / +11.0 ps
   * - global route, SS setup WNS / FF hold
     - -1.5 ps / +6.0 ps
     - +25.1 ps / +14.1 ps
   * - routed, SS setup WNS / TNS
     - -35.9 ps / -0.82 ns
     - +0.5 ps / 0
   * - routed, SS hold / FF hold
     - +26.5 ps / +8.4 ps
     - +25.1 ps / +9.1 ps
   * - pins over the 320 ps slew limit at SS
     - 80-odd, up to 690 ps
     - 60, up to 412 ps
   * - router violations after detailed routing
     - 0
     - 0

Routed slack is the flow's own, from OpenROAD's extraction one corner a
session in every mode. The routed wires cost about 35 ps against the
global-route estimate, which the 25 ps margin now covers. The first pass's
worst path (-35.9 ps) ran from the one-hot bank select through the
candidate pack to the response registers and lost 64 ps to clock skew.

The slew misses of the second pass sit on a few weak drivers of long
routes (412 ps at the inputs of one net's 40 loads), which the global-route
estimate did not show. A routed ECO stage that repairs them from the
extracted wires was tried on the first pass and broke the routing
(768,892 violations in the first pass of the incremental route), so it is
not in the flow yet and these misses stand.

The tree put the banks' clock pins 18 to 49 ps ahead of their read
registers against the 60 ps that the flow asks for. The cell count after
placement is 39,808 (7,138 flops), with 69.6% LVT, 30.4% RVT and no SLVT,
at 56.0% utilization of a 182.3 x 183.6 um core.

.. image:: images/slice_r09_route.png
