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
peer over a network that loses, duplicates and reorders packets, with ACK
ops of up to three entries and the retirement queue of the message unit. The
pipeline model holds the message unit and one node slice cycle by cycle,
with their tables, forwarding and reservations, and compares every op against a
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
that flag, duplicates included. An ACK op carries the peer's expected
sequence as ``cum_seq`` and one to three entries, each a message ID with the
peer's total for that ID. The peer builds an op from any of the IDs that it
has named, in any order. An op may also name one ID more than once, so that
three-entry ops occur with two IDs and an entry can meet an earlier entry of
its own op. The peer keys its totals on the ID alone, so after an ID is
reused it can name it with the total of the previous message, which is the
worst case a peer can present.

The sender handles an ACK op by the rules of the specification. The op is
refused as a whole only for a ``cum_seq`` beyond ``send_seq``, which a peer
never sends, so the model treats it as an error. Otherwise ``acked_seq``
takes the later of ``acked_seq`` and ``cum_seq``, whatever the entries find.
Entry 0 is judged at once. Entries 1 and 2 are written into a retirement
queue of two places and keep the op's ``cum_seq``. The head of the queue is
judged in a step of its own, at any later point, so SENDs, the reuse of an
ID and the entry 0 of younger ops can come between an op and the retirement
of its entries. Every entry is judged by the same message rules. It is stale
when its ID is free or held by another node, and a stale entry changes
nothing. Otherwise its total is applied only if ``cum_seq`` is not behind
``first_seq`` and reaches ``first_seq`` plus the total, the larger total is
kept, and the message
completes when the total reaches its packet count. An op waits in the
network while the queue has no room for its extra entries, as the parser
waits for credits, so no entry is lost.

Another node of the same sender may take a free ID once and free it again
later. Nothing else of that node is modelled, because every entry that finds
its message is stale.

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
0         Retirement choice, then message read of an ACK or a retirement. The
          read sees every commit up to this cycle (same-edge forwarding).
1         B check: limit rule, free-ID take, retirement judged, retirements
          forwarded into the ACK entry. Slice S0 context read.
3         Slice S2: forward select, update, verdict, history lookup.
4         Slice S3: context write, pending-ack flag, ack request of an ack read.
5         B commit: message entry, endpoint count, free-ID return, queue write.
========  ======================================================================

The check reads the endpoint count before the commit of the same cycle, so
the SENDs admitted in the four slots ahead of it are counted as pending
(N = 4). The message read reflects commits of slots k-5 and older, the slice
keeps the entry-0 outcome of its last four ACKs that applied, and S2 selects
the youngest of the write-data registers of slots k-1, k-2 and k-3 before
the read data. A read at S0 that coincides with the write of slot k-3 to the
same context returns an unknown value, and using that value is an error, as
in the SRAM model of the RTL.

The message unit holds the message table, one endpoint count with its limit,
a FIFO free list, a reserved flag per ID and the retirement queue. An ID is
reserved at the check, written at the commit of an accepted SEND, and
returned at the commit of a SEND that the slice refused. A completion frees
its ID and lowers the count at its commit.

An ACK op carries entry 0 and up to two extra entries, each a message ID and
a total, with one node and one ``cum_seq``. The slice refuses the op only
for a ``cum_seq`` beyond ``send_seq``. Otherwise ``acked_seq`` advances, and
entry 0 is stale when B sends no live message of the node or the history
says that an older ACK completed it. The extra entries ride with the op to
the commit, where they are written into the queue tail if the op was
accepted and dropped if it was refused. The retirement choice of a cycle is
made before the commit of that cycle, so the entries of slot *k* can retire
from slot k+6.

A slot that holds no op or a DATA retires the head entry unless an ACK at
ages 1 to 4 (slots j-4 to j-1) names the head's message in entry 0. A
retirement reads its message at age 0 like an ACK and is judged at the check
against that word, replaced by the youngest retirement of slots j-4 to j-1
that changed the message. It commits at age 5 like an ACK. The ACK entry
sent to the slice gets the same retirement forwarding at the check.

