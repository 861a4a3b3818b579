=========================
Sign-off of node_slice
=========================

1 Runs signoff-slice-5 and signoff-slice-b0-5
=============================================

Runs signoff-slice-5 and signoff-slice-b0-5 are ``signoff run
signoff/node_slice.toml --record`` and ``signoff run
signoff/node_slice_b0.toml --record`` (signoff 1.6d, 4 cores each), started
at 01:27 and 01:32 UTC on 2026-12-26 beside the runs of ``msg_unit``, on the
RTL and testbench of commit f1bd3f7, the routed slice of route-slice-12 and
its B0 ECO eco-slice-2. The verdicts are the following.

::

   SIGNOFF PASS node_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS node_slice_b0: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The following table gives their main figures. Setup is at SS and hold at
FF, each at its revision's period, power is at TT on the workload, and the
drop is that of each rail against 0.5%.

===========  ===============  ===============  ========  ===============  =============
Run          Setup / hold     Drop VDD / VSS   Power     Mutants          Coverage
===========  ===============  ===============  ========  ===============  =============
A0 (5)       +29.3 / +10.3    0.264 / 0.239%   23.41 mW  30/30, 20/20     99.3 / 99.6%
B0 (b0-5)    +22.1 / +10.3    0.275 / 0.249%   24.34 mW  30/30, 20/20     99.3 / 99.6%
===========  ===============  ===============  ========  ===============  =============

The sign-off command's note gave 51 s (A0) and 55 s (B0) for the
testbench's runs, over its 40 s. The runs wrote their figures into
``runs/signoff.csv``, so ``record`` was not compared. Two earlier runs of
the same configurations, started at 00:28 and 00:33, ran on the same
layouts with the RTL of commit 66ba7cb, whose top was then changed; they
passed alike and are replaced by these.

2 Run signoff-slice-b0-4
========================

Run signoff-slice-b0-4 is ``signoff run signoff/node_slice_b0.toml
--record`` (signoff 1.6d, 10 cores), started at 21:20 on the B0 slice of run
eco-slice-1 as its GDS stands since 18:44, with the testbench of commit
04bc1d0. It repeats signoff-slice-b0-3 because the ECO's final stage wrote
the slice's GDS again after that run, and the top's ``levels`` check matches
a partition's GDS by its bytes. The verdict is the following.

::

   SIGNOFF PASS node_slice_b0: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

At 1.0239 ns the run reads setup +26.4 ps at SS and hold +8.1 ps at FF,
24.2 mW at TT on the workload at the B0 period, a drop of 0.276% (VDD) and 0.246% (VSS) against 0.5%, and 30 of
30 mutants (20 of 20 in control). Its frozen figures are 33 cells resized,
1 moved, none added or removed, and 71 nets rerouted.

3 Run signoff-slice-4
=====================

Run signoff-slice-4 is ``signoff run signoff/node_slice.toml --record``
(signoff 1.6d, 6 cores), started at 16:52 on the frozen RTL of commit 51fa7d2,
on the routed slice of route-slice-10 and the synthesized netlist of the same
build. The verdict is the following.

::

   SIGNOFF PASS node_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The run before it (started 16:26, the same layout, without ``--record``)
gave ``SIGNOFF FAIL`` on ``record`` alone, because the new testbench figures
had no rows yet and the power had moved with the locked limits
(``power_mw: 23.304, recorded as 39.38``). That run's checks were otherwise
the same. The whole report is kept in
build/signoff/node_slice.whole/report.json, and the recorded figures are the
node_slice rows of runs/signoff.csv.

3.1 Figures by class
--------------------

The main figures of the run are given in the following table.

=====================  ==========================================================
Check                  Figure
=====================  ==========================================================
size                   17,602 cells, buffers and ties aside (17,632 in all),
                       36,000 planned, 3,490 registers
placement              die 111.24 x 70.2 um, core 7,421.8 um2
routing                141,494 um of wire, 0 router violations
slack                  setup +52.4 ps (func, SS), hold +8.2 ps (func, FF),
                       +17.6 ps (func, SS)
clocks                 port skew 8.4 ps (SS), clock slew 21.5 ps (TT)
power                  23.3 mW at TT on test=workload
ir                     VDD 0.265%, VSS 0.236% (limit 0.5%)
drc                    0 violations (14,708 markers of stock rules, not judged;
                       36 of 96 windows)
lvs, equiv, rtl        clean, 3,490 of 3,490 registers proved
coverage               lines 99.3%, branches 99.6%
mutants                28 of 30 caught (bar 85%), 20 of 20 in control (bar 70%)
gatesim                24 of 24 items on both netlists
=====================  ==========================================================

