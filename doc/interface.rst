..
   ============================================================================
   interface.rst : Kullun-E2E interface specification
   ============================================================================

==================================
Kullun-E2E interface specification
==================================

1 Ports
=======

``kullun_e2e`` takes ops on its west edge, gives results and ack requests on
its east edge, and has its clocks, resets, register ring and test ports on
its north edge. The south edge abuts the DMA block and has no pins. The
following table lists every port. A budget is the share of the period that
is left to the logic outside the block.

=====  ================  ===  =====  ==========  ======================================
Edge   Port              Dir  Width  Clock       Budget
=====  ================  ===  =====  ==========  ======================================
west   op_valid          in   1      clk         arrives at 40%
west   op_data           in   128    clk         arrives at 40%
west   op_credit         out  1      clk         leaves 40% to the parser
east   res_valid         out  1      clk         leaves 45% to the packet builder
east   res_data          out  128    clk         leaves 45% to the packet builder
east   ack_valid         out  1      clk         leaves 45% to the packet builder
east   ack_data          out  48     clk         leaves 45% to the packet builder
east   ack_ready         in   1      clk         arrives at 45%
north  clk               in   1      (clock)     core clock
north  rst_n             in   1      async       core reset, active low, 50%
north  ring_clk          in   1      (clock)     register ring clock
north  ring_rst_n        in   1      async       ring reset, active low, 50%
north  ring_in_valid     in   1      ring_clk    50%
north  ring_in_data      in   32     ring_clk    50%
north  ring_out_valid    out  1      ring_clk    50%
north  ring_out_data     out  32     ring_clk    50%
north  scan_en           in   1      static      50% of the shift period
north  test_mode         in   1      static      50% of the shift period
north  scan_in           in   8      shift       50% of the shift period
north  scan_out          out  8      shift       50% of the shift period
=====  ================  ===  =====  ==========  ======================================

Every input may change at 0% of its period. Scan chain 7 is clocked by
``ring_clk`` and chains 0 to 6 by ``clk``. In the func mode ``scan_en`` and
``test_mode`` are 0.

2 Op link
=========

2.1 Op format
-------------

An op is present on ``op_data`` in a cycle in which ``op_valid`` is 1 at the
clock edge that ends the cycle. The fields of SEND and DATA are given in the
following table.

