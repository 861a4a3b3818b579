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
     - ``test=refusals``, ``test=ring``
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
       grid is sized for B0.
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
     - Held and still open. Line rate holds only while messages average at
       least 2.5 packets. A multi-message ACK op is an architecture change
       that needs the same review as the plan.
     - no run, the bound is derived in the Kullun-E2E block specification,
       section 7.2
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