The ingress is modelled by its count of reserved queue places. An ACK op with
E extra entries enters only while that count plus E fits the queue. The
count rises by E when the op enters, falls by one at each retirement choice
and by E at the commit of a refused op. The drain rule counts consecutive
slots in which the queue holds an entry and none retires. At the drain limit
only empty slots enter until the queue is empty.

The slice holds the transmit and receive halves of each node context, the
ACK history, the pending-ack flags and the ack read lane. The scanner can
start an ack read for a pending node with no ack read in flight in any slot
whose op does not read that node's receive bank. The ack read passes through
the same forwarding stages as an op and, at S3, clears the pending flag and
issues the request.

The sequential reference applies the op semantics of the specification in
slot order at S2, where the slice decides. Entry 0 of an ACK and the
retirement of a slot are judged against the reference table after every
older slot. The reference keeps its own queue, written at the reference step
of an accepted ACK, and every retirement must take its head. The limit rule
is the exception to slot order: the reference takes the admission decision
of the check, and the model asserts only that the check never admits beyond
the sequential count. A message becomes visible to the reference five slots
after its SEND, which matches the lag of the message read.

2. Sizes
========

Both models are at the smallest sizes at which the rules under test collide.
The following table gives the sizes of each model.

===========================  ===============  ==============================
Parameter                    Transport        Pipeline
===========================  ===============  ==============================
Sequence space               4 bits (16)      3 bits (8)
Window                       3                2
Packet count                 1 (see below)    1 or 2
Message IDs                  2                2
Messages sent                3                unbounded
Duplicate bitmap             1 bit            1 bit
Packets in flight            2 DATA, 1 ACK    not applicable
Entries per ACK op           1 to 3           section 1.2
Retirement queue             2 entries        section 1.2
Endpoint limit               not modelled     2
Nodes                        1 and an ID      1 or 2 (section 5)
                             of another node
Ops in flight                not applicable   1 to 3 (section 5)
B window N                   not applicable   4
Forwarded writes             not applicable   3
Slice ACK history            not applicable   4 slots
===========================  ===============  ==============================

The transport model starts ``send_seq`` at 14, so the three messages cross
the wrap of the sequence space, and it keeps an absolute count beside each
sequence number to check order. The window of 3 keeps every serial comparison
inside half the space.

Two-packet messages, ops with extra entries and two ACK ops in the network do
not fit into five minutes together. Trial runs of such combinations with the
settings of ``make model`` had not finished after more than three minutes
and 12 million states. The transport model is therefore run in four sizes,
selected by its constants. The following table gives what each run changes
against the sizes above, and which collisions it adds.

=================  ===============================================  ===============================================
Run                Changed sizes                                    Collisions added
=================  ===============================================  ===============================================
transport          none                                             three-entry ops, one ID twice in an op, ID of another node
transport_reorder  2 ACK ops in flight, each ID once in an op       ACK ops with extra entries overtaking each other
transport_packets  1 or 2 packets, 1 DATA in flight, each ID once   partial totals in queued entries
transport_single   1 or 2 packets, 2 ACK ops in flight, 1 entry     the one-entry ops of the earlier model, at its sizes
                   per op, no other node
=================  ===============================================  ===============================================

One DATA in flight still gives packets out of order and duplicates, because
the sender transmits any packet of a live message in any order and repeats
it. The pipeline model runs without a bound on time, so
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
The extra entries of an ACK take every ID and total, and share the op's
``cum_seq``.

The retirement queue is scaled with the same lag. The following table gives
its sizes in the design and in the model.

===========================  ===================  ==========================
Parameter                    Design               Model
===========================  ===================  ==========================
Queue depth                  32 entries           1 or 2 (section 5)
Extra entries per ACK        2                    1 or 2 (section 5)
Entries eligible from        slot k+15            slot k+6
Head wait                    slots j-13 to j-1    slots j-4 to j-1
Retirements forwarded        slots j-13 to j-1    slots j-4 to j-1
Drain limit                  32 slots             1 or 2 slots
===========================  ===================  ==========================

The pipeline model is run in seven configurations of its constants, which
section 5 lists. The following table gives the constants of each.

