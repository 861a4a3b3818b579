=========================
Sign-off of kullun_e2e
=========================

1 Runs signoff-top-5 and signoff-top-b0-6
=========================================

Runs signoff-top-5 and signoff-top-b0-6 are ``signoff run
signoff/kullun_e2e.toml --record`` and ``signoff run
signoff/kullun_e2e_b0.toml --record`` (signoff 1.6d, 6 cores each), started
at 02:34 and 02:35 UTC on 2026-12-26 side by side, on the RTL and testbench
of commit f1bd3f7 and the constraints of commit e478db5, on the routed top
of route-top-15 and its B0 ECO eco-top-2, with the partitions' whole runs
of section 1 of their records. The verdicts are the following.

::

   SIGNOFF OPEN kullun_e2e (not signed off): 27 passed; open: levels, goals;
   not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN kullun_e2e_b0 (not signed off): 28 passed; open: levels,
   goals; not applicable: antenna, rebuilt, faults, record

Both are open on the die area of 59,685 um2 against 58,100 and on
``levels``, which reads ``msg_unit``'s OPEN verdict::

   OPEN  levels       1 of 2 items passed, 0 s
           fail msg_unit: build/signoff/msg_unit.whole/report.json says OPEN [open: listed at the block's level]

The following table gives their main figures. Setup is at SS and hold at
FF, each at its revision's period, power is at TT on the workload, and the
drop is that of the top's own grid.

===========  ===============  ===============  =========  ===============  =============
Run          Setup / hold     Drop VDD / VSS   Power      Mutants          Coverage
===========  ===============  ===============  =========  ===============  =============
A0 (5)       +114.2 / +10.3   0.905 / 1.409%   167.11 mW  28/30, 18/20     99.0 / 99.0%
B0 (b0-6)    +90.8 / +10.3    0.941 / 1.465%   173.72 mW  28/30, 18/20     99.0 / 99.0%
===========  ===============  ===============  =========  ===============  =============

The survivors are mutants 10, 31, 90 and 106 (Mutation testing,
section 2.1). The B0 run's ``frozen`` check passed, since the ECO resized
12 instances of the top. The sign-off command's note gave 49 s (A0) and 51 s
(B0) for the testbench's runs, over its 40 s. Earlier runs of the same
configurations on route-top-14 were stopped after their sdc check failed on
``set_max_delay`` 11.0666 against at most 1.0666, and a run on route-top-13
was stopped after its crossings check failed on reset/rst_n and
reset/ring_rst_n (run record Port faults mended and every level laid out
again).

2 Run signoff-top-b0-5
======================

Run signoff-top-b0-5 is ``signoff run signoff/kullun_e2e_b0.toml --record``
(signoff 1.6d, 10 cores), started at 21:35 after signoff-slice-b0-4, on the
same B0 top as signoff-top-b0-4. The verdict is the following.

::

   SIGNOFF OPEN kullun_e2e_b0 (not signed off): 28 passed; open: levels, goals;
   not applicable: antenna, rebuilt, faults, record

Both open items stand in signoff/pending: the die area (59,685 um2 against
58,100) and the ``levels`` check, which now passes on the slice and reads
msg_unit's B0 run as OPEN. At 1.0239 ns the run reads setup +37.3 ps at SS
and hold +10.3 ps at FF, 173.3 mW at TT on the workload at the B0 period
with the partitions' own B0 power, a drop of 0.937% (VDD) and 1.464% (VSS)
against 2.5%, and 28 of 30 mutants (18 of 20 in control). Its frozen
figures are no cell added, removed, resized or moved, and 9 nets rerouted.

3 Run signoff-top-b0-4
======================

Run signoff-top-b0-4 is ``signoff run signoff/kullun_e2e_b0.toml --record``
(signoff 1.6d, 5 cores), started at 20:16 on the B0 top of run eco-top-1
with the partitions' B0 layouts, views and runs. The verdict is the
following.

::

   SIGNOFF FAIL kullun_e2e_b0 (not signed off): 28 passed; failed: levels;
   open: goals; not applicable: antenna, rebuilt, faults, record

   fail node_slice: no run of its own has judged this GDS; see 'signoff help levels'
   fail msg_unit: build/signoff/msg_unit_b0.whole/report.json says OPEN

The slice's B0 GDS was written again at 18:44 by the ECO's final stage when
the top's ECO ran, after the slice's B0 run of 18:04 (signoff-slice-b0-3)
had judged the earlier bytes, so the top finds no run that judged the slice
it contains. For the same reason the slices count in the top's power with
no power of their own, so the power (76.4 mW at TT on the workload at the
B0 period) and the drop (VDD 0.742%, VSS 1.464%) of this run leave the
slices out. At 1.0239 ns the run reads setup +37.3 ps at SS and hold
+10.3 ps at FF, and 28 of 30 mutants (18 of 20 in control). A new B0 run of
the slice and then of the top was started at 21:20.

Runs signoff-top-b0-1 to -3 were stopped or failed on their setup: the
first read a crossing bound of one A0 period in the shift mode, the second
read msg_unit's B0 report while that run emptied its folder, and the third
waited on a start condition that never came true.

4 Run signoff-top-4
===================

Run signoff-top-4 is ``signoff run signoff/kullun_e2e.toml --record``
(signoff 1.6d, 8 cores), started at 18:41 on the frozen RTL of commit
51fa7d2 and the testbench of commit 04bc1d0, on the routed top of
route-top-7 (die 363.42 x 164.232 um) with the partitions of route-slice-10
and route-msg-11. The verdict is the following.

::

   SIGNOFF OPEN kullun_e2e (not signed off): 27 passed; open: levels, goals;
   not applicable: frozen, antenna, rebuilt, faults, record

Both open items stand in signoff/pending. The die area is 59,685 um2 against
the goal of 58,100 um2, since the die grew with msg_unit by 9.9 um, and the
``levels`` check reads msg_unit's run signoff-msg-3 as OPEN on its own die
area::

   fail msg_unit: build/signoff/msg_unit.whole/report.json says OPEN
   fail die_area_um2: 59685 (at most 58100)

4.1 Figures by class
--------------------

The main figures of the run are given in the following table.

=====================  ==========================================================
Check                  Figure
=====================  ==========================================================
size                   4,559 own cells, buffers and ties aside (4,569 in all),
                       26,000 planned, 1,919 registers
placement              die 363.42 x 164.232 um, core 58,524 um2, 8,461 cells,
                       utilisation 80.1%
routing                128,916 um of wire (M2 to M7), 80,596 vias,
                       0 router violations
slack                  setup +83.5 ps (func, SS), hold +10.3 ps (func, FF),
                       +23.3 ps (func, SS)
clocks                 latency 332.8 ps (SS), port skew 5.1 ps (SS),
                       clock slew 29.0 ps (TT)
power                  166.7 mW at TT on test=workload (163.0 mW in the
                       partitions as their own runs give it)
ir                     VDD 0.901%, VSS 1.409% (limit 2.5%), at the 814 and 920
                       bump feed points of signoff/kullun_e2e.sources.toml
drc                    0 violations (214,446 markers of stock rules, not
                       judged; 126 of 629 windows)
lvs, equiv, rtl        clean, 1,919 of 1,919 registers proved
coverage               lines 99.0%, branches 99.0%
mutants                28 of 30 caught (bar 85%), 18 of 20 in control (bar 70%)
gatesim                every item passed on both netlists
=====================  ==========================================================

The four surviving mutants are discussed in Mutation testing, sections 3.1 and 3.4.

4.2 Run signoff-top-3
---------------------

Run signoff-top-3 (started 17:21, with ``--record``) was made on route-top-6,
the first top at the new die, with the testbench of commit 4dcc0f5. It gave
the same verdict (OPEN on levels and goals), with setup +132.9 ps at SS,
hold +10.2 ps at FF and a drop of 0.90% (VDD) and 1.41% (VSS). Its layout
was replaced because ``make flat-clock`` found the registers of all levels
44.2 ps apart at SS against 30 ps (kullun_e2e clock tree and routing, section 5).

5 Run signoff-top-2
===================

Run signoff-top-2 is ``make signoff-kullun_e2e`` with ``--record`` (signoff
1.6d, 6 cores, patience 2), started at 07:42 in a clean checkout of commit
b0224d8 on the routed top of 06:19 (route-top-3), the partitions' views and
GDS of 06:16 to 06:18, and the whole runs signoff-slice-3 and signoff-msg-1.
It took 2,069 s. The verdict is the following.

::

   SIGNOFF FAIL kullun_e2e (not signed off): 27 passed; failed: ir;
   open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The whole report is kept in build/signoff/kullun_e2e.whole/report.json, and the
recorded figures are the kullun_e2e rows of runs/signoff.csv. The drop was
added to signoff/pending after this run, so the verdict of the same run with
the present list would be OPEN.

5.1 Misses
----------

The static drop of the top's grid fails on both nets, as the run prints it.

::

   fail drop/VDD: 4.6287 % (at most 2.2), 32.4 mV at u_msg (54.498, 76.989)
   fail drop/VSS: 5.3576 % (at most 2.2), 37.5 mV at u_msg (54.498, 76.605)
   note: static, with ideal supplies: VDD at the 374 points of power.sources;
         VSS at the 385 points of power.sources

The feed points are the bump sites of signoff/kullun_e2e.sources.toml, 32 um
apart on each rail's M9 straps. Each partition counts with its own run's
power (node_slice 39.38 mW, msg_unit 115.3 mW), and in those runs every
register file carries its Liberty power of about 5.2 mW plus the 4 mW of the
limits, so the top draws 276.4 mW, of which 272.8 mW are in its macros. The
bump pitch of the Kullun-E2E block specification (section 9.3) was derived for
194 mW, and the flow's own estimate on the same feed points found 1.16% and
1.49% at 172 mW. The drop is worst at u_msg, the densest partition. The
power alone does not account for a drop three times the estimate, and the
difference between the two solvers was not looked into.

The check ``levels`` is open because msg_unit's own run is OPEN on its
mutants. node_slice's run says PASS on the same GDS and RTL.

5.2 Figures by class
--------------------

The main figures of the run are given in the following table.

=====================  ==========================================================
Check                  Figure
=====================  ==========================================================
size                   4,684 cells of the top's own, 86,386 over all levels
placement              die 353.52 x 164.232 um, 8,874 cells, utilisation 79.8%
                       with the partitions counted as macros
routing                123,638 um of wire, 80,614 vias, 0 router violations
slack                  setup +70.9 ps (func, SS), hold +9.5 ps (func, FF)
clocks                 latency 366.7 ps SS, skew 11.9 ps, port skew 6.0 ps,
                       clock slew 27.1 ps
crossings              137 crossings, every one under a listed scheme
power                  276.4 mW at TT on test=workload
drc                    0 violations on 123 of 612 windows (88,720 markers of
                       stock rules)
lvs, equiv, rtl        clean, 1,910 of 1,910 registers proved
gatesim                18 of 18, from three random starts and from all ones
coverage               lines 98.9%, branches 98.8%
mutants                27 of 30 and 18 of 20 caught
goals                  1,000 ops per kcycle (at least 1,000), latency 16
                       cycles (at most 18)
=====================  ==========================================================

A few report lines of the run follow.

::

   setup/func/SS    | 0.070914 ns (at least 0), op_valid to u_ingress.op_credit$_DFF_P_/D
   recovery/func/SS | 1.04 ns (at least 0), rst_n to u_reset_control.u_core_reset_sync.release_stage1$_DFF_PN0_/RESETN
   port_skew/func/SS/clk | 0.0060317 ns (at most 0.05333), ... 0 of 340 port registers over
   unlisted/func    | 0 crossings with no [[crossing]] entry
   levels           | node_slice: build/signoff/node_slice.whole/report.json says PASS

The top's clock figures count its own registers only. Flat timing across
the levels is given in Netlist checks, section 4, and the spread of the clock
over every level's registers in Project measures, section 3.

5.3 Configuration
-----------------

The top holds the partitions' scan inputs at 0 for equivalence, as the RTL
ties them, beside scan_en. The stitch feeds them from the chains, and every
partition ignores them with scan_en at 0, which its own equivalence proves.
Without that entry equiv failed with ``20 of 2184 macro inputs differ from
the synthesised netlist: u_slice3/scan_in[0] ...`` in run signoff-top-1
(started 07:38), which was stopped after four minutes and replaced by this run.
The crossings listed in the configuration were checked on the routed top, and
structure passed with no [[allow]] entry at the top.
