..
   ============================================================================
   design_review.rst : findings of the plan reviews and their fixes
   ============================================================================

========================
Kullun-E2E design review
========================

1 Plan review
=============

The plan was read against the requirements before design work, in three
independent reviews of ordinary operation, of limits, errors and mode
changes, and of the budgets. Each finding was shown with a failing case. The
following table gives the twelve findings, the fix now in the Kullun-E2E
block specification and the Kullun-E2E interface specification, and the run
that covers each. Bench runs are named as the sign-off command names them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two 3-packet messages to one node answered by one cumulative ack.
       ``acked_seq`` moves to 6 but one message is counted, so the other
       never completes and its ID and endpoint count leak until the
       endpoint refuses every SEND.
     - serious
     - An ACK op names one message and carries the peer's running total of
       its packets received in order. An ack covering several messages
       arrives as one ACK op per message. DATA carries the sender's message
       ID and packet index, and the larger total is kept.
     - transport model, ``test=acks``
   * - 2
     - Completion decided in ``u_msg`` before the verdicts return. A stale
       ACK followed at once by a valid one completes wrongly whether
       in-flight ACKs are counted or not, and waiting for the commit breaks
       the 18-cycle bound.
     - serious
     - Completion is decided in the owning slice, which sees every ACK of a
       node in order and applies the totals of older ACKs still inside the
       commit window. The verdict carries the outcome to the commit.
     - pipeline model, ``test=hazards``
   * - 3
     - Endpoint at limit 4 with count 3. A SEND later refused for its window
       reserves the last place, so a SEND one slot later is refused and nine
       slots later admitted, which an in-order model does not predict.
     - serious
     - The window N = 11 and the exact limit rule are specified, and the
       reference model applies them.
     - ``test=hazards``
   * - 4
     - The coalescer did not coalesce. A node stays pending until write-back
       and is picked up to 4 times, so every DATA gets its own ack and the
       peer receives 1.17 G ops/s against 937.5 M.
     - serious
     - A node with an ack read in flight is masked. A node is eligible after
       a set number of DATA or a set time, within 0.4 requests per DATA.
     - ``test=workload`` (requests per DATA), ``test=acks``
   * - 5
     - With ``ack_ready`` low, five requests meet four places at a
       registered valid/ready boundary, and the dropped node's flag is
       already clear.
     - serious
     - Ack links use credits with buffers as deep as the credits, and the
       scanner reads only with a credit in hand.
     - ``test=acks``
   * - 6
     - A limit write read before two SENDs commit sets the count back, which
       later underflows. A window write moves ``send_seq`` back and reuses
       sequence numbers.
     - serious
     - Configuration writes are field-masked and merged with the forwarded
       live fields. Only the network ID, limit, enable and window are
       written during traffic.
     - ``test=ring``
   * - 7
     - A table write in the first cycle after reset commits at once and is
       then zeroed by the sweep, while the ring reports it done.
     - serious
     - Table accesses wait until every partition has swept.
     - ``test=ring``, ``test=core_reset``, ``test=both_resets``
   * - 8
     - At 192 destinations node 1023 has a context but no pending flag, so
       its DATA is never acknowledged.
     - minor
     - Nodes at or above 4 x DESTINATIONS are refused with NODE_RANGE, and
       so are register accesses to them.
     - Not reachable at DESTINATIONS = 256, where every node is below 1,024.
       ``test=refusals`` and ``test=ring`` print this, and ``test=ring``
       runs the ring's node and endpoint range errors.
   * - 9
     - Withholding one credit gives an empty slot only if the parser holds
       exactly the round trip in credits. With a spare credit a
       configuration access waits for ever.
     - minor
     - The ingress withholds every credit until a slot arrives empty.
     - ``test=ring``
   * - 10
     - 170 to 190 mW give 3 to 6% drop at the top with 50 um bumps, against
       a top share of 2%.
     - serious
     - The limit is split as 2.2% for the top and 0.8% per partition. The
       bump pitch is about 32 um per rail, fed on the M9 straps, and the
       grid is sized for B0. The split later moved to 2.5% and 0.5%
       (Kullun-E2E block specification, section 9.2).
     - IR check of the sign-off command at every level, the project's sum
       of the levels' drops
   * - 11
     - At 0.14 um\ :sup:`2` a cell after scan and five hold buffers per SRAM
       input, the first outlines came to 69% (slice) and 62% (``u_msg``).
     - serious
     - Slice 100 x 69 um, ``u_msg`` 85 x 150 um, die 335 x 164 um,
       corrected from the trial synthesis.
     - trial synthesis, the project's utilization script
   * - 12
     - ``op_credit`` had no budget, so an SDC written from the plan leaves it
       unconstrained.
     - minor
     - ``op_credit`` leaves 40% of the period to the parser.
     - early sign-off of the top