=====================  =====  =========  =======  ======  =====  =====  =====
Run                    Ops    In flight  Packets  Nodes   Extra  Queue  Drain
=====================  =====  =========  =======  ======  =====  =====  =====
pipeline_transmit      S, A   2          1 or 2   1       0      none   none
pipeline_receive       D      2          none     2       0      none   none
pipeline_forward       D      3          none     1       0      none   none
pipeline_retire        S, A   1          1        1       2      2      2
pipeline_retire_total  S, A   1          1 or 2   1       1      1      2
pipeline_retire_pair   S, A   2          1        1       1      1      1
pipeline_retire_nodes  S, A   1          1        2 (1)   2      2      2
=====================  =====  =========  =======  ======  =====  =====  =====

S, A and D stand for SEND, ACK and DATA, and every run also has empty slots
and, with DATA, ack reads. In pipeline_retire_nodes only node 0 receives
SENDs, so the ACKs of node 1 name messages of another node, and node 1 keeps
its context from the start.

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
No ID leak                           A valid table entry belongs to a live message of the node, never to another node.
Completion of delivered data         A message completes only when the peer holds all its packets in order. This also rules out a second completion.
Total within delivered data          A stored total never exceeds the packets the peer holds in order.
Order                                Every in-order delivery is the next sequence and the right packet of its message. ``acked_seq`` <= expected <= ``send_seq`` and the window holds.
Window reopens                       With no message live, ``acked_seq`` equals ``send_seq``.
Unexpected message                   A DATA for a sequence never sent, or an ACK op beyond ``send_seq``, is an error.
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
No double completion                 A commit, of an ACK or a retirement, never completes a free message.
No double free                       An ID is never in the free list twice, nor free while live or reserved.
ID ownership                         A reserved ID is free in the reference.
Committed tables                     After each commit, the entry and the count equal the reference after that slot.
Ack request                          The ack read returns the reference receive context, and at S3 it equals the written context.
Retirement outcome                   The report and total of every retirement equal the reference, judged after every older slot.
Queue order                          Every retirement takes the head of the reference queue, so no entry is lost, retired twice or reordered.
Reservation                          The ingress count equals the queued entries plus the extra entries of the ACKs in flight, and a queue write never finds the queue full.
Drain bound                          At most the drain limit plus 4 consecutive slots hold a queued entry without a retirement.
===================================  =============================================================

The ack request check closes the pending-flag hazard. Every DATA written
before the ack read's S3 is in the request, and every later DATA sets the
flag again. The drain bound is the liveness check of the queue. Every entry
retires within a bounded number of slots, so no accepted op leaves an entry
behind.

4. Decisions
============

The models needed these decisions, which the RTL must follow.

* The slice ACK history records only entry-0 outcomes that applied. A stale
  entry 0 has no total to offer a younger ACK, and recording it would let it
  replace the total.
* The slice reports completion only from a total that it raised to the packet
  count. If the youngest history entry for the message completed it, entry 0
  is stale (ACK_OK with REPORT_STALE). This was confirmed necessary
  (section 6).
* A retirement that found its message stale changed nothing and is passed
  over by the forwarding into younger retirements and ACK entries, which take
  the youngest retirement that completed the message or changed its total.
  Taking a stale retirement as the youngest match and keeping the word as
  read completes a message twice (section 6). Forwarding the word that each
  retirement leaves, stale ones included, is equivalent.
* The head wait compares only the message ID in entry 0, whatever the node
  and the verdict of that ACK. An ACK of another node on the same ID only
  delays the head.
* The extra entries of one op may name the same message as each other or as
  entry 0. The model generates both, and they need no rule of their own.
* ``acked_seq`` advances on every ACK op that is not refused as a whole,
  even when the first sequence rule refuses a total and even when entry 0 is
  stale, because ``cum_seq`` is still a correct cumulative sequence. Without
  it the window of an idle node stays short (section 6).
* A queued entry keeps the ``cum_seq`` of its op and is judged with it by the
  first sequence rule at its retirement (section 6).
* A stale entry, at entry 0 or in the queue, is not a refusal. It changes
  nothing, and the other entries of the op are still judged.
* An ACK op may name one message in more than one entry. The rules need no
  extra check for it, because a later entry finds the message free or with
  the total that the earlier entry left.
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

