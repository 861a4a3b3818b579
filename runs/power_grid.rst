================
Power grid drop
================

1. Method
=========

The drop is estimated on each placed level by the flow's static analysis at
0.70 V, with the clock at the B0 period (1,023.9 ps), an activity of 0.2 on
every net, and each register file taken at 4 mW scaled to B0 (4.17 mW). A
partition is fed along its M6 supply pins every 4 um. The top is fed at its
bump sites: 16 um pads every 32 um along each rail's M9 straps, with VSS pads
midway between VDD pads, and each partition is taken at the power of its own
estimate. These are estimates on placed layouts with no clock tree; the
register file has a typical view alone.

The limits were then 0.8% inside each partition and 2.2% for the top's grid.
They are now 0.5% and 2.5% (section 4).

2. Register-file straps in the partitions
=========================================

With the core's M5 straps alone (5.4 um pitch), the slice read 0.87% on VDD
(place-slice-3). The worst point was u_tx_bank0, whose west edge abuts
u_rx_bank1, where the grid reported no via between M4 and M5 on one strap
(PDN-0110). Each register file now has M5 straps of its own every 1.08 um,
joined to its M4 pins and to the M6 straps (place-slice-4).

=================  =============  =============
Run                place-slice-3  place-slice-4
=================  =============  =============
VDD worst drop     0.87%          0.49%
VSS worst drop     0.85%          0.50%
Power              24.4 mW        24.2 mW
=================  =============  =============

msg_unit read 0.70% on VDD and 0.64% on VSS in place-msg-2, with 56.8 mW. Its
worst point was a clock gate (u_gate_op4), to which the analysis charges the
whole gated clock net, so the figure moves with the gate's place: place-msg-4
reads 0.44% and 0.47%.

3. Channel mesh at the top
==========================

The first top grid joined the rails to M5 straps and those to M7. Both layers
run north to south, so they met only where they overlapped, and the top's own
cells in the strips read 0.46 V, a drop of 34% (place-top-2). The rails now
reach M7 through M5 and M6 straps in the strips and channels, both cut at the
partitions (place-top-3). The slot buses between slices use M4 alone and
msg_unit's pins are on M4 as well, so M6 carries no signal pins there.

=================  ===========  ===========
Run                place-top-2  place-top-3
=================  ===========  ===========
VDD worst drop     34.0%        0.84%
VSS worst drop     37.2%        0.82%
Power              159 mW       159 mW
=================  ===========  ===========

The final run of this session (place-top-8) reads 0.84% on VDD and 0.81% on VSS
with 159 mW, below the plan's estimate of 170 to 190 mW.

Not checked here: current density, the drop through the partitions and top
together, and the sign-off analysis with the workload's activity.

4. Sign-off drop at the workload's power
========================================

4.1 Where the drop sits
-----------------------

Run ir-1 is ``signoff run ... --only power,ir`` on each level rebuilt from
commit 1d8beb8 with the grid of section 3. Every register file counts at its
Liberty power at the workload, so msg_unit draws 67.3 mW, node_slice 23.4 mW
and the top 164.4 mW at A0. The top fails on both rails at u_msg, and
msg_unit fails its own share.

::

   fail drop/VDD: 2.703 % (at most 2.5), 18.9 mV at u_msg (54.498, 76.989)
   fail drop/VSS: 3.1274 % (at most 2.5), 21.9 mV at u_msg (54.498, 76.605)
   fail drop/VDD: 0.50314 % (at most 0.5), 3.52 mV at register_file_clock_12747 (73.926, 147.15)
   fail drop/VSS: 0.53043 % (at most 0.5), 3.71 mV at register_file_clock_32749 (73.926, 32.94)

The top's current file (ir/VSS.current.csv) shows how sign-off's solver feeds
a partition. Each M6 supply pin of u_msg takes its share of the current
(3.4 mA a pin on average) at one node on the vertical line through the
partition's centre (x = 54.498 um). From there the current runs along the 0.288 um pin to
the nearest M7 straps, 3.4 and 4.6 um away, up M7 and sideways along M8 to
the bump columns. The nearest VSS columns lie 13.4 and 18.6 um from that
line and the nearest VDD column 2.6 um, so VSS is the worse rail. The same
analysis was repeated with one layer at a time made nearly ideal
(1 micro-ohm a square or a cut), which gave the following VSS drop at u_msg.

