===============
Release 1.0
===============

1 Release commit
================

Release 1.0 is commit 51705f2, tagged ``release-1.0``. Its design content
is the RTL of commit 51fa7d2, the testbench of commit 04bc1d0, and the
constraints, layout and ECO scripts and sign-off configurations of the runs
recorded in ``runs/``. The commits between it and this record add the B0
pictures and documents only. Later commits are given in the README,
section 5.

2 Release run of make signoff
=============================

``make signoff THREADS=4`` was run on a fresh clone of commit 51705f2 with
an empty build folder. It started at 22:45 UTC on 2026-12-23 and ended at
01:42 UTC on 2026-12-24 (2 h 57 min), and its last line was::

   ==== every step passed

The following table gives the end time of its main steps.

=====  ==============================================================
End    Step
=====  ==============================================================
22:50  synthesis and layout of every level to GDS and views (A0)
23:11  whole sign-off of node_slice
23:27  whole sign-off of msg_unit
00:11  whole sign-off of kullun_e2e
00:13  scan flush, reset simulation, flat timing, flat clock, measures
00:14  frozen A0 copies and the B0 ECO of every level
00:35  whole B0 sign-off of node_slice
00:52  whole B0 sign-off of msg_unit
01:39  whole B0 sign-off of kullun_e2e
01:42  disturbance, supply grids, B0 equivalence, B0 flat timing,
       hand-off views of A0 and B0
=====  ==============================================================

The rebuilt layouts equal the recorded ones. The flow's final reports give
the figures of route-slice-10, route-msg-11 and route-top-7 in
``runs.csv`` (setup at SS 27.6, 119.5 and 72.4 ps in the functional
constraints, hold at FF 7.8, 6.7 and 10.3 ps, and 20,448, 21,854 and 8,461
cells), and each whole sign-off run passed its ``record`` check against
``runs/signoff.csv``.

3 Verdicts
==========

The following table gives the verdict of each configuration in the release
run and in a run of the same configuration with ``--release``, whose bars
allow nothing open. The ``--release`` runs were started in the same clone
as the release run's configurations finished, two at a time with 4 cores
each.

==============  ==================================  ========================  ===========================
Configuration   make signoff                        Setup / hold / drop       ``--release`` (started)
==============  ==================================  ========================  ===========================
node_slice      PASS                                +52.4 / +8.2 ps / 0.27%   PASS (01:27)
msg_unit        OPEN: goals (die area)              +121.9 / +6.0 ps / 0.36%  FAIL: goals (01:27)
kullun_e2e      OPEN: levels, goals (die area)      +83.5 / +10.3 ps / 1.41%  FAIL: levels, goals (02:10)
node_slice_b0   PASS                                +26.4 / +8.1 ps / 0.28%   PASS (01:50)
msg_unit_b0     OPEN: frozen (tool), goals          +98.2 / +6.0 ps / 0.38%   FAIL: frozen, goals (01:47)
kullun_e2e_b0   OPEN: levels, goals (die area)      +37.3 / +10.3 ps / 1.46%  FAIL: levels, goals (02:05)
==============  ==================================  ========================  ===========================

Setup is at SS and hold at FF, each at its revision's period, and the drop
is the worse rail. The open items are those of the pending list: the die
areas of ``msg_unit`` (14,249 um2 against 12,800) and the top (59,685 um2
against 58,100), the top's ``levels`` check, which reads ``msg_unit``'s
verdict, and the frozen check of the B0 ``msg_unit``. In the ``--release``
runs of the top, ``levels`` passed on ``node_slice`` and failed on
``msg_unit`` alone, and ``record`` passed, so the B0 top's earlier
``--release`` run, which had read a stale slice run, is replaced by this one. The lines of the
top's A0 run that leave it open are::

   OPEN  levels       1 of 2 items passed, 0 s
           fail msg_unit: build/signoff/msg_unit.whole/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 59685 (at most 58100) [open: 59,685 um2 (363.42 x 164.232 um) ...]
   SIGNOFF OPEN kullun_e2e (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The frozen check of the B0 ``msg_unit`` was tried again in this run, with
sign-off 1.6d, and stopped as before, because that level's ECO changed
nothing and its B0 DEF is byte for byte the frozen A0 one::

   OPEN  frozen       0 of 1 items passed, 3 s
           error run: frozen.start is the final layout itself [open: tool: ...]

The ``lock`` check was not applicable in every run of the clone, since the
locked limits are compared only where the lock is present beside the
checkout. The limit files of the clone are those of the working tree, whose
runs compared them.

4 Project checks
================

The project's own steps of the release run gave the following results.

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
netlist-checks                  scan flush PASS at every level, 0 mismatches (slice chains of
                                872 and 873, msg_unit 4 of 1,527, top 8 chains of 116 to
                                3,490); reset-x PASS in both reset orders on the synthesized
                                and placed top; flat timing of the placed levels PASS; every
                                fault case fails as it must
flat-timing-routed              PASS: setup +27.6 ps (SS, func), hold +9.5 ps (FF)
flat-clock, measures            PASS: registers within 25.3 ps; utilization 53.95% and
                                52.07%; SLVT 2.5, 0.0 and 1.6%; widest channel 11.98 um;
                                drop sum 1.77%; measures-fault PASS. The step did not read
                                the failed scan balance item of the top's floorplan check
                                (Project measures, section 2)
freeze-a0, eco                  slice 10 resized and 23 swapped, msg_unit and top unchanged
disturbance, supply-b0          0.16%, 0.00%, 0.00%; supply grids equal to the frozen ones;
                                both fault cases PASS
equiv-b0, equiv-b0-fault        every level EQUIVALENT to its frozen netlist; the changed
                                gate of the fault case found
flat-timing-b0                  routed A0 at 1.0239 ns: setup -15.1 ps (figure only)
flat-timing-b0-routed           PASS: setup +17.5 ps (SS, func), hold +9.5 ps (FF)
handoff-a0, handoff-b0          every view of both revisions built and checked (0 failed);
                                check-handoff-fault PASS
==============================  ==============================================================

The hand-off check reads the corner order of each level's timing models, so
a fast model that took the slow clock-to-output fails it. Its fault case
shows that line::

   FAIL  corner_order           clock-to-output slow 368.8, typ 259.4, fast 368.8 ps (fast/slow 1.00, at most 0.8)

The partitions' views for the top are written in one session per corner.
In the release run the slice's first output arc reads 305, 217 and 168 ps
of clock-to-output at SS, TT and FF.

5 Integration run
=================

The integration run (``.ci/run``) of the landing of commit 51705f2 passed
in 1,187 s. It runs ``make ci`` with the testbench, coverage and mutants of
every level.

6 Later checks on the release layouts
=====================================

The sign-off command's gate simulation was run again at every level on
the netlists of the release run, with the testbench of commit 3c18cca, as
``signoff run signoff/<level>.toml --only gatesim`` in a clone of that
commit whose build folder was the release run's (05:55 to 06:00 UTC on
2026-12-24). Every level passed, as the lines of the top, ``msg_unit`` and
the slice give::

   PASS  gatesim      24 of 24 items passed, 212 s
   PASS  gatesim      24 of 24 items passed, 263 s
   PASS  gatesim      24 of 24 items passed, 277 s

The frozen check of the B0 ``msg_unit`` was run alone on the same layouts
at commit 3c18cca and again at 06:47 at commit 98c765b, and stopped as in
the release run.