The figures below come from ``make model`` with rumur v2025.02.02, compiled
by gcc with ``-O2 -mcx16``, on 4 threads. The transport rows come from the
transport targets of ``make model`` (the files ``transport*.result``) on the
model with several entries per ACK op, and the pipeline rows from a run of
the pipeline targets on the model with the retirement queue. Each
configuration is one set of constants of the same model file. Times include
the liveness check.

These runs were made before the total rule also required ``cum_seq`` not to
be behind ``first_seq``. The models with that rule have not been run, because
the model checker is not installed on the present build machine.

The following table gives the passing runs.

=====================  ==================================================  ==============  ========
Run                    Configuration                                       States          Time (s)
=====================  ==================================================  ==============  ========
transport              ops of 1 to 3 entries, one-packet messages          1,437,908       27
transport_reorder      2 ACK ops in flight, each ID once in an op          1,900,484       44
transport_packets      1 or 2 packets, 1 DATA in flight                    3,128,836       50
transport_single       one entry per op, sizes of the earlier model        2,193,567       70
pipeline_transmit      SEND and ACK, 1 node, 2 ops in flight               18,386,912      150
pipeline_receive       DATA and ack reads, 2 nodes, 2 ops in flight        7,360,256       98
pipeline_forward       DATA and ack reads, 1 node, 3 ops in flight         128,632         1
pipeline_retire        queue of 2, 2 extra entries, 1 op in flight         1,670,176       15
pipeline_retire_total  queue of 1, two-packet messages                     10,548,000      124
pipeline_retire_pair   queue of 1, 2 ops in flight                         14,635,840      138
pipeline_retire_nodes  queue of 2, ACKs of another node                    9,053,720       167
=====================  ==================================================  ==============  ========

No rule of the specification had to change. Every property in section 3
holds in these runs, and every cover of the run's op mix is reached. Before
the change to several entries, the one-entry model at the sizes of
transport_single had 4,240,739 states (105 s). It kept the stale-total
scenario in a state variable, which is now a cover statement and doubles no
states.

The pipeline model with every op type, two nodes and three ops in flight
had explored more than 50 million states when it was stopped at five minutes,
and the transmit mix alone with three ops in flight also ran past five
minutes. With the queue, trial runs outside ``make model`` of two-packet
messages with a queue of two had not finished after five minutes and more
than 7 million states, nor had 2 nodes that both receive SENDs (more than 16
million). The model was therefore cut down to the configurations in the
table, and section 7 lists what that leaves out. Each retirement run passes
every property of section 3, and covers show the head waiting on an ACK, a
retirement completing a message, a completion forwarded into a younger
retirement, a completion and a total forwarded into an ACK entry, an ACK
behind a completing and a stale retirement, a stale entry 0 beside a live
extra entry, the entries of a refused ACK dropped, an ID allocated again
before its entry retires, an entry of another node, and the drain raised.

6. Counterexamples
==================

Each rule that the models found necessary was removed in a copy of the model,
and the copy must fail. ``make model`` runs these copies and fails if one of
them passes. The following table gives the copies, the property that fails,
and the case that the trace shows.

============================  ===================  ==========================================  ================================================
Run                           Rule removed         Failing property                            Trace
============================  ===================  ==========================================  ================================================
transport_no_first_seq        first sequence rule  total beyond the packet count               An ID completes and is reused by a message of one packet. The peer names the ID again with the old total of 2. The total is applied to the new message.
transport_no_rename           naming duplicates    completion (liveness)                       The ack naming a message is lost. Its retransmitted DATA is a duplicate and does not name it again, so it never completes.
transport_no_stale_advance    advance on stale     window reopens                              Entry 0 names a message that an earlier op completed, entry 1 completes the last message. ``acked_seq`` stays one short, though no message is live.
transport_queue_no_first_seq  first sequence rule  completion of data not received in order    Entry 0 completes a message and frees its ID, a SEND reuses the ID, and the queued entry of the same op then completes the new message with the old total.
                              for queued entries
