=========================================
Run of make signoff on commit 98c765b
=========================================

1 Run
=====

``make signoff THREADS=4`` was run on a fresh clone of commit 98c765b with
an empty build folder. Its RTL, netlists, layout scripts and sign-off
configurations are those of release 1.0, and its testbench holds the
design checks and the refusals run of commit f6dd91a. It started at 06:48
UTC on 2026-12-24 and ended at 10:03 (3 h 15 min), and its last line was::

   ==== every step passed

The property proofs of mutants 9 and 91 were developed on the same machine
while it ran, with up to 4 threads, so its steps took longer than those of
the release run (2 h 57 min).

2 Verdicts
==========

The following table gives the verdict and main figures of each whole
sign-off run. Setup is at SS and hold at FF, each at its revision's period,
and the drop is the worse rail. Every figure equals that of the release
run, and every run passed its ``record`` check against ``signoff.csv``.

==============  ==============================  ========================  ============  ============
Configuration   Verdict                         Setup / hold / drop       Mutants       Bench runs
==============  ==============================  ========================  ============  ============
node_slice      PASS                            +52.4 / +8.2 ps / 0.27%   30/30, 20/20  43 s
msg_unit        OPEN: goals (die area)          +121.9 / +6.0 ps / 0.36%  29/30, 19/20  49 s
kullun_e2e      OPEN: levels, goals             +83.5 / +10.3 ps / 1.41%  28/30, 18/20  39 s
node_slice_b0   PASS                            +26.4 / +8.1 ps / 0.28%   30/30, 20/20  43 s
msg_unit_b0     OPEN: frozen (tool), goals      +98.2 / +6.0 ps / 0.38%   29/30, 19/20  44 s
kullun_e2e_b0   OPEN: levels, goals             +37.3 / +10.3 ps / 1.46%  28/30, 18/20  50 s
==============  ==============================  ========================  ============  ============

Coverage was 99.3% of lines and 99.6% of branches in the slice, 99.4% and
99.6% in ``msg_unit`` and 99.0% and 99.0% at the top. The bench times are
the sign-off command's own, which notes every level over 40 s except the
A0 top. The frozen check of ``msg_unit_b0`` stopped as before::

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]

The same check, run alone at 06:47 on the layouts of the release run, gave
the same stop with signoff 1.6d.

3 Project checks
================

Every project check of the run passed. Their main lines are the following.

============================  ==========================================================
Check                         Result
============================  ==========================================================
Scan flush                    0 mismatches in every chain of every level, and the broken
                              chain of the fault case failed
Four-state reset              control outputs known 8 clk and 4 ring_clk cycles after
                              release, synthesized and placed netlists, both orders
Flat timing, routed A0        setup +27.6 ps (SS), hold +9.5 ps (FF)
Flat timing, A0 at 1.0239 ns  setup -15.1 ps (SS)
Flat timing, routed B0        setup +17.5 ps (SS), hold +9.5 ps (FF)
Flat clock                    registers of every level within 25.3 ps at SS
B0 disturbance                node_slice 33 instances (0.16%), msg_unit 0, top 0
B0 supply grids               VDD and VSS equal to the frozen grid at every level
B0 equivalence                every level equivalent to its frozen A0 netlist
Hand-off views                0 failed at every level and revision, and the fault case
                              failed
Mutant and property proofs    top 27 equivalent, top 90 and 106 and the refill rule
                              proved, and every fault case found
============================  ==========================================================

The measures step passed with the figures of run measures-2, but it had
not read a failed item of the routed top's floorplan check, the balance of
the scan chains (731 flops apart against 34). Project measures, section 2,
gives the cause and the change of commit 8d39bd0, from which the measures
judge it. It stands in the pending list.
