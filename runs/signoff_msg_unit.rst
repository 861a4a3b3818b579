=======================
Sign-off of msg_unit
=======================

1 Runs signoff-msg-4 and signoff-msg-b0-3
=========================================

Runs signoff-msg-4 and signoff-msg-b0-3 are ``signoff run
signoff/msg_unit.toml --record`` and ``signoff run
signoff/msg_unit_b0.toml --record`` (signoff 1.6d, 4 cores each), started
at 01:30 and 01:35 UTC on 2026-12-26 beside the runs of ``node_slice``, on the
RTL and testbench of commit f1bd3f7, the routed unit of route-msg-13 and
its B0 ECO eco-msg-2, which changed nothing. The verdicts are the following.

::

   SIGNOFF OPEN msg_unit (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN msg_unit_b0 (not signed off): 27 passed; open: frozen, goals;
   not applicable: antenna, rebuilt, levels, faults, record

The following table gives their main figures. Setup is at SS and hold at
FF, each at its revision's period, power is at TT on the workload, and the
drop is that of each rail against 0.5%.

===========  ===============  ===============  ========  ===============  =============
Run          Setup / hold     Drop VDD / VSS   Power     Mutants          Coverage
===========  ===============  ===============  ========  ===============  =============
A0 (4)       +116.3 / +9.1    0.387 / 0.387%   69.79 mW  29/30, 19/20     99.4 / 99.6%
B0 (b0-3)    +73.6 / +9.1     0.403 / 0.403%   72.55 mW  29/30, 19/20     99.4 / 99.6%
===========  ===============  ===============  ========  ===============  =============

The sign-off command's note gave 50 s (A0) and 56 s (B0) for the
testbench's runs, over its 40 s. The runs wrote their figures into
``runs/signoff.csv``, so ``record`` was not compared. Two earlier runs of
the same configurations, started at 00:28 and 00:33, ran on the same
layouts with the RTL of commit 66ba7cb, whose top was then changed; they
gave the same verdicts and are replaced by these.

Both runs are open on the die area of 14,249 um2 against the goal of
12,800, and the B0 run also on the ``frozen`` check, which stops because
the ECO changed nothing and the B0 layout is the frozen A0 one::

   OPEN  frozen       0 of 1 items passed, 8 s

Mutants 9 and 91 survive as before (the note gives mutant 91 at line 931
of ``rtl/msg/msg_unit.v``, which the new compares of the total rule moved),
and ``make formal`` proves both under the testbench's checks (Mutation
testing, section 3.6).

2 Run signoff-msg-b0-2
======================

Run signoff-msg-b0-2 is ``signoff run signoff/msg_unit_b0.toml --record``
(signoff 1.6d, 4 cores), started at 19:19 on the B0 layout of run eco-msg-1,
which equals the frozen A0 layout of route-msg-11, and the testbench of
commit 04bc1d0. The verdict is the following.

::

   SIGNOFF OPEN msg_unit_b0 (not signed off): 27 passed; open: frozen, goals;
   not applicable: antenna, rebuilt, levels, faults, record

The die area stands open as in A0. The frozen check stops with
``frozen.start is the final layout itself``, because the ECO changed
nothing; the project's disturbance count (0.00%), supply comparison and
equivalence proof stand in, as the pending list says. Run signoff-msg-b0-1
(started 18:42) gave ``SIGNOFF FAIL`` on the same two checks before they
were listed. At 1.0239 ns the run reads setup +98.2 ps at SS and hold
+6.0 ps at FF, 72.5 mW at TT on the workload at the B0 period, and a drop of
0.342% (VDD) and 0.375% (VSS) against 0.5%. Mutants are 29 of 30 and 19 of 20.

3 Run signoff-msg-3
===================

Run signoff-msg-3 is ``signoff run signoff/msg_unit.toml --record``
(signoff 1.6d, 6 cores), started at 16:52 on the frozen RTL of commit 51fa7d2,
on the routed msg_unit of route-msg-11 (die 94.92 x 150.12 um) and the
synthesized netlist of the same build. The verdict is the following.

