=============================
B0 timing ECO of node_slice
=============================

1. Start and method
===================

Revision B0 of the slice is made from the routed A0 database of run
route-slice-10 (synthesized netlist 82b3cef6a5), which ``make
freeze-a0-node_slice`` copied into ``build/node_slice/a0_frozen``. ``make
eco-node_slice THREADS=8`` (run eco-slice-1) read that database and its
extracted parasitics at a clk period of 1023.9 ps, with the flow's constraints
and with ``scan_en`` left free as in the A0 flow. Clock tree buffers, gates and
nets were held, and fillers were taken out before repair.

At the B0 period six endpoints of the ack coalescer's bank pointers missed
setup at SS. The worst path ran from a candidate row register through the
round-robin picker into the bank pointer, 21 cells deep::

   Startpoint: u_coalescer.candidate1_row[5]$_SDFFE_PP0P_
   Endpoint: u_coalescer.bank1_pointer[3]$_SDFFE_PP0P_
                                -15.1   slack (VIOLATED)

2. Rounds
=========

The rounds of the ECO are, in order, sizing and threshold swaps in place (up to
two), then sizing with buffers, then hold repair. Each round aims at a setup
margin of 15 ps and runs only while setup at SS is negative, or hold at FF for
the hold round. The first round met setup, so no other round ran. Its repair
took 1.0 s of wall time and its detailed route 0.8 s, which left 0 router
violations. The whole target, with the final report and the GDS, took about
20 s.

The table below is the round table of run eco-slice-1
(``build/node_slice/b0/final/node_slice.eco_rounds.rpt``). Slack is in ps, at
SS for setup and at FF for hold, with the flow's constraints. The routed row
is timed on the round's own extraction.

=====================  ======  ======  ========  =======  ========  =======  =======  =====  ====
Round                  SS WNS  SS TNS  SS fails  FF hold  FF fails  Resized  Swapped  Total  SLVT
=====================  ======  ======  ========  =======  ========  =======  =======  =====  ====
frozen A0 at B0        -15.1   -23.1   6         7.0      0         0        0        0.00%  2.5%
size_vt1, repaired     17.5    0.0     0         7.0      0         10       23       0.16%  2.5%
size_vt1, routed       17.5    0.0     0         7.0      0         10       23       0.16%  2.5%
=====================  ======  ======  ========  =======  ========  =======  =======  =====  ====

Of the 23 swaps, most went from RVT to LVT, so the SLVT share stayed at 2.5%
of cells against the limit of 32%. One resized inverter (``_18114_``,
INVx2 to INVx3) was moved by the legalizer to the next free site two rows up.
No cell was added or removed. The final report of the B0 layout gives the
following functional figures::

   slow   functional setup_wns_ps     17.5  setup_tns_ps        0.0  hold_wns_ps     16.7  hold_tns_ps        0.0
   fast   functional setup_wns_ps    187.7  setup_tns_ps        0.0  hold_wns_ps      7.7  hold_tns_ps        0.0
   cells 20448  cell_area_um2 2847.4  slvt_pct 2.5  hold_cells 855  utilization_pct 54.0
   router_markers 0

A second ``make eco-node_slice`` after a change of the make include gave a
bit-identical DEF and netlist. Its GDS differs from the first in its bytes
only, since the stream carries its date.

Trials in folders of their own (``ECO_RUN=NAME``) took the rounds that the
slice did not need. With a budget of 0.05% (10 instances) the first round
stopped the run::

   [ERROR ECO-0007] Round size_vt1 leaves 33 changed instances, over the budget of 10.

At a period of 980 ps (WNS -59.0 ps, 85 failing ends) the first round alone
closed setup with 165 changes (0.81%), and the routed slack was 10.5 ps. At
950 ps, with only the buffer and hold rounds and a hold margin of 12 ps, the
buffer round closed setup with 345 changes (1.69%), and the hold round added
351 hold buffers, which took the total to 746 (3.65%) and stopped the run with
ECO-0007. Each routed round ended with 0 router violations. These trials were
not signed off, and their folders were deleted.

