Massif-HME interface specification
===================================

This is what ``hme_top`` shows at its ports and registers. Every figure that
a testbench needs is given here or in the Massif-HME design specification,
which defines the hashes, the table and the insert rule.

Ports
-----

Every input is sampled and every output launched on the rising edge of
``clk``, except the AXI4-Lite ports, which use ``s_axil_aclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - clk
     - in
     - 1
     - south
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - s_pix_tdata
     - in
     - 32
     - west
     - four pixels, p(x, y) in bits 7:0
   * - s_pix_tvalid
     - in
     - 1
     - west
     - AXI4-Stream valid
   * - s_pix_tready
     - out
     - 1
     - west
     - AXI4-Stream ready
   * - s_pix_tlast
     - in
     - 1
     - west
     - last beat of a stripe row
   * - s_pix_tuser
     - in
     - 1
     - west
     - first beat of a reference
   * - qry_valid
     - in
     - 1
     - west
     - query valid
   * - qry_ready
     - out
     - 1
     - west
     - query ready
   * - qry_key
     - in
     - 32
     - west
     - block hash h
   * - qry_size
     - in
     - 1
     - west
     - 0 for 8x8, 1 for 16x16
   * - cand_valid
     - out
     - 1
     - west
     - response valid
   * - cand_ready
     - in
     - 1
     - west
     - response ready
   * - cand_count
     - out
     - 3
     - west
     - number of candidates, 0 to 6
   * - cand_data
     - out
     - 144
     - west
     - six candidates {slot[1:0], y[10:0], x[10:0]}, candidate i in bits
       24i+23:24i, unused ones zero
   * - s_axil_aclk
     - out
     - 1
     - south
     - AXI4-Lite clock, clk divided by two
   * - s_axil_aresetn
     - in
     - 1
     - south
     - AXI4-Lite reset, active low, synchronous to s_axil_aclk
   * - s_axil_awaddr, s_axil_awvalid, s_axil_awready
     - 12, 1, 1
     -
     - south
     - write address channel
   * - s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready
     - 32, 4, 1, 1
     -
     - south
     - write data channel
   * - s_axil_bresp, s_axil_bvalid, s_axil_bready
     - 2, 1, 1
     -
     - south
     - write response channel
   * - s_axil_araddr, s_axil_arvalid, s_axil_arready
     - 12, 1, 1
     -
     - south
     - read address channel
   * - s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready
     - 32, 2, 1, 1
     -
     - south
     - read data channel
   * - test_mode
     - in
     - 1
     - south
     - scan test mode
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable
   * - mbist_en
     - in
     - 1
     - south
     - MBIST mode
   * - scan_in
     - in
     - 36
     - south
     - chain inputs (top 0 to 3, slice k at 4 + 8k to 11 + 8k)
   * - scan_out
     - out
     - 36
     - south
     - chain outputs

test_mode, scan_en and mbist_en change only while the engine is idle
(STATUS.IDLE set) or in reset. mbist_en may change with clk running. It is
sampled on clk like the other inputs, and the engine is in MBIST mode from
the first clk edge after mbist_en rises until the first clk edge after it
falls. The AXI4-Lite channels have no AxPROT, which the register block would
not use.

Pixel stream
------------

A transfer takes place on a rising edge of clk with s_pix_tvalid and
s_pix_tready both high. A reference is S = ceil(W / 64) stripes of H stripe
rows, and every stripe row is 20 beats. s_pix_tuser marks the first beat of a
reference. The engine counts the beats of a row itself. A row whose s_pix_tlast
is not on its 20th beat sets ERROR.TLAST, and the engine keeps its own count.

s_pix_tready is low:

- while the core is in reset, and until the table clear after a reset or
  after MBIST has finished,
- while CTRL.ENABLE is clear,
- in MBIST mode,
- from a beat with s_pix_tuser until the previous reference has retired and
  the new slot has been scrubbed,
- while the hash pipeline or the distributor is full.

The wait after a beat with s_pix_tuser is at least 256 cycles, one for each
word of a bank. Its upper end depends on the insertions of the previous
reference that have still to retire, on the number of nodes linked in the
slices, which the scrub reads through each slice's one chain store port, and
on query traffic, which the banks serve ahead of the scrub.

The beat that carries s_pix_tuser is transferred like any other. The engine
holds it in its input buffer, with s_pix_tready low, until the scrub is done,
and then takes it as the first beat of the reference.

Queries and candidates
----------------------

