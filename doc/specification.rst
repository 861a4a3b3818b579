..
   ============================================================================
   specification.rst : Kullun-E2E block specification
   ============================================================================

==============================
Kullun-E2E block specification
==============================

1 Design
========

Kullun-E2E is the reliable-datagram end-to-end context engine of one port of a
400G HPC NIC. It takes one 128-bit op per cycle from the parser on its west
edge, checks it against endpoint, message and per-destination state, and
returns one 128-bit result on its east edge 16 cycles later. Ops are send
requests (SEND), received data headers (DATA) and received acks (ACK). An ACK
op acknowledges up to three messages of one peer. The first is judged in the
op's own slot, and the other two wait in a retirement queue in ``u_msg`` and
are judged in later slots, each with a report in the result of the slot that
judges it. Received data is acknowledged by coalesced ack requests on a second
east port. The ports, formats and outcomes are given in the Kullun-E2E
interface specification.

The block is built in ASAP7 as three levels. The following table lists them
with the cell estimates that sized the first floorplan.

============  ======================  ==========================================  ======  =============
Level         Instances               Contents                                    SRAMs   Cell estimate
============  ======================  ==========================================  ======  =============
kullun_e2e    one                     ingress, egress merge, register ring,       none    13,000
                                      status counters, spine stages
msg_unit      u_msg                   endpoint check, network-ID admission,       12      21,000
                                      message table, free list, commit,
                                      retirement queue
node_slice    u_slice0 to u_slice3    context pipeline, ack coalescer,            4 each  18,000 each
                                      feedthroughs
============  ======================  ==========================================  ======  =============

The block holds about 106,000 cells and 28 SRAMs. Revision A0 runs the core
clock at 937.5 MHz. Revision B0 runs it at 976.6 MHz and is made from the
frozen A0 database by timing ECO alone.

2 Units
=======

2.1 Ingress and steering
------------------------

The ingress registers the op at the west edge, decodes it, checks the node
range and hashes the 10-bit node number *n* onto a slice.

* slice = n[1:0] ^ n[3:2] ^ n[5:4] ^ n[7:6] ^ n[9:8]
* context index = n[9:2], bank = index[0], SRAM row = index[7:1]
* inverse: n[9:2] = index, n[1:0] = slice ^ index[1:0] ^ index[3:2] ^
  index[5:4] ^ index[7:6]

The mapping is one-to-one, so each node has one context. Nodes at or above
4 x DESTINATIONS are refused by the ingress. The op then passes through
``u_msg`` and is broadcast down two chains of slices, north (``u_slice0``
then ``u_slice1``) and south (``u_slice2`` then ``u_slice3``). The
``slice_id`` strap of each slice equals its instance number, and bit 0 is
set in the east slices. Every slice passes ops and results through one
register each, so a west and an east slice produce their results in the same
slot at the egress merge.

2.2 Message unit
----------------

``msg_unit`` reads the message entry of an ACK or of a retirement, then the
endpoint entry (the op's endpoint for a SEND, the message's endpoint for an
ACK or a retirement). It checks admission, the outstanding limit and the free
list, and takes a message ID for a SEND. It also holds the retirement queue
for entries 1 and 2 of ACK ops (section 4.5). It commits nothing at the check.
Its updates are written at a fixed commit stage after the owning slice's
verdict has returned on the ``vrd_`` chain, so a SEND that the slice refuses
for its window leaves no count and no message behind. The verdict reaches
``u_msg`` at the same stage whichever slice owns the op, because a west slice
delays its own verdict to line up with the east one.

2.3 Node context slice
----------------------

Each context is kept as two 64-bit halves in separate SRAMs. SEND and ACK
read and write the transmit half, DATA reads and writes the receive half. Each
half is split into two banks by index bit 0. An ack read of the coalescer
reads the receive half and writes nothing.

2.4 Memories
------------

All 28 SRAMs are the kit's 128x64 1R1W register file (``fakeregfile_128x64``,
8.36 x 33.6 um, pins on its left edge on M4), instantiated only through the
wrapper ``sram_1r1w_128x64`` with both clocks tied to ``clk``. Read data is
valid in the cycle after the address. The kit ships only a typical view, so
sign-off derates it by 10% at all corners, and figures that rest on it are
estimates. The word formats are given in the following table.

================  =====  =========  =======================================================
Table             SRAMs  Words      Word (bits)
================  =====  =========  =======================================================
endpoint          4      512        [9:0] limit, [19:10] count, [25:20] vni, [26] enable
message           8      1,024      [0] valid, [9:1] endpoint, [19:10] node,
                                    [27:20] pkt_count, [35:28] total, [59:36] first_seq
context transmit  2      256/slice  [23:0] send_seq, [47:24] acked_seq, [63:48] window
context receive   2      256/slice  [23:0] expected, [55:24] bitmap
================  =====  =========  =======================================================

Bits not listed are 0. The SRAM read model returns X for a word that is
written at the same edge as it is read, so a missing bypass shows in
simulation.

2.5 Register ring and bridge
----------------------------

The ring station runs on ``ring_clk`` in the top's north strip. It sends a
response only between idle words, and holds the words that arrive meanwhile in
a three-word buffer, which it empties after the response (Kullun-E2E interface
specification, section 6.2). An access to a core register crosses to ``clk``
by a four-phase request and acknowledge handshake with held data, with a
two-flop synchronizer in each direction. The core side reaches the registers
of the top directly and those of the partitions over the ``cfg_`` bus, which
is registered at both ends. A partition answers only the addresses it owns
(``u_msg`` 0x1000 to 0x1FFF, slice *s* from 0x2000 + 0x1000 *s*) within 4
cycles. Table entries are read and written by a configuration op, which the
ingress places in a slot that arrived empty. Configuration writes are
field-masked and merged at the write stage with the forwarded live fields.

The partitions leave a core reset several cycles after the top. After a core
reset the bridge therefore sends no ``cfg_`` request before ``init_done`` is
set, so no request reaches a partition that is still in reset.

3 Pipeline
==========

3.1 Stages
----------

Every op travels the same fixed pipeline, whether or not a unit acts on it,
and nothing stalls. Hazards are resolved by forwarding and by reserving
resources until a fixed commit stage. The following table gives the cycle in
which each register's output is visible, for an op that is on the west port
in cycle 0.

=====  ==================  ==========================================================
Cycle  Level               Stage
=====  ==================  ==========================================================
1      top                 west input register
2      top                 decode, hash, range check, configuration injection
3      msg_unit            op_in register, message read address (ACK, retirement)
4      msg_unit            message data, endpoint read address
5      msg_unit            endpoint data, message entry forwarded from commits
6      msg_unit            check (admission, limit, free-ID take)
7      msg_unit            op_out register on the partition ports
8      top                 spine register, north and south copies
9      west slice          S0, op_in register, context read address
10     west S1, east S0    context read data
11     west S2, east S1    forward select and update into the write-data register
12     west S3, east S2    SRAM write, own result into the result register
13     east S3             west result passed on, east result register loaded
14     top                 east slice result on res_out, egress merge register loaded
15     top                 east output register loaded
16     top                 ``res_valid`` and ``res_data`` on the east port
=====  ==================  ==========================================================