3. Disturbance and supply grid
==============================

``make disturbance-node_slice`` compared the B0 DEF with the frozen DEF. It
counts every instance but fillers, decaps and taps.

::

   instances    20452  (fillers, decaps and taps not counted)
   resized         10
   swapped         23
   total           33  0.16% of the frozen instances
   disturbance PASS  0.16% within the limit of 3.00%

``make supply-b0-node_slice`` found the wires and vias of VDD (10,953 pieces)
and VSS (11,219 pieces) equal to the frozen ones. Both scripts were seen to
fail on bad input in ``make disturbance-fault supply-b0-fault``: the count
refused four changes in 40 instances (10%), a DEF cut off in its components
and a missing file, and the comparison refused a strap moved by one site with
a via left out, and the cut DEF.

4. Sign-off
===========

Run signoff-slice-b0-1 (``signoff run signoff/node_slice_b0.toml --out
build/signoff/node_slice_b0.whole -j 8``, 958 s) gave ``SIGNOFF FAIL`` on the
check record alone, because runs/signoff.csv had no row for node_slice_b0::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for node_slice_b0: run once with --record, and commit it

Run signoff-slice-b0-2 was the same command with ``--record`` (1,361 s, while
two other sign-off runs shared the machine), and its rows are committed::

   SIGNOFF PASS node_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run signoff-slice-b0-3, the plain command again on the same layout after the
ECO had been made once more (1,013 s), compared its figures with those rows::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS node_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The main figures of the two revisions are compared in the next table. The A0
figures are those of the whole A0 run of the same layout, signoff-slice-4.

=====================  ====================  ====================
Figure                 A0 at 1.0666 ns       B0 at 1.0239 ns
=====================  ====================  ====================
setup, func, SS        52.4 ps               26.4 ps
hold, func, FF         8.2 ps                8.1 ps
power (workload, TT)   23.30 mW              24.23 mW
static drop, VDD       0.265%                0.276%
clock skew             20.2 ps               20.2 ps
=====================  ====================  ====================

::

   setup/func/SS | 0.02639 ns (at least 0), s2_from4$_SDFF_PP0_/QN to s3_ctx_data[12]$_DFF_P_/D
   hold/func/FF  | 0.008138 ns (at least 0), ack_in_data[1] to u_link.gen_entry[3].entry_data[1]$_DFF_P_/D
   drop/VDD      | 0.27629 % (at most 0.5), 1.93 mV at hold2589 (65.529, 67.23)

The check frozen found no change of logic, pins, outline or clock tree. Its
figures count 33 cells resized and 1 moved, because it counts the moved
inverter in both. Equivalence proved all 3,490 registers and 452 outputs of
the B0 layout equal to the frozen A0 netlist with ``scan_en`` at 0. The
workload ran the clock at 1.0239 ns, which the power check confirmed.

5. Open items
=============

* The check lock passes with the note that node_slice_b0.toml includes no
  locked limits file. The B0 limits are the project's copy of the locked A0
  limits at the B0 period until a B0 limits file is locked.
* The flow's setup slack (17.5 ps) and sign-off's (26.4 ps) differ by 9 ps, so
  the 15 ps margin of the repair leaves more than it needs on this block.
* msg_unit and the top were not taken through the ECO, since their A0 layouts
  were being rebuilt. ``make -n eco-kullun_e2e`` shows the top waiting for both
  partitions' B0 views and layouts. The B0 views of the slice were written
  (``make views-b0-node_slice``) and not yet used. Both were later taken
  through it in runs eco-msg-1 and eco-top-1 (B0 timing ECO of msg_unit and
  the top).
* Flat timing of the levels at B0 had not been run at the time of this
  record. Run b0-checks-1 later timed them (B0 equivalence and flat timing).
