==================
Mutation testing
==================

1 Method
========

Mutants are drawn and judged by the sign-off command with
``signoff run signoff/<level>.toml --only mutants`` (signoff 1.6d). Each level
draws 30 mutants over all its modules and 20 more in control logic, and the bars
are 26 of 30 and 14 of 20 caught. The testbench is built once with every mutant
selectable by a plusarg, and each mutant repeats the testbench runs until one
fails. A survivor is therefore a mutant under which every run passes. The
earlier RTL had nine runs and the RTL with the retirement queue has twelve.
The draw depends only on the RTL, so every run on one RTL judges the same
mutants.

2 Results
=========

2.1 RTL with the port mends
---------------------------

The RTL of commit f1bd3f7 mends three faults at the ports (run record Port
faults mended and every level laid out again). The following table gives
the mutants checks of the whole sign-off runs of the partitions on that
commit and of the integration run's function check of the top on commit
88c7437, whose RTL and testbench are those of commit f1bd3f7.

============  ==============================  ==========  =========
Level         Run                             All         Control
============  ==============================  ==========  =========
node_slice    signoff-slice-5 (whole)         30 of 30    20 of 20
msg_unit      signoff-msg-4 (whole)           29 of 30    19 of 20
kullun_e2e    integration run, 88c7437        28 of 30    18 of 20
============  ==============================  ==========  =========

The survivors of ``msg_unit`` are mutants 9 and 91 as before. The top's
survivors are mutants 10, 90 and 106 as before and mutant 31, which takes
the place of mutant 27: the compare that mutant 27 changed is now two
compares, and the draw took another mutant. Mutant 31 inverts bit 2 of the
constant of one row in ``u_slice1``'s bank 0 picker (``pointer <=
POSITION`` in the round-robin picker), so that row counts as above or
below the pointer at the wrong pointers, and the order in which that bank
serves eligible nodes changes. No testbench run fails under it: the order
check of section 3.6 covers slice 0 alone, and the order in which nodes are
served is free at the ports. No better test was written for it, and it is
listed as a survivor. The patch and proof of mutant 27 were taken out, as
that mutant is no longer drawn.

2.2 RTL with the retirement queue
---------------------------------

The RTL frozen at commit 51fa7d2 adds the retirement queue of ACK entries 1
and 2, and every run of this section is on that RTL.
Each row of the table below names the testbench that was run, and a commit
stands for the testbench of that commit. The rows marked "whole" were read
from the mutation table of the whole-level sign-off run on commit 4dcc0f5,
whose time is not counted here. The other rows are runs of
``signoff run signoff/<level>.toml --only lock,design,bench,mutants`` with
the cores given, and the time is that of the mutants check alone.

============  ================  ==========  =========  ===========  ======
Level         Testbench         All         Control    Time         Cores
============  ================  ==========  =========  ===========  ======
node_slice    4dcc0f5 (whole)   28 of 30    20 of 20   not counted  \-
node_slice    5af9dd6           29 of 30    20 of 20   853 s        3
node_slice    04bc1d0           30 of 30    20 of 20   847 s        3
msg_unit      4dcc0f5 (whole)   29 of 30    19 of 20   not counted  \-
msg_unit      5af9dd6           29 of 30    19 of 20   532 s        3
msg_unit      04bc1d0           29 of 30    19 of 20   435 s        4
kullun_e2e    4dcc0f5           28 of 30    18 of 20   867 s        4
kullun_e2e    04bc1d0           28 of 30    18 of 20   1221 s       3
node_slice    f6dd91a           30 of 30    20 of 20   647 s        4
msg_unit      f6dd91a           29 of 30    19 of 20   429 s        4
kullun_e2e    f6dd91a           28 of 30    18 of 20   919 s        4
============  ================  ==========  =========  ===========  ======

All three levels meet both bars with the testbench of commit 04bc1d0, and
with that of commit f6dd91a, whose three runs went side by side (``make
function``) in a working tree whose RTL and testbench equal those of that
commit, and left the same survivors. The sign-off
command builds none of the design checks of section 3.6. The earlier
runs were made in a working tree whose testbench equals that of each commit
given, and are kept under its ``build/signoff/`` as ``<level>.mutants2`` for
commit 04bc1d0 and ``<level>.mutants`` for the earlier commit. Two runs shared the machine at 3 cores each, except the
msg_unit run of commit 04bc1d0 and the top-level run of commit 4dcc0f5.