pipeline_no_history           history completion   ACK outcome differs from the reference      A message of one packet completes in slot k. A second ACK for it in slot k+1 completes it again.
pipeline_forward_two          third forward        read collided with a write                  A write in slot k-3 meets the read of slot k on the same context.
pipeline_no_wait              head wait            retirement outcome differs from reference   An ACK completes a message in slot k, and its queued entry retires in slot k+1 against the table before that commit.
pipeline_wait_short           wait of 3 slots      retirement outcome differs from reference   As above, with the retirement in slot k+4, the scaled finding of the window counted from the check (11 slots in the design).
pipeline_no_retire_forward    retirement forward   retirement outcome differs from reference   Two entries of one message retire in slots j and j+1. Both complete it.
pipeline_no_entry_forward     entry forward        ACK outcome differs from the reference      A retirement completes a message in slot j, and an ACK in slot j+1 finds it live.
pipeline_stale_match          stale passed over    ACK outcome differs from the reference      Retirements in slots j and j+1 complete a message and find it free, and an ACK in slot j+2 takes the stale one and finds the message live.
pipeline_no_drain             drain                drain bound                                 An eligible entry goes 6 slots without retiring against a bound of 5.
============================  ===================  ==========================================  ================================================

transport_no_first_seq runs on the transport_single sizes and the other
three transport copies on the transport sizes. pipeline_no_history and
pipeline_forward_two run on the pipeline_transmit constants, pipeline_no_drain
on those of pipeline_retire_pair, and the other pipeline copies on those of
pipeline_retire.

Because the runs use four threads, a run that removes a first sequence rule
may end on any of three failures (completion of data not received, total
beyond the packet count, stored total beyond the data received), and
``make model`` accepts any of them. The first case also covers a late
duplicate ACK of the old message that arrives after the ID is reused. The
second case is the lost-ack case of the design review.

Every counterexample is to be a directed test at full size. The tests of
the earlier runs are in the testbench. Of the runs added for ACK ops with
several entries, the queue_hazards run of the testbench holds the four
traces of the retirement queue given in the second table below (no head
wait, no forward between retirements, no forward into an ACK, a stale
retirement matched by a later ACK) and transport_no_stale_advance, with
the model's slots, and it runs one message in entry 0 and in a queued entry
at every spacing from 1 to 15 slots, which includes the retirement of
pipeline_wait_short. The queue_fill run raises the drain of
pipeline_no_drain. transport_queue_no_first_seq has no directed test of its
own, and its outcome is judged against the reference model only where the
traffic meets it. The following table gives the op sequences on one node with
``send_seq`` at 0, the window at 64 and one-packet messages unless stated.
A and B are the IDs that the SENDs return. Every ACK comes at least 14 slots
after the SENDs that it names, and a queued entry is meant to retire at least
14 slots after the last SEND of the sequence, so that its message read sees
that SEND. The retirement is delayed past that point by slots that never
retire (SEND and ACK ops on other nodes).

=================================  ===================================================================  ============================================================
Run                                Ops                                                                  Required outcome
=================================  ===================================================================  ============================================================
transport_no_first_seq             SEND count 2 (A, first 0). ACK S = 2, (A, 2). SEND count 1 (A        The second ACK gives ACK_OK, REPORT_OK, count 0, seq 2. A
                                   again, first 2). ACK S = 2, (A, 2).                                  stays live.
transport_no_rename                On the receive side: DATA in order, its ack request taken (and       DATA_DUPLICATE, and a new ack request for the node.
                                   lost beyond the block), then the same DATA again.
transport_no_stale_advance         SEND (A, first 0). SEND (B, first 1). ACK E = 0, S = 1, (A, 1).      ACK_COMPLETE, seq 1. Then ACK_OK, REPORT_STALE for A, seq 2.
                                   ACK E = 2, S = 2, (A, 1), (B, 1), (B, 1). Then SEND count 64.        Reports REPORT_COMPLETE for B, then REPORT_STALE for B.
                                                                                                        NODE[n].ACKED_SEQ reads 2, and the SEND gives SEND_OK
                                                                                                        (SEND_WINDOW if ``acked_seq`` stayed at 1).
transport_queue_no_first_seq       SEND (A, first 0). ACK E = 2, S = 1, (A, 1), (A, 1), (A, 1). SEND    ACK_COMPLETE for A at the op. Both reports are REPORT_OK for
                                   that receives A again (first 1).                                     A with total 0, and A stays live (REPORT_COMPLETE would free
                                                                                                        it before the peer has its packet).
