===============
Release 1.0
===============

1 Release commit
================

Release 1.0 is the commit tagged ``release-1.0``, which brings this record
and the README to the final runs.
Its design content (RTL of commit 51fa7d2, testbench of commit 04bc1d0,
constraints, layout and ECO scripts, sign-off configurations) is that of
the runs below, which ran from 19:19 to 22:06 in the working tree at
commits dbe2996 to 5fd55e9, on the layouts route-slice-10, route-msg-11 and
route-top-7 and their B0 ECO (eco-slice-1, eco-msg-1, eco-top-1). The
commits in between change records, documents and the integration tables
only.

``make signoff`` was not run in one piece from a clean checkout, because its
steps take about five hours in series. Each of its steps was run on its own,
and the sign-off runs of both revisions were run with ``--release`` as well.

2 Verdicts
==========

The following table gives the verdict of each configuration, from the whole
run with ``--record`` and from the run with ``--release``, whose bars allow
nothing open.

==============  ==========================  ===================================  ===================================
Configuration   Whole run                   Verdict                              ``--release`` (started)
==============  ==========================  ===================================  ===================================
node_slice      signoff-slice-4             PASS                                 PASS (19:27)
msg_unit        signoff-msg-3               OPEN: goals (die area)               FAIL: goals (19:27)
kullun_e2e      signoff-top-4               OPEN: levels, goals (die area)       FAIL: levels, goals (19:31)
node_slice_b0   signoff-slice-b0-3          PASS                                 PASS (19:55)
msg_unit_b0     signoff-msg-b0-2            OPEN: frozen (tool), goals           FAIL: frozen, goals (19:55)
kullun_e2e_b0   signoff-top-b0-5            OPEN: levels, goals (die area)       FAIL: levels, goals (19:55)
==============  ==========================  ===================================  ===================================

The first whole B0 run of the top (signoff-top-b0-4) failed its ``levels``
check on the slice, because the ECO's final stage wrote the slice's B0 GDS
again at 18:44, after the slice's B0 run of 18:04 had judged the earlier
bytes. The slice's B0 run was repeated (signoff-slice-b0-4, PASS), and then
the top's (signoff-top-b0-5, OPEN). The ``--release`` run of the B0 top
(19:55) read the slice's earlier run and failed ``levels`` on both
partitions. Every failing or open item of the final runs stands in
signoff/pending with its figure: the die areas of ``msg_unit`` (14,249 um2 against 12,800) and the
top (59,685 um2 against 58,100), the top's ``levels`` check that reads
``msg_unit``'s OPEN verdict, and the frozen check of the unchanged B0
``msg_unit``. The release runs of the partitions ran the testbench of commit
04bc1d0 and matched the recorded figures (``record`` passed); the
node_slice release run caught 30 of 30 mutants and 20 of 20 in control.

3 Project checks
================

The project's own steps of ``make signoff`` gave the following results on
the same layouts.

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
netlist-checks                  scan flush PASS at every level (0 mismatches); reset-x PASS,
                                both orders, synthesized and placed top; flat timing of the
                                placed levels PASS; each fault case fails as it must
flat-timing-routed              PASS: setup +27.6 ps (SS, func), hold +9.5 ps (FF)
flat-clock, measures            PASS: every register within 25.3 ps; drop sum 1.77%
                                (measures-2); measures-fault PASS
freeze-a0, eco                  slice 33 changes, msg_unit and top none
disturbance, supply-b0          0.16%, 0.00%, 0.00%; supply grids equal; fault cases PASS
equiv-b0, equiv-b0-fault        every level EQUIVALENT; the changed gate found (b0-checks-1)
flat-timing-b0                  A0 at 1.0239 ns: setup -15.1 ps (figure only)
flat-timing-b0-routed           PASS: setup +17.5 ps (SS), hold +9.5 ps (FF)
handoff-a0, handoff-b0          every view built and checked; check-handoff-fault PASS
==============================  ==============================================================

The integration run (``.ci/run``) passed from a fresh clone of commit
ef2ac47 with an empty HOME in 2,647 s, while six sign-off runs shared the
machine's 15 cores (load about 30); its testbench step alone took 655 s
against about 50 s on an idle machine, so its time on an idle machine was
not measured.