2.3 Earlier RTL
---------------

Each row of the table below names the testbench that was run. "before" is
the testbench before the tests of section 4, and a commit stands for the
testbench of that commit. Times are wall time with the cores given.

============  ==========  ==========  =========  ===========  ======
Level         Testbench   All         Control    Time         Cores
============  ==========  ==========  =========  ===========  ======
node_slice    before      18 of 30    7 of 20    668 s        4
node_slice    756da99     28 of 30    20 of 20   705 s        3
node_slice    d278171     28 of 30    20 of 20   685 s        3
msg_unit      before      17 of 30    16 of 20   426 s        4
msg_unit      756da99     22 of 30    17 of 20   718 s        2
msg_unit      d278171     29 of 30    17 of 20   444 s        3
kullun_e2e    8f26976     25 of 30    18 of 20   756 s        4
kullun_e2e    756da99     26 of 30    18 of 20   1080 s       3
kullun_e2e    d278171     27 of 30    18 of 20   866 s        3
============  ==========  ==========  =========  ===========  ======

All three levels meet both bars with the testbench of commit d278171.

3 Survivors on the RTL with the retirement queue
================================================

3.1 Survivors before and after
------------------------------

The survivors of the draw on commit 4dcc0f5 are given in the following table
with the testbench that kills each, or the reason why no test written from
the specification can. Section 3.6 gives the checks and proofs that were
added for the six that the sign-off testbench does not kill.

==========  ======  ==========================================  =============================================
Level       Mutant  Change                                      Killed by, or cause
==========  ======  ==========================================  =============================================
node_slice  1       Bit 4 of the bank 1 pointer inverted in     Killed by commit 04bc1d0, the round robin of
                    the compare of row 74 alone                 rows 85, 74 and 80 (section 3.2).
node_slice  25      Left-valid condition of one node of the     Killed by commit 5af9dd6, the falling pass
                    bank 0 picker's wrap-around search stuck    (section 3.2).
                    at 1
msg_unit    9       Reset value of stage 8 of track_ack set     Equivalent while the reset and sweep
                    to 1                                        checks hold, proved (section 3.6).
msg_unit    91      south_valid stuck at 1                      Equivalent while the verdict pairing
                                                                check holds, proved (section 3.6).
kullun_e2e  10      Free bit 31 of group 8 stuck at 0 in one    Not observable at the ports (section 3.4).
                    term of the two-free summary                Killed by the refill check on the RTL
                                                                (section 3.6).
kullun_e2e  27      Bit 11 of s1_reach stuck at 1               Equivalent, proved (section 3.6).
kullun_e2e  90      abandoned never set                         Equivalent while the request check holds,
                                                                proved (section 3.6).
kullun_e2e  106     partition_wait never counts                 Equivalent while the partition check
                                                                holds, proved (section 3.6).
==========  ======  ==========================================  =============================================

After the testbench of commit 04bc1d0, node_slice has no survivor, and the
survivors of msg_unit and of the top are the six that the table gives as
equivalent or not observable.

3.2 Ack scanner
---------------

The Kullun-E2E block specification (section 5.2) makes the scanner a round
robin over the context indices that picks only eligible contexts. The
Kullun-E2E interface specification (section 8.2) leaves the order of ack
requests between nodes free, so the testbench had checked neither the order
nor a request for a node that is not pending.

Mutant 25 sits at level 2 of the tree and makes the search below the
pointer return row 91 of bank 0 (context 182) when the lowest eligible row
is one of rows 92 to 95. The acks run gave every
context one DATA in rising order only, so every pick was found above the
pointer. Commit 5af9dd6 adds a pass in falling order at threshold 1, so each
pick wraps around the pointer, and every node must get exactly one request.
In the sign-off run the mutant gives nodes 728 to 731 (context 182 of each
slice) a second request. Commit
4343dd3 also makes the reference model refuse a request that follows no
flag-setting DATA of its node since its previous request, in every run, and
that check fails in the cycle of the extra request. Where equal receive
states leave open which state a request shows, the model takes the earliest
that can follow the previous request, so that it never judges a later
request too strictly.

