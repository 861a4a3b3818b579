..
   ============================================================================
   signoff_c60c82d.rst : make signoff on commit c60c82d, on a new build machine
   ============================================================================

=========================================================
Run of make signoff on commit c60c82d on a new machine
=========================================================

1 Run
=====

The build machine was replaced by a new one of the same kind, on which no
build folder, tool cache or earlier result was left. ``make signoff
THREADS=4`` was run on a fresh clone of commit c60c82d with an empty build
folder. RTL, netlists, layout scripts and sign-off configurations are those
of release 1.0, and the commits since commit ded7f2c change documents, run
records, the top's routed picture and comments of the models and the
testbench. The run started at 19:10 UTC on 2026-12-24. It was stopped soon
after 00:20 UTC on 2026-12-25, while the B0 top's sign-off, started at
23:39, was in its drc and mutants checks; every step before that one had
passed.

At 00:46 UTC the steps from the B0 top's sign-off on were run in the same
clone and build folder, in the order of ``make signoff`` and with
``THREADS=4``, by a shell loop that calls ``make STEP`` for each of them as
``make signoff`` does. The B0 top's sign-off ran again from its start, and
the steps after it (disturbance counts, supply comparisons, B0
equivalence, flat timing of B0 and the hand-off views) ran for the first
time on this build; no layout or ECO stage ran again. The loop ended at
02:09 UTC with::

   ==== every step passed

So every step of ``make signoff`` passed on commit c60c82d, in two parts:
the steps up to the B0 ``msg_unit`` sign-off in the first, and the rest in
the second. The whole target was not run again from its start.

For most of its first hour the integration run, and later the extra drc
draws of section 4, ran beside it on the same machine, and two or three
drc draws ran beside the second part.

2 Verdicts
==========

The following table gives the verdict and main figures of each whole
sign-off run. Setup is at SS and hold at FF, each at its revision's period,
and the drop is the worse rail. The bench time is the sign-off command's
own note.

==============  ==============================  ========================  ============  ==========
Configuration   Verdict                         Setup / hold / drop       Mutants       Bench runs
==============  ==============================  ========================  ============  ==========
node_slice      PASS                            +52.4 / +8.2 ps / 0.27%   30/30, 20/20  47 s
msg_unit        OPEN: goals (die area)          +121.9 / +6.0 ps / 0.36%  29/30, 19/20  43 s
kullun_e2e      OPEN: levels, goals             +83.5 / +10.3 ps / 1.41%  28/30, 18/20  56 s
node_slice_b0   PASS                            +26.4 / +8.1 ps / 0.28%   30/30, 20/20  42 s
msg_unit_b0     OPEN: frozen (tool), goals      +98.2 / +6.0 ps / 0.38%   29/30, 19/20  46 s
kullun_e2e_b0   OPEN: levels, goals             +37.3 / +10.3 ps / 1.46%  28/30, 18/20  54 s
==============  ==============================  ========================  ============  ==========

Every figure but the bench times equals that of the release run and of the
runs on commits 98c765b and ded7f2c, and every run passed its ``record``
check against ``signoff.csv``. The frozen check of ``msg_unit_b0`` was tried
again with signoff 1.6d and stopped as before::

   OPEN  frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself [open: tool: ...]

``signoff run signoff/msg_unit_b0.toml --only frozen`` was run again on its
own, on the layouts of this run, at 03:58 and at 09:22 UTC on 2026-12-25,
still with signoff 1.6d, and each time stopped after 8 s with the same line.

Coverage was 99.3% of lines and 99.6% of branches in the slice, 99.4% and
99.6% in ``msg_unit`` and 99.0% and 99.0% at the top. The lock check of
the run found no lock to compare, as the clone had no lock folder beside
it. ``signoff run --only lock`` on each A0 configuration in the working
tree, where the lock lies, passed.

3 Project checks
================

Every project check passed, the B0 checks in the second part of the run.
Their main lines are the following.

============================  ==========================================================
Check                         Result
============================  ==========================================================
Testbench with design checks  12 of 12 runs passed, 42.1 s in all
Mutant and property proofs    top 27 equivalent, top 90 and 106, the refill rule and
                              msg_unit 9 and 91 proved, and every fault case failed as
                              it must
Scan flush                    0 mismatches in every chain of every level, and the broken
                              chain of the fault case failed
Four-state reset              control outputs known 8 clk and 4 ring_clk cycles after
                              release, synthesized and placed netlists, both orders
