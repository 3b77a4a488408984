r22: top on the frozen RTL, old tree, to detailed routing
=========================================================

The top was built again from synthesis on the frozen RTL, in which the hash
pipeline's inner clock gates take the ungated clock, with the slice views of
r20 and the scripts at the commit that skips antenna repair on a congested
level. Placement density 0.45, as r19 and r21. Slack is from the flow's own
sessions unless said otherwise.

.. image:: images/top_r22_placement.png

Placement
---------

-23.1 ps setup (TNS -1.2 ns) and +33.9 ps hold after placement repair (SS,
ideal clocks), against -39.8 ps in r21; 49,970 cells (9,810 flops), taps
4,609. Synthesis to placement took 22 minutes.

Tree
----

The registers came out of the tree builder at 484-902 ps, and the balancing
chains brought them to 863-916 ps (target 887 ps) with 614 buffers, against
966 in r21. Setup repair in the two-corner session went from -331.8 ps (a
block-8 ring gate's enable) to -140.0 ps on 1,325 endpoints.

The slices' clock pins came late. The tree builder hangs every clock gate
at a leaf, so the slices' root gates took the clock at 493-561 ps, the
pins behind their tap buffers at 717-853 ps, and the registers inside the
slices 362 ps later, up to 290 ps after the top's registers. To hold the
slices' inputs, the top's send registers were delayed to the slices'
arrival (1,196 ps for slice 0), which left the worst hold in func at SS,
one corner loaded, at -335.3 ps (TNS -143.0 ns) and setup at -285.7 ps
(TNS -30.9 ns). That is the reason for the tree change of r23.

Global routing and detailed routing
-----------------------------------

The first route left 633 overflows (five iterations), 622 after the last
reroute of the stage, in the horizontal arm east of the crossing where the
east slices' response buses meet the boundary registers. Setup repair works
on the worst endpoint only at the top (``grt_repair_tns 0``); that endpoint
was the query router's ready register from the cand_ready input, which it
could not improve (-303.9 ps in the two-corner session). The stage's
one-corner reports: func SS setup -193.9 ps, hold -382.2 ps at SS and
-424.8 ps at FF. The worst hold figures are at the AXI4-Lite ports against
the forwarded clock, whose latency the two-corner session takes from the
slow corner (931 ps at FF), so they are not sign-off's figures.

Detailed routing started on this database: 33,036 violations after the
first pass, then 9,282, 8,020, 2,140, 1,429, 974, 638, 582, 525, 506, 326,
222, 203, 180, 178 and 166 after the fifteenth iteration. The last
iterations took 30 to 50 minutes each for a few violations, and the run was
stopped after 3 hours 30 minutes, with the tree of r23 to follow. No routed
database was written.