The latency is therefore 16 cycles. It is made of 2 stages at the west edge,
5 in ``u_msg``, 1 spine stage, 6 across the two slices of a chain (four
context stages of the east slice after one pass stage of the west slice, and
the result register) and 2 at the east edge. The requirement bounds it at 18,
so 2 stages are held in reserve for spine stages that placement may show are
needed. The latency is the same for all ops and slices.

3.2 Verdicts and commit
-----------------------

The east slice loads its verdict register at the end of its S3 (cycle 13).
The west slice delays its own verdict by two registers, so its verdict
register loads at the end of cycle 14 with either its own verdict or the east
slice's. A spine register in the top follows (visible in cycle 16), and the
``vrd_in`` register of ``u_msg`` is visible in cycle 17, which is the commit
cycle. Commit writes are captured at the end of cycle 17. The owner slice
gives a verdict for every slot that it owns and that holds an op or a
configuration op, refused ones included. Slice 0 gives a verdict with accept
at 0 for a report-only pseudo-op (section 4.5). A slice's own verdict word
is 0 in every slot that it does not own, and a west slice passes the east
slice's word in such a slot, so accept never reaches ``u_msg`` without valid.

3.3 Op rate
-----------

One op is accepted in each cycle in which the parser holds a credit, so the
block carries 937.5 M ops/s at A0 and 976.6 M ops/s at B0 while credits
return at once. Sustained runs report accepted ops per 1,000 cycles, which
must be 1,000 for the streams below.

Each slot keeps one message-table action. A SEND and entry 0 of an ACK take
the action of their own slot, and entries 1 and 2 take that of a later
retirement slot (section 4.5). The sustained rate is therefore one op per
cycle for every stream in which, over any 32 consecutive slots, the SENDs
plus all ACK entries do not exceed the slots, and in which the reserved
queue places stay at 14 or fewer, where the credit rule of section 6.1 never
acts. The line-rate mix of section 7.2 (SEND, DATA and three-entry ACK ops in
3:3:1) holds at most 8 places, because each extra entry holds its place for
about 22 cycles, from the decode to the release, and an ACK op comes every 7.

A stream that names more messages than it has slots is throttled by credits,
and no entry is lost. Each three-entry ACK op needs two retirement slots
besides its own, so a stream of three-entry ACK ops alone settles at one op
every three cycles (333 ops and 1,000 acknowledged messages per 1,000
cycles). Two-entry ops alone settle at one op every two cycles, and
one-entry ops need no queue and keep one op per cycle.

4 One-cycle loops
=================

A context, an endpoint count and a message total are each read several
stages before they are written, while the next op may need the new value in
the next cycle. Each loop forwards the values of younger writes still in
flight, compares addresses one stage early and registers the match, and keeps
only a select, one add or compare, and the write-data register in the closing
cycle.

4.1 Slice context
-----------------

An op in slot *k* captures its read address at the end of S0. The ops of
slots k-1, k-2 and k-3 have not yet written their context at that edge (the
op of slot k-3 writes at the same edge, which the SRAM model turns into X).
The slice therefore keeps the write data of its last three slots. S1
compares the node and half of slot *k* with those of the three slots and
registers the result. S2 selects the youngest matching write data, or else
the read data, computes the update and loads the write-data register. The
closing cycle holds a four-way select, the 24-bit window add and compare, and
a register. The plan review estimated the SEND loop at about 870 ps at SS
with LVT cells, against 1,037 ps after uncertainty at A0 (an estimate, not a
timing run).

4.2 Endpoint count
------------------

The count has two loops in ``u_msg``. At the check, a SEND in slot *k* adds
the SENDs of its endpoint that were admitted in the 11 slots before it
(section 4.3). The endpoints of slots k-1 to k-11 are compared with that of
slot *k* in cycle 5, and the count of admitted matches among slots k-2 to
k-11 is known then. The admission of slot k-1 is decided in the cycle
before, so the closing cycle selects between two compares against the limit
that were prepared in cycle 5.

At the commit, the count is written as the count before plus or minus one.
The commit of slot *j* takes the youngest matching write data of the commits
of the slots before it, compared one stage early, then adds and registers.

4.3 Check-to-commit window and the limit rule
---------------------------------------------

``u_msg`` checks a SEND in cycle 6 and commits it in cycle 17, so the window
from check to commit is N = 11 slots. The endpoint entry read for the check
of slot *k* reflects every commit of slot k-12 and older, because the commit
of slot k-13 lands at the read edge and is forwarded, and that of slot k-12
lands in cycle 5 and is merged into the registered entry. Slots are counted
in each cycle, whether or not they hold an op. The limit rule for a SEND in
slot *k* on endpoint *e* is exact.

* committed(e, k) is the count of *e* after every commit of slots k-12 and
  older. A SEND that the slice accepted adds 1, and an ACK_COMPLETE or a
  retirement that completes its message subtracts 1.
* pending(e, k) is the number of SENDs on *e* in slots k-11 to k-1 that
  ``u_msg`` admitted (passed the endpoint, VNI, limit and message-ID checks),
  whatever the slice decided later.
* The SEND is refused with SEND_LIMIT when committed(e, k) + pending(e, k)
  is at least limit(e).

A completion lowers the count only at its commit, so a completion younger
than 12 slots does not free a place. An admitted SEND that the slice refuses
holds its place until its own commit. The reference model applies this rule
in place of an in-order count.

Message IDs follow the same window. An ID is reserved at the check and, if
the slice refuses the SEND, returns to the free list at the commit. An ID
freed by a completion is reusable after its commit. An ID returned by the
commit of slot k-17 reaches the free-ID prefetch, which refills at one ID a
cycle, before the check of slot *k*, so when no SEND, no ACK that completes
a message and no retirement that completes one has been in the 16 slots
before a SEND, that SEND is refused with SEND_NO_MESSAGE only when all 1,024
IDs are held.

The prefetch holds up to four IDs. Its finder picks a group of 32 IDs in one
cycle and writes one ID of that group in the next, and it writes while the
prefetch holds two IDs or fewer. A group that is being emptied is not picked
again, so while an ID is free that the finder is not claiming, and the
prefetch holds two IDs or fewer, one ID is written in every cycle.

4.4 Message total and completion
--------------------------------

Completion is decided in the owning slice, because every ACK of a node passes
that slice in slot order, whereas ``u_msg`` sees the verdicts only 11 slots
later. ``u_msg`` reads the message entry of slot *k* with its read address
captured at the end of cycle 3. That read reflects every commit of slot k-14
and older (the commit of slot k-14 lands at the same edge and is forwarded).
The commits of the 13 slots from k-13 to k-1 are not in it.

This section covers entry 0 of an ACK op, which is judged in the op's own
slot. ``u_msg`` applies the outcomes of the retirements of slots k-13 to k-1
to the entry that it reads (section 4.5) and passes the packet count,
committed total and first sequence with the ACK. The count is 0 when the
message is free or belongs to another node, which tells the slice that entry
0 is stale, because a live message never has 0 packets. ``u_msg`` gives no
ACK refusal of its own and passes every ACK on with status 0.

