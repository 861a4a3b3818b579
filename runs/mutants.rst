==================
Mutation testing
==================

1 Method
========

Mutants are drawn and judged by the sign-off command with
``signoff run signoff/<level>.toml --only mutants`` (signoff 1.6d). Each level
draws 30 mutants over all its modules and 20 more in control logic, and the bars
are 26 of 30 and 14 of 20 caught. The testbench is built once with every mutant
selectable by a plusarg, and each mutant repeats the nine runs until one fails.
A survivor is therefore a mutant under which all nine runs pass.

2 Results
=========

Each row of the table below names the testbench that was run. "before" is
the testbench before the tests of section 3, and a commit stands for the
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

3 Survivors and their tests
===========================

3.1 node_slice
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

3.2 msg_unit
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

3.3 kullun_e2e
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

4 Time in CI
============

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
