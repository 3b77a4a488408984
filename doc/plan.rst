Massif-HME design specification
================================

Massif-HME is the hash-based motion search engine of one encoder core. It
hashes every reference frame as the encoder writes it, keeps the block hashes
of the last four references in a hash table, and answers encoder queries with
the positions whose block hash equals the query's. The engine is built in
ASAP7 for 1.0 GHz at the SS corner.

The top level ``hme_top`` holds the pixel input, the hash pipeline, the line
buffers, the distributor, the query router, the response merge, the register
block and the MBIST controller. Four copies of the hardened partition
``hme_slice`` hold the table. The ports and registers are specified in
the Massif-HME interface specification, and the Massif-HME integration
notes cover what a chip team needs to place the block.

Frames and stripes
------------------

A reference of width W and height H (FRAME register, 16 to 2048 each) is
written as S = ceil(W / 64) column stripes, left to right. Stripe s covers
the positions x = 64s to 64s + 63. Each stripe is sent as H stripe rows, top
to bottom, and every stripe row carries 80 pixels, x = 64s to 64s + 79, in 20
beats of four pixels. The 16 pixels beyond the stripe's own columns are
needed because the 16x16 block at the stripe's last position reaches 15
columns further. Pixels beyond the frame's right edge are padding. They are
hashed, but no position that they reach is inserted.

Pixel p(x, y) is one byte. A beat carries p(x..x+3, y) with p(x, y) in bits
7:0.

Hash functions
--------------