The slice keeps the outcome of entry 0 of each of its own ACKs for the last
13 slots (message ID, total after the ACK, completed) when the entry was
applied, that is not stale. For an ACK on message *m* it takes the youngest
history entry for *m* in place of the committed total. Entry 0 is stale if
the count is 0 or that history entry completed *m*. Otherwise the ACK's total
is applied by the rule of the Kullun-E2E interface specification, section
4.3, and entry 0 completes the message when the new total reaches the packet
count. A stale entry 0 gets no history entry. The ACK is refused as a whole
only when its cumulative sequence is beyond ``send_seq``.

The verdict of an ACK carries accept (the op is not refused), complete
(entry 0 completed *m*), the new total of entry 0 and applied (entry 0 is
not stale). The commit acts on it as the following table gives.

==========================  ===================================================
Verdict                     Commit in cycle 17
==========================  ===================================================
accept, applied, complete   message written invalid, ID to the free list,
                            endpoint count and MESSAGES_IN_USE lowered by 1,
                            entries 1 and 2 written into the queue
accept, applied             new total written, entries 1 and 2 written into
                            the queue
accept, stale               entries 1 and 2 written into the queue
refused                     nothing written, entries 1 and 2 discarded and
                            their places released
==========================  ===================================================

A message therefore completes once, and its endpoint count is lowered
once.

The closing cycle of this loop is in S2 of the slice. The message IDs of the
13 history entries are compared with that of slot *k* in S1 and registered.
S2 selects the youngest match, takes the larger total, compares it with the
packet count and registers the outcome, which the ACK of slot k+1 uses in the
next cycle.

A message is written into the table at the commit of its SEND in slot
*k*\ :sub:`send`, so a message read of slot *k*\ :sub:`send` + 14 or later is
the first to find it. An ACK in an earlier slot finds the entry as it was
before (free, or the previous owner of the ID). A peer cannot answer a
message that fast, and the reference model applies the same rule.

4.5 Retirement queue
--------------------

Entries 1 and 2 of an ACK op cannot be judged in the op's own slot, because
each slot keeps one message read, one message write, one endpoint count
change and one freed ID. They wait in the retirement queue of ``u_msg`` and
are judged one at a time in later slots that have no message-table action of
their own. The queue holds QUEUE_DEPTH = 32 entries in flops (no SRAM is
added).

4.5.1 Entries
~~~~~~~~~~~~~

An entry has the fields in the following table.

=========  ====  ======================================
Field      Bits  Source
=========  ====  ======================================
node       10    node of the ACK op
S          24    cum_seq of the ACK op
msg_id     10    message ID of the entry
total      8     running total of the entry
=========  ====  ======================================

``u_msg`` takes entries 1 and 2 of every ACK op that it checks with ingress
status 0 and carries them from the check (cycle 6) to the commit (cycle 17).
At the commit they are written at the queue tail, entry 1 before entry 2,
when the verdict accepts the op, and discarded when it refuses it. An entry of
the op in slot *k* is written at the end of cycle k+17, and the slot that is
in ``op_in`` (cycle 3) in cycle k+18 is the first to see it, so the entry is
eligible from slot k+15.

4.5.2 Retirement slots
~~~~~~~~~~~~~~~~~~~~~~

An entry retires in a slot that has no message-table
action of its own. The class of slot *j* is decided from the op in ``op_in``
in cycle j+3, as the following table gives.

===============================================  ======================
Slot content                                     Retirement slot
===============================================  ======================
no op and no configuration op (empty slot)       yes, report-only result
DATA with ingress status 0                       yes
any op refused by the ingress (NODE_RANGE,       yes
BAD_OP), ACKs included
SEND or ACK with ingress status 0                no
configuration op                                 no
===============================================  ======================

4.5.3 Head wait
~~~~~~~~~~~~~~~

In a retirement slot *j* the head entry retires unless an ACK
op with ingress status 0 in one of the slots j-13 to j-1 names the head's
message ID in its entry 0, whatever that ACK's outcome. While the head waits,
nothing retires. At most one entry retires per slot, in queue order. The wait
is needed because the retirement reads its message in cycle 3 and that read
sees only the commits of slot j-14 and older (section 4.4), while the slice
keeps no history of retirements. Both windows are therefore 13 slots,
counted from the message read. A window counted from the check (11 slots)
lets one message complete twice.

4.5.4 Judgement and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A retirement reads its message in cycle 3 and the message's
endpoint in cycle 4, like an ACK. ``u_msg`` judges it in cycles 5 and 6
against the message word with the commit of slot j-14 forwarded at the read
edge and with the outcome of the youngest retirement of the same message in
slots j-13 to j-1, committed or not. No ACK on that message lies in those
slots, by the head wait. A SEND in slots j-13 to j-1 is not forwarded, so a
new message is visible to a retirement from 14 slots after its SEND, as it is
to an ACK. The rules are those of the Kullun-E2E interface specification,
section 4.4, with the S of the entry's own op. ``u_msg`` also applies the
outcomes of the retirements of slots k-13 to k-1 to the message entry that it
sends with an ACK of slot *k*. A completion makes the entry free and an OK
replaces the total, so the slice history needs no retirements.

4.5.5 Commit
~~~~~~~~~~~~

A retirement commits at the end of cycle 17 of its slot, like an
op. The following table gives the writes for each outcome.

===============  =====================  ============  ==============  ===============
Outcome          Message table          Free list     Endpoint count  MESSAGES_IN_USE
===============  =====================  ============  ==============  ===============
REPORT_COMPLETE  written invalid        ID returned   -1              -1
REPORT_OK        new total (masked)     none          none            none
REPORT_STALE     none                   none          none            none
===============  =====================  ============  ==============  ===============

The endpoint count is lowered through the commit forwarding of section 4.2,
and the limit rule of section 4.3 counts a completion by a retirement at its
slot, like an ACK_COMPLETE.

4.5.6 Report
~~~~~~~~~~~~

``u_msg`` puts the retirement's report on the partition op bus
of slot *j*, in fields that an ACK uses and that a DATA, a refused op or an
empty slot leaves unused. The fields are given in the following table.

======================  ==================================================
Op bus field            Value
======================  ==================================================
op_out_msg_id           report msg_id
op_out_endpoint         report endpoint
op_out_total            report total
op_out_first[1:0]       report status (0 when nothing retires)
op_out_count            0
======================  ==================================================