Mutant 1 changes the compare of row 74 of bank 1 alone. With the pointer
at 80 to 90 it counts row 74 as being at or above the pointer, and with the
pointer at 64 to 74 as below it. Commit 5af9dd6 adds a directed sequence to
the acks run, in slice 0. A waiting row gets one DATA, the ack port is
filled and held, and two other rows of the same bank get DATA every few
cycles while the port is ready in 15% of cycles at random. From a pointer just past the waiting row, a round
robin serves the held candidate, one more of the two busy rows and then the
waiting row, so at most two requests of the busy rows may come before it.
Rows 0, 16 and 17 are run in each bank. Commit 04bc1d0 adds rows 85, 74 and
80 of bank 1, where mutant 1 serves rows 74 and 80 in turn until both happen
to be idle at a pick.

Each check was seen to fail on a copy of the RTL with the mutant planted by
hand in slice 0, and to pass on the real RTL. The results of the acks run are
given in the following table.

===========================================  ===============================================
RTL                                          Acks run
===========================================  ===============================================
Real                                         pass, 2 requests ahead in all three sequences
Pointer bit 4 inverted at row 74 (mutant 1)  fail, 7 requests of rows 74 and 80 ahead of 85
Pointer bit 4 inverted at every row          fail, 7 ahead in both bank 1 sequences
Node 11 of level 2 stuck (mutant 25)         fail, node 730 has a request with no DATA
Node 11 of level 0 or of level 1 stuck       fail, a second request for node 177 or 360
===========================================  ===============================================

3.3 msg_unit
------------

Mutant 9 writes 1 into stage 8 of track_ack in every cycle of reset. After
the reset, the false ACK reaches the commit 9 cycles later, while the
clearing sweep still owns both memory write ports and no slice gives a
verdict, so ack_accepted is 0 and no message, count or queue entry changes.
Its ack_refused is 1, but the entry count that it would discard is that of
stage 17, which holds the zero entered at stage 7 while op6_is_ack was held
in reset, for any reset of 3 cycles or more (the specified minimum is 8).
While it passes stages 8 to 15 it can hold the queue's head back, but the
reset has emptied the queue, and nothing is pushed before ops are accepted
after the sweep. No output changes.

Mutant 91 holds south_valid at 1, so the verdict of a south-owned slot is
taken from south_accept alone. Every SEND and ACK that u_msg tracks to its
commit gives a verdict from its owning slice in the matching cycle, and the
slices send a verdict word of zeros in every slot that they do not own, so
south_accept is 0 whenever south_valid would be 0. No output changes.

3.4 Top level
-------------

Mutant 10 makes group 8 of the free list look as if it held fewer than two
free IDs when exactly IDs 285 and 287 are free in its top nibble. The finder
then skips group 8 for one cycle after it claims 285. If another group holds
a free ID the finder takes that one, and the order of IDs is free. If none
does, the prefetch refills one cycle later, but then at most six IDs are
free or in the prefetch, fewer than the 8 below which the Kullun-E2E
interface specification (section 4.1) allows SEND_NO_MESSAGE. After 16
quiet slots both IDs are in the prefetch in either case. No outcome that the interface fixes
changes.

Mutant 27 sets bit 11 of the reach of an ACK's total. The total is judged by
``s1_reach < 24'h80_0000``, which reads bit 23 alone.

Mutant 90 keeps abandoned at 0, which matters only when a ring request drops
during a table or partition access and a new request arrives before that
access ends. A request drops only at a ring reset, which lasts at least 4
ring_clk cycles (about 75 core cycles), and a new request then needs a whole
frame. The access after its configuration op is injected ends within the
op's fixed latency and a partition access within 15 cycles, and the states
before them return to idle on the drop. The ring_reset run resets the ring
during accesses and reads ID first afterwards, and passes under the mutant.

Mutant 106 removes the 15-cycle time-out of a partition access. Every
address that the top decodes as a partition register is owned by u_msg or
one slice, which answers within 4 cycles, and the top issues such an access
only after init_done, so the time-out is never reached.