3.2 Surviving mutants
---------------------

Two mutants survive, both in the coalescer's pickers. The bars are met, and
the survivors are kept here until the testbench kills them or they are shown
to be equivalent. The testbenches of commits 5af9dd6 and 04bc1d0 later
caught both (Mutation testing, section 2.2).

::

   survivor 1 (all): rtl/slice/round_robin_picker.v:27: u_coalescer.bank1_pointer[4]
   inverted in 'pointer <= POSITION'
   survivor 25 (all): rtl/slice/first_set_encoder.v:36:
   u_coalescer.u_bank0_picker.u_lower.tree_valid[22] stuck at 1

4 Run signoff-slice-3
=====================

Run signoff-slice-3 is ``make signoff-node_slice`` with ``--record`` (signoff
1.6d, 6 cores), started at 07:17 in a clean checkout of commit 92c241c on the
routed slice of 06:16 (route-slice-8, with a buffer behind each chain's end
gate) and the synthesized netlist of the same build. It took 1,040 s. The
verdict is the following.

::

   SIGNOFF PASS node_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The whole report is kept in build/signoff/node_slice.whole/report.json, and the
recorded figures are the node_slice rows of runs/signoff.csv. Nothing of the
slice is on the pending list.

4.1 Figures by class
--------------------

The main figures of the run are given in the following table.

=====================  ==========================================================
Check                  Figure
=====================  ==========================================================
size                   17,222 cells (36,000 planned), 3,520 registers
placement              die 111.24 x 70.2 um, 20,120 cells, utilisation 54.6%
routing                140,071 um of wire, 198,032 vias, 0 router violations
slack                  setup +59.6 ps (func, SS), hold +5.7 ps (func, FF)
clocks                 latency 195.1 ps SS, skew 13.9 ps, port skew 7.0 ps,
                       clock slew 23.0 ps
power                  39.38 mW at TT on test=workload, 36.71 mW of it SRAMs
ir                     VDD 0.265%, VSS 0.261% (limit 0.8%)
drc                    0 violations (15,134 markers of stock rules)
lvs, equiv, rtl        clean, 3,520 of 3,520 registers proved
gatesim                18 of 18, from three random starts and from all ones
coverage               lines 99.3%, branches 99.5%
mutants                28 of 30 and 20 of 20 caught
=====================  ==========================================================

A few report lines of the run follow.

::

   setup/func/SS | 0.059639 ns (at least 0), s2_from5$_SDFF_PP0_/QN to s3_ctx_data[11]$_DFF_P_/D
   hold/func/SS  | 0.018384 ns (at least 0), ack_in_data[10] to u_link.gen_entry[0].entry_data[10]$_DFF_P_/D
   port_skew/func/SS/clk | 0.0069771 ns (at most 0.05333), ... 0 of 681 port registers over
   drop/VDD      | 0.26457 % (at most 0.8), 1.85 mV at hold3421 (65.529, 67.23)
   opens         | 0 of 20893 signal nets open
   lines         | 99.301 % (at least 90), 426 of 429 covered; not rtl/common/sync_bit.v:17, ...

The three uncovered lines are the reset branch of sync_bit, whose two
instances in the top have ``rst_n`` tied high.

5 Earlier runs
==============

Two earlier whole runs were made on the same build directory. Their reports
were replaced by run signoff-slice-3.

* signoff-slice-1 (started 05:57, 1,667 s) ran on the routed slice before the
  chain-end buffers and gave ``SIGNOFF FAIL``. Electrical failed with
  ``port_buffers: 4 ports meet logic with no buffer or pad between:
  scan_out[0] ... scan_out[3]``, which the layout mended by a buffer behind
  each chain's end gate. The two mutant rows of the pending list then in force
  covered nothing, since the testbench of 756da99 catches 28 of 30 and 20 of
  20, and ``record`` had no row yet.
* signoff-slice-2 (started 06:28, 1,632 s) ran on the layout of run
  signoff-slice-3 in the working tree and gave ``SIGNOFF OPEN`` on gate
  simulation alone. Every run passed from the three random starts and failed
  from all ones (0 of 18 items), because the testbench judged results and ack
  requests while ``rst_n`` was still low::

     fail synth/test=one_node: fails from ones: BENCH FAIL 3 errors, after:
     BENCH ERROR [1000 ps, cycle 1] result with no op in flight: TYPE3
     node=1023 DATA_NO_VNI msg=1023 count=255 seq=0xffffff ep=511 ...

  Commit 9654912 starts the monitors once the core reset has acted, and run
  signoff-slice-3 passes from all ones on both netlists.
