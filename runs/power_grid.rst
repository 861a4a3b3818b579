==========================
Power grid drop estimates
==========================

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

The limits are 0.8% inside each partition and 2.2% for the top's grid.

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