The reviews also checked and found sound the one-to-one hash at 256
destinations, the window check and DATA classification across the 24-bit
wrap, a clean refusal on an empty free list, the alignment of west and east
results at the merge, the SEND context loop at about 870 ps at SS with LVT,
the pin counts of every partition edge, the 12 um channels, and the 16-cycle
latency with no hop over about 110 um.

2 Second review
===============

A second review of the plan worked five cases by reading, without running
anything. The following table gives each case and its status.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - 1
     - A late duplicate ACK of a freed one-packet message arrives after its
       ID was reused for the same node and the new packet was lost. Every
       validity check passes and the new message is reported complete.
     - serious
     - Fixed. The message entry holds its first sequence, returned with the
       SEND verdict, and an ACK's total is applied only if its cumulative
       sequence reaches first_seq + total.
     - ``test=hazards`` (late duplicate ACK on a reused ID), transport model
   * - 2
     - An ACK and its duplicate one slot apart both find the message live,
       so it completes twice. The endpoint count falls twice and the ID is
       freed twice.
     - serious
     - Fixed. The slice's ACK history treats an ACK whose message an
       uncommitted older ACK completed as invalid, so completion and the
       endpoint decrement happen once.
     - ``test=hazards`` (two ACKs within N), pipeline model
   * - 3
     - With one-packet messages SEND, DATA and ACK need 1,172 M ops/s
       against 937.5 M slots, because every message needs its own ACK op.
     - serious
     - Fixed by ACK ops of up to three messages, after the review of
       section 3. Line rate with one-packet messages needs 2.5 messages an
       ACK op at A0, which the peer's coalescer settings give.
     - ``test=line_rate``, the rate condition in the Kullun-E2E block
       specification, section 7.2
   * - 4
     - A lost ack packet leaves its message outstanding for ever, because a
       later cumulative ack names only its own message.
     - serious
     - Fixed in the specification. Packets are retransmitted until their
       message completes, even below ``acked_seq``, and the ack for a
       duplicate DATA names its message again with the current total.
       Duplicates set the pending state for that reason.
     - transport model, ``test=acks``
   * - 5
     - Credit ownership at reset was undefined, so a parser could send into
       the sweep or wait for ever.
     - serious
     - Fixed. The parser holds no credit in and after reset, the ingress
       returns 8 credits after the sweep, and ops before ``init_done`` are
       dropped and counted.
     - ``test=core_reset``, ``test=both_resets``

3 Review of ACK ops with several messages
=========================================

