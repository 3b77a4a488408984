r28: top with the scan stitch's net names mended, stopped in detailed routing
===========================================================================

The top was built again, by the Makefile in a build folder of its own on
r25's slice, with the scan stitch that gives each gated scan output's net
the port's name (r27 found the slices' 32 chain ends joined to their ports
in written netlists) and the routed ECO that routes again after a flavour
swap. It ran on four cores beside r27's sign-off run and was stopped by the
end of the session in its first detailed routing pass (28,487 violations
after the first iteration, r27: 28,422).

The top's scan flush (`check-scan-top` on the placed database, with r25's
slice) passed: all 36 chains show their patterns at the ports, the top's
own four 2,441 and 2,442 cycles late and each slice chain 890 or 891
cycles late, where on r27 the 32 slice chains read x. In the written
netlist each scan output port now has one driver, its test_mode gate.

Placement, the tree and global routing gave r27's figures exactly (-40.8
ps placed, -146.5 ps after the tree, -174.9 ps at global route in the
stage's report, no overflow on the first route), since only net names
changed. Not run on this build: detailed routing to its end, the ECO, GDS,
and the sign-off checks that failed on r27 (structure, equiv, rtl,
gatesim).
