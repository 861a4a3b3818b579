=================================
kullun_e2e clock tree and routing
=================================

1. Partition views behind the tree
==================================

The top is placed and repaired against the partitions' views written from
their routed and extracted databases (Partition clock trees and routing). With views written at
placement, the partitions' outputs appeared at the clock edge plus
clock-to-output, before the top's registers saw the clock, and hold repair
put 2,610 buffers into the channels, after which global routing failed
(route-top-1). With the routed views, hold repair adds 452 buffers behind
the tree and 1,337 at global route, and the top routes with no overflow
(route-top-4). In route-top-3, where they were counted, the chains ended
mostly at the west input registers of the ingress (five to seven buffers
each, since the inputs' hold delay is 0 from the mean clock arrival) and at
the slot-bus registers (one or two each).

2. Crosstalk buffering
======================

The first routed top (route-top-2) took 4,337 buffers in the repair at
global route, although only one net broke a limit.

::

  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
      final |     +0.8% |    2264 |    4337 |          4272 |         0
  [INFO RSZ-0034] Found 1 slew violations.

The layout tool buffers nets into hardened blocks and wires over them against
crosstalk, which no limit of the project asks for. With that turned off in
the tool's settings (tools/), the same repair adds 2 buffers. The placed top
also has 915 fewer cells (place-top-10 against place-top-9, which differ in
the partitions' views as well).

=========================  ===========  ===========
Figure                     route-top-2  route-top-3
=========================  ===========  ===========
Buffers at global route    4,337        2
Hold cells                 1,910        1,590
Cells                      14,341       8,950
Cell area (um2)            1,764.4      1,264.5
Setup WNS at SS (ps)       21.1         62.2
Hold WNS at FF (ps)        10.0         9.4
=========================  ===========  ===========

3. Clock tree and latency balance
=================================

The clock enters at the middle of the north edge and the tree drives the
top's registers and each partition's clock pin, balanced against the
partitions' insertion delay as their views give it. The view's clock-tree
delay is above the partition's register mean, so the tree left the
partitions' registers ahead of the top's, u_msg by about 45 ps at SS by the
estimate below.

After the tree, the flow puts BUFx4 cells ahead of a partition's clock pin
until its register mean, the arrival at the pin plus the partition's own
mean insertion delay from its final report, is less than 8 ps ahead of the
top's register mean at SS.

::

  [INFO FLW-0946] u_msg: 2 clock buffers, registers 5.2 ps from the top's mean at SS.
  [INFO FLW-0946] u_slice0: 1 clock buffers, registers 15.6 ps from the top's mean at SS.

The partitions' own insertion delays include their clock port's driving cell,
so this estimate places the partitions 10 to 23 ps later than flat timing
does. The balance is judged by make flat-clock, which times the routed
netlists of all levels together with their extracted parasitics. The next
table gives its register latency by level for the final run (route-top-4).

===========  ==========  ============  ============  ============  ============
Level        Registers   Mean SS (ps)  Range SS      Mean FF (ps)  Range FF
===========  ==========  ============  ============  ============  ============
top          1,790       358.0         350.9-362.4   217.3         211.6-221.6
u_msg        3,417       365.5         361.1-376.8   222.2         217.2-231.5
u_slice0     3,520       355.9         351.6-366.1   212.3         208.5-221.6
u_slice1     3,520       356.0         351.7-366.2   211.3         207.4-220.5
u_slice2     3,520       355.8         351.5-365.9   212.3         208.5-221.5
u_slice3     3,520       355.9         351.6-366.1   211.2         207.4-220.4
===========  ==========  ============  ============  ============  ============

The level means lie within 9.7 ps at SS and 11.0 ps at FF, and every register
of all levels within 25.9 ps at SS. In route-top-3 the level means lay within
13.9 ps at SS. The flat timing runs in the flow's mode with scan_en free. In
the functional mode, 192 registers each of u_slice0 and u_slice2 get no clock,
because the top ties off inputs that open their clock gates. The ring_clk tree
drives 120 registers with a mean of 153.9 ps at SS.

4. Final run
============

The final run (route-top-4) reads the views of route-slice-9 and route-msg-9,
whose chains keep a buffer behind their end gates. The following table gives
its figures from the final report, with the drop from the static estimate at
the bump sites.

===============================  ===========================
Figure                           route-top-4
===============================  ===========================
Setup WNS at SS, functional      77.2 ps
Setup WNS at FF, functional      310.9 ps
Hold WNS at SS, functional       31.5 ps
Hold WNS at FF, functional       10.0 ps
Setup WNS at SS, flow            -97.4 ps (TNS -9,228.7 ps)
Global route overflow            0
Router markers                   0
Antenna violations               0
Utilization                      79.8% (partitions as macros)
Cells                            8,874
Hold cells                       1,789
SLVT share                       2.8%
Worst drop (VDD, VSS)            0.92%, 1.31% at 174 mW
===============================  ===========================

Signals are routed on M2 to M7, and M8 and M9 carry only the supply mesh. The
GDS holds the partitions' GDS merged into the top, and make pictures-routed
drew M1 to M5 of it. The picture in runs/ has since been redrawn from the
final top (route-top-7).

The flow figures time scan_en at the functional period with half of it as
input delay. All 120 endpoints that miss start at scan_en and end at scan
enables and clock-gate test enables, most of them in u_ring_station, which
both sign-off modes hold constant.

Not checked here: sign-off timing, DRC and LVS of the top, flat timing of the
levels with the constraints (only the clock latency was timed flat), and the
typical corner, which the flow does not time.

5. Latency balance on the frozen RTL
====================================

With ``msg_unit`` at its new outline, the routed top of route-top-6 had its
level means within 29.5 ps and every register of all levels within 44.2 ps
at SS in ``make flat-clock``, against the 30 ps of the specification
(Kullun-E2E block specification, section 10.1). The measures run gave::

   FAIL   clock_register_spread_ps      44.20  (at most 30; flat_clock_slow.rpt: min 307.6 max 351.8;
          top mean 325.0, u_msg mean 342.8, u_slice0 mean 313.5, u_slice1 mean 323.2, ...)

The cause was the partitions' insertion delay as the top read it. Each
partition's final report times its registers behind the BUFx2 driving cell
that its constraints put on every input, clk included. With the slice's and
msg_unit's routed databases timed alone at SS, the mean register latency
was the following.

============  ====================  =================  ==================
Partition     BUFx2 on clk (ps)     Pin undriven (ps)  Flat, less the pin
============  ====================  =================  ==================
node_slice    191.2                 163.0              168.8
msg_unit      202.0                 192.6              196.4
============  ====================  =================  ==================

The driving cell added 28 ps in the slice and 9 ps in msg_unit, so the top
balanced the slices about 19 ps too early against msg_unit. Each whole BUFx4
ahead of a partition's pin also moved it by about 20 ps, which left up to
17 ps of error after the rounding.

The views of each partition now write its register latency from an undriven
pin (``views/LEVEL.clock.rpt``, one line a corner), which the top balances to
and which its final report adds to the pin arrival. The last buffer ahead of
each partition's clock pin takes the size among BUFx2 to BUFx12 that brings
the partition nearest to 12 ps ahead of the top's register mean in the placed
estimate, or is removed if the partition is nearer without it. The placed
estimate came 6 to 15 ps early against flat timing in route-top-6, which
the 12 ps aim allows for.

::

  [INFO FLW-0946] u_msg: 2 clock buffers, the last BUFx6f_ASAP7_75t_L, registers 5.4 ps ahead of the top's mean at SS.
  [INFO FLW-0946] u_slice1: 1 clock buffers, the last BUFx2_ASAP7_75t_L, registers 11.5 ps ahead of the top's mean at SS.
  [INFO FLW-0946] u_slice3: 1 clock buffers, the last BUFx4_ASAP7_75t_L, registers 15.2 ps ahead of the top's mean at SS.

The following table compares ``make flat-clock`` before and after, at SS.

===========  ============================  ============================
Level        route-top-6 mean (range)      route-top-7 mean (range)
===========  ============================  ============================
top          325.0 (319.0-331.2)           325.2 (319.2-331.5)
u_msg        342.8 (337.9-351.8)           333.6 (328.7-342.6)
u_slice0     313.5 (307.8-328.2)           325.4 (319.7-340.1)
u_slice1     323.2 (317.5-337.8)           325.3 (319.7-340.0)
u_slice2     313.3 (307.6-328.0)           327.8 (322.1-342.5)
u_slice3     323.1 (317.4-337.8)           323.0 (317.3-337.7)
Every reg.   44.2                          25.3
===========  ============================  ============================

Route-top-7 reads functional setup at SS of +72.4 ps (+122.1 in route-top-6)
and hold at FF of +10.3 ps in the flow's final report, with 0 router markers
and 0 antenna violations, 8,461 cells and 1,283 hold cells. The partitions'
views were rewritten with the latency files and are byte-identical to those
of route-top-6.
