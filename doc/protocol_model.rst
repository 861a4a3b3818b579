.. ============================================================================
.. protocol_model.rst : transport and pipeline protocol models
.. ============================================================================

=========================
Transport protocol models
=========================

1. Models
=========

The ordering and replay rules of the transport are checked in two Murphi
models before the slice update logic and the commit of ``msg_unit`` are
written. The transport model holds the messages between one sender and one
peer over a network that loses, duplicates and reorders packets. The pipeline
model holds the message unit and one node slice cycle by cycle, with their
tables, forwarding and reservations, and compares every op against a
sequential reference. Both are explored exhaustively by rumur at the sizes in
section 2.

1.1 Transport model
-------------------

The sender keeps one node context (``send_seq``, ``acked_seq``, window) and a
message table with a valid bit, packet count, acked total and ``first_seq``
per message ID. A SEND takes any free ID, so every order that a free list
can produce is explored. The sender transmits any packet of a live message
at any time, including packets below ``acked_seq``, until the message
completes. The peer keeps the expected sequence, a one-bit duplicate bitmap
with the message ID and packet index of the packet held there, the running
total of packets received in order for each message ID, and a flag per ID that
names the ID in the next ack. Every DATA except one beyond the bitmap sets
that flag, duplicates included. An ACK op carries the ID, the peer's expected
sequence as ``cum_seq`` and the peer's total for that ID. The peer keys its
totals on the ID alone, so after an ID is reused it can name it with the total
of the previous message, which is the worst case a peer can present.

The sender handles an ACK by the op semantics of the specification. An ACK
for a free ID changes nothing, ``acked_seq`` takes the later value, the total is applied only if ``cum_seq`` reaches ``first_seq`` plus the
total, the larger total is kept, and the message completes when the total
reaches its packet count.

Both directions of the network hold a bounded set of packets. Each ACK op
travels as its own packet. This allows the ops of one ack packet to be lost or
reordered separately, which the parser contract does not allow, so the model
explores a superset of the permitted orders.

1.2 Pipeline model
------------------

Every rule of the pipeline model is one clock cycle. An op (SEND, ACK or DATA)
or an empty slot enters, every slot in flight advances one stage, and the
stage actions below take place in that cycle.

The following table gives the stages at the scaled depths of the model,
counted from the message read of a slot.

========  ======================================================================
Age       Action
========  ======================================================================
0         Message read. Sees every commit up to this cycle (same-edge forwarding).
1         B check: limit rule, free-ID take. Slice S0 context read.
3         Slice S2: forward select, update, verdict, history lookup.
4         Slice S3: context write, pending-ack flag, ack request of an ack read.
5         B commit: message entry, endpoint count, free-ID return.
========  ======================================================================

The check reads the endpoint count before the commit of the same cycle, so
the SENDs admitted in the four slots ahead of it are counted as pending
(N = 4). The message read reflects commits of slots k-5 and older, the slice
keeps the outcome of its last four valid ACKs, and S2 selects the youngest of
the write-data registers of slots k-1, k-2 and k-3 before the read data. A
read at S0 that coincides with the write of slot k-3 to the same context
returns an unknown value, and using that value is an error, as in the SRAM
model of the RTL.

The message unit holds the message table, one endpoint count with its limit,
a FIFO free list and a reserved flag per ID. An ID is reserved at the check,
written at the commit of an accepted SEND, and returned at the commit of a
SEND that the slice refused. A completion frees its ID and lowers the count at
its commit.

The slice holds the transmit and receive halves of each node context, the
ACK history, the pending-ack flags and the ack read lane. The scanner can
start an ack read for a pending node with no ack read in flight in any slot
whose op does not read that node's receive bank. The ack read passes through
the same forwarding stages as an op and, at S3, clears the pending flag and
issues the request.

The sequential reference applies the op semantics of the specification in
slot order at S2, where the slice decides. The limit rule is the exception:
the reference takes the admission decision of the check, and the model
asserts only that the check never admits beyond the sequential count. A
message becomes visible to the reference five slots after its SEND, which
matches the lag of the message read.

2. Sizes
========

Both models are at the smallest sizes at which the rules under test collide.
The following table gives the sizes of each model.