::

   SIGNOFF OPEN msg_unit (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is the die area, 14,249 um2 against the goal of 12,800 um2,
which stands in signoff/pending: the unit was widened from 85.02 to
94.92 um to hold its utilization at 52% with the retirement queue. The run
before it (started 16:33, the same layout, without ``--record``) failed
``record`` as well, since the queue moved every figure. The whole report is
kept in build/signoff/msg_unit.whole/report.json, and the recorded figures
are the msg_unit rows of runs/signoff.csv.

3.1 Figures by class
--------------------

The main figures of the run are given in the following table.

=====================  ==========================================================
Check                  Figure
=====================  ==========================================================
size                   18,909 cells, buffers and ties aside (18,915 in all),
                       42,000 planned, 6,108 registers
placement              die 94.92 x 150.12 um, core 13,719 um2, utilisation 52.1%
routing                187,854 um of wire, 0 router violations
slack                  setup +121.9 ps (func, SS), hold +6.0 ps (func, FF),
                       +34.5 ps (func, SS)
clocks                 port skew 8.6 ps (SS), clock slew 30.6 ps (TT)
power                  69.8 mW at TT on test=workload
ir                     VDD 0.328%, VSS 0.360% (limit 0.5%)
drc                    0 violations (markers of stock rules not judged)
lvs, equiv, rtl        clean, 6,108 of 6,108 registers proved
coverage               lines 99.4%, branches 99.6%
mutants                29 of 30 caught (bar 85%), 19 of 20 in control (bar 70%)
gatesim                24 of 24 items on both netlists
goals                  die_area_um2 14,249 (at most 12,800), pending
=====================  ==========================================================

3.2 Surviving mutants
---------------------

Two mutants survive. The bars are met, and the survivors are kept here until
the testbench kills them or they are shown to be equivalent. Both were
later proved equal to the RTL under the conditions that the testbench's
design checks hold (Mutation testing, section 3.6).

::

   survivor 9 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of track_ack
   survivor 91 (control): rtl/msg/msg_unit.v:929: south_valid stuck at 1

4 Run signoff-msg-1
===================

Run signoff-msg-1 is ``make signoff-msg_unit`` with ``--record`` (signoff
1.6d, 6 cores), started at 07:02 in a clean checkout of commit 9654912 on the
routed msg_unit of 06:18 (route-msg-8) and the synthesized netlist of the same
build. It took 893 s. The verdict is the following.

::

   SIGNOFF OPEN msg_unit (not signed off): 26 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The whole report is kept in build/signoff/msg_unit.whole/report.json, and the
recorded figures are the msg_unit rows of runs/signoff.csv.

4.1 Open item
-------------

The testbench catches 22 of the 30 mutants drawn over all modules, against a
bar of 26, and 17 of the 20 in control logic, against a bar of 14. The row
``msg_unit:mutants:all`` in signoff/pending holds the miss. The survivors are
listed below as the run prints them.

::

   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   survivor 1 (all): rtl/msg/msg_free_list.v:50: u_free_list.gen_group[18].group_bits[19] stuck at 1 in 'bits[1] & bits[3]'
   survivor 8 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of track_ack
   survivor 9 (all): rtl/msg/msg_free_list.v:49: u_free_list.gen_group[3].group_bits[5] stuck at 1 in 'bits[0] & bits[1]'
   survivor 10 (all): rtl/msg/msg_free_list.v:171: u_free_list.gen_group[23].group_return stuck at 0
   survivor 22 (all): rtl/msg/msg_free_list.v:62: '|bits[4*nibble +: 4]' inverted
   survivor 25 (all): rtl/msg/msg_admission.v:51: cfg_wdata_q[1] stuck at 1
   survivor 26 (all): rtl/msg/msg_free_list.v:50: u_free_list.gen_group[1].group_bits[21] stuck at 1
   survivor 30 (all): rtl/msg/msg_admission.v:48: reset_stage2 stuck at 0

Their causes are given in Mutation testing, section 4.2.

4.2 Figures by class
--------------------

The main figures of the run are given in the following table.

=====================  ==========================================================
Check                  Figure
=====================  ==========================================================
size                   12,814 cells (42,000 planned), 3,417 registers
placement              die 85.02 x 150.12 um, 14,983 cells, utilisation 46.8%
routing                142,711 um of wire, 157,062 vias, 0 router violations
slack                  setup +101.3 ps (func, SS), hold +10.4 ps (func, FF)
clocks                 latency 191.2 ps SS, skew 15.5 ps, port skew 8.1 ps,
                       clock slew 27.0 ps
power                  115.3 mW at TT on test=workload, 110.2 mW of it SRAMs
ir                     VDD 0.503%, VSS 0.530% (limit 0.8%)
drc                    0 violations (16,168 markers of stock rules)
lvs, equiv, rtl        clean, 3,417 of 3,417 registers proved
gatesim                18 of 18, from three random starts and from all ones
coverage               lines 99.1%, branches 99.4%
=====================  ==========================================================

A few report lines of the run follow.

::

   setup/func/SS | 0.10126 ns (at least 0), u_free_list.finder_select[17]$_SDFF_PP0_/QN to u_free_list.gen_group[19].group_bits[21]$_SDFF_PP1_/D
   hold/func/SS  | 0.035014 ns (at least 0), track_node[14][1]$_DFF_P_/QN to op6_data[103]$_DFF_P_/SI
   port_skew/func/SS/clk | 0.0080597 ns (at most 0.05333), ... 0 of 475 port registers over
   drop/VSS      | 0.53043 % (at most 0.8), 3.71 mV at register_file_clock_32749 (73.926, 32.94)
   opens         | 0 of 16055 signal nets open

The SRAMs are taken at 4 mW each, as the limits state, so power and drop are
estimates for them. The utilisation of 46.8% is below the floorplan's target
of 52%, which the project's own measures judge (Project measures, section 4).

5 Run signoff-msg-2
===================

Run signoff-msg-2 is ``signoff run signoff/msg_unit.toml -j 4 --out
build/signoff/msg_unit.rerun`` (signoff 1.6d), started at 07:55 in the working
tree at commit c6dbaaa, with the testbench of d278171, on the routed msg_unit of
the final layout build (route-msg-9). It took about 20 minutes with the top's
whole run beside it. The verdict is the following.

::

   SIGNOFF PASS msg_unit: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The main figures of the run are given in the following table.

=====================  ==========================================================
Check                  Figure
=====================  ==========================================================
mutants                29 of 30 and 17 of 20 caught
coverage               lines 99.1%, branches 99.4%
slack                  setup +101.3 ps (func, SS), hold +10.4 ps (func, FF)
clocks                 latency 191.2 ps SS, skew 15.5 ps, port skew 8.1 ps,
                       clock slew 27.0 ps
placement              die 85.02 x 150.12 um, 14,983 cells, utilisation 46.8%
routing                142,711 um of wire, 157,062 vias, 0 router violations
power                  115.3 mW at TT on test=workload, 110.2 mW of it SRAMs
ir                     0.53% (limit 0.8%)
drc                    0 violations (16,168 markers of stock rules)
=====================  ==========================================================

It was not run with ``--record``, so runs/signoff.csv keeps the figures of
signoff-msg-1, and the top's check of its levels reads the whole run in
build/signoff/msg_unit.whole, which is signoff-msg-1 until that run is repeated.
