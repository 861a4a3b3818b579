..
   ============================================================================
   integration.rst : Kullun-E2E integration notes
   ============================================================================

=============================
Kullun-E2E integration notes
=============================

1 Design
========

Kullun-E2E is the reliable-datagram end-to-end context engine of one port of
a 400G HPC NIC, built in ASAP7. It takes one 128-bit op per cycle from the
parser on its west edge and returns one 128-bit result 16 cycles later on its
east edge, beside a 48-bit port of ack requests. Clocks, resets, the register
ring and the scan ports are on the north edge. The south edge abuts the DMA
block and has no pins. The chip carries one block per port.

The block is hardened in three levels. The top ``kullun_e2e`` holds the
message unit ``u_msg`` (level ``msg_unit``) and four node context slices
``u_slice0`` to ``u_slice3`` (level ``node_slice``), all placed as hardened
partitions. It is delivered in two revisions. A0 runs the core clock at
937.5 MHz and B0 at 976.6 MHz, and B0 is made from the frozen A0 database by
a timing ECO alone (section 11).

The functions, ports and formats are specified in the Kullun-E2E block
specification and the Kullun-E2E interface specification. These notes give
what the chip integrator needs beyond them.

2 Hand-off views
================

2.1 Contents
------------

The views of each level and revision are written by ``make handoff-a0`` and
``make handoff-b0`` (or ``make handoff-a0-LEVEL``) into
``build/handoff/REVISION/LEVEL/``, once the layout of that revision is
final. The following table lists the files of one level.

