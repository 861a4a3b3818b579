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
testbench. The run started at 19:10 UTC on 2026-12-24. When this record
was written, at 00:20 UTC on 2026-12-25, it had passed every step up to the
B0 top's sign-off, which was still running. The B0 top's verdict and the
steps after it (disturbance counts, supply comparisons, B0 equivalence,
flat timing of B0 and the hand-off views) are not given here.

For most of its first hour the integration run and the extra drc draws of
section 4 ran beside it on the same machine.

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
kullun_e2e_b0   still running                   not yet                   not yet       not yet
==============  ==============================  ========================  ============  ==========

Every figure but the bench times equals that of the release run and of the
runs on commits 98c765b and ded7f2c, and every run passed its ``record``
check against ``signoff.csv``. The frozen check of ``msg_unit_b0`` was tried
again with signoff 1.6d and stopped as before::

   OPEN  frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself [open: tool: ...]

Coverage was 99.3% of lines and 99.6% of branches in the slice, 99.4% and
99.6% in ``msg_unit`` and 99.0% and 99.0% at the top. The lock check of
the run found no lock to compare, as the clone had no lock folder beside
it. ``signoff run --only lock`` on each A0 configuration in the working
tree, where the lock lies, passed.

3 Project checks
================

Every project check that the run had reached passed. Their main lines are
the following.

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
B0 checks after sign-off      not reached when this record was written
============================  ==========================================================

The measures printed the following lines for the scan chains::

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
kullun_e2e     4      126 of 629  212,668           2,392 s
kullun_e2e     5      126 of 629  212,374           2,430 s
=============  =====  ==========  =============  =======

The draws can overlap, and how much of each die they read together was not
measured. The draw of the whole run (no seed) is given in section 2.

5 Integration run
=================

``.ci/run`` on a fresh clone of commit c60c82d, with HOME set to an empty
folder and no other variable of the session's environment, installed its
packages and passed every step in 1,524 s, from 19:38 to 20:03 UTC. The
make signoff run of this record ran beside it on the same machine for the
whole of that time, so the time is longer than the integration runs
recorded alone (1,036 to 1,103 s).
