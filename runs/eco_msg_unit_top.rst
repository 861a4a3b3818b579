=========================================
B0 timing ECO of msg_unit and the top
=========================================

1. Runs
=======

``make eco-kullun_e2e THREADS=8`` ran the B0 ECO of ``msg_unit`` (run
eco-msg-1) and of the top (run eco-top-1) at a clk period of 1023.9 ps, each
from the routed A0 database that ``make freeze-a0-LEVEL`` copied: route-msg-11
for ``msg_unit`` and route-top-7 for the top. The top's ECO reads the B0 views,
GDS and register latencies of both partitions. The method and the rounds are
those of the slice (B0 timing ECO of node_slice, section 1).

2. msg_unit
===========

At the B0 period the frozen ``msg_unit`` meets setup at SS with 90.8 ps to
spare and hold at FF with 4.5 ps in the flow's constraints, so no round ran
and the B0 database is the A0 one, written again by the final stage::

   round                  ss_wns_ps  ss_tns_ps ss_end ff_hold_ps ff_hold_tns ff_end  added  remov resize   swap  moved  other total_pct   slvt
   frozen A0                   90.8        0.0      0       4.5        0.0      0      0      0      0      0      0      0    0.00    0.0
   [WARNING ECO-0008] No round was needed; the frozen layout is written unchanged.

The disturbance count is 0 of the frozen instances (0.00%), and the supply
wires and vias equal the frozen grid (``make disturbance-msg_unit
supply-b0-msg_unit``).

3. Top
======

At the B0 period the frozen top reads +24.2 ps of setup at SS in the
functional mode and +10.3 ps of hold at FF. In the flow's constraints, which
leave ``scan_en`` free, one endpoint missed setup by 0.1 ps. The three
rounds found no change that helped it, so none was made::

   round                  ss_wns_ps  ss_tns_ps ss_end ff_hold_ps ff_hold_tns ff_end  added  remov resize   swap  moved  other total_pct   slvt
   frozen A0                   -0.1       -0.1      1      10.3        0.0      0      0      0      0      0      0      0    0.00    1.6
   size_vt1 routed             -0.1       -0.1      1      10.3        0.0      0      0      0      0      0      0      0    0.00    1.6
   size_vt2 routed             -0.1       -0.1      1      10.3        0.0      0      0      0      0      0      0      0    0.00    1.6
   buffers1 routed             -0.1       -0.1      1      10.3        0.0      0      0      0      0      0      0      0    0.00    1.6

The final report of the B0 top gives the following figures. The flow's line
reads -0.3 ps with the final extraction, on a path that only the flow's
constraints time, since ``scan_en`` is held at 0 in the functional mode and
the shift mode runs at 10 ns::

   slow   flow       setup_wns_ps     -0.3  setup_tns_ps       -0.3  hold_wns_ps     22.8  hold_tns_ps        0.0
   slow   functional setup_wns_ps     24.2  setup_tns_ps        0.0  hold_wns_ps     22.8  hold_tns_ps        0.0
   fast   functional setup_wns_ps    312.4  setup_tns_ps        0.0  hold_wns_ps     10.3  hold_tns_ps        0.0

The disturbance count is 0 of 8,466 instances (0.00%), and the supply wires
and vias equal the frozen grid. The sign-off of both B0 levels is recorded in
the sign-off records of each level.
