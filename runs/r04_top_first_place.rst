r04: first placement of the top
===============================

The top ran from synthesis to detailed placement with the four slices as
macros, from views of the placed slice (r03), after the power grid was
redesigned for the cross spine. Before that change pdngen stopped with
PDN-0178 four times and PDN-0179, because in ASAP7 M6 and M8 both run east to
west, so the spine's M6 straps had nothing above them to join. M6 now joins
M7 straps across the die, and M7 joins the M8 and M9 mesh.

::

   mode func, corner SS, placement parasitics, ideal clocks
   worst setup slack -721.1 ps
   total negative setup slack -695099.8 ps
   worst hold slack -9.1 ps
   core 406.080 x 397.440 um
   cells 48641 (flops 9450, logic 39191), taps 4072, macros 8

The worst path starts at the hash pipeline's output key register, whose
bits 1:0 select the slice. Six buffers (about 440 ps) spread it to the
distributor's recent-key filter, and an adder chain for the duplicate count
follows the compare. The candidate port register hung on cand_ready (147
enables, -234 ps) and the pixel input on s_pix_tuser (-295 ps). Run r05 has
the RTL changes that followed. The picture is
``images/top_r04_placement.png``.