Flat timing, placed           setup +50.0 ps (SS), hold +4.5 ps (FF), ideal clocks
Flat timing, routed A0        setup +27.6 ps (SS), hold +9.5 ps (FF)
Flat clock                    registers of every level within 25.3 ps at SS
Measures                      every measure passed but the top's scan balance, 731
                              flops, which is OPEN on the pending list
B0 ECO rounds                 node_slice 10 resized and 23 swapped (0.16%), msg_unit no
                              round, top three rounds with no change
Flat timing, A0 at 1.0239 ns  setup -15.1 ps (SS)
Flat timing, routed B0        setup +17.5 ps (SS), hold +9.5 ps (FF)
B0 disturbance                node_slice 0.16%, msg_unit 0.00%, top 0.00%, and the three
                              faulty cases refused
B0 supply grids               VDD and VSS equal to the frozen grid at every level, and
                              both faulty cases refused
B0 equivalence                every level equivalent to its frozen A0 netlist, register
                              by register, and the changed gate of the fault case found
Hand-off views                0 failed at every level and revision, and the fault case
                              failed on its three faults
============================  ==========================================================

The sign-off command's frozen figures of the B0 runs are 33 cells resized,
one moved and 71 nets rerouted in the slice, and no cell changed and 9 nets
rerouted at the top, as in the standing B0 runs of the sign-off records of
each level. The measures printed the following lines for the scan chains::

   OPEN   scan_balance_kullun_e2e      731.00  (at most 34 flops; kullun_e2e.floorplan.log)
   measures: 0 failed, 1 open on the pending list (scan_balance_kullun_e2e)

4 DRC on other draws
====================

On this die size the drc check runs the deck on a sample of 10 um windows
(36 of the slice's 96, 36 of ``msg_unit``'s 160 and 126 of the top's 629),
and ``--seed`` draws another sample. ``signoff run --only drc --seed N`` was
run on the layouts of this run, each with its own output folder, between
20:05 and 23:25 UTC, two to four of them at a time. Every draw passed with no
violation, and the markers of the rules that stock blocks break too were not
judged, as in the whole runs.

=============  =====  ==========  =============  =======
Configuration  Seed   Windows     Stock markers  Time
=============  =====  ==========  =============  =======
node_slice     2      36 of 96    14,114         646 s
node_slice     3      36 of 96    15,333         652 s
node_slice     4      36 of 96    15,138         950 s
node_slice     5      36 of 96    15,234         930 s
msg_unit       2      36 of 160   23,876         662 s
msg_unit       3      36 of 160   24,918         675 s
msg_unit       4      36 of 160   23,045         946 s
msg_unit       5      36 of 160   23,754         978 s
kullun_e2e     2      126 of 629  211,845        1,648 s
kullun_e2e     3      126 of 629  214,942        1,532 s
kullun_e2e     4      126 of 629  212,668        2,392 s
kullun_e2e     5      126 of 629  212,374        2,430 s
=============  =====  ==========  =============  =======

The same command was run on the B0 layouts of the slice and the top
between 00:46 and 03:04 UTC on 2026-12-25, beside the second part of the
run and two or three at a time. Every draw passed with no violation. The
B0 layout of ``msg_unit`` is its frozen A0 layout, so it had no draw of
its own.

=============  =====  ==========  =============  =======
Configuration  Seed   Windows     Stock markers  Time
=============  =====  ==========  =============  =======
node_slice_b0  2      36 of 96    14,118         550 s
node_slice_b0  3      36 of 96    15,347         546 s
node_slice_b0  4      36 of 96    15,155         481 s
kullun_e2e_b0  2      126 of 629  211,846        3,632 s
kullun_e2e_b0  3      126 of 629  214,953        3,325 s
kullun_e2e_b0  4      126 of 629  212,669        3,256 s
=============  =====  ==========  =============  =======

The draws can overlap, and how much of each die they read together was not
measured. The stock markers of each B0 draw lie within 17 of those of the
A0 draw with the same seed, which suggests that a seed draws the same
windows in both revisions; this was not checked. The whole runs of
section 2 drew their samples with no seed, and their drc checks passed.

5 Integration run
=================

``.ci/run`` on a fresh clone of commit c60c82d, with HOME set to an empty
folder and no other variable of the session's environment, installed its
packages and passed every step in 1,524 s, from 19:38 to 20:03 UTC, while
the make signoff run of this record ran beside it on the same machine.
The same was done on a fresh clone of commit d8b3061, which completes this
record, with nothing else running: it passed every step in 1,512 s, from
03:07 to 03:32 UTC on 2026-12-25. The integration runs on the earlier build
machine took 1,036 to 1,103 s, so the longer times come from the new
machine and not from the run beside it.