=========  ===================  ====================
Bits       SEND (type 0)        DATA (type 1)
=========  ===================  ====================
127:126    type = 0             type = 1
125:116    node (destination)   node (source)
115:107    endpoint             endpoint (local)
106:101    ignored              vni
100:93     pkt_count (1..255)   pkt_index
92:83      ignored              msg_id (sender's)
82:59      ignored              seq
58:31      reserved             reserved
30:0       tag                  tag
=========  ===================  ====================

An ACK (type 2) acknowledges up to three messages of one peer, each with its
message ID and running total, under one cumulative sequence. Its fields are
given in the following table.

=========  ==============================================
Bits       ACK (type 2)
=========  ==============================================
127:126    type = 2
125:116    node (peer)
115:114    extra entries E (0, 1 or 2, and 3 is BAD_OP)
113:104    msg_id of entry 1
103:101    reserved
100:93     total of entry 0
92:83      msg_id of entry 0 (own)
82:59      cum_seq S
58:51      total of entry 1
50:41      msg_id of entry 2
40:33      total of entry 2
32:31      reserved
30:0       tag
=========  ==============================================

Entry 1 is present when E is 1 or 2, and entry 2 when E is 2. The fields of
an absent entry are ignored. An ACK with E = 0 names one message, as entry 0.
``cum_seq`` is the peer's expected receive sequence, so every sequence below
it was received. The total of an entry is the peer's running count of that
message's packets received in order. Every entry belongs to the op's node and
is judged with the op's S. Reserved and ignored bits have no effect. Type 3
is a bad op.

2.2 Parser contract
-------------------

The parser and the ingress keep to the following rules.

* One pulse on ``op_credit`` (1 for one cycle) is one credit. The parser
  sends an op only while it holds a credit, and so never has more than
  CREDITS = 8 ops or credits in flight.
* The parser holds no credit while ``rst_n`` is low and after reset, and sends
  nothing until credits arrive.
* After the clearing sweep the ingress returns 8 credits, one per cycle.
  Afterwards it returns one credit in the cycle after each accepted op,
  except while it withholds credits for a configuration op, for the places
  of the retirement queue, or for a drain of the queue (Kullun-E2E block
  specification, section 6.1). The withheld credits are returned later, one
  per cycle.
* An op that arrives while the core is in reset is discarded. An op that
  arrives after the reset and before ``init_done`` is discarded and counted in
  OPS_DROPPED. Neither gives a result.
* An ack packet that covers several messages is presented as ACK ops of up
  to three entries each, in sequence order. Every op of one packet carries
  the packet's cumulative sequence.

Every accepted op gives exactly one result. A slot without an op can also
give a report-only result (section 3.1).

3 Results
=========

3.1 Result format
-----------------

An op accepted in cycle *t* gives ``res_valid`` = 1 and its result on
``res_data`` in cycle *t* + 16. An empty slot of cycle *t* in which a queued
entry retires gives a report-only result in cycle *t* + 16 (section 4.4).
``res_valid`` is 0 in every other cycle, including the slots of
configuration ops. The packet builder takes every result (there is no
ready). The fields are given in the following table.

========  ===========================================================================
Bits      Field
========  ===========================================================================
127:126   type (echo)
125:116   node (echo)
115:112   status (section 3.2)
111:102   msg_id: SEND_OK the allocated ID, other SEND 0, DATA echo, ACK entry 0's
          msg_id (echo)
101:94    count: SEND pkt_count echo, DATA pkt_index echo, ACK as in section 4.3
93:70     seq: SEND_OK the first sequence assigned, other SEND 0, DATA seq echo,
          ACK as in section 4.3
69:61     endpoint: SEND and DATA echo, ACK as in section 4.3
60:59     report status (section 3.3)
58:49     report msg_id
48:40     report endpoint
39:32     report total
31        report_only: 1 when the result answers no op
30:0      tag (echo)
========  ===========================================================================

A type 3 op gives type 3, the node, its status and the tag, with the fields
from 111 to 61 at 0. Its report fields carry a retirement like those of any
op that the ingress refuses.

A report-only result has type 3, node 0, status 0, the fields from 111 to 61
at 0, the report fields set, report_only = 1 and tag 0. Status 0 with type 3
is given by no op. A report-only result is not counted in OPS_ACCEPTED or
RESULTS_REFUSED. Every other result has report_only = 0.

3.2 Status codes
----------------

The status codes are given in the following table. The RESULTS_REFUSED
counter counts the codes marked in its column.

====  ==================  ===========================================================  =======
Code  Name                Meaning                                                      Refused
====  ==================  ===========================================================  =======
0     SEND_OK             message allocated, sequence numbers assigned
1     SEND_NO_ENDPOINT    endpoint entry disabled                                      yes
2     SEND_NO_VNI         admission of the endpoint's VNI for sending is 0             yes
3     SEND_LIMIT          outstanding-message limit reached                            yes
4     SEND_NO_MESSAGE     no free message ID                                           yes
5     SEND_WINDOW         send window full                                             yes
6     DATA_IN_ORDER       sequence is the expected one
7     DATA_OUT_OF_ORDER   1 to 32 beyond the expected sequence, not yet seen
8     DATA_DUPLICATE      behind the expected sequence, or already seen
9     DATA_BEYOND         more than 32 beyond the expected sequence                    yes
10    ACK_OK              ACK accepted, entry 0 did not complete its message
11    ACK_COMPLETE        ACK accepted, entry 0 completed its message
12    ACK_INVALID         cumulative sequence beyond send_seq, no change               yes
13    NODE_RANGE          node at or above 4 x DESTINATIONS                            yes
14    BAD_OP              type 3, SEND with pkt_count 0, or ACK with E = 3             yes
15    DATA_NO_VNI         admission of the op's VNI for data is 0                      yes
====  ==================  ===========================================================  =======

3.3 Reports
-----------

A report gives the outcome of one ACK entry. The report statuses are given
in the following table.

====  ===============  ========================================  ===================  ================
Code  Name             Meaning                                   Report endpoint      Report total
====  ===============  ========================================  ===================  ================
0     none             no report, every report field 0           0                    0
1     REPORT_OK        message live and of the op's node, total  message's endpoint   new total
                       rule applied (the new total may equal
                       the old one), message not complete
2     REPORT_COMPLETE  as REPORT_OK, and the new total reached   message's endpoint   new total
                       the packet count, so the message was
                       freed and its endpoint count lowered
3     REPORT_STALE     message free or of another node, nothing  0                    the entry's total
                       changed                                                        (echo)
====  ===============  ========================================  ===================  ================

The report msg_id is the entry's message ID. Where a report appears is given
in the following table.

===============================================  ================================================
Result                                           Report fields
===============================================  ================================================
ACK accepted (ACK_OK, ACK_COMPLETE)              entry 0 (status 1, 2 or 3)
ACK_INVALID                                      none
DATA with ingress status 0                       the retirement of its slot, if any
op refused by the ingress (NODE_RANGE, BAD_OP),  the retirement of its slot, if any
ACKs included
report-only result                               the retirement of its slot
SEND with ingress status 0                       none
===============================================  ================================================

Entries 1 and 2 of an accepted ACK are each reported once, in the result of
the slot that retires them, at least 31 cycles after the ACK op entered
(section 4.4). The entries of an ACK that is refused give no report.

4 Op outcomes
=============

The outcome of every op equals that of a sequential model that applies the ops
one at a time in slot order, except in four points. The SEND_LIMIT check
follows the check-to-commit window of the Kullun-E2E block specification,
section 4.3. A new message can be acknowledged only from 14 slots after its
SEND (section 4.3 below). SEND_NO_MESSAGE may be given slightly before the
last ID is taken (section 4.1). Entries 1 and 2 of an ACK are applied in the
slot that retires them, not in the op's slot (section 4.4). Sequence numbers
are 24 bits and compared in serial arithmetic, where *a* is beyond *b* when
(*a* - *b*) mod 2\ :sup:`24` lies in [1, 2\ :sup:`23`).

4.1 SEND
--------

A SEND on node *n*, endpoint *e*, with count *c* is checked in this order.

1. Endpoint *e* disabled gives SEND_NO_ENDPOINT. Admission of the VNI of *e*
   for sending at 0 gives SEND_NO_VNI.
2. The limit rule gives SEND_LIMIT. No free message ID gives SEND_NO_MESSAGE.
3. With outstanding = (send_seq - acked_seq) mod 2\ :sup:`24`, outstanding +
   *c* above the window gives SEND_WINDOW.
4. Otherwise the SEND is accepted. first_seq = send_seq, send_seq advances by
   *c*, and the message {endpoint *e*, node *n*, *c* packets, total 0,
   first_seq} is allocated with a free ID. The count of *e* rises by 1. The
   result is SEND_OK with the ID and first_seq.

Any free ID may be allocated. SEND_NO_MESSAGE is given only when fewer than 8
IDs are free or in the free-ID prefetch, so it can come before the last ID is
taken. When no SEND, no ACK that completes a message and no retirement that
completes one has been in the 16 slots before a SEND, that SEND is refused
with SEND_NO_MESSAGE only when all 1,024 IDs are held. Elsewhere, a reference
model that counts at least 992 IDs (1,024 - 8 - 11 - 13) held or reserved
accepts either SEND_NO_MESSAGE or its own outcome and follows the design.
Below 992 the outcome is exact.

4.2 DATA
--------

A DATA with admission of its VNI for data at 0 gives DATA_NO_VNI. Otherwise,
with the node's expected sequence E, bitmap B and d = (seq - E) mod
2\ :sup:`24`, it is classified as follows. Bit *i* of B stands for sequence
E + 1 + *i*.

* d = 0 gives DATA_IN_ORDER. With *t* the number of trailing ones of B, E
  advances by 1 + *t* and B shifts right by 1 + *t*, with zeros entering.
* 1 <= d <= 32 gives DATA_DUPLICATE if bit d - 1 of B is set, else
  DATA_OUT_OF_ORDER and the bit is set.
* d >= 2\ :sup:`23` (behind E) gives DATA_DUPLICATE.
* 33 <= d < 2\ :sup:`23` gives DATA_BEYOND and changes nothing.

Every DATA except DATA_BEYOND and the refusals sets the node's pending-ack
state, duplicates included (Kullun-E2E block specification, section 7.3).

4.3 ACK
-------

An ACK on node *n* with cumulative sequence S and entries (*m*\ :sub:`i`,
T\ :sub:`i`) is judged as follows.

1. NODE_RANGE and BAD_OP (E = 3) are given by the ingress first. The op is
   then refused as a whole with ACK_INVALID only if S is beyond send_seq. A
   refused op changes nothing, and its entries 1 and 2 are discarded without
   a report.
2. Otherwise acked_seq takes the later of acked_seq and S, whatever the
   entries find.
3. Entry 0 is judged in the op's own slot. It is stale if *m*\ :sub:`0` is
   free, belongs to another node, or was completed by an older op or
   retirement. A stale entry changes nothing.
4. Otherwise T\ :sub:`0` is applied only if S is not behind first_seq and
   reaches first_seq + T\ :sub:`0`, that is if (S - first_seq) mod
   2\ :sup:`24` lies in [T\ :sub:`0`, 2\ :sup:`23`). The new total is the
   larger of the message's total and T\ :sub:`0` if T\ :sub:`0` is applied,
   and the message's total otherwise.
5. If the new total reaches the message's packet count, the result is
   ACK_COMPLETE, the message is freed and the count of its endpoint falls by
   one. Otherwise the result is ACK_OK and the new total is stored. A stale
   entry 0 gives ACK_OK.
6. Entries 1 and 2 are judged later, at their retirement (section 4.4).

A message completes once, and any later entry for it finds it free. A message
can be acknowledged from 14 slots after its SEND. An ACK that enters earlier
finds the ID as it was before the SEND (free, or its previous owner) and is
judged against that.

The fields of an ACK's own result are given in the following table.

==========  =========================  =======================  ===========================
Field       accepted, entry 0 applied  accepted, entry 0 stale  refused (ACK_INVALID,
                                                                NODE_RANGE, BAD_OP)
==========  =========================  =======================  ===========================
status      ACK_OK or ACK_COMPLETE     ACK_OK                   the refusal
msg_id      echo                       echo                     echo
count       new total                  echo of T\ :sub:`0`      echo of T\ :sub:`0`
seq         acked_seq after the op     acked_seq after the op   echo of S
endpoint    the message's endpoint     0                        0
report      entry 0, REPORT_OK or      entry 0, REPORT_STALE    none for ACK_INVALID, the
            REPORT_COMPLETE                                     retirement of the slot for
                                                                NODE_RANGE and BAD_OP
==========  =========================  =======================  ===========================

An ACK refused by the ingress is in a retirement slot, so its report fields
carry the retirement of its slot, if an entry retires there, and never its
own entries.

4.4 Queued entries
------------------

Entries 1 and 2 of an accepted ACK wait in the retirement queue and are
judged one at a time, in queue order, in later slots that hold no op, a DATA,
or an op that the ingress refused (Kullun-E2E block specification, section
4.5). The first slot that can retire an entry of the ACK of slot *k* is slot
k+15. The reference model places every retirement exactly from the slot
stream by the rules of that section: the queue contents, eligibility from
k+15, the retirement slot classes, the head wait on entry 0 of ACKs in the 13
slots before, and one retirement per slot.

A retirement in slot *j* judges its entry against the message table as the
commits of slots j-14 and older left it, with the retirements of slots j-13
to j-1 applied. By the head wait no ACK entry 0 on that message lies in
those slots. A SEND in slots j-13 to j-1 is not seen, so a new message is
visible to a retirement from 14 slots after its SEND, as to an ACK. The entry
is then judged by the rules of entry 0 with the S of its own op.

* A message that is free or belongs to another node gives REPORT_STALE,
  and nothing changes.
* Otherwise the total rule of section 4.3 is applied. The entry gives
  REPORT_COMPLETE when the new total reaches the packet count, with the
  message freed and the count of its endpoint and MESSAGES_IN_USE lowered by
  one, and REPORT_OK with the new total stored otherwise.
* A retirement never changes a node context. Its op's S was applied to
  acked_seq in the op's own slot.

The retirement commits in its own slot, so the limit rule and the
SEND_NO_MESSAGE rule of section 4.1 count a completion by a retirement at
its slot, like an ACK_COMPLETE. Its report is in the result of its slot
(section 3.3).

A late entry can name an ID that a completion has freed and a SEND in a
later slot than its ACK op has allocated again before the entry retires. The
entry is then judged against the new message. Its S was not beyond the
send_seq of its node when its op was accepted, and the new message's
first_seq is that send_seq or beyond it, so (S - first_seq) mod 2\ :sup:`24`
is 0 or at least 2\ :sup:`23` and a total of 1 or more is not applied.
The entry gives REPORT_OK without a change, or REPORT_STALE when the new
message belongs to another node, and cannot complete the new message. When
the SEND is older than the ACK op, the first-sequence rule protects the new
message as for entry 0 (section 8.1).

4.5 Refusal precedence
----------------------

A refusal changes nothing anywhere (no count, message, context or pending
state). Where several refusals apply, the first in the following order is
given.

* SEND: NODE_RANGE, BAD_OP, SEND_NO_ENDPOINT, SEND_NO_VNI, SEND_LIMIT,
  SEND_NO_MESSAGE, SEND_WINDOW.
* DATA: NODE_RANGE, DATA_NO_VNI, then the classification.
* ACK: NODE_RANGE, BAD_OP (E = 3), ACK_INVALID.
* Type 3: NODE_RANGE, BAD_OP.

5 Ack requests
==============

The block asks the packet builder for an ack on the east port, with
``ack_valid`` and ``ack_ready``. A request is taken in a cycle in which both
are 1. ``ack_data`` is stable and ``ack_valid`` stays 1 until the request is
taken, and the builder may hold ``ack_ready`` at 0 for any time. The format is
given in the following table.

=======  ========================================
Bits     Field
=======  ========================================
47:38    node
37:14    expected receive sequence E
13:0     bitmap bits 13:0
=======  ========================================

A request reports the state after every DATA on the node whose pending state
it clears. Every DATA that set the pending state is followed by a request
for its node that reflects it. Requests are never dropped.

6 Register ring
===============

6.1 Frame
---------

The ring runs on ``ring_clk``. A frame is three consecutive words with
``ring_in_valid`` = 1, the header, the address and the data. Frames are
separated by at least one word with the valid at 0. The header is given in
the following table. Its other bits are 0.

=======  ================================================================
Bits     Field
=======  ================================================================
31:30    kind: 0 read request, 1 write request, 2 response ok,
         3 response error
23:16    tag
7:0      hop
=======  ================================================================

6.2 Station
-----------

The station forwards every word with one ``ring_clk`` register of delay, and
up to 3 cycles more after a response of its own (below). A request with a
hop other than 0 is forwarded with the hop decremented. A request with hop 0
is claimed and not forwarded. When the access is done the
station sends the response, a frame with kind 2 or 3, the same tag, hop 0,
the address and the read data (read) or the write data (write). An error
response carries the request's address and data unchanged. Responses pass the
station unchanged. A request with hop 0 that arrives while the station is
busy is turned into an error response in place and forwarded.

The station starts its response only when the input word is idle, the word
on ``ring_out`` is idle and no forwarded word is held, so the response has
an idle word before it. Words that arrive while the response is sent are
held in a three-word buffer and forwarded after it in order, behind the idle
input word of the response's start, so the response has an idle word after
it and every forwarded frame stays whole. While words are held, a run of
idle input words is shortened to one, which empties the buffer.

6.3 Ring master contract
------------------------

The ring master keeps at most one request outstanding on the whole ring, so
the ring is idle while a station works. Traffic outside this contract is not
defined, apart from the cases of section 6.2 (a request for a busy station
and words that arrive during a response).

7 Registers
===========

7.1 Register map
----------------

Addresses are byte addresses of 32-bit registers. An address whose bits 1:0
are not 0 is unmapped. The following table gives the map and the reset
values. Table registers show the value after the clearing sweep.

========================  ====================  ======  =================  ==============
Address                   Register              Access  Reset              Held in
========================  ====================  ======  =================  ==============
0x0000_0000               ID                    RO      0x4B55_0100        top
0x0000_0004               STATUS                RO      0                  top
0x0000_0010               OPS_ACCEPTED          RO/WC   0                  top
0x0000_0014               OPS_DROPPED           RO/WC   0                  top
0x0000_0018               RESULTS_REFUSED       RO/WC   0                  top
0x0000_001C               ACK_REQUESTS          RO/WC   0                  top
0x0000_1000 + 4v          ADMISSION[v]          RW      3 (v = 0), else 0  msg_unit flops
0x0000_1100               MESSAGES_IN_USE       RO      0                  msg_unit
0x0000_2000 + 0x1000s     COALESCE of slice s   RW      0x0000_0643        node_slice flops
0x1000_0000 + 8e          ENDPOINT[e].CONFIG    RW      0x0400_0010        endpoint table
0x1000_0004 + 8e          ENDPOINT[e].COUNT     RO      0                  endpoint table
0x2000_0000 + 32n         NODE[n].WINDOW        RW      64                 context table
0x2000_0004 + 32n         NODE[n].SEND_SEQ      RW      0                  context table
0x2000_0008 + 32n         NODE[n].ACKED_SEQ     RW      0                  context table
0x2000_000C + 32n         NODE[n].EXPECTED      RW      0                  context table
0x2000_0010 + 32n         NODE[n].BITMAP        RW      0                  context table
========================  ====================  ======  =================  ==============

RO/WC registers are read-only, and a write of any value clears them. An
access to an unmapped address, to a node at or above 4 x DESTINATIONS, to an
endpoint at or above 512, or a write to a read-only register, gets an error
response and has no effect.

7.2 Fields
----------

The register fields are given in the following table. Bits not listed read 0
and are ignored on write.

====================  ==============================================================
Register              Fields
====================  ==============================================================
STATUS                [0] init_done, set when every partition has swept
OPS_ACCEPTED          [31:0] ops accepted on the west port
OPS_DROPPED           [31:0] ops discarded before init_done
RESULTS_REFUSED       [31:0] results with a status marked in section 3.2
ACK_REQUESTS          [31:0] ack requests taken on the east port
ADMISSION[v]          [0] send, [1] data
MESSAGES_IN_USE       [10:0] messages allocated and not completed, as committed
COALESCE              [1:0] threshold (reset 3), [6:4] age_limit (reset 4),
                      [11:8] tick_shift (reset 6)
ENDPOINT[e].CONFIG    [26] enable, [25:20] vni, [9:0] limit
ENDPOINT[e].COUNT     [9:0] count
NODE[n].WINDOW        [15:0] window
NODE[n].SEND_SEQ      [23:0] send_seq
NODE[n].ACKED_SEQ     [23:0] acked_seq
NODE[n].EXPECTED      [23:0] expected receive sequence
NODE[n].BITMAP        [31:0] duplicate bitmap
====================  ==============================================================

Counters wrap at 2\ :sup:`32`. A threshold or age limit of 0 makes every
pending node eligible at once. After the sweep every endpoint is enabled on
VNI 0 with a limit of 16, every context has a window of 64 and zero sequences,
every message is free, and only VNI 0 is admitted for sending and for data.

7.3 Access timing
-----------------

Registers held in flops respond once the access has crossed to the core.
Table registers (addresses from 0x1000_0000) wait until ``init_done`` is set.
After a core reset the registers held in a partition (ADMISSION,
MESSAGES_IN_USE, COALESCE) also wait until ``init_done`` is set, while those
of the top respond at once. A table access is carried by a configuration op.
An access that gets an error response is answered by the top without a
configuration op, so it takes no slot and does not wait for ``init_done``.
The ingress withholds credits until a slot arrives empty, places the
configuration op in that slot, and the op rides the pipeline like an op and
gives no result on the east port. The owner is the node's slice for node
registers and ``u_slice0`` for endpoint registers.

The following table gives the point at which each access takes effect.

======================  ==================================================================
Register                Takes effect
======================  ==================================================================
ENDPOINT[e].CONFIG      written at the commit of its slot *k*, seen by checks of slots
                        k+12 and later, with the count left as it is
ENDPOINT[e] read        the entry as the check of its slot sees it (commits up to k-12)
NODE[n] write           merged at the node's S2 with the forwarded live fields, so ops
                        before the slot see the old value and ops after it the new one
NODE[n] read            the forwarded live value at S2, in slot order with ops
ADMISSION, COALESCE     when the write reaches the partition, before the response is
                        sent. Ops in flight meanwhile may see either value
======================  ==================================================================

During traffic only the network ID, the limit, the enable and the window may
be written. The sequence fields may be written only for a node that has
nothing in flight, which is the software's duty.

8 Ordering and shared resources
===============================

8.1 Ops
-------

The following rules apply where ops meet on one address or resource.

* Back-to-back ops on one node give exactly the sequential result, at any
  spacing.
* SENDs on one endpoint follow the limit rule of the Kullun-E2E block
  specification, section 4.3, which depends on their spacing. The window of a
  node is sequential.
* A SEND may reuse an ID whose completion has committed. An ACK entry for the
  earlier message then finds the new one and is judged against it, and its
  total is applied only if its cumulative sequence is not behind the new
  first_seq and reaches the new first_seq plus its total (section 4.3).
* The order in which message IDs are allocated is free.

An ACK entry 0, a queued entry, a SEND, a configuration access and a reset
can meet on one message, endpoint or node. The following table gives the
outcome of each pair. A retirement is placed in its slot as section 4.4
gives, and "in order" means the sequential result in the order of the slots
in which the two are applied.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Pair
     - Resource
     - Outcome
   * - ACK entry 0 and ACK entry 0
     - message
     - In order of their slots, at any spacing. The message completes once.
   * - ACK entry 0, then a queued entry
     - message
     - The entry does not retire while an ACK naming its message in entry 0
       lies in the 13 slots before, so it sees that ACK's outcome. In order,
       the ACK first.
   * - Retirement, then ACK entry 0
     - message
     - The ACK sees the retirement's outcome at any spacing. In order, the
       retirement first.
   * - Queued entry and queued entry
     - message
     - Queue order, which is the order of their ops' commits and, within one
       op, entry 1 before entry 2. In order. One message may appear in
       several entries of one op. Entry 0 is then applied first, and a later
       entry finds the larger total or a free message.
   * - SEND, then ACK entry 0 or a retirement
     - message
     - The new message is seen from 14 slots after the SEND's slot. An
       earlier ACK or retirement finds the ID as it was before the SEND.
   * - Completion, then a SEND that reuses the ID
     - message
     - The ID is reusable after the completion's commit, whether an ACK or a
       retirement completed it. A later entry for the old message is judged
       against the new one (section 4.4).
   * - ACK entry 0 or a retirement, and a SEND
     - endpoint
     - A completion lowers the count at its commit, so it frees a place for
       SENDs 12 slots or more after its slot (limit rule).
   * - ACK and SEND
     - node
     - In order. The ACK moves acked_seq in its own slot whatever its
       entries find. A retirement never changes a node context.
   * - Endpoint configuration write and a completion
     - endpoint
     - The write leaves the count as it is, so no completion is lost. The
       new limit, VNI or enable applies from slot k+12 of the write's slot
       *k*.
   * - ENDPOINT[e].COUNT or MESSAGES_IN_USE read and a completion
     - endpoint, counter
     - The read returns the value after the commits that precede it,
       completions by retirements included.
   * - Node configuration write and a queued entry
     - node
     - No interaction, because a retirement reads and writes no context.
   * - Configuration op and retirements
     - empty slot
     - A waiting configuration op takes the first empty slot, and
       retirements take the empty slots after it. A configuration slot never
       retires.
   * - ACK refused with ACK_INVALID and its entries
     - queue
     - Entries 1 and 2 are discarded without a report. Entry 0 of the
       refused ACK still holds a head that names the same message for 13
       slots.
   * - Core reset and queued entries
     - queue
     - The queue is emptied and its entries give no report (section 8.4).
   * - Ring reset and queued entries
     - queue
     - No effect.

8.2 Configuration and ring accesses
-----------------------------------

The following rules apply to configuration writes and ring accesses.

* An endpoint's limit, VNI or enable applies to slots k+12 and later of the
  configuration op's slot *k*.
* A node's window applies at the node's S2, in slot order with ops.
* Sequence fields are written only for an idle node, by the software.
* A ring access never delays an accepted op. A table access costs the op
  stream its empty slot and the credits withheld until then. With a parser
  that sends in the cycle after each credit pulse, a stream at one op per
  cycle loses 4 slots to each table access.
* Two ring requests cannot be outstanding. A request for the station while it
  is busy gets an error response.
* An ack read and a DATA on one node are in slot order. The request reflects
  every DATA of older slots, and a DATA of a younger slot sets the pending
  state again and is acknowledged by a later request.
* The order of ack requests between nodes, slices and chains is free. The
  egress serves the two chains round-robin, and each east slice serves its
  own and its west slice's requests round-robin.

8.3 Reset during a ring access
------------------------------

A ring access crosses between the clocks by a four-phase request and
acknowledge handshake with held data.

* Ring reset alone. The ring side is cleared and its request drops. An access
  already in the core completes there, so a write may take effect, and its
  response is dropped. The ring side accepts a new request only after it has
  seen the acknowledge low.
* Core reset alone. The core side is cleared. A request still held by the
  ring side is performed again after the core leaves reset, after the sweep
  for a table or partition register. Writes are field writes, so performing one twice is
  harmless. The access gets one response. After it, a written register holds
  either the written value or its reset value, and the read data is not
  defined.
* Both resets together. Both sides are cleared and the access ends without a
  response. Whatever it wrote is cleared by the core reset.

8.4 Resets alone and together
-----------------------------

No port accepts a transfer while the logic behind it is in reset. The
following table gives what each reset clears and what the ports do.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Ports
   * - ``rst_n`` alone
     - Every core register, the ops in flight (they give no result), the
       credits of every link, the retirement queue and its reserved places
       (queued entries give no report), the pending acks, the admission and
       coalescer settings and the counters. The sweep then clears every
       table and frees every message.
     - ``op_credit``, ``res_valid`` and ``ack_valid`` are 0 from the
       assertion until the sweep has ended, and ops are discarded. The ring
       port works, and a table access waits for the sweep.
   * - ``ring_rst_n`` alone
     - The ring station and the ring side of the bridge.
     - ``ring_out_valid`` is 0 and ``ring_in`` is ignored. The op, result and
       ack ports run on.
   * - both
     - Everything that either reset clears.
     - As for each reset alone.

A core reset keeps the ring side and its request. A ring reset keeps every
core register, table, queued entry and op in flight. Pending acks lost to a
core reset are recovered by the peer's retransmission. Reports of queued
entries are not recovered, because the messages they name no longer exist
after the sweep. Every message outstanding at a core reset ends with the
reset. A later ACK for it changes nothing. It gets ACK_INVALID when its
cumulative sequence is beyond the cleared send_seq, and REPORT_STALE
otherwise. After a ring reset the station ignores ``ring_in`` until it has
seen one word with the valid at 0, so a frame cut by the reset is dropped and
no partial frame is taken as a header. After ``ring_rst_n`` rises, the station
leaves reset at the second ``ring_clk`` edge and then needs one idle word, so
the ring master sends the header of its first frame at the fourth
``ring_clk`` edge after the rise or later. An earlier frame is dropped
without a response.
