r03: slice placement on the revised slice RTL
==============================================

The slice ran through synthesis, floorplan, tap cells, power grid, scan
swap, global placement, chain stitching, design repair and detailed
placement (``make slice-place``, 4 threads). Setup at SS is within 5% of the
period in func and in mbist, which give the same figures because no collar
path is near the worst.

::

   mode func, corner SS, placement parasitics, ideal clocks
   worst setup slack -25.3 ps
   total negative setup slack -699.3 ps
   worst hold slack 20.9 ps
   core 182.736 x 183.600 um, 33550 um2
   cells 41684 (flops 7133, logic 34551), taps 5282, macros 10
   utilization 56.1 %
   vt L 29142 (69.9 %), R 12542 (30.1 %)

The worst path runs from the insertion queue's last dispatch choice
(``u_queue.last_pick``) through 20 stages into the queue's waiting bits
(``u_queue.waiting``) and into the bank address registers. The next is a
bank unit's BIST fail register to its output port (-23 ps), which crosses
the slice from the far bank to the pins. No SLVT cell is used yet.

Not checked in this run: clock tree, hold at FF, routing, and the bank read
path with the early macro clock. The placement picture is
``images/slice_r03_placement.png``.