3.5 Open points
---------------

The new checks leave the following open.

* The order check covers slice 0 alone, the two sets of rows above and a
  ready pattern drawn from the run's seed. A compare fault at another single
  row is caught only where the run's traffic happens to meet it. The check
  rests on the block specification's round robin, which the interface does
  not state.
* Under mutant 1 the waiting row was served after 7 requests of the busy
  rows, against the bound of 2. Other seeds were not run.
* The design checks of section 3.6 read registers inside the design, so
  they run only on the RTL, and the sign-off command's testbench, gate
  simulation and mutants do not build them. Mutant 10, which the refill
  check catches, therefore still survives the sign-off draw, as do
  mutants 9 and 91, which no check catches and the proofs below compare
  with the RTL. An extra bench of the top with the
  design checks and the refusals run was tried on 2026-12-24 in a copy of
  the top's configuration that was not kept. The coverage check took it,
  but the mutants check stopped with an error, because it builds the bench
  on a flattened copy of the mutated design in which ``dut.u_msg`` does
  not exist.
* The property proofs start from a state in which both copies are equal,
  with every register that no reset sets at 0. A random power-up state
  that differs between the copies is not covered.
* The pairing of accept with valid is a property of the slices' verdict
  word (Kullun-E2E block specification, section 3.2) that the testbench
  checks at the message unit's inputs alone.

3.6 Checks and proofs for the survivors
---------------------------------------

The testbench gained seven checks of the design's state, which are built
with ``E2E_DESIGN_CHECKS`` by ``make bench`` and by the four-state runs. Each
states a rule of the Kullun-E2E block specification, and each was seen to
fail on a copy of the RTL with a fault planted by hand, as the following
table gives. The planted runs of the first four were made with the checks
of commit f6dd91a, and those of the last three with the checks of commit
4ce0d32, whose faults are kept in ``tests/cases``. The pairing fault was
run once more on commit 4ce0d32, and the acks run failed on the pairing
check.

=========================  =====================  ==========================================  ================================
Check                      Specification          Fault planted                               Result
=========================  =====================  ==========================================  ================================
Owner verdict at each      section 3.2            An east slice gives a verdict valid only    10 of 12 runs fail
commit of a tracked SEND,                         for accepted ops
ACK or configuration op
Partition answer within    section 2.5            Two more stages before the answer of a      acks, ring, ring_reset and
4 cycles, by the owner                            slice's COALESCE register                   line_rate fail
alone
Ring request seen only by  sections 8.3 and 11.2  The request into the synchronizer held low  11 of 12 runs fail (one_node
an idle register block     (interface and block)  for 2 cycles during the first table access  makes no ring access)
Prefetch refill, one ID a  section 4.3            Mutant 10                                   refusals fails
cycle
Verdict accept only with   section 3.2            An east slice keeps its accept bit in       11 of 12 runs fail (one_node
its valid at the message                          slots that it does not own                  passes)
unit's inputs
Message unit in reset      sections 11.1 and      The message unit's reset made a one-cycle   12 of 12 runs fail
through a core reset, for  11.2                   pulse
8 cycles or more
No verdict into the        sections 6.1 and 11.1  The south verdict valid held at 1 until     12 of 12 runs fail
message unit during its                           init_done
clearing sweep
=========================  =====================  ==========================================  ================================

The refusals run now ends the exhaustion of all IDs by completing the
messages of IDs 287 and 285 in consecutive slots, so that the finder claims
285 while 287 is the only other free ID, and a monitor fails the run if that
never happens. Two SENDs after 16 quiet slots must then be accepted. This
adds 56 cycles to the run. Mutant 10 then writes 287 one cycle late, and the
refill check fails the run. The sign-off testbench does not build the check,
because the mutant changes nothing at the ports that the interface fixes.

The other survivors are compared with the RTL by proofs, given in the
following table. ``make mutant-proofs`` plants a mutant by its patch in
``tests/mutants``, synthesizes it and proves it equal to the RTL with the
equivalence checker. ``make formal`` proves a mutant equal to the RTL
module by a property checker on a miter of both, with the module's inputs
restricted only by the conditions that the design checks above hold in
every run. Each proof is run once more on a bad input that it must reject.

