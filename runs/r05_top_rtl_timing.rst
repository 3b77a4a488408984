r05: top timing after RTL changes
=================================

Eight RTL changes followed r04, each judged by a top placement on frozen
copies of the flow and the slice views. The same flow gave -678.9 ps on the
unchanged RTL, which is the baseline here.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func WNS / TNS (ps)
     - mbist WNS / TNS (ps)
     - cells after synthesis
   * - base
     - none
     - -678.9 / -631,204
     - -234.1 / -39,803
     - 40,714
   * - v1
     - registered one-hot slice mask per lane, filter off the ready path,
       counts a cycle after the events, pixel and candidate port registers
       free of their handshakes, third reset stage for the port outputs
     - -263.0 / -147,899
     - -52.4 / -122
     - 41,362
   * - v2
     - sends prepared early in the cycle, history as a ring, line-buffer
       select decoded at issue
     - -154.9 / -111,293
     - -77.6 / -8,152
     - 41,602
   * - v7
     - the filter's own copy of the key bits, query port register that
       loads every cycle
     - -264.5 / -83,412
     - -264.5 / -34,945
     - 41,309

The distributor's paths went from -679 ps to -97 ps and the hash
pipeline's from -149 ps to -20 ps. What limits v7 is the west-edge port
logic: the placer puts the pixel input, the query router and the candidate
port registers near the reset synchronizer in the south arm, 200 to 350 um
from their pins, and their place moves by up to 200 ps from run to run, so
the worst slack of v2 and v7 differ for that reason and not for the RTL.
The fix belongs to the floorplan (regions for the port logic in the
horizontal arm). Hold is +18.1 ps in both modes.

One change fixed a fault: the distributor's check for a repeat within one
group ignored the slice, so two lanes whose keys differ only in bits 1:0
dropped the second insertion. The bench passed before and after this
change except test=references, which failed on the unchanged RTL too.