=================================  ===================================================================  ============================================================

The last case needs the free list to hand out A again, for example with every
other ID held. With each ID once in an op the same failure takes two messages:
SEND (A, first 0), SEND (B, first 1), ACK S = 2, (A, 1), which completes A,
SEND (A again, first 2), and ACK E = 1, S = 2, (B, 1), (A, 1), whose entry 1
must give REPORT_OK for A with total 0. The model with ``REPEATED_ENTRIES``
set to false gave this trace in a trial run outside ``make model``.

The pipeline copies of the retirement queue were traced on one thread, where
rumur searches breadth first and gives the shortest trace. The following
table gives each trace at full size, with the slot numbers of the model in
brackets. The scaling maps a lag of 5 slots to 14, the eligibility at k+6 to
k+15 and the 4 slots of the wait and the forwarding to 13. ``make model``
runs the same copies on four threads, where the trace can differ, and
accepts a wrong retirement or ACK outcome, the completion of a free message
or an ID freed twice. Every sequence
runs on one node with ``send_seq`` at 0 and one-packet messages. Slot 0 holds
SEND count 1, which returns A with ``first_seq`` 0, and C is an ID that is
free. Every slot not named is empty.

==========================  ================================================  ============================================================
Run                         Ops                                               Required outcome
==========================  ================================================  ============================================================
pipeline_no_wait            Slot 14 (6): ACK E = 1, S = 0, (A, 1), (A, 1).    Slot 14: ACK_OK, REPORT_OK, total 0. Slot 29: ACK_COMPLETE.
                            Slot 29 (12): ACK E = 0, S = 1, (A, 1).           No report in slots 30 to 42. Slot 43: report-only result,
                                                                              REPORT_STALE for A. The copy retires in slot 30 (13) with
                                                                              REPORT_OK.
pipeline_wait_short         As pipeline_no_wait.                              As pipeline_no_wait. The copy retires in slot 40 (16) with
                                                                              REPORT_OK.
pipeline_no_retire_forward  Slot 14 (6): ACK E = 2, S = 1, (C, 1), (A, 1),    Slot 14: ACK_OK, REPORT_STALE. Slot 29: REPORT_COMPLETE for
                            (A, 1).                                           A. Slot 30: REPORT_STALE for A. The copy completes A twice.
pipeline_no_entry_forward   Slot 14 (6): ACK E = 1, S = 1, (C, 1), (A, 1).    Slot 29: REPORT_COMPLETE for A. Slot 30: ACK_OK,
                            Slot 30 (13): ACK E = 0, S = 0, (A, 1).           REPORT_STALE, seq 1. The copy gives REPORT_OK, total 0.
pipeline_stale_match        Slot 14 (6) as in pipeline_no_retire_forward.     Slots 29 and 30 as in pipeline_no_retire_forward. Slot 31:
                            Slot 31 (14): ACK E = 0, S = 0, (A, 1).           ACK_OK, REPORT_STALE. The copy gives REPORT_OK, total 0.
==========================  ================================================  ============================================================

pipeline_no_drain has no full-size sequence of its own. Its trace (queue of
one, drain limit 1) is an ACK in slot 0 with a stale entry 0 on the free ID
A and one extra entry (A, 1), a SEND that takes A in slot 6, and an ACK on A
in slot 7. The entry is eligible from slot 6 and waits on that ACK until
slot 12. With the drain rule, the ACK of slot 7 is withheld because the
drain is raised after slot 6. At full size this is the worst-case report
delay of a queue-filling burst, which the testbench measures against the
bound in the block specification.

The following scenarios were shown reachable by covers in the passing runs.
The first nine are directed tests in the testbench, and the rest, which came
with ACK ops of several entries, are directed tests of the queue_fill and
queue_hazards runs. The second changed with them, from ACK_INVALID to ACK_OK
with REPORT_STALE.

