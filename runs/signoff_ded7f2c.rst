..
   ============================================================================
   signoff_ded7f2c.rst : make signoff on commit ded7f2c
   ============================================================================

=========================================
Run of make signoff on commit ded7f2c
=========================================

1 Run
=====

``make signoff THREADS=4`` was run on a fresh clone of commit ded7f2c with
an empty build folder. Its RTL, netlists, layout scripts and sign-off
configurations are those of release 1.0. Its testbench holds the design
checks of commit 4ce0d32, its ``make formal`` the proofs of mutants 9 and 91
(commit f14ee8e), and its measures judge every failed item of the top's
floorplan check (commit 8d39bd0). It started at 14:41 UTC on 2026-12-24 and
ended at 18:16 (3 h 34 min), and its last line was::

   ==== every step passed

For about 20 minutes near its start the sign-off command's mutants check
of a trial configuration of the top ran beside it on the same machine
(Mutation testing, section 3.5).

2 Verdicts
==========

The following table gives the verdict and main figures of each whole
sign-off run. Setup is at SS and hold at FF, each at its revision's period,
and the drop is the worse rail. Every figure equals that of the release
run and of the run on commit 98c765b, and every run passed its ``record``
check against ``signoff.csv``. The bench time is the sign-off command's own
note.

==============  ==============================  ========================  ============  ============
Configuration   Verdict                         Setup / hold / drop       Mutants       Bench runs
==============  ==============================  ========================  ============  ============
node_slice      PASS                            +52.4 / +8.2 ps / 0.27%   30/30, 20/20  52 s
msg_unit        OPEN: goals (die area)          +121.9 / +6.0 ps / 0.36%  29/30, 19/20  41 s
kullun_e2e      OPEN: levels, goals             +83.5 / +10.3 ps / 1.41%  28/30, 18/20  49 s
node_slice_b0   PASS                            +26.4 / +8.1 ps / 0.28%   30/30, 20/20  46 s
msg_unit_b0     OPEN: frozen (tool), goals      +98.2 / +6.0 ps / 0.38%   29/30, 19/20  53 s
kullun_e2e_b0   OPEN: levels, goals             +37.3 / +10.3 ps / 1.46%  28/30, 18/20  49 s
==============  ==============================  ========================  ============  ============

Coverage was 99.3% of lines and 99.6% of branches in the slice, 99.4% and
99.6% in ``msg_unit`` and 99.0% and 99.0% at the top. The frozen check of
``msg_unit_b0`` stopped as before::

   OPEN  frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself [open: tool: ...]

3 Project checks
================

Every project check of the run passed. Their main lines are the following.

============================  ==========================================================
Check                         Result
============================  ==========================================================
Testbench with design checks  12 of 12 runs passed, 41.8 s in all
Mutant and property proofs    top 27 equivalent, top 90 and 106, the refill rule and
                              msg_unit 9 and 91 proved, and every fault case failed as
                              it must
Scan flush                    0 mismatches in every chain of every level, and the broken
                              chain of the fault case failed
Four-state reset              control outputs known 8 clk and 4 ring_clk cycles after
                              release, synthesized and placed netlists, both orders
Flat timing, routed A0        setup +27.6 ps (SS), hold +9.5 ps (FF)
Flat timing, A0 at 1.0239 ns  setup -15.1 ps (SS)
Flat timing, routed B0        setup +17.5 ps (SS), hold +9.5 ps (FF)
Flat clock                    registers of every level within 25.3 ps at SS
Measures                      every measure passed but the top's scan balance, 731
                              flops, which is OPEN on the pending list
B0 disturbance                node_slice 0.16%, msg_unit 0.00%, top 0.00%, and the three
                              faulty cases refused
B0 supply grids               VDD and VSS equal to the frozen grid at every level, and
                              both faulty cases refused
B0 equivalence                every level equivalent to its frozen A0 netlist, register
                              by register, and the changed gate of the fault case found
Hand-off views                0 failed at every level and revision, and the fault case
                              failed on its three faults
============================  ==========================================================

The B0 top's routes differ from the frozen top's in 23 of its 10,727
signal nets, as in the release run, with no instance changed. The measures
printed the following lines for the scan chains::

   OPEN   scan_balance_kullun_e2e      731.00  (at most 34 flops; kullun_e2e.floorplan.log)
   measures: 0 failed, 1 open on the pending list (scan_balance_kullun_e2e)