=========================  ====================================================================
File                       Contents
=========================  ====================================================================
LEVEL.gds                  layout, the top's with the partitions' layouts merged into it
LEVEL.lef                  abstract with pins, supply pins and obstructions
LEVEL_slow.lib             timing model at SS, 0.63 V, 100 C
LEVEL_typ.lib              timing model at TT
LEVEL_fast.lib             timing model at FF
LEVEL.v                    routed gate netlist (the top's instantiates the partitions as cells)
LEVEL_slow.spef            extracted parasitics for the slow sign-off corner
LEVEL_fast.spef            extracted parasitics for the fast sign-off corner
LEVEL_func.sdc             resolved constraints of the functional mode
LEVEL_shift.sdc            resolved constraints of the scan shift mode
LEVEL.sha1                 checksums of the files above
=========================  ====================================================================

The kit has one set of extraction rules, so the slow and fast SPEF hold the
same extraction, written once a corner so that a per-corner set-up finds its
own file. The top's SPEF covers the top's nets alone, and each partition's
SPEF is read for its instances.

2.2 How the views are written
-----------------------------

Every view is taken from the final database of its level and revision. The
timing models are written one corner per session, because with several
corners loaded the fast model takes the slow corner's clock-to-output. They
are written behind the routed clock tree with the extracted wires, with the
clock's source latency at 0 and without the input driving cells, which would
otherwise enter every arc. The top's models are written with the
partitions' models of the same revision and corner loaded. The models are
written from the constraints with no sign-off mode set, as the top's own
layout reads them. ``test_mode`` is then held at 0 and ``scan_en`` is free,
so the models hold the arcs from ``scan_en`` beside the functional ones.

The SDC of each mode is written after reading the extracted wires and the
constraints of that mode at the revision's period, so it holds numbers and
port lists in place of the Tcl that computes them. Port delays count from the
mean clock arrival at the level's registers, and the written SDC names as
``-reference_pin`` the register clock pin nearest that mean at the slow
corner (section 7.1).

Each target fails when an input is missing, and checks every file it wrote
(``scripts/check_handoff.py``). The check compares the pins of the abstract
and of each model with the ports of the netlist, requires setup, hold and
clock-to-output arcs and an arc on every output, requires the clock-to-output
to fall from slow through typical to fast with the fast at most 0.8 of the
slow, and reads the clock periods and the ``scan_en`` case of each SDC.
``make check-handoff-fault`` gives it a slice whose fast model is the slow
one, whose abstract lost a pin and whose shift clock runs at the core period,
and must see it fail on all three.

2.3 Views built so far
----------------------

``make handoff-a0-node_slice`` was run on the slice of route-slice-10 and
passed its check. The following table gives what the check read.

=========================  ==================================================
Item                       node_slice, A0
=========================  ==================================================
Port bits, LEF pins        934 and 934, supply pins VDD and VSS
Pins in each model         934 at slow, typical and fast
Arcs in each model         912 clock-to-output, 453 setup, 453 hold,
                           8 from scan_en to the 4 scan_out pins
Clock-to-output (ps)       368.8 slow, 259.4 typical, 198.1 fast (0.54),
                           worst output at the smallest slew and load
func SDC                   clk 1,066.6 ps, scan_en 0, 1,866 port delays
shift SDC                  clk 10,000 ps, scan_en 1, 1,866 port delays
=========================  ==================================================

The slice's abstract and models are the same, byte for byte, as the views
that the top of route-top-5 was built with. The A0 views of ``msg_unit`` and
``kullun_e2e`` and every B0 view are not yet built (section 13).

3 Outline and placement
=======================

.. include:: integration_pins.rst
   :start-after: .. part: outline
   :end-before: .. part: pins

The top's outline is about 2:1, long from west to east, and follows the data
flow from the west edge through ``u_msg`` and the two rows of slices to the
east edge. The south row of slices is mirrored about the x axis, so both rows
bring their clock, reset and register pins to the middle channel. The top's
own cells stand in a west strip, an east strip, a north strip and the
channels between the partitions, each 12 um wide or less.

The following table gives the layers that each level uses and obstructs.
Each abstract obstructs every layer that its level uses over its whole
outline, so chip-level wires must pass around the block.

============  ==================  ======================  ======================
Level         Signals             Supply                  Obstructed
============  ==================  ======================  ======================
kullun_e2e    M2 to M7            M1 to M9, mesh on M8    M1 to M9, whole die
                                  and M9
msg_unit      M2 to M6            M1 to M6, pins on M6    M1 to M6
node_slice    M2 to M6            M1 to M6, pins on M6    M1 to M6
============  ==================  ======================  ======================

4 Pins
======

.. include:: integration_pins.rst
   :start-after: .. part: pins
   :end-before: .. part: supply

The core clock ``clk`` enters at the middle of the north edge, with the
core reset and the scan ports beside it. The register ring's ports lie at
the west end of the north edge. The ports' clocks, budgets and functions are
given in the Kullun-E2E interface specification, section 1.

5 Power
=======

.. include:: integration_pins.rst
   :start-after: .. part: supply
   :end-before: .. part: clock

The block has one supply, VDD and VSS, at 0.63 V at the slow corner and
0.70 V at the typical one. The top's mesh runs on M7, M8 and M9 and carries
the partitions' current from their M6 pins. Bump pads are 16 um wide, 32 um
apart on each rail, with the VSS columns and rows 16 um from those of VDD,
and each pad lands on the two M9 straps 4 um either side of its centre.

The static drop limit of 3% a rail is shared between the levels, 2.5% for
the top's grid and 0.5% inside each partition, because a partition's cells
see both. The following table gives the sign-off drop of run ir-3 (the run
record Power grid drop, section 4.4), on layouts of the earlier RTL, at the
power the table names.

============  ==========  ==========  ==========  ======
Level         VDD         VSS         Power       Run
============  ==========  ==========  ==========  ======
kullun_e2e    0.931%      1.112%      164.39 mW   ir-3
msg_unit      0.192%      0.163%      67.29 mW    ir-3
node_slice    0.265%      0.235%      23.38 mW    ir-1
============  ==========  ==========  ==========  ======

The top's drop plus the worst partition's is 1.38%. The whole power scales
at most with the clock, so at B0 the drop and the current are at most 1.042
times these (245 mA a rail), which is scaled and was not run. The grid was
sized for B0's power, since it is frozen with A0.

6 Clocks
========

The core clock ``clk`` is 937.5 MHz at A0 and 976.6 MHz at B0. The register
ring clock ``ring_clk`` is 50 MHz and asynchronous to it. In scan shift both
run at 100 MHz. The only crossings are the ring bridge and the two reset
synchronizers, all in the top.

The top's tree drives its own registers and each partition's ``clk`` pin,
and is balanced so that the registers of every level see the same latency.
The insertion delay that an integrator must budget for is the top's register
mean in the following table, from the clock pin to the registers.

.. include:: integration_pins.rst
   :start-after: .. part: clock
   :end-before: .. part: end

Timed flat across all levels with their extraction (make flat-clock on
route-top-4, the earlier RTL), the level means lay within 9.7 ps at SS and
every register within 25.9 ps, against a target of 30 ps. The partitions'
own insertion delays in the table above include their clock port's driving
cell, so the table places the partitions 10 to 23 ps later than flat timing
does (the run record kullun_e2e clock tree and routing, section 3).

7 Timing
========

7.1 Top port budgets
--------------------

Setup is signed off at SS with 5% OCV on cells and wires and 30 ps of
uncertainty, and hold at SS and FF with 8 ps. A budget is the share of the
period that is left to the logic outside the block, and counts from the mean
clock arrival at the block's registers, not from the ``clk`` pin. Budgets
are fractions of the period, so B0 keeps them and their values in ps move.
The following table gives the external delays of the functional mode.

=========================  ========  ===========  ===========  ============  ============
Ports                      Budget    Delay A0     Delay B0     Inside A0     Inside B0
=========================  ========  ===========  ===========  ============  ============
op_valid, op_data (in)     40%       426.6 ps     409.6 ps     640.0 ps      614.3 ps
op_credit (out)            40%       426.6 ps     409.6 ps     640.0 ps      614.3 ps
res_valid, res_data (out)  45%       480.0 ps     460.8 ps     586.6 ps      563.1 ps
ack_valid, ack_data (out)  45%       480.0 ps     460.8 ps     586.6 ps      563.1 ps
ack_ready (in)             45%       480.0 ps     460.8 ps     586.6 ps      563.1 ps
ring ports (ring_clk)      50%       10 ns        10 ns        10 ns         10 ns
scan and test ports (clk)  50%       533.3 ps     512.0 ps     533.3 ps      512.0 ps
scan_in[7], scan_out[7]    50%       10 ns        10 ns        10 ns         10 ns
=========================  ========  ===========  ===========  ============  ============

Every input may change at 0% of its period, which is its hold budget. In
shift every port takes 50% of the 10 ns period. Inputs are driven by a
BUFx2_ASAP7_75t_R, outputs see 4 fF, and the east outputs 10 fF. Both resets
and every crossing between the clocks are bounded by one core period with
clock latency ignored and have no hold check.

7.2 Partition port budgets
--------------------------

Every partition input and output is registered inside the partition, so a
path between two partitions, or between a partition and the top's own
registers, runs from a register, through an output pin, one hop through a
channel and an input pin, to a register. The register on each side keeps 35%
of the period for its clock-to-output or setup and the wire to its pin, and
the channel has the remaining 30%. Each partition is therefore constrained
with external delays of 65% of the period on its functional ports, which is
693.3 ps at A0 and 665.5 ps at B0, and 50% on its test ports. Flat timing of
the routed levels (flat-routed-1, earlier RTL) gave +49.2 ps of setup at SS
and +10.0 ps of hold at FF across the levels.

7.3 Using the models
--------------------

The top's model is the block's timing for a chip-level run that does not read
the partitions' netlists. Its arcs carry the partitions' models, so a path
inside a partition is timed only as its model gives it. The models leave out
the path exceptions that name an end point, which are the reset and crossing
bounds of the top, so those paths must be judged with the SDC. A model holds
no check between its own registers.

8 Resets
========

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low, asserted
asynchronously, and released inside the block through a two-stage
synchronizer in their own domain. Either may be asserted alone, both
together, and in either order. The following table gives the minimum length
of each, counted in cycles of its own clock with both clocks running.

============  ================  ==============================================
Reset         Minimum length    What must clear within it
============  ================  ==============================================
rst_n         8 clk cycles      the top's and the partitions' reset pipelines,
                                the partitions' ``init_done``, and the ring
                                bridge's core synchronizer
ring_rst_n    4 ring_clk        the ring station and the ring side of the
              cycles            bridge, and the acknowledge synchronizer
============  ================  ==============================================

After ``rst_n`` rises, the top leaves reset 2 cycles later, and the
partitions, behind two pipeline stages in the top and two of their own,
4 cycles after the top. Each partition then clears its SRAMs in a sweep of
128 cycles and raises ``init_done``. Only then does the ingress
return the parser's 8 credits, one per cycle, and the egress grant the ack
link's credits. The parser must hold no credit through the reset and send
nothing until credits arrive. From the assertion of ``rst_n`` until the
sweep has ended, ``op_credit``, ``res_valid`` and ``ack_valid`` are 0 and ops
are discarded. A ring reset alone stops the ring ports and leaves the op,
result and ack ports running. What each reset alone does is given in the
Kullun-E2E interface specification, section 8.4.

9 Modes and scan
================

The block has two sign-off modes, given in the following table.

=====  ========  ===========  ===============  ===============
Mode   scan_en   test_mode    clk              ring_clk
=====  ========  ===========  ===============  ===============
func   0         0            A0 or B0 period  20 ns
shift  1         1            10 ns            10 ns
=====  ========  ===========  ===============  ===============

Every flop is a scan flop except the reset synchronizers and the first stage
of each data synchronizer. The top joins the partitions' four chains each
and its own flops into 8 chains. Chains 0 to 6 run on ``clk`` and chain 7,
which holds the ring's flops, on ``ring_clk``, so no chain changes clock.
Each chain ends on an AND gate with ``scan_en``, so ``scan_out`` is 0 in the
functional mode from reset on, and the tester strobes it in shift cycles
only. In shift the clock gates are held open, and ``test_mode`` holds both
synchronized resets released. The following table gives the chain lengths
of the scan flush on the placed levels of route-top-4 (earlier RTL, the run
record Scan chain end gates, section 3).

=======  ==========  ==============
Chain    Clock       Flops
=======  ==========  ==============
0 to 5   clk         2,755 each
6        clk         2,754
7        ring_clk    116
=======  ==========  ==============

10 Register ring
================

Every register and table is reached over the register ring, which enters
and leaves on the north edge. It runs on ``ring_clk`` at 50 MHz and its ports
take 50% of that period on either side. A frame is three words (header,
address, data) with ``ring_in_valid`` at 1, and frames are separated by at
least one word with the valid at 0. The block's station forwards every word
with one register of delay, claims a request whose hop count is 0, and sends
its response in place. The ring master keeps at most one request outstanding
on the whole ring. An access crosses to the core clock by a four-phase
handshake with held data, and table accesses wait until ``init_done``. The
frame, station and register map are given in the Kullun-E2E interface
specification, sections 6 and 7.

11 Revisions A0 and B0
======================

B0 is made from the frozen A0 database by a timing ECO, which may resize,
swap, add or move cells in at most 3% of each partition's instances and of
the top's own. The following table gives what differs.

===========================  ==========================  ==========================
Item                         A0                          B0
===========================  ==========================  ==========================
Core clock                   937.5 MHz, 1,066.6 ps       976.6 MHz, 1,023.9 ps
Op rate                      937.5 M ops/s               976.6 M ops/s
Final database               ``build/LEVEL/final``       ``build/LEVEL/b0/final``
Views                        ``build/handoff/A0``        ``build/handoff/B0``
Port budgets                 fractions of section 7.1    the same fractions
Messages per ACK op at       2.5                         2.0
line rate
Gate netlist, GDS, SPEF      as routed                   with the ECO's cells
and models
===========================  ==========================  ==========================

The RTL, the logic function, the outline, the pins, the SRAMs, the power grid
and the clock tree are the same in both, so the abstracts, the pin tables
and the bump sites of these notes hold for both. The ring clock and the shift
mode do not change. Every ECO round must be proved equivalent to the frozen
netlist and signed off at 976.6 MHz.

12 Estimates
============

All 28 SRAMs are the kit's register file ``fakeregfile_128x64``, whose only
view is typical. Sign-off derates it by 10% either way at every corner, and
every figure that rests on it is an estimate. The following rest on it:

* every slack and model arc of a path through a register file (read data
  in ``u_msg`` and the slices, and the hold of their inputs)
* the clock balance of the register files' clock pins
* the power of the register files (their Liberty power at the workload,
  about 5.2 mW each) and so the block's power, the rail current and the drop
  of section 5

13 Open items
=============

The following are not yet filled in.

* The tables of sections 3 to 6 come from route-top-5 (die 353.52 um wide)
  and from ``msg_unit`` at its widened outline of 94.92 um, which no routed
  top holds yet. The top is being rebuilt at 363.42 x 164.232 um. Its pin
  positions, bump sites, placement and clock latency will then move, and
  ``make integration-pins``, with the new runs named in ``flow/handoff.mk``,
  regenerates them.
* The A0 views of ``msg_unit`` and ``kullun_e2e`` are built only after
  their layouts at the new outlines (``make handoff-a0``).
* The B0 databases do not exist yet, and ``make handoff-b0`` fails on their
  absence. No B0 figure in these notes was measured.
* The power, current and drop of section 5 were measured on the earlier RTL
  (one message per ACK op). The new RTL adds about 6,700 cells to
  ``msg_unit``, and its power has not been measured.
* The chain lengths and the flat timing figures are those of the earlier RTL.
* Whether the models' arcs match the levels timed flat has not been checked,
  and sign-off does not judge it.
* The block is not signed off. No whole sign-off run has been made on the new
  RTL.