==========================================================  ================================================
Scenario                                                    Outcome required
==========================================================  ================================================
Stale ACK then a completing ACK one slot later              ACK_OK, then ACK_COMPLETE
ACK on a message whose completion is still in the B window  ACK_OK, REPORT_STALE
Limit refusal caused by a SEND that the slice refused       SEND_LIMIT within N slots, admitted after N+1
Limit refusal with a completion in the B window             SEND_LIMIT within N slots, admitted after N+1
Stale total refused by the first sequence rule              ACK_OK with the old total, ``acked_seq`` advanced
Completion on a total taken from the slice history          ACK_COMPLETE
Context forwarded from three slots back                     reference context
Youngest of two matching writes                             reference context
Ack read forwarded from a DATA in flight                    request with the written context
Stale entry 0 with a live entry 1                           ACK_OK, REPORT_STALE, ``acked_seq`` advanced
Entry 0 on an ID that another node holds                    ACK_OK, REPORT_STALE, ``acked_seq`` advanced
Queued entry on a free ID or one of another node            REPORT_STALE, nothing changed
Queued entry refused by the first sequence rule             REPORT_OK with the old total
Queued entry leaving a two-packet message live              REPORT_OK with the new total
Queued entry completing its message                         REPORT_COMPLETE
Three-entry ACK op                                          ACK result and two reports
Head entry waiting on an ACK of its message                 retirement in the 14th slot after that ACK
Retirement completion forwarded into a retirement           REPORT_COMPLETE, then REPORT_STALE
Retirement completion forwarded into an ACK                 ACK_OK, REPORT_STALE
Retirement total forwarded into an ACK                      ACK judged on the retired total
ACK behind a completing and a stale retirement              ACK_OK, REPORT_STALE
Extra entries of a refused ACK                              ACK_INVALID, no reports
Retirement after its ID is allocated again                  REPORT_STALE while the SEND is within 13 slots
Queue drain raised                                          credits withheld, then every entry retires
==========================================================  ================================================

7. Limits of the models
=======================

The pipeline runs split the op mix, so no run has a transmit write and a
receive write to one node in flight together. The half bit of the forwarding
compare is therefore not checked, and the testbench must cover SEND or ACK
next to DATA on one node at spacings 1 to 3. The transmit run has one node,
so the message unit's check of the message's node is exercised only in
pipeline_retire_nodes, where one node owns every message. The
priority of the forward select is checked only on the receive half (the
pipeline_forward run), although the select is the same function for both
halves.

Message-ID exhaustion cannot occur with two IDs and a limit of two, so
SEND_NO_MESSAGE is not reached. Configuration ops, admission, endpoint
enable, resets, the ack credits and the coalescer thresholds are not in the
models. The scanner may pick any pending node in any permitted slot, which
includes every choice of the thresholds and the round-robin order.

The retirement runs each leave out part of the queue's collisions. Only
pipeline_retire_pair has two ops in flight, and it has a queue of one, so
two retirements within the forwarding window are never checked beside two
ops in flight. Two-packet
messages run only with a queue of one, so a partial total forwarded from one
retirement into the next is not checked, though a partial total forwarded
into an ACK entry is. The cover of that scenario holds trivially in every
run. DATA slots and ops that the ingress refuses retire like
empty slots in the design and act alike on the message table, so the model
retires only in empty slots. The result fields, report-only results,
configuration ops, the core reset and the endpoint read of a retirement
(one endpoint) are not modelled. The ingress is modelled by its count of
reserved places and not by the credit formula, and the drain stops ops at
once, without the credits that the parser still holds. The drain bound is
therefore the model's, not the design's report delay.

The transport model judges a whole op at once and treats a refused op as an
error, because its peer never sends ``cum_seq`` beyond ``send_seq``. The
discarding of a refused op's queued entries is therefore not checked. The
timing of retirements, the wait of the queue head, the forwarding of
retirements into later entries, the slice history, the credits and the drain
rule belong to the pipeline and are not in the transport model, which lets an
entry retire at any later point. The peer's ops are not limited to the
coalescer's choices, and the network may split an ack packet into ops. Other
nodes appear only as a holder of an ID, and three message IDs or more are not
explored. No run has two-packet messages, ops with extra entries and two ACK
ops in flight together (section 2).

Liveness is checked in the transport model as reachability of completion from
every state. Rumur has no fairness constraints, so the model does not show
that completion happens under every fair schedule, only that no state rules
it out. The pipeline never stalls by construction, so its runs do not check
deadlock, and the drain bound stands for the liveness of the queue.