The change that lets an ACK op carry up to three messages, with a retirement
queue in ``u_msg`` for entries 1 and 2, was read against the requirements,
the plan and the design as built, in one independent review that worked
concrete cases through it. The following table gives its five findings
(rows 1 to 5) and the refinements of the design made during implementation
(rows 6 to 9), each with its reason. The last column names the model or
bench run that checks each row. Whether those runs pass is recorded in the
run records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One-packet message *m*, endpoint count 1. With both windows counted
       from the check (11 slots), a queued entry for *m* retires 12 slots
       after an ACK for *m* and reads *m* before that ACK's commit, so *m*
       completes twice, the count wraps to 1,023 and a live ID is freed. A
       retirement in slot 20 and a duplicate ACK in slot 33 fail the same
       way in the other order.
     - serious
     - Both windows are counted from the message read in cycle 3, 13 slots.
       The head entry waits while an ACK naming its message in entry 0 lies
       in the 13 slots before, and ``u_msg`` forwards the retirements of the
       13 slots before into later retirements and into the entry it sends
       with an ACK.
     - pipeline model (both cases), ``test=queue_hazards`` (one message in
       entry 0 and in a queued entry at every spacing from 1 to 15 slots,
       both orders)
   * - 2
     - A DATA result uses 115 of its 128 bits and a report needs about 30,
       while at line rate most retirements fall in DATA slots, so the
       report had no place.
     - serious
     - The tag of ops and results is 31 bits, the result's endpoint moves
       to bits 69:61, and the report takes bits 60:31. Between the
       partitions the report rides in the op-bus fields that carry the
       message entry of an ACK, so no partition port widens.
     - interface bit tables, every report field checked in
       ``test=line_rate`` and ``test=queue_fill``, the floorplan check of
       the slice pins
   * - 3
     - 64 peers served round-robin at line rate each get a DATA every 154
       cycles, and the reset age rule fires after 193 to 256 cycles, so
       acks cover two messages and the ops come to 976.6 M/s against 937.5 M
       slots.
     - serious
     - The rate condition is stated (2.5 messages an ACK op at A0, 2.0 at
       B0), the coalescer settings are derived for each fan-out (threshold
       3, age limit 6, tick shift 6 at 64 nodes), and the fan-out limit set
       by the 1,024 message IDs is a known limitation.
     - ``test=line_rate`` at 64 nodes with the derived settings, with
       messages_completed_per_kcycle of at least 416 and
       ack_requests_per_data
   * - 4
     - ACK with S = 164, entry 0 free and entries 1 and 2 live. One rule
       refused the op and left ``acked_seq`` at 100, another advanced it,
       and a SEND in the next slot was SEND_WINDOW under one and SEND_OK
       under the other.
     - serious
     - One rule. The op is refused as a whole only for NODE_RANGE, BAD_OP
       (E = 3) or S beyond ``send_seq``. Otherwise ``acked_seq`` advances,
       and an entry that finds its message free or of another node gets
       REPORT_STALE without refusing the op.
     - transport model, ``test=queue_hazards`` (this case)
   * - 5
     - The entries of an ACK op in cycle 0 become eligible near cycle 17 and
       are reported from cycle 30, and after a burst of twelve three-entry
       ops near cycle 85, so they cannot keep the op's fixed latency.
     - serious
     - Every op keeps its result at 16 cycles. A queued entry is reported in
       the result of the slot that retires it, 31 cycles after its op at the
       earliest, and the worst-case delay is derived from the depth, the
       drain rule and the withholding (1,253 cycles for any stream).
     - every report checked against the reference model's retirement slot,
       ``test=queue_fill`` (max_report_delay_cycles against the bound)
   * - 6
     - A head entry whose message is named in entry 0 of an ACK every 13
       slots, or a stream with a retirement slot only every few dozen slots,
       holds the queue and its reports without a bound.
     - refinement
     - Drain rule. After 32 consecutive slots with an eligible entry and no
       retirement, ``queue_drain`` withholds every credit until no eligible
       entry is left. The drain bounds the report delay for every stream.
     - ``test=queue_fill`` (queue-filling burst), ``test=queue_hazards``
   * - 7
     - The plan made entries eligible at the commit of their op without
       naming the first slot that sees them, so a reference model could not
       place retirements exactly.
     - refinement
     - Entries are written at the end of cycle k+17 and first seen in
       cycle k+18 at ``op_in``, so they are eligible from slot k+15.
       The reference model can then place every retirement from the slot
       stream, and the read of slot k+15 already sees the commit of slot
       *k*.
     - every report checked against the reference model's retirement slot
   * - 8
     - The plan withheld credits while the queue could not take the entries
       of every op that might still arrive, without a count that the
       ingress could keep.
     - refinement
     - The ingress keeps R, the reserved places, from its own decode and
       from ``queue_release`` of ``u_msg``, and returns a credit only while
       (32 - R) >= 2 x (P + 1). The rule loses no entry and delays no
       accepted op, and only two new ports cross from ``u_msg`` to the top.
     - ``test=queue_fill`` (queue filled with a configuration op waiting, a
       stream of ACK ops alone throttled without loss)
   * - 9
     - A retirement in an empty slot has no result to ride in.
     - refinement
     - The slot gives a report-only result with type 3, status 0 (given by
       no op) and the report_only bit set, not counted as refused, so every
       report leaves at its retirement slot's fixed latency.
     - ``test=queue_fill``, ``test=line_rate``, ``test=core_reset`` (no
       report after a core reset)

The review also found sound that the ACK op fits 128 bits with three
entries, that three messages an op fill 97% of the slots at A0 and leave more
retirement slots than entries, that each slot keeps one message read, one
write, one endpoint change and one freed ID, that an ID allocated again before
a late entry retires is protected by the first-sequence rule, that a stream
of ACK ops alone is throttled without loss, that a waiting configuration op
and retirements share empty slots in order, that a core reset empties the
queue, and that the latency stays 16 cycles.