A query is transferred with qry_valid and qry_ready high. qry_ready is low
only while the core is in reset or the table is being cleared, while
CTRL.ENABLE is clear, in MBIST mode, and while eight queries are
outstanding. A query is outstanding from its transfer until its response is
transferred.

Each query gets exactly one response, in query order. cand_valid stays high
and cand_count and cand_data stay unchanged until cand_ready is high. Without
contention and without a node in the bucket, the response is transferred 9
cycles after the query when cand_ready is high.

The candidates of a query are the live entries of its bucket with its tag
and size, as the design specification defines them. The live slots are those
at the query's transfer.

Registers
---------

Addresses are byte offsets. Bits 1:0 of an address are ignored. A read of an
address that is not listed returns zero with SLVERR, and a write to it is
ignored with SLVERR. A write to a read-only register is ignored with OKAY.
wstrb selects the bytes written. Bits that no field names read as zero, and
writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x484D4501
     - block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x008
     - STATUS
     - RO
     - 0x4, then 0x1
     - - bit 0 IDLE
       - bit 1 REF_DONE, set when the last insertion of a reference has
         retired in every slice, cleared when the next reference's scrub
         starts
       - bit 2 CLEARING
       - bit 3 SCRUBBING, set from the cycle in which bits 9:8, bits 15:12
         and REF_DONE change for the new reference until its slot's scrub is
         done in every slice
       - bit 4 IN_REFERENCE, set from the end of the new slot's scrub until
         the hash pipeline has passed the reference's last positions to the
         distributor or a start beat cuts the reference. CTRL.ENABLE does not
         change it
       - bits 9:8 current slot: the slot being scrubbed or inserted, and
         after a reference's end its slot
       - bits 15:12 live slots
   * - 0x00C
     - ERROR
     - W1C
     - 0
     - bit 0 TLAST
   * - 0x010
     - FRAME
     - RW
     - 0x0438_0780
     - bits 11:0 WIDTH, bits 27:16 HEIGHT, each 16 to 2048
   * - 0x020
     - WRITTEN_COUNT
     - RC
     - 0
     - insertions written by rules 3 and 4
   * - 0x024
     - DUPLICATE_COUNT
     - RC
     - 0
     - insertions dropped by rule 1 or a filter
   * - 0x028
     - CAP_COUNT
     - RC
     - 0
     - insertions dropped by rule 2
   * - 0x02C
     - REPLACE_COUNT
     - RC
     - 0
     - insertions written by rule 5 in place of an older reference's entry
   * - 0x030
     - FLAT_COUNT
     - RC
     - 0
     - flat blocks at existing positions
   * - 0x040
     - MBIST_CTRL
     - WO
     - 0
     - bit 0 START, taken only in MBIST mode. Reads as zero
   * - 0x044
     - MBIST_STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 FAIL (any macro)
   * - 0x048
     - MBIST_FAIL0
     - RO
     - 0
     - fail bits of macros 0 to 31
   * - 0x04C
     - MBIST_FAIL1
     - RO
     - 0
     - fail bits of macros 32 to 43 in bits 11:0

STATUS reads 0x4 (CLEARING) while the table is cleared after a reset, and
0x1 (IDLE) once the clear has finished with ENABLE clear. STATUS.IDLE is
set one cycle after the root clock gates close, which they do once ENABLE is
clear and the engine has drained. After a reset or MBIST it therefore rises
one cycle after STATUS.CLEARING falls, and a read in between shows both bits
clear. In MBIST mode the root gates are open whatever IDLE shows.

The counters are 32 bits and wrap. They count an event up to two cycles
after it, and STATUS.IDLE waits for the counts. RC means that any write,
whatever its data and wstrb, clears the whole counter. An event that the
counter takes in the cycle of the write is kept.

A reference takes FRAME as it stands at the clk edge at which its start beat
is transferred. A write that the register file takes at or after that edge
applies from the next start beat. A value outside 16 to 2048 is stored as
the nearer bound.

MBIST_FAIL0, MBIST_FAIL1 and MBIST_STATUS keep their values after MBIST mode
is left, until the next core reset or START.

AXI4-Lite
---------