===========================  ===============  ==============================
Parameter                    Transport        Pipeline
===========================  ===============  ==============================
Sequence space               4 bits (16)      3 bits (8)
Window                       3                2
Packet count                 1 or 2           1 or 2
Message IDs                  2                2
Messages sent                3                unbounded
Duplicate bitmap             1 bit            1 bit
Packets in flight            2 DATA, 2 ACK    not applicable
Endpoint limit               not modelled     2
Nodes                        1                1 or 2 (section 5)
Ops in flight                not applicable   2 or 3 (section 5)
B window N                   not applicable   4
Forwarded writes             not applicable   3
Slice ACK history            not applicable   4 slots
===========================  ===============  ==============================

The transport model starts ``send_seq`` at 14, so the three messages cross
the wrap of the sequence space, and it keeps an absolute count beside each
sequence number to check order. The window of 3 keeps every serial comparison
inside half the space. The pipeline model runs without a bound on time, so
its sequence numbers wrap continuously.

The pipeline depths are scaled from the design (N = 11, message view lag 14,
history 13) to N = 4, lag 5 and history 4. The forwarding depth is kept at
three writes, so N = 4 is the smallest window that is longer than the
forwarding path. Ops at spacings 1 to 3 meet in the forwarding registers, at
spacing 4 only in the B window and the slice history, and at spacing 5 and
beyond in the committed tables, which gives every regime of the full-size
design.

ACK sequence numbers in the pipeline model are drawn from the reference
``send_seq`` of the node minus one, equal and plus one, and DATA sequence
numbers from the reference expected sequence minus one to plus two. These
values produce every outcome (stale, partial, complete and beyond
``send_seq`` for ACK; in order, out of order, duplicate and beyond for DATA).

3. Properties
=============

Every property below is an invariant or assertion of the model unless the
table names it a liveness property. A rumur cover that is never reached is
also an error, so every scenario in section 6 is shown reachable in the run
that reports it.

The following table lists the properties of the transport model.

===================================  =============================================================
Property                             Check
===================================  =============================================================
ID ownership                         At most one live message per ID, and the table entry is that message.
Completion of delivered data         A message completes only when the peer holds all its packets in order.
Total within delivered data          A stored total never exceeds the packets the peer holds in order.
Order                                Every in-order delivery is the next sequence and the right packet of its message. ``acked_seq`` <= expected <= ``send_seq`` and the window holds.
Unexpected message                   A DATA for a sequence never sent, or an ACK beyond ``send_seq``, is an error.
Total beyond count                   An applied total above the packet count is an error.
No deadlock                          Every state has an enabled rule.
Completion (liveness)                From every state, a state with every message sent and completed is reachable.
===================================  =============================================================

The following table lists the properties of the pipeline model.

===================================  =============================================================
Property                             Check
===================================  =============================================================
Outcome                              The status, total, ``first_seq`` and ``acked_seq`` of every op equal the reference.
No lost update                       The context selected at S2 equals the reference before the op.
No X use                             A read that collided with a write is never used.
Limit                                An admitted SEND never exceeds the sequential count, and the count stays within 0 and the limit.
No double completion                 A commit never completes a free message.
No double free                       An ID is never in the free list twice, nor free while live or reserved.
ID ownership                         A reserved ID is free in the reference.
Committed tables                     After each commit, the entry and the count equal the reference after that slot.
Ack request                          The ack read returns the reference receive context, and at S3 it equals the written context.
===================================  =============================================================

The ack request check closes the pending-flag hazard. Every DATA written
before the ack read's S3 is in the request, and every later DATA sets the
flag again.

4. Decisions
============

The models needed these decisions, which the RTL must follow.

* The slice ACK history records only valid ACKs. An invalid ACK has no total
  to offer a younger ACK, and recording it would let it replace the total.
* The slice reports completion only from a total that it raised to the packet
  count. If the youngest history entry for the message completed it, the ACK
  is invalid (status ACK_INVALID). This is the rule of the specification and
  was confirmed necessary (section 6).
* ``acked_seq`` advances on a valid ACK even when the first sequence rule
  refuses its total, because ``cum_seq`` is still a correct cumulative
  sequence.
* A DATA behind the expected sequence or already in the bitmap sets the
  pending-ack flag, so the peer names the message again. Without it a lost
  ack can leave a message live for ever (section 6).
* The sender retransmits every packet of a live message, below ``acked_seq``
  too.
* An ack read is masked for a node that already has one in flight. Its value
  is taken at S2 from the same forward select as an op, so an ack read needs
  no separate bypass.

5. Results
==========