In an empty slot ``u_msg`` sends a report-only pseudo-op with
``op_out_valid`` = 1, ``op_out_cfg`` = 0, ``op_out_slice`` = 0,
``op_out_index`` = 0, ``op_out_status`` = 0 and ``op_out_data`` = {2'b11,
126'd0}. It touches no context and sets no pending state. The owner slice
(slice 0 for a report-only pseudo-op) copies the report into the result, and
the result leaves the east port at the slot's fixed latency, in cycle j+16.
The result formats are given in the Kullun-E2E interface specification,
section 3.

4.5.7 Release and drain
~~~~~~~~~~~~~~~~~~~~~~~

The registered output ``queue_release[1:0]`` gives the number
of queue places freed in a cycle. A retirement frees 1, decided in cycle 3 of
its slot, and an op refused at its commit frees its extra entries (0 to 2).

``u_msg`` counts the consecutive slots in which the queue
holds an eligible entry and no entry retires. When the count reaches 32 it
sets the registered output ``queue_drain``, which stays 1 until the queue
holds no eligible entry. While the ingress sees ``queue_drain`` at 1 it
withholds every credit (section 6.1), so the parser runs dry and empty slots
arrive. The rule bounds the report delay where retirement slots are rare or
the head waits.

4.6 Report delay
----------------

The report delay of a queued entry is the number of cycles from its ACK op
on the west port (slot *k*) to the result that carries its report on the
east port, (j - k) + 16 for retirement slot *j*. The entry is eligible from
slot k+15, so the delay is at least 31 cycles.

After a burst into a queue that was empty, with only retirement slots
following and no head wait, the queue empties at one entry a slot. The
credit rule of section 6.1 lets at most 16 back-to-back three-entry ACK ops
in (8 on the parser's credits and 8 on the credits returned while 14 or
fewer places are reserved), which fill the 32 places. Entry *e* (1 or 2) of
the *i*-th op (from 0) then retires in slot 16 + 2\ *i* + *e* - 1 counted
from the first op, with a delay of 31 + *i* + *e* cycles. The largest is 48
cycles, for entry 2 of the sixteenth op. Any stream in which every slot from
slot k+15 is a retirement slot without a head wait gives at most 31 + 31 =
62 cycles, because at most 31 entries are ahead of the entry.

For any stream the bound is derived from the depth, the drain rule and the
withholding, as follows.

1. From slot k+15 until the entry retires the queue holds an eligible entry
   in every slot. So within every 32 consecutive slots either an entry
   retires or ``queue_drain`` is set. At most 31 entries are ahead of the
   entry, so it retires by slot k + 14 + 32 x 32 = k + 1,038 unless the
   drain is set, and the drain is set by that slot at the latest.
2. Once the drain is set, in slot *s*, it stays 1 until the entry has
   retired. The count reaches 32 in cycle s+3, ``queue_drain`` is visible in
   cycle s+4, the ingress samples it into a register, and its credit
   register holds back the pulse of cycle s+6. At most 5 credits are returned
   after slot *s*, so at most 8 + 5 = 13 ops enter after slot *s*.
3. After slot *s* a slot passes without a retirement only when it holds one
   of those ops, when the head waits, or when it holds a configuration op.
   Each op takes its own slot and, as an ACK naming the head, makes it wait
   for 13 more. ACKs before slot *s* hold the head until slot s+13 at most.
   A ring access takes more than 75 core cycles (four ``ring_clk`` words), so
   at most 3 configuration ops fall into this time.
4. The entry therefore retires by slot s + 13 + 13 x 14 + 3 + 1 = s + 199.
   The largest delay comes when 31 entries retire 32 slots apart and the
   drain is set after the thirty-second such stretch, s = k + 1,038.

The report delay is therefore at most 1,038 + 199 + 16 = 1,253 cycles (1.34 us
at A0) for any stream. The bound assumes the two registers of step 2 and a
parser that keeps to its credits. Only a stream that keeps retirement slots 32
apart for 31 entries comes near it, for example a stream of SENDs and
one-entry ACK ops at one op per cycle with a DATA every 32 slots, or one that
names the head's message in entry 0 of repeated ACK ops. A stream with no head
wait and at least one retirement slot in every *m* consecutive slots gives at
most 30 + 32 x *m* cycles, which is 62 cycles for *m* = 1.

5 Ack coalescer
===============

5.1 State and eligibility
-------------------------

Each slice keeps, per context index in flops, a pending flag, a DATA count
(2 bits, saturating at 3) and an age (3 bits, saturating at 7). A
free-running counter in the slice, reset to 0, gives a tick every
2\ :sup:`tick_shift` cycles. The settings are in the COALESCE register of each
slice (threshold, age_limit, tick_shift) and are given in the Kullun-E2E
interface specification, section 7.2.

* A DATA that sets the pending state does so at its S3. It sets pending,
  increments the count and clears the age if pending was clear.
* On each tick the age of each pending node is incremented.
* A node is eligible when it is pending and its count has reached the
  threshold or its age has reached the age limit.

5.2 Scanner and ack read
------------------------

A round-robin scanner over the context indices picks an eligible index that
has no ack read in flight, only while the slice holds a credit on its ack
link, and only in the receive bank that the op of that cycle does not read
(either bank if the op reads no receive bank). The ack read then passes S1 to
S3 beside the op and is forwarded like an op, so it sees every DATA of older
slots. At its S3 it clears the pending flag, count and age of the node and
emits an ack request with the node, the expected sequence and bits 13:0 of
the bitmap. A DATA whose S3 is later sets the pending state again. At line
rate DATA fills at most 42% of the slots, so at least 58% of the cycles leave
both receive banks free and eligible nodes are served. With ``ack_ready`` at
1, no other node of its chain eligible and no op of its slice reading its
receive bank, a node's request is on the ack port within 18 cycles of the
node becoming eligible.

5.3 Ack request rate
--------------------

The op budget of section 7 leaves 0.4 ack requests per DATA for the peer. A
request made by the threshold follows at least *threshold* DATA on its node,
so at the reset threshold of 3 these requests stay at or below 1/3 of a
request per DATA, which is within 0.4.

A request made by the age follows fewer DATA. At the reset settings a tick
comes every 64 cycles and the age limit is 4 ticks, so a node becomes
eligible by age between 193 and 256 cycles after its first unacknowledged
DATA. A node that receives its next two DATA within 192 cycles of the first
reaches the threshold first. The 0.4 bound therefore holds for traffic in
which every node that receives DATA receives at least three within any 192
cycles, and a run that checks the bound must offer such traffic. Traffic that
spreads fewer DATA over many nodes gets up to one request per DATA at the
reset settings. Section 7.2 derives the settings that keep the threshold
deciding at a given fan-out, which also sets how many messages the peer's
ACK ops carry.

6 Credits and links
===================

6.1 Op link
-----------

The parser holds CREDITS = 8 credits and sends an op only while it holds one.
The ingress returns one credit, as a one-cycle pulse on ``op_credit``, in the
cycle after each accepted op, and the initial 8 one per cycle after the
clearing sweep. Ops are never buffered or delayed in the block, so the
credits do not size a buffer. They set the loop that the parser may take.
The ingress uses 1 cycle of it (op in cycle *t*, credit in cycle *t* + 1),
so one op per cycle is sustained while the parser sends again within 7
cycles of a credit pulse and no credit is withheld.

Credits also protect the retirement queue. The ingress keeps R, the number
of queue places reserved, from 0 to 32. R rises by E at the decode of every
ACK op with E extra entries that the ingress passes with status 0 (node in
range, E of 2 or less, after ``init_done``), and falls by N for
``queue_release`` = N. The ingress samples ``queue_release`` and
``queue_drain`` into a register of its own, which only holds places a cycle
longer. P = CREDITS - owed is the number of credits that the parser may hold
or have in flight, where owed counts the credits that the ingress has yet to
return. The ingress returns a credit in a cycle only while all of the
following hold.

* (32 - R) >= 2 x (P + 1), with an op that enters in that cycle counted as 2
  places, because its decode comes one cycle later.
* No configuration op waits.
* ``queue_drain`` is 0.

Every op that the parser can still send, including the one that the returned
credit allows, adds at most 2 entries. The places reserved therefore never
exceed 32, so every entry finds a place in the queue and none is lost. The
rule acts only on credits, so an accepted op is never delayed. With P = 8 a
credit leaves at once while R is 14 or less (32 - 2 x 9), which is the
condition for one op per cycle in section 3.3. With R at 31 or 32 no credit
leaves at all, the parser runs dry, and the empty slots that follow retire
entries.

While a configuration op waits, or while ``queue_drain`` is 1, the ingress
withholds all credits that it would return. At most 8 ops can then arrive,
so an empty slot arrives within 9 slots of the start of withholding. A
waiting configuration op takes the first empty slot, which is then no
longer a retirement slot, and retirements use the empty slots after it. The
withheld credits are returned later one per cycle, within the rule above.
An accepted op is never delayed.

6.2 Ack links
-------------

Ack requests travel from each west slice through its east slice to the
egress, on links with credits. The egress grants 4 credits to each east
slice, and each east slice grants 4 to its west slice. A slice issues an ack
read only while it holds a credit for its own output link. An east slice
forwards the requests of its west slice in its own output stream,
round-robin with its own, and each takes one of its credits. A credit is
returned upstream when a request leaves the receiver's buffer, and each
buffer is 4 deep, as deep as the credits it grants.

The round trip of a credit on the egress link is about 8 cycles: the
egress credit register and the slice's input register (2), the ack read from
S0 to S3 (4), the slice's output register and the egress buffer (2). Four
credits therefore give each chain one request every 2 cycles, and the two
chains together fill the ack port. The demand at line rate is at most one
request per DATA, 0.42 per cycle, so a full link only delays acks, and the
pending flags keep their state meanwhile. No request is dropped.

Each receiver grants its initial credits one per cycle after its own clearing
sweep, the egress after ``init_done``. Credits granted before the sender has
left reset would be lost, because the top leaves reset before the slices.

7 Rate and transport rules
==========================

7.1 Op budget
-------------

At 400 Gb/s, 128-byte packets arrive at 390.6 M/s in each direction. With
one-packet messages this makes 390.6 M SEND and 390.6 M DATA ops per second,
781.3 M in all. The clock of 937.5 M slots per second leaves 20% above that,
156.3 M slots or 0.4 per DATA, for acks and retries.

7.2 Messages per ACK op
-----------------------

An ACK op acknowledges up to three messages of one node. With one-packet
messages at line rate, SEND and DATA take 781.3 M slots/s, and the ACK ops
must fit into the 156.3 M slots/s that remain at A0 (195.3 M at B0). Every
message needs one ACK entry, so the ACK ops must carry on average at least
390.6 / 156.3 = 2.5 messages each at A0 and 2.0 at B0. At three messages an
op they come to 130.2 M ops/s, so SEND, DATA and ACK fill 911.5 M slots, 97%
of the slots at A0 and 93% at B0, and 26.0 M slots/s remain at A0 for
retries. The sustained runs check the line rate by completed messages, which
must reach 416 per 1,000 cycles (390.6 M messages/s at 937.5 MHz).

In general, with *p* packets a message and *m* messages an ACK op, line rate
fits the slots while (1 + 1/*m*) / *p* is at most 1.4 at A0 (1.5 at B0).
Multi-packet messages therefore need no coalescing. At two packets a message
one-entry ACK ops give 1.0, and SEND, DATA and ACK fill 83% of the slots at
A0.

The number of messages in an ACK op is set by the peer's coalescer. The peer
acknowledges the DATA that one of its ack requests covers in one ack packet,
and the parser presents that packet as ACK ops of up to three entries. With
one-packet messages an ack request at the threshold of 3 covers three messages
and gives one three-entry op, while a request made by age covers fewer. At
line rate the block sends a DATA every 2.4 cycles, so with N nodes served
round-robin each peer receives one from it every 2.4 x N cycles, and the third
comes 4.8 x N cycles after the first. The peer's coalescer, which works as
section 5 describes, makes the node eligible by age (age_limit - 1) x
2\ :sup:`tick_shift` + 1 to age_limit x 2\ :sup:`tick_shift` cycles after its
first unacknowledged DATA. The threshold therefore decides every request when

  (age_limit - 1) x 2\ :sup:`tick_shift` + 1 > 4.8 x N

The reset settings (threshold 3, age_limit 4, tick_shift 6, 193 cycles) serve
up to 40 nodes. Age limit 6 with 2\ :sup:`tick_shift` at or above N gives
5 x N + 1 cycles and serves any fan-out with a margin of about 4%. The
following table gives these settings for the peers' COALESCE registers at four
fan-outs at A0. The same settings serve this block's own coalescer when the
traffic is symmetric. A peer on the B0 clock receives a DATA every 2.5 cycles,
so its third comes after 5.0 x N cycles, and age_limit 7 with the same
tick_shift serves it with a margin of 20%.

=======  ===============  ================  =========  =========  ==========  ===============
Nodes    DATA per node    Third DATA        threshold  age_limit  tick_shift  Eligible by age
         every (cycles)   after (cycles)                                      (cycles)
=======  ===============  ================  =========  =========  ==========  ===============
16       38.4             76.8              3          6          4           81 to 96
64       153.6            307.2             3          6          6           321 to 384
256      614.4            1,228.8           3          6          8           1,281 to 1,536
1,024    2,457.6          4,915.2           3          6          10          5,121 to 6,144
=======  ===============  ================  =========  =========  ==========  ===============

At these settings the peer makes one ack request for every three DATA, within
the 0.4 of section 5.3, and the ACK ops carry three messages. The row of
1,024 nodes still gives three messages an op, but the message IDs do not
allow line rate at that fan-out, as follows.

The fan-out is limited by the delay that coalescing adds. The first message
of a group waits up to 4.8 x N cycles for the third, and up to age_limit x
2\ :sup:`tick_shift` cycles when no third comes. While it waits the message
holds its ID in this block's message table and a place in its endpoint's
outstanding limit. At line rate the block starts one-packet messages at 0.417
a cycle, and with N nodes in the same phase of the round robin up to two
messages a node wait for their third. Line rate with one-packet messages
therefore needs

  2 x N + 0.417 x T <= 1,024

where T is the time in cycles from a SEND's slot to the slot of the ACK op
that acknowledges it (fabric, the peer's pipeline, and the report delay of
section 4.6 for a queued entry). At 64 nodes T may reach 2,150 cycles and at
256 nodes 1,229 cycles. At 512 nodes or more no setting serves, because
threshold 3 holds more messages than there are IDs, and a lower threshold
gives fewer than 2.5 messages an op. SENDs are then refused with
SEND_NO_MESSAGE, or SEND_LIMIT where an endpoint's limit is the smaller, and
the message rate falls. The same count, taken over one endpoint's share of
the traffic, sets the limit that the endpoint needs.

7.3 Retransmission and repeated acks
------------------------------------

The transport around the block follows two rules, so that a lost ack packet
cannot leave a message outstanding.

* A packet is retransmitted until its message completes, even when its
  sequence is below ``acked_seq``.
* The ack for a duplicate DATA names its message again, with the current
  total of that message.

A duplicate DATA therefore sets the pending-ack state like an in-order one,
so that the peer is told the current state again.

8 Floorplan
===========

8.1 Outlines
------------

The top outline is about 2:1 and follows the data flow west to east.
``u_msg`` spans the height of the slice array next to the west strip. The
slices form a 2x2 array east of it, the north chain above the south chain.
The following table gives the outlines.

=================  ======================  ==========================
Block              Width x height (um)     Utilization at estimate
=================  ======================  ==========================
kullun_e2e die     335 x 164               channels and strips only
msg_unit           85 x 150                52%
node_slice         100 x 69                54%
=================  ======================  ==========================

Utilization is cell area plus macro area over the core. The sizes assume
0.14 um\ :sup:`2` a cell after scan insertion (ASAP7 blocks without scan
measure 0.12 to 0.13) and five hold buffers (HB1xp67, 0.058 um\ :sup:`2`) on
each of the 80 address, enable and data inputs of each SRAM. The write mask
is constant wherever a unit writes whole words. The derivation is given in
the following table.

=========================  ==================  ==================
Item (um\ :sup:`2`)        node_slice          msg_unit
=========================  ==================  ==================
cells at 0.14              18,000 -> 2,520     21,000 -> 2,940
hold buffers               1,600 -> 93         4,800 -> 280
SRAMs at 280.9             4 -> 1,124          12 -> 3,371
total                      3,737               6,591
outline                    6,900               12,750
utilization                54.2%               51.7%
=========================  ==================  ==================

If the endpoint table uses its write mask for the masked configuration write,
its 256 mask inputs add 75 um\ :sup:`2` and bring ``msg_unit`` to 52.3%. The
outlines are corrected from the trial synthesis (section 14) and then frozen
with the netlist.

8.2 Top arrangement
-------------------

Every channel and strip that holds top cells is 12 um wide, and 1 um is kept
clear inside each die edge. The widths add up as follows.

* West to east: 1 + 12 (west strip, ingress) + 85 (``u_msg``) + 12 + 100
  (west slices) + 12 + 100 (east slices) + 12 (east strip, egress) + 1 =
  335 um.
* South to north: 1 + 69 (south row) + 12 (middle channel) + 69 (north row)
  + 12 (north strip, ring and clock entry) + 1 = 164 um. ``u_msg`` spans
  the 150 um of the two rows and the middle channel.

The spine stages and repeaters sit in the channels. The partitions take
40,350 um\ :sup:`2` of the 54,940 um\ :sup:`2` die, which leaves
14,590 um\ :sup:`2` for the top's 13,000 cells (1,820 um\ :sup:`2`, 12.5%).
The south row is mirrored about the x axis, so both rows bring their clock,
reset, ``cfg_`` and scan pins to the middle channel. The south edge abuts
the DMA block and carries no pins.

8.3 Pins
--------

A slice needs 418 signal pins on each of its west and east edges (op 203,
result 130, verdict 35, ack 50). On a 69 um edge that is one pin per 0.165
um, which every third M4 track (0.144 um) can carry. ``u_msg`` needs 144 pins
on its west edge and 273 on its east edge, on 150 um. The die needs 130 pins
on the west edge, 179 on the east edge and 88 on the north edge. These are
the plan's counts. With the retirement queue ``u_msg`` was built with 147
west and 369 east pins, and the pin list as built is given in the
Kullun-E2E integration notes, section 4.

8.4 Macros
----------

SRAM pins face the logic that uses them, and no SRAM pin faces another SRAM's
body. SRAMs are placed in back-to-back pairs (one mirrored), so that both pin
edges of a pair face logic. In a slice the two pairs sit in one row along the
outer edge (north in the north row), 33.6 um high, which leaves the inner
35 um of the height free of macros for the feedthrough buses and the context
logic. In ``u_msg`` three pairs sit along each of the north and south edges,
which leaves a band of about 83 um for the logic and the west-to-east path.
The SRAMs obstruct M1 to M4 only, so M5 and M6 may cross them.

8.5 Layers
----------

The partitions route signals and supplies on M1 to M6 and bring their supply
pins out on M6. The top routes signals up to M7. M8 and M9 carry only the
supply mesh.

8.6 Outlines as laid out
------------------------

The outlines were corrected from the trial netlists (section 14) and the
first placements, and are those of the routed levels at RTL freeze. The
slice height is set by ``msg_unit``, which spans both slice rows: 150.12 um
less a 9.72 um middle channel leaves 70.2 um a row, and the slice grows in
width to hold its netlist at 54%. ``msg_unit`` keeps that height and takes
the width that holds its routed cells and register files at 52%. The
following table gives the outlines and the core areas that the whole
sign-off runs measured (rows of the core snap to the site grid).

============  =====================  ======================  ===============
Level         Die (um)               Core (um)               Core (um2)
============  =====================  ======================  ===============
kullun_e2e    363.42 x 164.232       361.26 x 162.0          58,524
msg_unit      94.92 x 150.12         92.72 x 147.96          13,719
node_slice    111.24 x 70.2          109.08 x 68.04          7,422
============  =====================  ======================  ===============

The retirement queue (section 4.5) added about 6,100 cells and 2,700 flops
to ``msg_unit``, against the 4,500 cells that the plan allowed for it. At
the earlier width of 85.02 um the routed unit read 58.2%, and at 94.92 um
it reads 52.1%. The die is 28.4 um wider than the first outline, because
the slices grew from 100 to 111.24 um and ``msg_unit`` from 85 to 94.92 um.
Both die areas exceed the goals set for them (12,800 um\ :sup:`2` for
``msg_unit`` and 58,100 um\ :sup:`2` for the top), which assumed the
queue's estimate. The channel east of ``u_msg`` is 11.98 um wide (run
measures-3 of the Project measures), as its
trial global route overflowed at 10 um, and the middle channel is 9.72 um.

9 Power
=======

9.1 Estimate
------------

The block is estimated at 170 to 190 mW at A0, of which the 28 SRAMs at
4 mW each are 112 mW. The logic part, 58 to 78 mW, scales with the clock, so
B0 reaches about 194 mW. Over the 0.0549 mm\ :sup:`2` die that is up to
3.5 W/mm\ :sup:`2`. ``u_msg`` carries 48 mW of SRAMs and about 16 mW of logic
on 0.01275 mm\ :sup:`2`, about 5 W/mm\ :sup:`2`, the densest area. The grid
is sized for B0's power, because it is frozen with A0.

9.2 IR-drop split
-----------------

The static IR-drop limit of 3% per rail is shared between the levels, because
a cell in a partition sees the drop of the top's grid at the partition's
supply pins plus the drop inside the partition. The top's grid gets 2.5% and
each partition 0.5%, after the partitions measured 0.27% (node_slice) and
0.53% (msg_unit) on their first grids. At the 0.63 V of the slow corner these
are 15.8 mV and 3.2 mV. Each register file counts with its own Liberty power
at the workload (about 5.2 mW), above the 4 mW of the estimate.

9.3 Bump pitch
--------------

The drop of a mesh fed at points grows with the power and with the square of
the distance between feed points. Scaled from the kit's measured case, the
plan review found 3 to 6% at a 50 um bump pitch for this power, against the
top's share, then 2.2%. The pitch that meets 2.2% at B0 is

  p = 50 um x sqrt(2.2% / (d50 x 194/190))

where d50 is the drop at 50 um. For d50 between 6% and 4.5% this gives 30 to
35 um. A pitch of 32 um per rail is used, which meets that share up to
d50 = 5.2%. The feed points are on the M9 straps under each pad, and the
top's IR check decides whether the pitch holds. On the final die the pitch
gives 55 VDD and 60 VSS bump sites, 4.51 and 4.14 mA each at B0, and the
top's grid read 1.41% at A0 against its share of 2.5% (run signoff-top-5,
Kullun-E2E integration notes, section 5).

10 Clocks and timing budgets
============================

10.1 Clocks
-----------

The two clocks are asynchronous. The only crossings are the ring bridge and
the two reset synchronizers, all in the top. The following table gives the
clocks by mode.

==========  =====================================  ===========  ====================
Clock       Functional                             Shift        Domain
==========  =====================================  ===========  ====================
clk         937.5 MHz, 1.0667 ns (A0)              100 MHz      core, all partitions
            976.6 MHz, 1.0239 ns (B0)
ring_clk    50 MHz, 20 ns                          100 MHz      register ring, top
==========  =====================================  ===========  ====================

The sign-off limits carry the A0 period as 1.0666 ns, slightly tighter than
1/937.5 MHz. The core clock enters at the middle of the north edge. The
top's tree drives each partition's ``clk`` pin and the top's own registers,
and registers in all levels see the same latency within 30 ps at SS,
measured flat.

10.2 Port budgets
-----------------

Setup is signed off at SS with 5% OCV and 30 ps of uncertainty, and hold at
SS and FF with 8 ps. Budgets are fractions of the period, so B0 keeps them
unchanged. Every input may change at 0% of the period, which is its hold
budget. The following table gives the top's external budgets and the time
left inside the block.

===========================  =========  ================  ================
Ports                        External   Inside at A0      Inside at B0
===========================  =========  ================  ================
op_valid, op_data (in)       40%        640 ps            614 ps
op_credit (out)              40%        640 ps            614 ps
res_valid, res_data (out)    45%        587 ps            563 ps
ack_valid, ack_data (out)    45%        587 ps            563 ps
ack_ready (in)               45%        587 ps            563 ps
ring ports (ring_clk)        50%        10 ns             10 ns
test ports (shift)           50%        5 ns              5 ns
===========================  =========  ================  ================

10.3 Partition port budgets
---------------------------

Every partition input and output is registered inside the partition, so a
path between two partitions runs from a register in one, through its output
pin, a top channel and the other's input pin, to a register. Inside a
partition such a path holds only a clock-to-output delay and a route to or
from its edge. The top's part is one hop of at most about 110 um through a
channel. Each of the three parts is therefore given about a third of the
period (356 ps at A0, 341 ps at B0). Each partition is constrained with
external delays of 65% of the period on its functional ports (35% for the
register and its wire on each side, 30% for the channel), which is 693.3 ps
at A0, and 50% on its test ports. Flat timing across the levels decides the
final split.

10.4 Room for B0
----------------

B0's period is 42.7 ps shorter than A0's. The flow repairs A0 to a setup slack
of 0 and a hold slack of 10 ps, both with the constraints' uncertainties, so
the B0 ECO must find up to 42.7 ps by resizing and by swapping to SLVT, within
3% of each level's instances. The routed A0 levels reached setup slacks at SS
of 27.1 ps (node_slice), 110.0 ps (``msg_unit``) and 111.0 ps (top) in the
functional constraints and hold slacks at FF of 10.5, 7.8 and 10.4 ps (final
reports of route-slice-12, route-msg-13 and route-top-15). SLVT cells are at
most 32% of every level's cells. The routed A0 levels use 0.9% (node_slice),
0.1% (``msg_unit``) and 1.5% (top) (run measures-3 of the Project measures),
which leaves most of the cells free to swap.

Timed flat at the B0 period, the routed A0 levels give a setup slack of
-7.5 ps at SS in the functional mode (``make flat-timing-b0`` on
route-slice-12, route-msg-13 and route-top-15). The worst path runs inside
each slice, from the forward select of S2 into the context register of S3.
Timed alone at the B0 period, ``msg_unit`` and the top meet setup in the
functional mode, so only the slice needs changes.

11 Resets
=========

11.1 Structure
--------------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low, asserted
asynchronously and released through a two-stage synchronizer in their own
domain. Both stages of a reset synchronizer are reset asynchronously. The top
ANDs ``op_credit``, ``res_valid`` and ``ack_valid`` with ``rst_n`` and
``ring_out_valid`` with ``ring_rst_n`` (each ORed with ``test_mode``), so each
is 0 from the assertion of its reset and at power-up while the reset is low.
The registers behind them clear at the first edge and are held by the
synchronized reset until release. The core reset then reaches each partition through 2
pipeline stages in the top, as a synchronous reset, and each partition
pipelines it through 2 more stages. After the core reset is released, each
partition clears its SRAMs in one 128-cycle sweep (all banks in parallel) and
raises ``init_done``, and the top registers the AND of them. ``test_mode``
holds both synchronized resets inactive.

A core reset empties the retirement queue and drops the entries that
``u_msg`` carries from check to commit, clears the drain count and
``queue_drain``, and sets the ingress's reserved count R to 0. The queued
entries give no report. The sweep frees every message, so no message is left
waiting for one of them.

What each reset alone does at the ports and registers is given in the
Kullun-E2E interface specification, section 8.4.

11.2 Minimum lengths
--------------------

Each minimum is counted in cycles of its own clock, with both clocks
running. The core reset must reach all partitions, and their ``init_done``
outputs must be seen low by the top, before the top's own logic leaves
reset. Otherwise the top could read a stale ``init_done`` and return credits
or serve accesses while a partition is still about to clear. The chain,
counted in ``clk`` edges, is the following.

* 1 edge for an assertion that falls just after an edge
* 2 edges through the top's pipeline stages
* 2 edges through the partition's pipeline stages
* 1 edge in which the partition clears its registers, ``init_done`` included
* 1 edge for the top's ``init_done`` register

This is 7 edges. The top leaves reset 2 edges after ``rst_n`` rises, so
``rst_n`` must be low for at least 5 cycles. The core side of the ring bridge
needs 2 cycles in parallel to pass the current level of the ring's request
through its synchronizer. The minimum is set at 8 ``clk`` cycles, which keeps
room for one more distribution stage at each level and one for the parser's
own synchronizer.

The ring reset must clear the ring station and the ring side of the bridge,
and the ring side must then see the core's current acknowledge before it acts
on it. In ``ring_clk`` edges that is 1 edge for an assertion that falls just
after an edge, 1 edge in which the ring logic clears, and 2 edges for the
acknowledge synchronizer to pass the core's level. The minimum is set at
4 ``ring_clk`` cycles. The ring side's acknowledge synchronizer has no reset,
because a reset value would show a false low.

12 Modes and scan
=================

The block has two modes, given in the following table. Both clocks run at
10 ns in shift.

=====  ========  ===========
Mode   scan_en   test_mode
=====  ========  ===========
func   0         0
shift  1         1
=====  ========  ===========

Every flop is a scan flop except the synchronizers. The first stage of each
data synchronizer stays off the chains. Both stages of each reset
synchronizer are reset asynchronously, and the library has no scan flop with
an asynchronous reset, so both stay off the chains as well. Each partition
has 4 chains. The top joins the partitions' chains and its own flops into 8
chains. The ``ring_clk`` flops form a chain of their own (chain 7), so no
chain changes clock, and chains 0 to 6 carry the core flops. The
partitions' chains enter them whole. The plan asks for chains of near-equal
length, and the built chains differ by 731 flops, against the 34 flops (1% of
the longest) that the project's floorplan check allows (section 15 gives the
lengths). Register banks with a common enable are behind the ``clock_gate``
wrapper, whose test enable is driven in shift.

13 Sizing
=========

The sizing parameter is the number of destinations per slice,
``DESTINATIONS``, planned at 256. With four 128x64 SRAMs and a 128-bit
context a slice holds at most 256 contexts, so of the accepted range of 192 to
384 only 192 to 256 can be used. The parameter sets the coalescer's flops and
the scanner, the part of the slice that scales, at roughly 15 to 25 cells a
destination, so the range moves a slice by about 1,300 cells. It is set once
from the first synthesis to come nearest 18,000 cells a slice and is a module
default that the top does not override. If the slice is still off its
estimate, the planned size is corrected, and the function is neither padded
nor cut. The op rate does not depend on it.

14 Trial synthesis
==================

The following table sets the estimates beside the cell counts of the
synthesis at ``DESTINATIONS`` = 256 (``make synth``, timed at the B0 clock,
before scan) and of the routed levels at RTL freeze (section 16). The first
figures are those of the RTL of section 16 before the retirement queue
(runs place-slice-6, place-msg-4 and place-top-8 of the run table), the
second those of the frozen RTL (the whole sign-off's synthesis count, and
runs route-slice-12, route-msg-13 and route-top-15).

============  ===========  ===================  ==============  ===================  ==========
Level         Estimate     Synthesized          Flops           Placed, routed       Difference
============  ===========  ===================  ==============  ===================  ==========
node_slice    18,000       17,241 / 17,633      3,520 / 3,490   18,938 / 20,323      +13%
msg_unit      21,000       12,832 / 18,725      3,417 / 6,108   14,264 / 21,928      +4%
kullun_e2e    13,000 own   4,710 / 5,156        1,910 / 2,020   8,058 / 9,203        -29%
============  ===========  ===================  ==============  ===================  ==========

The difference compares the routed count of the frozen RTL with the
estimate. The slice at 256 destinations came within 5% of its estimate
before routing, so ``DESTINATIONS`` stays at 256, the top of the usable
range. A slice at 192 destinations synthesized to 14,693 cells and would
have moved further from the estimate. The routed slice carries about 900
hold buffers on its register-file inputs and the repeaters of its
feedthrough buses.

Before the queue, ``msg_unit`` was a third below its estimate, because its
endpoint and message state lies in the twelve SRAMs and the logic around
them needs fewer cells than planned. The queue's 32 entries of carried
state are flops, so the unit gained about 2,700 flops and 6,100 cells, and
the routed unit comes within 4% of its estimate. The top's own logic is
nearly a third below its estimate, because each spine stage is a single
register bank and the ring, bridge and counters are small, and about 1,560
of its routed cells are hold buffers. The block as routed holds 112,423 cells
(4 x 20,323 + 21,928 + 9,203) against the 106,000 of the plan. No function
was added or removed to move these counts, and the floorplan is sized from
the measured areas.

15 Known limitations
====================

The following weaknesses are known and are not removed by this design.

* Line rate with one-packet messages needs ACK ops of at least 2.5 messages
  on average at A0 (2.0 at B0), which the peer's coalescer gives only with
  settings matched to its fan-out (section 7.2).
* Coalescing holds each message's ID while it waits, so line rate with
  one-packet messages needs 2 x N + 0.417 x T <= 1,024 for N nodes and a
  round trip of T cycles, and cannot be held at 512 nodes or more
  (section 7.2).
* The report of a queued entry follows its ACK op by 31 to 1,253 cycles.
  The bound is 62 cycles for streams without a head wait that offer a
  retirement slot in every slot, and the larger values need streams that
  keep retirement slots up to 32 apart or repeat a queued message in entry 0
  (section 4.6).
* A stream that names more messages than it has slots is throttled by
  credits, so three-entry ACK ops alone run at one op every three cycles
  (section 3.3).
* The coalescer keeps to 0.4 requests per DATA only while each receiving
  node gets at least three DATA within its age window, 192 cycles at the
  reset settings (section 5.3).
* The read data of a ring access whose handshake overlaps a core reset is
  not defined (Kullun-E2E interface specification, section 8.3).
* The bump pitch meets the top's IR share only if the scaled reference drop
  is at most 5.2% at 50 um (section 9.3).
* The top's core chains are 3,123 flops long (chains 0 to 4), 2,759 and
  3,490, so the shift takes 3,490 cycles. The partitions' chains enter the
  top's chains whole, and the stitching of the frozen netlist leaves four
  slice chains on chain 6. With whole partition chains the longest could be
  about 3,272 flops (section 12).

16 RTL freeze
=============

The RTL was first frozen at commit fe6bbc6. That freeze was lifted for the
second review's case 3 (Kullun-E2E design review, section 2), which ACK ops
of up to three messages address, and the RTL was frozen again at commit
51fa7d2.

Three faults found at the ports then changed it: the port valids and credit
stayed 1 until the first edge after their reset's assertion, an ACK entry far
behind first_seq could complete its message, and the ring station's response
could meet the frames of busy requests without an idle word between them.
The RTL is frozen at commit f1bd3f7, the last commit that changes ``rtl/``.
On that RTL all 12 testbench runs pass, every level is routed
(route-slice-12, route-msg-13, route-top-15), and the whole sign-off runs
recorded in ``runs/`` were made. From this freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

17 Netlist freeze
=================

The A0 netlist is frozen with the RTL of commit f1bd3f7 and the layout
scripts of commit e478db5: logic function, outline, pins, macros, power grid
and clock tree. ``make layout`` from commit e478db5 rebuilds the routed A0
databases of route-slice-12, route-msg-13 and route-top-15 of the run table,
and ``make freeze-a0-LEVEL`` copies them as the start of revision B0. The
outlines, pins, macros and power grid are those of the earlier freeze at
commit 50b8fe1. Two goals are not met and stand open: the die areas of
``msg_unit`` and of the top (section 8.6). The top's core scan chains differ
by 731 flops against the project's bar of 34 (section 15), and this miss
stands open with the netlist.

Revision B0 is made from the frozen databases by the timing ECO alone
(section 10.4). It changes 62 instances of each slice (0.31%) by size and
threshold flavour, none of ``msg_unit`` and 12 of the top (0.13%) by size.