==========  ======  ==============================  ===============================  =============================
Level       Mutant  Proof                           Conditions                       Bad input, rejected
==========  ======  ==============================  ===============================  =============================
kullun_e2e  27      node_slice netlist of the       none                             caught mutant 2 of the top
                    mutant equal to the RTL                                          (found different)
kullun_e2e  90      register_block miter, outputs   request seen only when idle      the same proof without the
                    equal after reset                                                condition
kullun_e2e  106     register_block miter, outputs   partition answer within 4        the same proof without the
                    equal after reset               cycles of its request            condition
msg_unit    91      msg_unit copies paired wire     verdict accept only with its     the same search without the
                    by wire, register files cut     valid                            condition (fails at step 34)
msg_unit    9       the same, with the ACK written  reset of 8 cycles or more, no    the same search without the
                    in reset followed to its        verdict during the sweep         reset length (fails at step
                    commit                                                           34)
kullun_e2e  10      refill rule of section 4.3      none                             a finder that waits for room
                    proved on the RTL module                                         for three IDs (fails at once)
==========  ======  ==============================  ===============================  =============================

Mutants 91 and 9 are compared with the RTL module of ``msg_unit`` by the
property checker on two copies of it. Both copies are flattened, every wire
of one is paired with the wire of the same name in the other, and each pair
is asserted equal at every step, which holds every register, every output
and every input of the 12 register files. The register files are cut from
both copies: their read data are inputs that both copies share, and their
inputs are among the compared wires. Since those inputs are proved equal in
every cycle, copies that start with the same contents read the same data.
Registers that no reset sets start at 0 in both copies. The proofs are by
induction over two steps with the clock free (sby, smtbmc with yices).

Mutant 91 changes ``verdict_accept`` alone, which is left unpaired, so that
its four readers are compared. The condition is that the south verdict at
the message unit's inputs accepts only with its valid while the unit is out
of reset. The owner verdict check alone would not serve, because it is not
judged in the first cycle of a core reset, where a tracked commit can still
stand in stage 17 (read from the RTL, not given to the checker). For mutant
9, the ACK that the mutant writes at each reset edge is followed from the
reset to its commit and masked in ``track_ack``. The seven wires that read
it (``recent_ack_valid``, the queue's wait compares, ``head_wait``,
``ack_refused``, ``update_total`` and ``update_word``) are compared where
they are used, and the checker also proves on each copy that no older op,
queued entry, count to discard or registered verdict meets that ACK, and
that the sweep runs in step with it. Each fault case is a search of 40 steps
for a difference without one condition, with the clock toggled at each step
and the inputs held at one ACK op with a queued entry for a south slice, and
finds one at step 34. The times are given in section 5.

The checker was also run on the whole top, flattened, with both clocks and
eight cycles of both resets, on mutants 9, 90, 91 and 106. It gave no
answer within 2,000 to 2,400 s on each, with no relation found between the
registers. The property proof of the refill rule on mutant 10 had not ended
after 25 minutes, because the condition needs all but two IDs held, so the
mutant is caught by the testbench check alone.

4 Survivors on the earlier RTL
==============================

4.1 node_slice
--------------

Every context of a slice has its own pending flag, count and age, and the
mutants drew single contexts of slice 0. The testbench sent DATA to a few
nodes only and never checked when an ack request came, so 25 mutants
survived. The acks run now starts with a pass over every context of all four
slices, and each phase checks the number of ack requests of every node.

With this pass, all 24 coalescer survivors of the first draw are caught in the
run of commit 756da99, whose draw is the same because the RTL did not change.

