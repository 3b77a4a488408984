Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was read from the plan later. Each finding below gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - At stripe row 8, B8(0,1) needs R(0,0) to leave the window, but a
       seven-row buffer has already overwritten it with R(0,7).
     - high
     - A running state per position holds the CRC of the newest seven rows,
       and R(x,y-7) is removed from it after B8(x,y-7) is formed.
     - model tests of the running form; bench hash checks over whole
       stripes, the first eight rows and a stripe after a stripe
   * - DR2
     - A glyph appears twice in one reference. A compare on live slots never
       matches the slot being inserted, so the second copy is written too.
     - high
     - Each access compares under its own slot mask: the live slots for a
       query, the current slot for an insertion.
     - test=content (no two candidates of one slot), mutants on the mask
   * - DR3
     - The query port is 175 to 205 um from the slice pins, so a boundary
       register is needed each way and the latency count was 10, not 8.
     - high
     - A 9-edge path with the response packed into the slice output register
       and the reorder buffer passing the oldest response through.
     - test=latency, goal bench_query_latency at most 10
   * - DR4
     - If P = 1 had the cell count nearest 112,000, a reference would take
       2,073,600 cycles.
     - high
     - P is 2 or 3, chosen by cell count.
     - first synthesis record, goal insert_cycles_1080p
   * - DR5
     - 4,081,474 insertions in 1,036,800 cycles need 3.94 a cycle, and two a
       cycle take 2,040,737 cycles.
     - high
     - The distributor takes up to 2P a cycle into a queue for each slice,
       and each slice takes two a cycle.
     - test=workload (stripe_cycles)
   * - DR6
     - A one-pixel dither gives the same four keys every cycle, and three of
       them often land in one slice.
     - medium
     - The distributor drops an insertion equal to one sent to the same
       slice in the last few cycles: the last four in its ring and the up to
       two in its send registers.
     - test=workload (repeated-pattern stripe), test=content (a 2x2 dither
       with three keys in one slice against random content), test=edges
       (keys across the ring)
   * - DR7
     - An insertion of reference N has read its bucket and will write it back
       after the scrub for N+1 has cleared the slot, restoring a cleared
       entry.
     - high
     - The scrub starts only after every slice has retired the previous
       reference.
     - Murphi models, test=references (a start with insertions in flight)
   * - DR8
     - ENABLE is cleared with cand_valid and cand_ready high, and a gated
       port register repeats its response every cycle.
     - high
     - Port registers stay on the ungated clock, ports drop ready and the
       engine drains before the gates close.
     - test=enable
   * - DR9
     - The AXI4-Lite clock divider is in the core domain: reset closed, the
       clock stops, reset open, it runs at 1 GHz.
     - high
     - The toggle resets closed, and s_axil_aresetn is held for two edges
       after the core leaves reset at power-up.
     - test=core_reset, test=axil_reset, four-state reset simulation
   * - DR10
     - Top chains of about 1,200 flip-flops against about 700 in a slice.
     - medium
     - None to the requirement. Chains are balanced within each level, and
       the top's chains set the shift length.
     - scan check script, with each level's chain lengths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the hash fed least significant byte first, the chained CRCs weight
       their inputs by plain powers of x. The 8x8 blocks at (100,100) and
       (104,99) of a plain frame with one dot hash equally, and swapping the
       top-right and bottom-left quarters of a 16x16 block leaves B16
       unchanged.
     - high
     - Each hash that feeds a further CRC is fed most significant byte first.
     - model tests (both cases, and that the old order collides),
       test=content through the design
   * - R2
     - A reference makes about 500 insertions per bucket, and the replace
       rule lets it evict every older reference within its first stripe,
       while it is itself not yet visible.
     - high
     - A reference keeps at most one entry in a bucket (insert rule 2).
     - model test, test=references (older references found late in an
       insertion)
   * - R3
     - March C- leaves its last background in every macro, so leaving MBIST
       without a reset gives a table of full entries that all share one node.
     - high
     - Leaving MBIST starts the same table clear as a reset.
     - test=mbist (queries and a reference after leaving MBIST)
   * - R4
     - Slice flip-flops reset synchronously, but their root gates follow
       ENABLE, which resets to 0, so a reset never reaches them.
     - high
     - The root gates are forced open from the first clock edge of a reset
       until the clear has finished in every slice.
     - test=core_reset, gate-level runs from random starts
   * - R5
     - A core reset alone loses a read that the register file had taken,
       and the master waits for RVALID for ever.
     - high
     - A transaction in flight across a core reset completes with SLVERR
       once s_axil_aclk resumes. The two-edge rule applies at power-up only.
     - test=core_reset
