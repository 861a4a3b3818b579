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

The first row of each level is the testbench before the tests of section 3,
and the second is the testbench of commit 756da99. Times are wall time with
the cores given.

============  ==========  ==========  =========  ===========  ======
Level         Testbench   All         Control    Time         Cores
============  ==========  ==========  =========  ===========  ======
node_slice    before      18 of 30    7 of 20    668 s        4
node_slice    756da99     28 of 30    20 of 20   705 s        3
msg_unit      before      17 of 30    16 of 20   426 s        4
msg_unit      756da99     22 of 30    17 of 20   718 s        2
kullun_e2e    8f26976     25 of 30    18 of 20   756 s        4
kullun_e2e    756da99     26 of 30    18 of 20   1080 s       3
============  ==========  ==========  =========  ===========  ======

node_slice and kullun_e2e meet both bars. msg_unit meets the control bar and
misses the bar over all modules by 4 mutants.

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

The refusals run now checks data admission of every VNI after reset and after
writes to two entries of each group, takes totals below and at the reach of
first_seq with alternate bits set (0xA5A5A5 and 0x5A5A5A), allocates the last
24 IDs one at a time after a second exhaustion, and cycles SENDs that the
window refuses over one free ID per group. The core_reset run writes
ADMISSION[37] before a reset and reads it back after. These tests caught
mutants 0, 3, 12, 15, 24 and 96.

The survivors are listed below with their cause.

=======  ======================================  ===========================================
Mutant   Change                                  Cause
=======  ======================================  ===========================================
1, 9,    One bit of the two-free summary of one   A refill bubble in the ID prefetch only
22, 26   group of the free list                  when that group holds exactly one free ID
                                                 at one position. Two such bubbles in one
                                                 burst are needed before a SEND is refused,
                                                 and covering every group and position
                                                 is estimated at 40,000 cycles.
25, 30   Write data or reset of one admission    Reaching every entry takes 64 ring writes
         entry                                   and 64 reads, about 26,000 cycles.
10       Return of ID 759 to the free list       One ID is lost. SEND_NO_MESSAGE is allowed
                                                 with fewer than 8 IDs free, so this is not
                                                 visible in the specification's terms.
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

Mutants 1, 9, 22, 26, 25 and 30 are open. The estimated 66,000 cycles of the
tests above would take the suite over its 40 s in the four-state runs, which
take about 32 s for both starts already.

3.3 kullun_e2e
--------------

The first top-level draw found 19 survivors, most in single coalescer contexts
of slices 1 to 3, which the pass over all four slices now reaches. The draw on
commit 8f26976 left the survivors below, and the draw on commit 756da99 left
all of them except 18.

=======  =====================================  ============================================
Mutant   Change                                 Cause or test
=======  =====================================  ============================================
18       Bit 4 of the history total of slice 1  Caught by the hazards run of commit 756da99
         at one position                        (all spacings up to 13).
27       Bit 11 of s1_reach stuck at 1          Equivalent. The reach is judged by bit 23
                                                alone, and setting bit 11 never moves it.
4        Data bit of one admission entry of     As msg_unit mutants 25 and 30.
         group 1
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

A partition level takes 12 minutes at 2 to 4 cores and the top level 13 to
18 minutes. Most of it is spent on the mutants whose nine runs all pass (about
30 s each) and on their proofs. The three levels together take about 42
minutes, which is over the 20 minutes that CI aims at for everything and well
inside its 180 minutes. One level fits the 20 minutes, and node_slice is the
better choice because it is the shortest level that meets its bars. The
others can run in a nightly job.