The figures below come from one ``make model`` run on this checkout with
rumur v2025.02.02, compiled by gcc with ``-O2 -mcx16``, on 4 threads. Each
pipeline configuration is one op mix of the same model file, selected by
its constants.

The following table gives the passing runs.

=====================  ==================================================  ==============  ========
Run                    Configuration                                       States          Time (s)
=====================  ==================================================  ==============  ========
transport              as in section 2                                     4,240,739       105
pipeline_transmit      SEND and ACK, 1 node, 2 ops in flight               17,766,432      177
pipeline_receive       DATA and ack reads, 2 nodes, 2 ops in flight        7,360,256       95
pipeline_forward       DATA and ack reads, 1 node, 3 ops in flight         128,632         1
=====================  ==================================================  ==============  ========

No rule of the specification had to change. Every property in section 3
holds in these runs, and every cover of the run's op mix is reached.

The pipeline model with every op type, two nodes and three ops in flight
had explored more than 50 million states when it was stopped at five minutes,
and the transmit mix alone with three ops in flight also ran past five
minutes. The model was therefore cut down to the three configurations in the
table, and section 7 lists what that leaves out.

6. Counterexamples
==================

Each rule that the models found necessary was removed in a copy of the model,
and the copy must fail. ``make model`` runs these copies and fails if one of
them passes. The following table gives the copies, the property that fails,
and the case that the trace shows.

=======================  ===================  ==========================================  ================================================
Run                      Rule removed         Failing property                            Trace
=======================  ===================  ==========================================  ================================================
transport_no_first_seq   first sequence rule  completion of data not received in order    An ID completes and is reused. The peer, holding the old total for the ID, names it after receiving only the second packet of the new message. The total is applied and the new message completes.
transport_no_rename      naming duplicates    completion (liveness)                       The ack naming a message is lost. Its retransmitted DATA is a duplicate and does not name it again, so it never completes.
pipeline_no_history      history completion   ACK outcome differs from the reference      A message of one packet completes in slot k. A second ACK for it in slot k+1 completes it again.
pipeline_forward_two     third forward        read collided with a write                  A write in slot k-3 meets the read of slot k on the same context.
=======================  ===================  ==========================================  ================================================

Because the runs use four threads, the first case may instead end on an
applied total above the packet count of the new message, or on a stored total
beyond the data received, and ``make model`` accepts any of the three. The
first case also covers a late duplicate ACK of the old message that
arrives after the ID is reused, which the first sequence rule refuses in the
same way. The second case is the lost-ack case of the design review. Every
counterexample is given to the testbench as a directed test at
full size.

The following scenarios were shown reachable by covers in the passing runs,
and each is a directed test in the testbench.

==========================================================  ================================================
Scenario                                                    Outcome required
==========================================================  ================================================
Stale ACK then a completing ACK one slot later              ACK_OK, then ACK_COMPLETE
ACK on a message whose completion is still in the B window  ACK_INVALID
Limit refusal caused by a SEND that the slice refused       SEND_LIMIT within N slots, admitted after N+1
Limit refusal with a completion in the B window             SEND_LIMIT within N slots, admitted after N+1
Stale total refused by the first sequence rule              ACK_OK with the old total, ``acked_seq`` advanced
Completion on a total taken from the slice history          ACK_COMPLETE
Context forwarded from three slots back                     reference context
Youngest of two matching writes                             reference context
Ack read forwarded from a DATA in flight                    request with the written context
==========================================================  ================================================

7. Limits of the models
=======================

The pipeline runs split the op mix, so no run has a transmit write and a
receive write to one node in flight together. The half bit of the forwarding
compare is therefore not checked, and the testbench must cover SEND or ACK
next to DATA on one node at spacings 1 to 3. The transmit run has one node, so
the message unit's check of the message's node is not exercised. The
priority of the forward select is checked only on the receive half (the
pipeline_forward run), although the select is the same function for both
halves.

Message-ID exhaustion cannot occur with two IDs and a limit of two, so
SEND_NO_MESSAGE is not reached. Configuration ops, admission, endpoint
enable, resets, the ack credits and the coalescer thresholds are not in the
models. The scanner may pick any pending node in any permitted slot, which
includes every choice of the thresholds and the round-robin order.

Liveness is checked in the transport model as reachability of completion from
every state. Rumur has no fairness constraints, so the model does not show
that completion happens under every fair schedule, only that no state rules
it out. The pipeline never stalls by construction, so its runs do not check
deadlock.