Every hash is CRC-32C (Castagnoli polynomial 0x1EDC6F41, reflected, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over a sequence of bytes, with each
byte taken least significant bit first. The check value of the ASCII string
"123456789" is 0xE3069283. A 32-bit hash that feeds a further CRC is fed as
four bytes, most significant byte first.

.. list-table::
   :header-rows: 1

   * - hash
     - bytes in order
   * - row R(x, y)
     - p(x, y), p(x+1, y), ..., p(x+7, y)
   * - 8x8 B8(x, y)
     - R(x, y), R(x, y+1), ..., R(x, y+7)
   * - pair T(x, y)
     - B8(x, y), B8(x+8, y)
   * - 16x16 B16(x, y)
     - T(x, y), T(x, y+8)

The byte order of the chained stages matters. CRC-32C is linear over GF(2),
and with the hash fed least significant byte first, each stage would weight
its inputs by plain powers of x. Two different blocks then hash equally in
common content: in B8 the last four pixels of one row share a weight with the
first four of the next, and in B16 the top right and bottom left 8x8 hashes
share a weight, so swapping them leaves B16 unchanged. Feeding each hash most
significant byte first applies a byte reversal between the stages, which does
not commute with the CRC step. The reference model tests both cases.

An 8x8 position (x, y) exists for x <= W - 8 and y <= H - 8, and a 16x16
position for x <= W - 16 and y <= H - 16.

Running 8x8 state
~~~~~~~~~~~~~~~~~

B8 is computed without storing eight rows of row hashes. For each of the 72
row positions of a stripe, the hash pipeline keeps a 32-bit state S(x) that
holds the CRC register after the newest seven row hashes of that column, with
the initial value applied and without the final XOR. Let step(s, w) be the
CRC register after feeding the four bytes of w into register s, and
z(s) = step(s, 0). Because step is linear, a word fed seven
words before the end contributes z^7(step(0, w)) to the register, and the
initial value contributes z^n(0xFFFFFFFF) after n words. When R(x, y) arrives
and y >= 7:

- B8(x, y-7) = step(S(x), R(x, y)) XOR 0xFFFFFFFF
- S(x) becomes step(S(x), R(x, y)) XOR z^7(step(0, R(x, y-7))) XOR K, where
  K = z^8(0xFFFFFFFF) XOR z^7(0xFFFFFFFF) moves the initial value's
  contribution one word later.

For y < 7 the state only accumulates, S(x) = step(S(x), R(x, y)), and no B8
is formed. S(x) is set to 0xFFFFFFFF at the first row of every stripe.
R(x, y-7) comes from the row-hash line buffer. The reference model holds the
exact value of K and checks the running form against the direct definition.

Flat blocks
-----------

A block is flat when each of its rows is constant, or each of its columns is
constant. Flat blocks are counted in FLAT_COUNT and are never inserted. The
hash pipeline keeps, for each row position, the number of consecutive rows
whose eight or sixteen pixels are equal, and for each pixel column the number
of consecutive rows in which the pixel equals the one above. Both counts
saturate and restart at each stripe's first row.

Line buffers
------------

Four ``fakeregfile_128x64`` two-port macros hold 1,024 hashes, two to a word.

.. list-table::
   :header-rows: 1

   * - buffer
     - macros
     - content
     - read and write
   * - row
     - 2
     - R of the last 7 rows at 72 positions (504 hashes)
     - R(x, y-7) is read and R(x, y) written in its place
   * - pair
     - 2
     - T of the last 8 rows at 64 positions (512 hashes)
     - T(x, y-15) is read and T(x, y-7) written in its place

A read and a write of the same word never fall in one cycle.

Hash table
----------

The key is the 32-bit block hash h. The slice is h[1:0], the bucket within
the slice h[12:2] (bank h[4:2], word h[12:5]) and the stored tag h[27:13]. A
candidate therefore equals the query on h[27:0] and on block size.

.. list-table:: Entry (40 bits)
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - x
     - 39:29
     - position column; 2047 marks an empty entry
   * - y
     - 28:18
     - position row
   * - slot
     - 17:16
     - reference slot
   * - size
     - 15
     - 0 for 8x8, 1 for 16x16
   * - tag
     - 14:0
     - h[27:13]

A bank word (``fakeram_256x128``) holds three entries in bits 39:0, 79:40 and
119:80, and an 8-bit link in bits 127:120 to an overflow node (0 is none).
The chain store is the two ``fakeram_256x64`` macros read and written at one
address as a 128-bit node with the same layout (the low macro holds bits
63:0), with bits 127:120 zero. Node 0 is reserved, so a slice has 255 nodes.
A bucket links at most one node, so a bucket holds at most six entries. A
256-bit map of flip-flops marks the free nodes.

An empty word is three entries with x = 2047 and all other bits zero, and
link 0.

Insert rule
~~~~~~~~~~~

An insertion carries the key, the position, the block size and the current
slot c. It is decided on the bucket and its node, in this order:

1. Duplicate: an entry with the same tag, size and slot exists. The insertion
   is dropped. The current slot is not live while it is inserted, so this
   compare uses the slot mask of the insertion (slot c only), not the live
   slots.
2. Cap: an entry of slot c exists. The insertion is dropped. A reference keeps
   at most one entry in a bucket.
3. Empty: an empty entry exists. The insertion is written to the first one,
   in the bank word first (entries 0, 1, 2), then in the node.
4. Allocate: the bucket has no node and a node is free. The lowest free node
   is allocated, linked, and the entry is written to its entry 0.
5. Replace: the entry of the oldest slot present is replaced (the first such
   entry in the order of rule 3).

Rules 1 and 2 look at entries that are not empty only, because an empty
entry has the fields of slot 0. Rule 5 always writes, because c is the newest
slot once its scrub is done and every entry present belongs to an older one.

Without rule 2, a reference makes about 500 insertions per bucket (4.08
million over 8,192 buckets) and rule 5 would let it evict every older
reference within its first stripe, while it is itself not yet visible. With
rule 2 each bucket holds at most one entry of each reference, and rule 5
evicts only the oldest reference's entry. A bucket therefore holds at most
four entries, and a response at most four candidates. Only 255 buckets of a
slice can hold a fourth entry, so from the fourth reference on the oldest
live reference keeps about one entry in eight (1,020 of 8,192).

The insertions of one reference may reach a bucket in any order, so which of
a reference's keys a bucket keeps is not fixed. Every insertion that leaves
the hash pipeline has exactly one outcome: written (rules 3 and 4), replaced
(rule 5), duplicate or cap. Insertions that the distributor's or the slice's
filters drop count as duplicates. The split between duplicate and cap depends
on the order too, but written plus replaced equals the number of buckets
that the reference reached, and duplicate plus cap is the rest.

Reference slots
---------------

The four slots have an age order and a live bit each. The slot control in the
top level runs a reference as follows.

1. A beat with s_pix_tuser set starts a reference, which takes its width and
   height from FRAME as it stands when that beat is transferred. If a
   reference is still in progress, it ends there, and only positions whose
   blocks lie in stripe rows that were complete before the start are
   inserted. FLAT_COUNT counts only such positions, and the cut row sets
   ERROR.TLAST only for a tlast on one of its beats before the cut. The
   engine holds the beat and the stream is not ready until step 4.
2. When every insertion of the previous reference has retired in every slice,
   its slot is made live and STATUS.REF_DONE is set.
3. The new reference takes the lowest slot that has never held a reference
   since the table was cleared, else the oldest slot. At one clock edge that
   slot becomes the current slot and is made not live, STATUS.REF_DONE is
   cleared, and STATUS.SCRUBBING is set. Every slice then scrubs the slot:
   its entries are emptied, and nodes left empty are unlinked and freed.
4. When the scrub is done in every slice, the slot becomes the newest, and
   the starting beat, which the engine has held, is taken as the first beat
   of the reference.
5. After H rows of S stripes the reference is complete, and step 2 follows
   without waiting for another start. Beats between the end of a reference
   and the next start, and before the first start after a reset or after
   MBIST, are accepted and ignored, and set no ERROR.TLAST.

Queries compare only entries of live slots, using the live mask that is in
force when the query is accepted. A query accepted after REF_DONE sees every
entry that the reference kept. A query never sees the reference that is
being inserted, because its slot is not live until all its insertions have
retired, and a query accepted before the scrub reaches a bank long before
the first insertion of the new reference does (a slice answers a query
within 16 cycles, and a scrub takes at least 256).

The scrub starts only after every insertion of the previous reference has
retired. An insertion that has read its bucket and writes it back later would
otherwise restore entries that the scrub has just cleared.

Query result
------------

A query carries h and the block size. The slice compares the query with the
three entries of the bank word and, if the bucket links a node, with the three
of the node. An entry hits when it is not empty, its tag and size equal the
query's, and its slot is live. The response carries the number of hits
(0 to 6) and one candidate (slot, y, x) per hit, packed from candidate 0 in
the order bank entries 0 to 2, then node entries 0 to 2. Unused candidates
are zero. A reference never has two entries with the same tag and size in a
bucket, so a response never holds two candidates of one slot.

Responses leave in query order. The merge in the top level holds up to eight
outstanding queries in a reorder buffer, and a response that is the oldest
outstanding goes straight to the candidate port register. Two port
registers alternate, and the port shows the older one through a multiplexer
whose select, the read pointer, is kept in eight equal copies: run r32's
slack report had the candidate outputs 42.6 ps past their budget at SS, with
274 ps of the path in the buffer tree of one pointer that chose all 147
bits.

Slice pipeline
--------------

The distributor keeps a queue for each slice that takes up to 2P insertions a
cycle and sends up to two. It drops an insertion whose key, size and slot
equal one sent to the same slice in the last few cycles, which keeps short
repeated patterns from filling the lanes: it compares with a ring of the
last four that have left its send registers, with the up to two that are
still in them, and with every insertion that waits in the distributor and is
sure to be sent. Rule 1 would drop it anyway, and no entry is freed within a
reference, so this is safe. A send chosen in a reference-start cycle, or
taken from the lanes in or before one, belongs to the old reference, so the
filter ignores it. The sends leave through registers beside the
distributor, and the credits and the ring take them from there, a cycle
after the choice; both were added after run r30, whose slack report had
1.07 ns from the lanes' slice masks through the filter and the choice to the
boundaries' insertion registers, and 1.11 ns to the ring. A group taken from
the lanes first waits one cycle in a group register, with the filter's
result as one bit a lane, and its insertions are sent or held from there, so
the filter compare ends at that register and the choice starts from
registers. This was added after run r32, whose slack report had 1,025 ps
from one send register through the filter and the choice into another
(-205.8 ps at SS); it adds one cycle to every insertion's way and nothing to
the rate at which groups are taken.

A slice takes up to two insertions a cycle on two lanes into its input
queue. An in-flight filter drops an insertion whose key, size and slot equal
one that is already in flight in the slice. Each bank has its own bank unit,
which holds the macro's wrapper and collar, the read register, the three-way
compare and the read-modify-write merge. A bank scheduler gives each bank one
access a cycle, with queries first, then the scrub or clear, then insertions.
A bucket with an insertion in flight is locked until its write-back, and a
later insertion to that bucket waits. The chain store takes one access a
cycle for the whole slice, queries first.

Flow control across the level boundary is by credits. The top holds
INS_CREDITS = 16 insertion credits for each slice, spends one for each
insertion sent, and gets one back for each insertion that retires. A
retirement is reported with its outcome, so the top counts outcomes and
knows when a slice has retired everything that it was sent. Queries need no
credits, because the reorder buffer bounds the queries in flight to eight,
and responses need none, because the reorder buffer has a place for every
query in flight.

Protocol rules
~~~~~~~~~~~~~~

The bucket update protocol is model-checked in Murphi (``make model``, models
in model/murphi). The models settled the following rules, which the RTL
keeps.

- The distributor clears its history of recent insertions at every reference
  start. A stale entry would otherwise drop the first insertion of a key
  into a slot that has since been scrubbed.
- A bank unit writes back the whole word or node as it was read, so the
  bucket lock covers the word and its node from the bank read to the
  write-back, and an insertion retires only after its write.
- An insertion reads the node whenever the bucket links one, because rules 1
  and 2 cover the word and the node together.
- A node is allocated at write-back, in the cycle in which the chain store
  is granted. The node and the link are written in that same cycle. If no
  node is free by then, rule 5 applies.
- The in-flight filter compares a new insertion with every insertion in the
  queue and the pipeline, and lane 1 with lane 0 of the same cycle. A
  filtered insertion retires at once as a duplicate. More than two
  insertions can retire in one cycle, so retirements are counted and
  reported up to two a cycle.
- The scrub works bucket by bucket: it reads the word, reads the node if one
  is linked, and writes both once. The unlink and the free happen in that
  write. Queries may fall between.
- The slice output keeps up to three responses, oldest first, because a
  query with a node and a later query without one can finish in the same
  cycle.
- The top takes a scrub as done only after it has seen ctl_busy rise and
  fall, because ctl_busy comes back through the boundary registers.
- Every top-to-slice port has the same register depth, so a query sent
  before ctl_scrub reaches the slice no later than the scrub request.
- No insertion of a new reference reaches a slice until every query
  accepted before its scrub has left the slice. The scrub takes at least 256
  cycles and a slice answers a query within 16, which keeps this rule. A
  query could otherwise read a node that the scrub freed and an insertion
  then reallocated.

The message model runs 2 slices, one bucket each, 2 keys, 3 slots, 2 credits
per slice and 2 queries in flight (1.8 million states). The pipeline model
runs 2 buckets in 2 banks, one node, 2 keys, the 4 slots and 2 queries (8.6
million states). Neither model has two keys in one bucket, so rule 2 never
decides there, and neither covers bank conflicts between buckets, the clear
after reset or MBIST, CTRL.ENABLE, the hash pipeline or candidate
backpressure. Four slots in the message model and three keys in the
pipeline model ran past the five-minute bound. Each counterexample that the
models gave on the way is a bench test: a stale filter history after three
references that send a slice nothing, two responses that finish in one
cycle, and a scrub that overtakes a write-back (DR7).

Slice ports
~~~~~~~~~~~

Every slice port is a register on both sides of the boundary. Lane i of a
two-lane bus occupies bits [i*N +: N].

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - clk
     - in
     - 1
     - gated core clock from the slice's root clock gate
   * - rst
     - in
     - 1
     - synchronous reset, active high, registered in the slice
   * - ins_valid
     - in
     - 2
     - an insertion on lane i
   * - ins_bucket
     - in
     - 22
     - h[12:2] of each lane
   * - ins_entry
     - in
     - 80
     - the 40-bit entry of each lane
   * - qry_valid
     - in
     - 1
     - a query
   * - qry_id
     - in
     - 3
     - reorder buffer index, returned with the response
   * - qry_bucket
     - in
     - 11
     - h[12:2]
   * - qry_tag
     - in
     - 15
     - h[27:13]
   * - qry_size
     - in
     - 1
     - block size
   * - qry_live
     - in
     - 4
     - live slots when the query was accepted
   * - rsp_valid
     - out
     - 1
     - a response
   * - rsp_id
     - out
     - 3
     - the query's qry_id
   * - rsp_count
     - out
     - 3
     - hits, 0 to 6
   * - rsp_data
     - out
     - 144
     - six candidates of 24 bits, {slot, y, x}, candidate i in [24i+23:24i]
   * - ctl_scrub
     - in
     - 1
     - one-cycle request to scrub the slot in ctl_slot
   * - ctl_slot
     - in
     - 2
     - slot to scrub
   * - ctl_busy
     - out
     - 1
     - a clear or a scrub is in progress
   * - ctl_retire
     - out
     - 2
     - an insertion retired in retire place i
   * - ctl_cause
     - out
     - 4
     - outcome of each retirement: 0 written, 1 duplicate, 2 cap, 3 replaced
   * - bist_valid
     - in
     - 1
     - a BIST operation
   * - bist_write
     - in
     - 1
     - write, else read and compare
   * - bist_addr
     - in
     - 8
     - word address
   * - bist_data
     - in
     - 1
     - pattern value d of the operation
   * - bist_background
     - in
     - 1
     - 0 for solid, 1 for checkerboard
   * - bist_clear
     - in
     - 1
     - clears the fail bits
   * - bist_fail
     - out
     - 10
     - sticky fail bit of banks 0 to 7, chain store low and high
   * - mbist_en
     - in
     - 1
     - MBIST mode, selects the collars' BIST side
   * - test_mode
     - in
     - 1
     - scan test mode, selects the collars' output bypass
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - 8
     - chain inputs
   * - scan_out
     - out
     - 8
     - chain outputs

After rst the slice empties every bank word and node, which takes 256
cycles, frees every node, and holds ctl_busy until it is done. The top sends
no insertion or query during that clear, and no insertion during a scrub.
Queries may meet a scrub, and see a bucket before or after it is scrubbed. An address to a macro whose
address is used for only 255 nodes (chain store) still covers word 0 in the
clear and in BIST.

Query path and latency
----------------------

Latency is counted in cycles from the clock edge at which a query is
transferred (qry_valid and qry_ready high) to the edge at which its response
is transferred with cand_ready held high.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - query port register (west edge)
   * - 1
     - top boundary register (router, at the crossing)
   * - 2
     - slice input register
   * - 3
     - bank address register
   * - 4
     - macro read
   * - 5
     - way-hit register
   * - 6
     - slice output register, response packed from the way-hit register
   * - 7
     - top boundary register (merge, at the crossing)
   * - 8
     - candidate port register (west edge)
   * - 9
     - response transferred

The latency is 9 cycles, one under the limit of 10. A bucket with a node adds
three cycles (node address register, node read, node way-hit register). No
further stage may be added on this path.

Bank read path
~~~~~~~~~~~~~~

The macro's read data, its wire, the collar's output mux and the three-way
compare (tag, size, slot in the access's slot mask, not empty) reach the
way-hit register in one cycle. The only exception on it is mode case
analysis. The bank unit is placed in the channel beside its macro's pins,
and the macro's clock pin is driven about 60 ps ahead of the bank unit's
registers.

.. list-table:: Read path at SS (estimate: the macro has a typical view only)
   :header-rows: 1

   * - item
     - ps
   * - period, less 30 setup uncertainty, plus 60 early macro clock
     - 1,030
   * - macro clock to data, 218 typical with 10% derate
     - 240
   * - pin wire and collar mux
     - 60
   * - three-way compare
     - 200
   * - register setup and clock variation
     - 50
   * - slack
     - 480

Clocks
------

``clk`` enters on the south edge at the vertical arm and runs up the spine to
the crossing. There one root clock gate for each slice, one for the hash
pipeline and one for the query path are enabled together. Every clock gate
is the ASAP7 ICG cell behind the wrapper ``hme_clock_gate``.

A root gate is open when CTRL.ENABLE is set, while the table is being cleared
after a reset or after MBIST, in MBIST mode, and in scan test mode (through
the gate's test enable). Because slice flip-flops have synchronous resets,
the gates are forced open from the first clock edge of a reset until the
reset has reached every slice and the clear has finished, whatever
CTRL.ENABLE holds. The gate enables come from one register of the run
control, which also holds the gates open in MBIST mode. The root gates'
clock pins are as early as the tree below them is deep, so neither the reset
net nor a port reaches their enable.

The port registers and their handshakes stay on the ungated clock. When
ENABLE is cleared, the ports drop ready and the engine drains. The gates
close only when no port can take a transfer and nothing is left that the
ungated logic must still pass behind them: no beat in the stream input,
whether in its port register or held there as a start beat, no work in the
hash pipeline, the distributor, the slices or the query path, and no
retirement, scrub or reference-start pulse in the slot control. STATUS.IDLE
rises one cycle after they close. It is taken from the run state without the
MBIST term, so it can be set in MBIST mode with the gates open. When ENABLE
is set, the gates open before the readies rise.

The run control takes mbist_en into a register at every clk edge, and every
MBIST user takes that copy: the collars, the slices, which start their table
clear when it falls, the BIST controller and the register file. The root
gate register and the port ready registers take the pin itself. The
interface lets mbist_en change with clk running, so the functional mode
holds only test_mode and scan_en by case analysis, and sign-off times
mbist_en from its port to those registers.

The hash pipeline has gates of its own for the pixel row's beats, the
running state rings, the B8 window's write phases and the issue, pair and
output stage registers. These gates take ``clk`` itself rather than the hash
pipeline's gated clock, and each enable is ANDed with the hash root gate's
enable, so no gate sits behind another gate. The gated pulse is the same as
it would be behind the root gate, because an ICG latch is transparent while
its clock is low and the root gate's output is low whenever ``clk`` is low.
A second gate level must be avoided because the tree builder builds a full
tree below every gate. It would put those registers about 600 ps deep at SS
and delay every other register to match.

Each beat gate of the pixel row opens while its beat is the next to arrive,
from a one-hot register that follows the intake's beat count, and its
columns take the beat only in the cycle in which it is written. The gates'
clock pins sit about 330 ps above the registers in the tree, which leaves
no time for an enable through the intake's compare.

The AXI4-Lite clock ``axil_clk`` is made by a root gate whose enable toggles
every cycle, so it runs at 500 MHz with 500 ps high, and its rising edges are
``clk`` edges. Both clocks share one balanced tree. It is forwarded to the
output s_axil_aclk as the generated clock ``axil_clk_out``, and the AXI4-Lite
port budgets count from that pin. The toggle resets closed, so s_axil_aclk
pauses while the core is in reset.

The top's tree is built without the tree builder's latency balancing, which
treats every gated branch on its own. The gated branches are then the
latest and the free registers the earliest, at about 330 ps at SS. After the
tree every branch that ends earlier than the arrival of 97% of the registers
gets a chain of buffers at the highest tree net whose whole branch is early,
so one chain serves a whole branch. Where that net is a clock gate's output,
the chain goes ahead of the gate instead, so that the gate takes the clock
as late as its registers allow and its enable keeps its time. Three rounds
leave the registers within about 50 ps of each other. The port budgets count
from their mean arrival.

These rounds time the tree on the placement estimate, which cannot see the
detours that the crossing's congestion forces on a few upper tree nets
(run r31 read the query root gate's registers 113 ps later after routing).
One more round therefore times the registers on a global route of the whole
design, made with the global route stage's settings, and chains the branches
that are still early. On r32's placement it brings the means of the
branches on a global route from 74 ps apart to 36 ps. The route is removed
before the database is written.

The tree builder hangs every clock gate at a leaf of the tree. A slice's
root gate there would put the slice's registers, one slice latency behind
the gate, up to about 290 ps after the top's (run r22). Before the balancing,
each slice's root gate therefore moves up the buffers above it to the
latest tree net that lets the slice's registers meet the arrival of the
top's. The hash root gate and the query root gate move up the plain buffers
above them too, by at most 150 ps, until their registers come no later than
the rest at the balancing level of 97%: left at a leaf, the hash pipeline's
registers, a subtree below it, are the latest branch, and every other branch
is delayed to them.

Each slice's clock pin and each line buffer's clock pins are tapped from the
tree above their registers, so that they lead them: a slice by its own
latency, about 360 ps at SS (the mean arrival in the slice's timing view),
and a line buffer by 60 ps. The nets above a macro are left out of the
balancing, so the taps keep early points to choose from. The top's
registers that drive a slice's inputs then arrive with the slice's
registers, and the hold check at the slice's inputs sees no skew. Where a
slice's tap still leads by too little, the registers that drive it are
delayed by a chain of their own, and a line buffer that leads by too much
gets a chain at its clock pins. Port registers are never delayed so: the
registered mbist_en, which drives every slice, keeps the tree's arrival,
within the port skew limit of the mean, and its hold to the slices is
repaired in its data path.

After routing, a port register whose input path still fails setup takes
delay buffers at its clock pin, as far as its own paths allow and up to
35 ps after the mean register arrival at SS, inside the port skew limit of
50 ps.

Before that, a register whose input path from a stream, query or candidate
port fails setup by more than 50 ps at SS after routing, and which lies more
than 150 um from that port, moves toward its port, with the cells that feed
only it, until it lies within 90 um of the port, and takes its clock from
the nearest register behind the same clock gates, within 25 ps of its own
arrival. The cells on the failing paths from that port are then placed
between their neighbours on those paths, the nets between the moved cells
and the rest are split behind a buffer at their driver, and the setup repair
buffers the new wires. This keeps the query router's count and ready
registers, which both take cand_ready and qry_valid and drive qry_ready,
beside the west edge's ports rather than at the crossing.

Resets
------

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a two-stage synchronizer, which is not on any scan chain. A third
stage gives a copy of the reset, released one cycle later, that only the
port ready and valid outputs use, so that those outputs stay off the wide
reset net. Every other
flip-flop takes a synchronous reset, because ASAP7 has no scan flip-flop with
an asynchronous reset, and the reset is pipelined to the slices.

``s_axil_aresetn`` resets only the AXI4-Lite interface state. The register
file is in the core domain.

- At power-up, s_axil_aresetn must stay asserted for two s_axil_aclk edges
  after the core leaves reset, because s_axil_aclk only runs once it has.
- A core reset alone keeps the AXI4-Lite interface's state. A transaction
  that it had accepted and passed to the register file is completed with
  SLVERR once s_axil_aclk resumes, without effect on the reset registers.
- An AXI4-Lite reset alone drops the interface's transactions without a
  response. A write that the register file took before the reset edge takes
  effect.

After a core reset, and after leaving MBIST mode, the slices clear the table
and the slot state starts empty. The stream and query ports stay not ready
until the clear is done. Leaving MBIST starts the same clear as a reset,
because March C- leaves its last background in every macro, which would read
as full entries and shared links.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - func
     - clk 1.0 ns, axil_clk 2.0 ns
     - test_mode 0, scan_en 0 (mbist_en low, timed from its port)
   * - mbist
     - clk 1.0 ns, axil_clk 2.0 ns
     - mbist_en 1, test_mode 0, scan_en 0
   * - shift
     - clk 10 ns, every gate open
     - test_mode 1, scan_en 1, mbist_en 0

Scan is full scan with eight chains in each slice and four at the top. A
slice's chains lie inside its hardened block and have their own top ports, so
no chain crosses a level, and the south edge carries 36 scan inputs and 36
scan outputs (top chains 0 to 3, slice k chains 4 + 8k to 11 + 8k). Balance
is held within each level. The reset synchronizers are not on any chain.
Every scan output port of the top is driven through an AND with test_mode,
so that outside scan test the ports hold 0 and the chain ends carry no
functional path to the south edge.
Each top chain starts at a register that a core-clock input port feeds and
ends at one that reaches a core-clock output port, so that its ends add no
register to those whose clocks sign-off holds together at the ports (run
r32 had begun one chain at a distributor send register on the hash branch,
86.7 ps late against the port registers' mean, and another at an AXI4-Lite
register, 58.1 ps short of hold at its scan input). Between its ends a
chain runs by location.

Every macro has a collar in its wrapper. mbist_en selects the BIST side of
the collar's input muxes, and test_mode selects the collar's output bypass,
which returns the functional write data in place of the macro's read data.
The MBIST controller in the south arm runs March C- with two data
backgrounds, solid and checkerboard, on all 44 macros at once over a BIST bus
that is registered at each slice boundary. Each macro's fail bit is readable
over AXI4-Lite (MBIST_FAIL0 and MBIST_FAIL1). Macro k is bank k of slice 0
for k < 8, chain store low and high of slice 0 for k = 8 and 9, the same for
slice s at 10s + k, and line buffers row 0, row 1, pair 0 and pair 1 at 40
to 43.

Floorplan
---------

A slice holds 12,640 um2 of macros and about 3,000 um2 of cells, so at 52%
utilization it is about 175 um square. Its banks stand in mirrored pairs
along its two outer edges, each pair's pins facing a shared channel that
holds the two bank units. The chain store stands beside the insertion
control, and the queues, scheduler and response logic lie toward the spine.
Pins sit on the two spine-facing edges near the inner corner, data on the
edge facing the horizontal arm, and clock, control, BIST and scan on the edge
facing the vertical arm. The four copies are placed R0 (north-west), MY
(north-east), MX (south-west) and R180 (south-east), so every copy's pins
face the spine.

The spine is a cross. The horizontal arm, 40 um high, holds the
west-edge port registers, the query router and the response merge west of the
crossing, and the insertion queues and boundary registers of the east slices
east of it. The vertical arm, 48 um wide, holds the hash pipeline and
the four line buffers north of the crossing, and the register block, the
AXI4-Lite interface, the MBIST controller, the reset synchronizers and the
test access south of it. The crossing holds the root clock gates and the
distributor. A gap between slices that carries only wires is at most 12 um
wide.

The horizontal arm was first 20 um high. Global routing of that top
overflowed on 11,042 grid edges, nearly all within 50 um east of the
crossing, where the response, insertion and query wires of the two east
slices meet the wires from the west edge (run r11). The arm was therefore
raised to 32 um, and the top is placed at a target density of 0.55 so that
the cells in the arms leave the lower layers room. That top still
overflowed, now along the whole vertical arm, where the hash pipeline runs
between the line buffers in 13 um (run r13), so the vertical arm was widened
from 30 to 48 um. Global routing then left 1,806 overflows, all at the east
slices' response pins (run r15), and still 622 to 735 on the frozen RTL
(runs r22 and r23), in the first 20 um of the arm east of the crossing. The
two east slices bring 580 data pins into that stretch, and every one of
their wires turns west there. A quick global route of the placed top
overflowed on 412 edges at 32 um and on none at 40 um (run r26), so the
arm is 40 um high.

Slices route signals on M1 to M6 and have their supply pins on M6. The top
routes signals on M1 to M7 and has its power mesh on M8 and M9, joined to the
slices' M6 pins. The static IR-drop limit of 3% is shared out as 1% inside a
slice and 2% at the top. The top is fed from bumps on a 50 um grid centred
on the die, VDD and VSS alternating like a chessboard. Each bump has a 16 um
pad that joins every M9 strap of its rail beneath it, and the IR check feeds
each of those straps at points 4 um apart under the pad. Each rail has an M8
and an M9 strap, 1.6 um wide, every 8 um. At a 20 um pitch, with each bump
fed at one point, the top dropped 8.44% on VDD and over 4% even in the spine
(run r27).

Sizes and margins
-----------------

Insertion time
~~~~~~~~~~~~~~

At P = 2 the 16x16 stage takes a stripe row in 64 / P = 32 cycles, so a
1920x1080 reference, with its 4,081,474 insertions, would take
30 x 1080 x 32 = 1,036,800 cycles at 3.94 insertions a cycle. That is 13.6%
under the limit of 1.2 million cycles, and a slice then receives 0.98
insertions a cycle on average. At P = 1 the stage alone would take 2,073,600
cycles, which misses the limit. The first synthesis chose P = 2, whose cell
count is nearer the estimate (run r02).

Each slice holds INS_CREDITS = 16 insertion credits. The credit loop (top
distributor, its send registers, boundary registers, slice queue, bank read,
write-back, retirement and back) is about 13 cycles, so the credits sustain
about 1.2 insertions a cycle in each slice. Random keys reach the four slices
unevenly, and a slice that receives more than its share waits for credits,
so the credits and not the 16x16 stage set the rate. The bench's workload, a
random 64 x 1080 stripe with a query every eight cycles, measures it.

At P = 2 a stripe takes 38,928 cycles (test=workload on the RTL of run r33),
36.0 cycles a stripe row against the 16x16 stage's 32, so a 1920x1080
reference takes 30 x 38,928 = 1,167,840 cycles, 2.7% under the limit. At
P = 3 the 16x16 stage alone would take 30 x 1080 x 22 = 712,800 cycles, but
that needs about 1.43 insertions a cycle in each slice (4,081,474 / 4 over
712,800 cycles), more than the credits sustain. At P = 3 a stripe takes
37,089 cycles (test=workload in ``make bench-p3``, on the RTL of commit
c4734de), and a reference 30 x 37,089 = 1,112,670, 7.3% under the limit.
The margin under
the limit also holds the wait after the reference's start beat (interface
specification, Pixel stream).

Query latency
~~~~~~~~~~~~~

The path is the 9 edges of the latency table: two top registers at the
west edge, two boundary registers at the crossing, and five edges inside the
slice, of which the bank read needs three (address, macro, way-hit). The
limit is 10. The crossing lies about 175 to 205 um from the west-edge port
registers, so a top boundary register is needed in each direction, and the
slice output register packs the response straight from the way-hit
register.

Line buffers
~~~~~~~~~~~~

The row buffer holds 7 rows of 72 row hashes, 504 of the 512 places in two
128-word macros with two hashes a word. The pair buffer holds 8 rows of 64
pair hashes, all 512 places. The running seven-row state takes 72 x 32 =
2,304 flip-flops, which an eighth stored row would have needed in memory
(576 hashes, over the 512 places).

Table
~~~~~

A slice holds 2,048 buckets of three entries in eight 256-word banks, and
255 overflow nodes of three entries in the chain store, 6,909 entries in all
and 27,636 for the engine. Rule 2 keeps at most one entry of each reference
in a bucket, so a bucket holds at most four entries and only 255 buckets of
a slice can hold a fourth.

MBIST
~~~~~

March C- has 10 operations per word (w0, r0 w1, r1 w0, r0 w1, r1 w0, r0).
Over 256 addresses and two backgrounds that is 5,120 cycles, and the
controller adds the bus and comparator latency, about 5,150 cycles against
the limit of 20,000.

Area
~~~~

A slice holds 8 x 1,404.5 + 2 x 702.2 = 12,640 um2 of macros. With about
6,000 um2 of standard cells after placement, a square outline at 52%
starting utilization is about 183 um on a side. The top is set by the four
slices and the spine arms, 40 um and 48 um wide, and holds about 7,800 um2
of its own cells in the arms.

RTL freeze
----------

The RTL is frozen from commit bab2f50, which moved the hash pipeline's gates
onto ``clk`` (see Clocks). A later RTL change needs a reason from a timing or
sign-off report, a review case or a failing test, and its commit message
names the change and its reason.