==================  ===========
Layer made ideal    VSS (mV)
==================  ===========
none                21.9
M6                  3.5
M8                  13.0
M7                  19.4
M9                  20.2
V6, V7, V8 (each)   21.4 to 21.6
M5                  21.9
==================  ===========

The drop was therefore in u_msg's own M6 pins and in M8, which is the one
east-west layer of the top's mesh. Vias and M9 carried a small share.

In msg_unit, which is fed on its M6 pins, making either the M1 or the M2 rail
ideal took the VSS drop from 3.71 to 1.08 mV, so 70% of it was in the 18 nm
rails. The worst cells stand in the east logic gap of each row, on the pin edge
of the easternmost register file (x = 71.6 to 74.6 um). The core's M5 straps stop 1 um short of
a register file, so the rows on its pin edge reached an M5 strap on one side
only, over up to 3 um of rail.

4.2 Gap to the flow's estimate
------------------------------

On the ir-1 layout the flow's estimate (make ir-estimate-kullun_e2e) read
0.92% and 1.31% at 173.6 mW, and 0.87% at u_msg. Three differences were
checked.

* Solver. The layout tool's solver, given the top database of the same
  build, sign-off's resistances, sign-off's power of every instance and the
  same feed points, reads 7.3 mV at u_msg on VSS, where sign-off reads
  21.9 mV. Its current file spreads u_msg's current over every M6 to M7 via
  of its pins (tens of uA each). This accounts for the factor of three.
* Resistance. The flow's set_layer_rc gives M8 and M9 0.336 and 0.356 ohm a
  square at their minimum width, and sign-off takes 0.401 for both, whatever
  the database holds.
* Power. The estimate takes each register file at 4.17 mW with an activity
  of 0.2 on every net, and sign-off the Liberty power at the workload (about
  5.2 mW). The totals differ by 6%.

The flow's estimate is therefore no guide to the top's drop at the
partitions, and the grid below was sized on sign-off's analysis.

4.3 Changes
-----------

