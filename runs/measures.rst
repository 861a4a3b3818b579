==================
Project measures
==================

1 Measures
==========

The sign-off command gives these figures, or the data behind them, without a
bar of the specification. ``make measures`` collects them from the whole
sign-off runs, the final netlists, the floorplan check of the routed top and
the flat clock session of the layout (``make flat-clock``), and judges each
against the specification. It fails when an input, a line or a figure is
missing. ``make measures-fault`` feeds it the faulty inputs in
tests/cases/measures_fault and must see every measure fail, and a flat clock
report with registers that have no clock arrival must stop it.

The measures and their bars are listed in the following table.

==========================  ==========================================  =================================
Measure                     Source                                      Bar (specification section)
==========================  ==========================================  =================================
utilization_LEVEL_pct       signoff figure utilisation_pct (cells,      target 54% (slice) or 52%
                            taps and macros over the core)              (msg_unit), within 2 points (8.1)
slvt_LEVEL_pct              SLVT share of the standard cells of the     at most 32% (10.4)
                            final netlist (scripts/cell_mix.tcl)
channel_widest_um           floorplan check of the routed top DEF       at most 12 um (8.2)
scan_balance_kullun_e2e     spread of the top's core chain lengths in   near-equal (12), held to the
                            the floorplan check of the routed top DEF   check's bar of 1% of the longest
floorplan_ITEM              any other failed item of that check         none may fail
clock_register_spread_ps    latest minus earliest clock arrival over    at most 30 ps at SS (10.1)
                            the registers of every level, timed flat
ir_drop_sum_pct             signoff ir_drop_pct of the top plus that    at most 3% (9.2)
                            of the worst partition
bench figures               the top's bench_min_ops_per_kcycle and      judged by the goals check
                            bench_max_latency_cycles                    of the top
==========================  ==========================================  =================================

The drop sum adds the worst net of each level, so it can only overstate the
drop that a cell in a partition sees.

2 Run of make signoff on commit 98c765b
=======================================

The measures step of the run of ``make signoff`` on a fresh clone of
commit 98c765b (Run of make signoff on commit 98c765b) passed with the figures of run
measures-2. Its floorplan log of the routed top also held a failed item
that the step did not read::

   PASS  scan_chains            8 chains traced, lengths 3123 3123 3123 3123 3123 2759 3490 116
   FAIL  scan_balance           clk chains differ by 731, limit 34
   check_floorplan kullun_e2e: 1 failed

The step ran the floorplan check for its channel width alone and ignored
its exit, so this miss had stood in every earlier run of the routed top
unreported. The top's stitching fills the core chains from west to east to
the mean length and leaves the last four slice segments whole on chain 6.
The partitions give segments of 872 or 873 (slice) and 1,527 flops
(msg_unit), and no assignment of them keeps every chain under 3,124 flops,
so about 3,272 is the best, and chains then still differ by about 220.
The shift therefore takes 3,490 cycles against about 3,272. The stitching
is part of the netlist frozen with A0, so the miss stays in A0 and B0.

From commit 8d39bd0 the measures judge ``scan_balance_kullun_e2e`` and
fail on any other failed item of the check, and a miss that stands in the
pending list is printed as OPEN. The scan balance stands there with its
figure. On the same inputs the measures give::

   OPEN   scan_balance_kullun_e2e      731.00  (at most 34 flops; kullun_e2e.floorplan.log)
   measures: 0 failed, 1 open on the pending list (scan_balance_kullun_e2e)

The faulty inputs gained a scan balance of 731 flops and a failed pin
layer item, and ``make measures-fault`` saw both fail.

3 Run measures-2
================

Run measures-2 is ``make measures measures-fault``, run before commit 290b705 on the whole
sign-off runs of the frozen RTL (signoff-slice-4, signoff-msg-3,
signoff-top-4), the final netlists of route-slice-10, route-msg-11 and
route-top-7, and ``make flat-clock`` on the same layouts. Every measure
passes, and the faulty inputs fail every measure::

   PASS   utilization_node_slice_pct    53.95  (54 +- 2; sign-off of node_slice, PASS)
   PASS   utilization_msg_unit_pct      52.07  (52 +- 2; sign-off of msg_unit, OPEN)
   PASS   slvt_node_slice_pct            2.50  (at most 32; node_slice.mix.txt)
   PASS   slvt_msg_unit_pct              0.00  (at most 32; msg_unit.mix.txt)
   PASS   slvt_kullun_e2e_pct            1.60  (at most 32; kullun_e2e.mix.txt)
   PASS   channel_widest_um             11.98  (at most 12; kullun_e2e.floorplan.log)
   PASS   clock_register_spread_ps      25.30  (at most 30; flat_clock_slow.rpt: min 317.3 max 342.6)
   PASS   ir_drop_sum_pct                1.77  (at most 3; top 1.41 + msg_unit 0.36)

