r24: top tree stage repairing every failing endpoint, stopped
=============================================================

On r22's placement, with the tree of r23, the tree stage's setup repair was
given all failing endpoints (``-repair_tns 100``) instead of the worst one,
since r23's tree left 1,654 endpoints failing after repair. The stage was
run by its script in a build folder of its own, beside r22's detailed
routing.

The tree came out as in r23 (same gate moves, the same 892-945 ps after
balancing). Repair found 1,668 failing endpoints, worst -302.9 ps on the
block-8 ring gate's enable, and had not printed its first progress row
after 45 minutes, where r23's worst-endpoint repair finished in about 7.
The run was stopped and the setting not kept. Repair over the whole top
needs fewer failing endpoints first, or repair that the stage bounds in
time.