Survivor 8 (bit 7 of the total in the slice's ACK history) is caught by the
hazards run, which now acknowledges a message of 200 packets with totals of
150 and 140 at every spacing from 1 to 13.

Two mutants still survive. Mutant 1 (bit 4 of the bank 1 pointer inverted in
the round-robin picker) changes only which eligible context is picked first.
The order of ack requests is free by the interface specification, section 8.2,
so no test in its terms can catch it. Mutant 24 (a valid bit of the bank 0
picker's first-set tree stuck at 1) was caught by the testbench before these
tests and survives the new one. It can pick a context that is not eligible,
which should give an ack request that the model refuses, and why the new runs
miss it was not looked into. It is open.

4.2 msg_unit
------------

The refusals run checks data admission of every VNI after reset and after
writes to two entries of each group, and takes totals below and at the reach
of first_seq with alternate bits set (0xA5A5A5 and 0x5A5A5A). The core_reset
run writes ADMISSION[37] before a reset and reads it back after. These tests
of commit 756da99 caught mutants 0, 3, 12, 15, 24 and 96.

The testbench of commit d278171 adds three tests, which caught mutants 1, 9,
10, 22, 25, 26 and 30. Each of their checks was seen to fail on the mutants
that it caught.

* After its first exhaustion, the refusals run takes every ID once more, the
  last 24 each after 16 empty slots, and then gives one SEND more. Each of
  the 24 must be accepted and the last one must be refused with
  SEND_NO_MESSAGE, by the rule for a quiet table in the Kullun-E2E interface
  specification, section 4.1. The reference model applies that rule to every
  SEND.
* The refusals run then gives 96 free-list rounds, 32 over each of three
  bands of groups (0 to 10, 11 to 20 and 21 to 30). A round frees one ID in
  each group of its band and every ID of group 31, and then sends a burst of
  36 SENDs on a node with window 0. The slice refuses them all, so each takes
  an ID at the check and returns it at its commit, and each band group is
  emptied several times in one burst. Every SEND of the burst must be
  refused by the window, because more than 30 IDs are free throughout. The
  free ID moves through every position of its group over the 32 rounds of a
  band. The run reports how many rounds began with every ID of their band
  held, and this was 96 of 96 in the run of commit d278171.
* The acks run configures endpoints 449 to 511 with VNIs 1 to 63 and writes
  every ADMISSION entry except that of VNI 0 beside its own traffic, with
  send alone on VNIs of even bit parity and data alone on the others. It
  probes DATA and SEND admission of every VNI after reset and after the
  write, and reads back the entries of VNIs 0, 1, 2, 4, 8, 16, 32 and 63.
  The probes change no state. A DATA 4,096 beyond its node's expected
  sequence is DATA_BEYOND when admitted, and a SEND on a node with window 0
  is refused by the window. VNI 0 is written with each bit alone after the
  run's own traffic has ended.

The mutants of the first draw that survived the testbench of commit 756da99
are listed below with their cause, or with the test that now catches them.

=======  ======================================  ===========================================
Mutant   Change                                  Cause or test
=======  ======================================  ===========================================
1, 9,    One bit of the two-free summary of one   Caught by the free-list rounds. A refill
22, 26   group of the free list                  bubble when that group holds exactly one
                                                 free ID at one position shows only when
                                                 the group is emptied twice in one burst.
25, 30   Write data or reset of one admission    Caught by the admission probes of the
         entry                                   acks run.
10       Return of ID 759 to the free list       Caught by the last SENDs of the quiet
                                                 fill, which find only 1,023 IDs.
8        Address constant of one reset write of  A stage of track_ack keeps its value over
         track_ack                               a reset, and reaches the commit while the
                                                 slices sweep and give no verdict.
90       south_valid stuck at 1                  The south slices give a verdict for every
                                                 slot they own, so valid is always set with
                                                 a tracked op.
102      finder_valid stuck at 1                 finder_select is zero whenever
                                                 finder_valid is clear, so nothing changes.
                                                 The proof did not settle in its time.
107      init_done stuck at 1                    The slices end their sweeps in the same
                                                 cycle, so the top's registered AND is
                                                 unchanged.
=======  ======================================  ===========================================

Mutant 8 is the only survivor over all modules, and mutants 90, 102 and 107
are the survivors in control logic.

The new tests leave the following gaps, which are open.

* Each bit of an admission entry is written with one value only. Writing
  the complement as well would add 63 ring accesses of about 260 core
  cycles each, about 16,000 cycles, to the acks run. Only 8 of the 64
  entries are read back.
* The admission walk keeps the ring busy for most of the acks run. The
  testbench checks that op_credit follows every accepted op only while the
  ring is quiet, so that check runs less often in the acks run than before.
* A refill that stalls on a group with one free ID shows only when no lower
  group has a free ID and a higher group feeds the burst, so no position of
  group 31 is reached.
* The rounds reach their positions through the order in which the design
  takes free IDs (lowest group and position first). Their checks do not
  depend on that order, but with another order a round would start from
  other free IDs and reach other positions.

4.3 kullun_e2e
--------------

The first top-level draw found 19 survivors, most in single coalescer contexts
of slices 1 to 3, which the pass over all four slices now reaches. The draw on
commit 8f26976 left the survivors below. The draw on commit 756da99 left all
of them except 18, and the draw on commit d278171 left all of them except 18
and 4.

=======  =====================================  ============================================
Mutant   Change                                 Cause or test
=======  =====================================  ============================================
18       Bit 4 of the history total of slice 1  Caught by the hazards run of commit 756da99
         at one position                        (all spacings up to 13).
27       Bit 11 of s1_reach stuck at 1          Equivalent. The reach is judged by bit 23
                                                alone, and setting bit 11 never moves it.
4        Data bit of one admission entry of     Caught by the admission probes of the acks
         group 1                                run of commit d278171.
9        One bit of the free list's summary     Changes only which group is picked. The
         of group 8                             order of IDs is free.
31       Pointer constant of the slice 1 bank   Changes only the order of ack requests.
         0 picker
90       abandoned never set                    Not reached. It needs a new ring request to
                                                arrive while the core still performs the
                                                access that a ring reset cut. The ring_reset
                                                run now reads ID first after such a reset,
                                                and that did not catch it.
105      partition_wait never counts            The partitions answer within 4 cycles, so
                                                the 15-cycle time-out is never reached.
=======  =====================================  ============================================

5 Time in CI
============

On the RTL with the retirement queue the twelve runs took 44.8 s with the
testbench of commit 4dcc0f5 and 45.0 s with that of commit 04bc1d0, one after
another in the open simulator at a load average of 3 to 4. The acks run keeps
its 44,630 cycles, because its new sequences run beside the admission walk,
which sets its length. The sign-off command reported 40 s for the earlier
testbench and 51 to 53 s for the new ones, in runs made under other loads.
Both are over the 40 s that keeps gate simulation and mutants quick, which
was already the case before these tests. The top level took 867 s and
1221 s for its mutants, node_slice about 850 s and msg_unit 435 to 532 s.

With the testbench of commit f6dd91a, ``make bench`` ran the twelve runs
with the design checks in 46.1 s (refusals 5.8 s) beside other runs, and
the sign-off command reported 47 to 50 s for the runs without them, with
the three levels side by side. The mutant proofs take about 40 s (``make mutant-proofs``) and the
property proofs about 75 s each for the register block and 2 minutes for
the refill rule (``make formal``), on one core each.

With the proofs of mutants 91 and 9 of commit f14ee8e, ``make formal
THREADS=4`` took 544 s beside a whole sign-off run: 514 s for mutant 91,
466 s for mutant 9, 98 s and 103 s for their fault cases, 195 s for the
refill rule and about 60 s for each register block proof. ``make bench``
with the three new design checks took 39.5 s, and the four-state runs of
the testbench (tools/) ran their 24 simulations in 32 s, every one
passing.

The text below is that of the earlier RTL.


A partition level takes 7 to 12 minutes at 3 cores and the top level 13 to
18 minutes. The runs of commit d278171 took 444 s for msg_unit, 685 s for
node_slice and 866 s for kullun_e2e. Most of it is spent on the mutants whose nine runs all pass and
on their proofs. The three levels together take about 33 minutes, which is
over the 20 minutes that CI aims at for everything and well inside its 180
minutes. One level fits the 20 minutes. msg_unit is now the shortest level,
and it meets its bars as node_slice does. The others can run in a nightly
job.

The nine runs of the testbench of commit d278171 took 24.3 s together in the
open simulator, one after another on a machine with a load average of 5 to
7, against 22.7 s for the testbench of commit 9654912 run beside them. The
refusals run grew from 18,512 to 29,019 cycles and the acks run from 33,503
to 44,630 cycles. The testbench before these tests took 30.3 s under a load
of about 17, so the nine runs are expected to stay under their 40 s there
too, although that was not measured.