The run before it, on route-top-6 and its sign-off (signoff-top-3), failed
``clock_register_spread_ps`` at 44.20 ps. The top's tree had balanced the
partitions to latencies measured behind a driving cell on their clock pins
(kullun_e2e clock tree and routing, section 5), and route-top-7 balances them
to the undriven pin.

The utilization of ``msg_unit`` passes at its new outline of 94.92 x 150.12
um. At the earlier 85.02 um it read 58.2% with the retirement queue.

4 Run measures-1
================

Run measures-1 is ``make measures`` at 08:17 on the whole runs
signoff-slice-3, signoff-msg-1 and signoff-top-2, the final netlists of 06:16
to 06:19, and the flat clock report of 06:21. Its figures are given in the
following table.

==========================  ========  ======================================================
Measure                     Figure    Verdict and note
==========================  ========  ======================================================
utilization_node_slice_pct  54.63     PASS
utilization_msg_unit_pct    46.80     FAIL, 5.2 points under the target of 52%
slvt_node_slice_pct         1.1       PASS
slvt_msg_unit_pct           0.0       PASS
slvt_kullun_e2e_pct         2.8       PASS
channel_widest_um           11.99     PASS, the spine channel east of u_msg
clock_register_spread_ps    25.9      PASS, 350.9 to 376.8 ps, level means 355.8 to 365.5 ps
ir_drop_sum_pct             5.89      FAIL, top 5.36% (VSS) plus msg_unit 0.53%
bench_min_ops_per_kcycle    1000      recorded
bench_max_latency_cycles    16        recorded
==========================  ========  ======================================================

msg_unit synthesized a third below its estimate (Kullun-E2E block specification,
section 14), and its outline of 85 x 150 um was kept, so its cells fill less
of the core than planned. The drop sum misses because the top alone drops
5.36%, which the top's sign-off record explains. Both misses stand in
signoff/pending under their measure's name.

The faulty inputs gave ``measures: 8 failed`` with every measure listed, and
the report with 192 unclocked registers in u_slice2 stopped the run with
``registers with no clock arrival: u_slice2 192``.

5 Run measures-3
================

Run measures-3 is ``make measures measures-fault``, run at 03:56 UTC on
2026-12-26 at commit e478db5 on the whole sign-off runs of the RTL with the
port mends (signoff-slice-5, signoff-msg-4, signoff-top-5), the final
netlists of route-slice-12, route-msg-13 and route-top-15, and ``make
flat-clock`` on the same layouts. Every measure passes except the scan
balance of the top, which stands in the pending list, and the faulty inputs
fail every measure::

   PASS   utilization_node_slice_pct    54.00  (54 +- 2; sign-off of node_slice, PASS)
   PASS   utilization_msg_unit_pct      52.31  (52 +- 2; sign-off of msg_unit, OPEN)
   PASS   slvt_node_slice_pct            0.90  (at most 32; node_slice.mix.txt)
   PASS   slvt_msg_unit_pct              0.10  (at most 32; msg_unit.mix.txt)
   PASS   slvt_kullun_e2e_pct            1.50  (at most 32; kullun_e2e.mix.txt)
   PASS   channel_widest_um             11.98  (at most 12; kullun_e2e.floorplan.log)
   OPEN   scan_balance_kullun_e2e      731.00  (at most 34 flops; kullun_e2e.floorplan.log)
   PASS   clock_register_spread_ps      28.90  (at most 30; flat_clock_slow.rpt: min 336.6 max 365.5; ...)
   PASS   ir_drop_sum_pct                1.80  (at most 3; top 1.41 + msg_unit 0.39)

The register spread of 28.9 ps is 3.6 ps wider than in measures-2 and 1.1 ps
inside its bar. The level means lie within 12.7 ps, from 341.9 ps
(``u_slice1``) to 354.6 ps (``u_msg``).