Each layer was changed for the share of the drop that it carried. The bump
sites are those of section 1 (16 um pads every 32 um per rail, VSS columns
and rows 16 um from VDD's), fed on the M9 straps under each pad. The
following table gives the grid before and after.

==================  ======================  ==========================  =======================================
Layer               Before                  After                       Reason
==================  ======================  ==========================  =======================================
M5, msg_unit        0.12 um every 5.4 um    0.12 um every 2.7 um        rows on a register file's pin edge
                                                                        reach a strap on both sides
M7, top             0.544 um every 8 um     0.544 um every 4 um         no point of a partition's M6 pin is
                                                                        more than 2 um from a via stack
M8, top             1.6 um every 16 um      2.0 um every 8 um           2.5 times the east-west metal; 2 um
                                                                        is the LEF's maximum width
M9, top             one 1.6 um strap a      two 2.0 um straps a pad     each 16 um pad lands on two straps,
                    pad column              column, 4 um either side    4 um either side of its centre
==================  ======================  ==========================  =======================================

signoff/kullun_e2e.sources.toml was regenerated by make power-sources from
the new layout (814 VDD and 880 VSS points). In the global route of the new
top, signals take 2.2% of M7's free tracks.

The choice was made by rebuilding only the top's grid on the ir-1 database
and repeating sign-off's analysis (VSS at u_msg). M7 every 4 um alone gave
16.1 mV and M8 every 8 um alone 16.7 mV. Both, with M8 2 um wide, gave
9.7 mV, and two 2 um M9 straps under each pad then gave 7.8 mV. On the same
M8 and M9, M7 every 2.7 um gave 10.1 mV against 9.6 mV every 4 um, because
sign-off's result moves with where the M7 straps fall against each
partition's centre line. The 4 um pitch was kept and no strap was placed on
a centre line.

Run ir-2 gave node_slice the 2.7 um M5 pitch too. Its drop fell to 0.14% and
0.17%, but its sign-off slack at FF fell from +5.7 to +1.1 ps of hold (an
input path, ack_in_data[12]) and from +59.6 to +46.6 ps of setup at SS. The
slice needs no finer M5 at 0.26%, so the pitch is now set by level
(CORE_M5_PITCH in msg_unit's settings), and node_slice keeps 5.4 um. Its
routed layout in ir-3 is the same as in ir-1.

4.4 Results
-----------

Run ir-3 is the same check on msg_unit and the top rebuilt with the final
grid. node_slice's routed DEF in ir-3 is the same as in ir-1, so its ir-1
figures stand for it. The following table gives the worst drop of each rail
and the power that it was computed with, at A0.

============  ======  ==========  ==========  ==========
Level         Run     VDD         VSS         Power
============  ======  ==========  ==========  ==========
node_slice    ir-1    0.265%      0.235%      23.38 mW
node_slice    ir-2    0.142%      0.168%      23.35 mW
node_slice    ir-3    0.265%      0.235%      23.38 mW
msg_unit      ir-1    0.503%      0.530%      67.28 mW
msg_unit      ir-3    0.192%      0.163%      67.29 mW
kullun_e2e    ir-1    2.703%      3.127%      164.39 mW
kullun_e2e    ir-3    0.931%      1.112%      164.39 mW
============  ======  ==========  ==========  ==========

::

   pass drop/VDD: 0.93086 % (at most 2.5), 6.52 mV at u_msg (54.498, 76.989)
   pass drop/VSS: 1.1124 % (at most 2.5), 7.79 mV at u_msg (54.498, 76.605)

The project's summed drop (the top plus the worst partition) falls from
3.66% to 1.38% (the top's 1.11% on VSS plus node_slice's 0.27%). A static
drop is linear in the current, and at most the whole power scales with the
clock, so at B0 the figures are at most 1.042 times these: 1.16% at the top,
0.28% in node_slice, 0.20% in msg_unit and 1.43% summed. These B0 figures
are scaled and were not run. The top's own cells read at most 2.5 mV (0.35%)
in ir-2.

On the ir-3 layout the flow's estimate reads 1.21% and 1.02% at 173.6 mW.
Its worst point is the top's clock root buffer in the east strip (near
342.7, 92.6), which it charges at an activity of 0.2.

Sign-off's grid and routing checks pass at every level of ir-2, with no
router violation. Its DRC passes at every level, on 36 of node_slice's 96
windows, 36 of msg_unit's 144 and 123 of the top's 612. At the top, 216,202
markers lie in the 16 stock rules that are not judged, against 88,720 in the
last whole run, most of them V7.M8.AUX.2 at the denser M7 to M8 vias. In ir-3 msg_unit's sign-off slack is +109.9 ps of setup at
SS and +10.0 ps of hold at FF (+101.3 and +10.4 ps in its last whole run).
The ir-3 top's sign-off slack, timed on the partitions' views, is +52.5 ps of
setup at SS (ack_ready to u_egress.south_initial_credits[2]) and +10.4 ps of
hold at FF, against +70.9 and +9.5 ps in its last whole run.

4.5 Not checked
---------------

* The top's runs took each partition's power from power.macro_mw in a
  configuration of their own, set to the figure of the partition's own run.
  A run limited to power and ir does not read the partitions' GDS, so the top
  cannot match it to the partition, and would count the partitions at their
  Liberty power of zero. A whole run takes the partitions' own runs.
* No whole sign-off was run, and neither were LVS, flat timing or current
  density.
* The RTL is that of commit 1d8beb8. The grid does not depend on it, but the
  powers will move with the retirement queue's cells.
* The pending rows kullun_e2e:ir:drop/* and ir_drop_sum_pct covered no miss
  on these layouts, and a whole run fails on a row under which nothing fails.
  Both rows were later removed from the pending list.
