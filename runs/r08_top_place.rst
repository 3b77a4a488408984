r08: top placement without fences
=================================

The top was placed twice on the same RTL and flow, with views of the slice
from its placed database, and once more with views of the routed slice. In
the first run every spine cell was fenced by
its module into a region of the cross (west ports, boundary registers,
hub, pixel row, north hash pipeline, south control), the cells that repair
added joining the fence of most of their neighbours. In the second the
regions were left out, global placement was timing-driven, and setup was
repaired after global placement with a 20 ps margin.

.. list-table::
   :header-rows: 1

   * - figure (SS, placement parasitics, ideal clocks)
     - fenced
     - free
     - free, routed slice views (kept)
   * - func setup WNS / TNS
     - -781.2 ps / -761.2 ns
     - -38.6 ps / -0.04 ns
     - -35.2 ps / -0.08 ns
   * - mbist setup WNS / TNS
     - -444.9 ps / -100.0 ns
     - +0.2 ps / 0
     - -24.4 ps / -0.05 ns
   * - largest move in legalization
     - 313.7 um
     - 47.4 um
     - 52.8 um
   * - cells placed
     - 51,441
     - 48,123
     - 47,926

The fenced run's worst paths crossed fences, from the frame registers in
the south fence to the hash pipeline's limits in the north arm (-781 ps,
five wire buffers of 150 to 240 ps each), and the pair stage's phase
register to the 16x16 CRC lanes. Legalization then moved cells up to
314 um into any fence with room. The fences were removed from the flow.

The free run's worst paths all start at the cand_ready port, whose 550 ps
input budget leaves 450 ps for the query router's ready and outstanding
count logic. Hold is +33.5 ps with ideal clocks in the kept run. The first
two runs' hold figures rest on slice views without a clock tree and are
not given. All figures are estimates, since the SRAM views are typical
only.

.. image:: images/top_r08_placement.png