The interface serves one transaction at a time. When ARVALID is high at an
s_axil_aclk edge at which the interface is idle (ARREADY high), the read is
taken, whatever the write channels hold. A read and a write that are both
waiting at such an edge are therefore served read first, and the read
returns the value before the write. A write is taken when AWVALID and WVALID
are both high at such an edge with ARVALID low. AWREADY and WREADY then rise
together, and the write completes before a read that arrives later. A read
returns the register as it stands when the register file takes the request,
so a read that follows a write returns the written value.
From the first s_axil_aclk edge at which s_axil_aresetn is low until it is
released, s_axil_arready, s_axil_awready, s_axil_wready, s_axil_bvalid and
s_axil_rvalid are low. The interface ignores its inputs while the reset is
sampled low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two insertions to one bucket
     - applied one after the other, in either order. Which key of a
       reference the bucket keeps is free.
   * - an insertion and a query on one bucket
     - the query sees the bucket before or after the insertion. The only
       visible difference is an older reference's entry that rule 5
       replaces, which may or may not be returned.
   * - a reference start with insertions in flight
     - the previous reference's insertions retire first, then its slot
       becomes live, then the new slot is scrubbed.
   * - a reference start with queries in flight
     - a query accepted before the start is answered with the live slots of
       its transfer. Candidates of the slot being scrubbed may or may not be
       returned. It never returns an entry of the new reference.
   * - a query and a reference's end
     - a query transferred after STATUS.REF_DONE is read as set sees every
       entry that the reference kept.
   * - AXI4-Lite read and write of one register in one cycle
     - the read is served first and returns the old value.
   * - ENABLE cleared in mid-traffic
     - s_pix_tready and qry_ready are low from the second clk edge after the
       edge of the CTRL write's address and data handshake. A beat or query
       can be transferred at that edge, and none after it. Accepted beats and
       queries are processed, and outstanding responses are given as
       cand_ready allows. The root clock gates close when all of it has
       drained, and STATUS.IDLE rises one cycle later. The reference stays
       in progress, and its hash state is kept.
   * - ENABLE set again
     - the root clock gates open before s_pix_tready and qry_ready rise.
       The reference continues from the next beat.
   * - backpressure on candidates
     - cand_data is held. When eight queries are outstanding, qry_ready
       falls. The stream is not affected.
   * - backpressure on the stream
     - the engine waits for beats. Queries are not affected.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - what happens
     - first access after it
   * - rst_n asserted
     - every core flip-flop resets, the root gates are forced open,
       s_pix_tready, qry_ready and cand_valid fall, and the reorder buffer
       and all queries and insertions in flight are lost. s_axil_aclk gives
       at most one more edge, at the first clk edge of the reset, and then
       pauses. A transaction taken at that edge is in
       flight across the reset
     - none: no port accepts a transfer
   * - rst_n released
     - the table is cleared, which ends 256 to 280 cycles after the
       release, slot state is empty, and s_axil_aclk resumes within four
       cycles
     - AXI4-Lite is served from its first s_axil_aclk edge; stream and query
       ports are ready once the clear is done and ENABLE is set
   * - core reset alone with an AXI4-Lite transaction in flight
     - a transaction that the register file had not answered before the
       reset is completed with SLVERR on its channel once s_axil_aclk
       resumes, and has no effect. A transaction that the register file had
       answered before the reset keeps its answer
     - served normally
   * - s_axil_aresetn asserted alone
     - the AXI4-Lite interface drops its transactions without a response.
       A write that the register file has taken takes effect. The core keeps
       running
     - served from the first s_axil_aclk edge with s_axil_aresetn high
   * - power-up
     - s_axil_aresetn must stay low for two s_axil_aclk edges after rst_n is
       released, since the interface's flip-flops see no clock until then
     -
   * - mbist_en falls
     - the table clear runs as after a reset, and slot state is empty.
       Registers keep their values
     - stream and query ports are ready once the clear is done

MBIST
-----

In MBIST mode, software writes MBIST_CTRL.START and polls
MBIST_STATUS.DONE. The controller runs March C- with a solid and a
checkerboard background on all 44 macros at once, in about 5,200 cycles, and
sets the fail bit of each macro that read a wrong value. START written while
MBIST_STATUS.BUSY is set is ignored.

Scan
----

While test_mode is high, every root clock gate is open and s_axil_aclk runs
at the clk rate, from the first clk edge after test_mode rises. This holds in
shift (scan_en high) and in capture (scan_en low). In shift each chain moves
one bit per clk edge from scan_in to scan_out. The chains are stitched after
synthesis, so the RTL drives scan_out low. During shift the port outputs,
cand_valid among them, follow the chain contents and carry no transfer. A
core reset must follow the shift before the ports are used again.
