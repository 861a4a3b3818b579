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

2.3 Views of the final layouts
------------------------------

``make handoff-a0 handoff-b0`` wrote the views of all three levels of both
revisions from the layouts of route-slice-12, route-msg-13 and route-top-15
(A0) and from their B0 ECO databases (eco-slice-2, eco-msg-2 and eco-top-2).
Every one of the six checks passed. The following table gives what the check
read in A0, which is the same in B0 except the core period and the slice's
clock-to-output, 0.1 ps longer in B0 at the slow and typical corners.

=========================  ================  ================  ================
Item                       node_slice        msg_unit          kullun_e2e
=========================  ================  ================  ================
Port bits, LEF pins        934, 934          516, 516          397, 397
Supply pins                VDD, VSS          VDD, VSS          VDD, VSS
Pins in each model         934               516               397
Clock-to-output arcs       912               488               440
Setup arcs                 453               240               175
Hold arcs                  453               240               173
Arcs from scan_en          8                 8                 16
Arcs from the resets       0                 0                 8
Clock-to-output,           444.2, 308.7,     452.8, 314.6,     684.4, 496.3,
slow, typical, fast (ps)   232.6             235.7             389.7
Fast over slow             0.52              0.52              0.57
Port delays in each SDC    1,866             1,030             786
=========================  ================  ================  ================

The clock-to-output figure is the worst output at the smallest slew and load.
The arcs from ``scan_en`` lead to the ``scan_out`` pins through the chain end
gates. The arcs from ``rst_n`` and ``ring_rst_n`` lead to ``op_credit``,
``res_valid``, ``ack_valid`` and ``ring_out_valid``, which the top gates with
its reset inputs. The top's resets ``rst_n`` and ``ring_rst_n`` have setup
arcs and no hold arcs, because both are bounded without a hold check
(section 7.1). The functional SDC sets ``clk`` to 1,066.6 ps in A0 and 1,023.9 ps in B0 with
``scan_en`` at 0, and the top's sets ``ring_clk`` to 20 ns. The shift SDC
sets every clock to 10 ns with ``scan_en`` at 1.

``make check-handoff-fault`` was run after them. Its altered slice views
failed the check on the three faults and on nothing else::

   FAIL  lef_pins               933 signal pins for 934 port bits; missing ack_in_credit
   FAIL  corner_order           clock-to-output slow 444.2, typ 308.7, fast 444.2 ps (fast/slow 1.00, at most 0.8)
   FAIL  sdc_shift              clk 1066.6 ps, scan_en 1, 1866 port delays; wrong period: clk 1066.6 for 10000

The views of the two revisions were compared by their checksums. The
abstract of every level is the same file in A0 and B0. The following table
gives which other views differ and why. The top's net count compares the
frozen A0 and the final B0 DEF, net by net.

============  ==========================  ============================================
Level         Differs in B0               Cause
============  ==========================  ============================================
node_slice    every view but the LEF      62 instances resized or swapped by the ECO
              and the shift SDC
msg_unit      func SDC                    the period
kullun_e2e    every view but the LEF      the slices' views, 12 instances resized by
                                          the ECO with 38 of the top's 11,471 nets
                                          routed again around them, and the period in
                                          the crossing bounds of both SDCs
============  ==========================  ============================================

The GDS of ``msg_unit`` differs from A0 in its structure dates alone, and its
netlist, SPEF, models and shift SDC are the same files.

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
channels between the partitions, each 12 um wide or less. The outlines, the
placement of the partitions and the pins are frozen with A0 and hold for B0
unchanged.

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
and each pad lands on the two M9 straps 4 um either side of its centre. The
east column of VSS feed points (x = 357.08 um) lies on one strap, because
the second strap of a pad there would fall outside the die. Sign-off fed it
as it fed the others.

The static drop limit of 3% a rail is shared between the levels, 2.5% for
the top's grid and 0.5% inside each partition, because a partition's cells
see both. The following table gives the drop of every level from the ir
check of its whole sign-off run, as a share of the 0.70 V supply, with the
power of the same run at the typical corner on the sustained workload. A
partition's drop is measured from its own supply pins, and the top counts
each partition at the power of that partition's own run.

============  ========  ==========  ==========  ==========  ==================
Level         Revision  VDD         VSS         Power       Run
============  ========  ==========  ==========  ==========  ==================
kullun_e2e    A0        0.905%      1.409%      167.11 mW   signoff-top-5
msg_unit      A0        0.387%      0.387%      69.79 mW    signoff-msg-4
node_slice    A0        0.264%      0.239%      23.41 mW    signoff-slice-5
kullun_e2e    B0        0.941%      1.465%      173.72 mW   signoff-top-b0-6
msg_unit      B0        0.403%      0.403%      72.55 mW    signoff-msg-b0-3
node_slice    B0        0.275%      0.249%      24.34 mW    signoff-slice-b0-5
============  ========  ==========  ==========  ==========  ==================

At A0 the top's drop plus the worst partition's is 1.29% on VDD and 1.80% on
VSS. In B0 the partitions' drop rose with their power by 4% (``msg_unit``
0.403% on VSS), and the top's B0 sign-off (signoff-top-b0-6) reads
173.72 mW and 1.465% on VSS in its own grid, 1.87% with ``msg_unit``'s. The
grid was sized for B0's power, since it is frozen with A0.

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

Timed flat across all levels with their extraction (``make flat-clock`` on
route-slice-12, route-msg-13 and route-top-15), the level means lie within
12.7 ps at SS, from 341.9 to 354.6 ps, and every register within 28.9 ps,
from 336.6 to 365.5 ps, against the 30 ps of the specification. At FF the
level means lie within 11.6 ps. The partitions' register means in the table
above are the top's own estimate, which lies 1 to 6 ps earlier than flat
timing. The final report of the B0 top (eco-top-2) gives the same clock
figures within 0.1 ps. The sign-off of the top (signoff-top-5) measured
8.6 ps of skew between the registers on the ``clk`` ports at SS and 30.6 ps
of clock slew at TT.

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
clock latency ignored and have no hold check. The path from ``ring_rst_n``
through its gate to ``ring_out_valid`` starts from no clock and is not
timed.

7.2 Partition port budgets
--------------------------

Every partition input and output is registered inside the partition, so a
path between two partitions, or between a partition and the top's own
registers, runs from a register, through an output pin, one hop through a
channel and an input pin, to a register. The register on each side keeps 35%
of the period for its clock-to-output or setup and the wire to its pin, and
the channel has the remaining 30%. Each partition is therefore constrained
with external delays of 65% of the period on its functional ports, which is
693.3 ps at A0 and 665.5 ps at B0, and 50% on its test ports.

The final levels were timed flat with their extraction and the top's
constraints by ``make flat-timing-routed flat-timing-b0-routed``, on
route-slice-12, route-msg-13 and route-top-15 (A0) and on eco-slice-2,
eco-msg-2 and eco-top-2 (B0). The following table gives the worst slack
across all levels in the functional mode.

=========  ===========  ============  ===========
Revision   Period (ps)  Setup at SS   Hold at FF
=========  ===========  ============  ===========
A0         1,066.6      +35.2 ps      +9.3 ps
B0         1,023.9      +16.2 ps      +9.3 ps
=========  ===========  ============  ===========

In B0 the worst path that crosses a partition edge has 169.2 ps of setup
slack at SS.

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
nothing until credits arrive. From the assertion of ``rst_n`` (and at
power-up while it is low) until the sweep has ended, ``op_credit``,
``res_valid`` and ``ack_valid`` are 0 and ops are discarded. A ring reset
alone stops the ring ports, with ``ring_out_valid`` at 0 from its assertion,
and leaves the op, result and ack ports running. After ``ring_rst_n`` rises,
the station leaves reset at the second ``ring_clk`` edge and then needs one
idle word, so the ring master sends the header of its first frame at the
fourth ``ring_clk`` edge after the rise or later. An earlier frame is dropped
without a response. What each reset alone does is given in the Kullun-E2E
interface specification, section 8.4.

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
synchronized resets released.

The following table gives the chain lengths that ``make netlist-checks``
traced and shifted through the placed netlists of the final layouts, with
0 mismatches at every level. The stitch report of the frozen top gives the
same lengths. The B0 netlists were proved equal to A0 with ``scan_en``
free, so they keep the chains.

============  ======  ========  ===================
Level         Chain   Clock     Flops
============  ======  ========  ===================
kullun_e2e    0 to 4  clk       3,123 each
kullun_e2e    5       clk       2,759
kullun_e2e    6       clk       3,490
kullun_e2e    7       ring_clk  217
msg_unit      0 to 3  clk       1,527 each
node_slice    0, 2    clk       872 each
node_slice    1, 3    clk       873 each
============  ======  ========  ===================

The longest chain of the top sets the shift length at 3,490 cycles, which is
34.9 us at 10 ns. The top's core chains differ by 731 flops, against the 34
flops that the project's floorplan check allows, because the stitching fills
them from west to east and leaves four slice chains whole on chain 6. With
whole partition chains the longest could be about 3,272 flops. The miss
stands in the pending list with the frozen netlist.

10 Register ring
================

Every register and table is reached over the register ring, which enters
and leaves on the north edge. It runs on ``ring_clk`` at 50 MHz and its ports
take 50% of that period on either side. A frame is three words (header,
address, data) with ``ring_in_valid`` at 1, and frames are separated by at
least one word with the valid at 0. The block's station forwards every word
with one register of delay, or up to 3 cycles more after its own response,
claims a request whose hop count is 0, and sends its response in place
between idle words. The ring master keeps at most one request outstanding
on the whole ring. An access crosses to the core clock by a four-phase
handshake with held data, and table accesses wait until ``init_done``. The
frame, station and register map are given in the Kullun-E2E interface
specification, sections 6 and 7.

11 Revisions A0 and B0
======================

B0 is made from the frozen A0 database by a timing ECO, which may resize,
swap, add or move cells in at most 3% of each partition's instances and of
the top's own. The ECO of the slice (eco-slice-2) resized 2 instances and
swapped 60 to another threshold flavour, 62 of 20,327 (0.31%). The ECO of
``msg_unit`` (eco-msg-2) changed no instance, and that of the top (eco-top-2)
resized 12 of the top's 9,208 instances (0.13%).
The following table gives what differs between the revisions.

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
Slice netlist, GDS, SPEF     as routed                   with the 62 changed cells
and models
Top netlist, GDS, SPEF       as routed                   with the 12 resized cells
and models
===========================  ==========================  ==========================

The RTL, the logic function, the outline, the pins, the SRAMs, the power grid
and the clock tree's cells are the same in both, so the abstracts, the pin
tables and the bump sites of these notes hold for both. The ring clock and the
shift mode do not change. Each level's B0 netlist was proved equal to its frozen
A0 netlist register by register (``make equiv-b0`` on eco-slice-2, eco-msg-2
and eco-top-2). Section 2.3 lists which views differ.

12 Estimates
============

All 28 SRAMs are the kit's register file ``fakeregfile_128x64``, whose only
view is typical. Sign-off derates it by 10% either way at every corner, and
every figure that rests on it is an estimate. The following rest on it:

* every slack and model arc of a path through a register file (read data
  in ``u_msg`` and the slices, and the hold of their inputs)
* the clock balance of the register files' clock pins
* the power of the register files and so the block's power, the rail current
  and the drop of section 5. They take 145 mW of the 167.1 mW of A0 (their
  Liberty power at the workload, about 5.2 mW each).

The power comes from the activity of a simulation without cell delays, so
glitch power is not included.

13 Sign-off state and open items
================================

The following table gives the verdict of the whole sign-off run of each
level and revision on the final layouts.

============  =====================================  =====================================
Level         A0                                     B0
============  =====================================  =====================================
kullun_e2e    OPEN, signoff-top-5                    OPEN, signoff-top-b0-6
msg_unit      OPEN, signoff-msg-4                    OPEN, signoff-msg-b0-3
node_slice    PASS, signoff-slice-5                  PASS, signoff-slice-b0-5
============  =====================================  =====================================

The A0 runs passed every check that applies but the following. ``msg_unit``
is open on its die area of 14,249 um2 against a goal of 12,800 um2, and the
top on its die area of 59,685 um2 against 58,100 um2 and on the open verdict
of ``msg_unit``.
Both goals were set before the retirement queue widened ``msg_unit`` and
stand as pending in the sign-off configuration. The B0 top is open on the same items. The B0 run of ``msg_unit``
is open on the same die area and on the check of the frozen layout, which
the sign-off command does not finish when the ECO changed nothing. The
disturbance count of 0 instances, the comparison of the supply wires and the
equivalence job of the B0 netlist, which is the frozen netlist itself, stand
in for it. The project's own
measures find one miss at the top, the balance of its core scan chains
(section 9), which stands in the pending list. The block is therefore
not signed off.

The following are open or not checked.

* Whether the models' arcs match the levels timed flat has not been checked,
  and sign-off does not judge it. The view check reads the arcs' presence and
  the order of the corners, not their values.
* Both SPEF files of a level hold the one extraction of the kit's rules.
* The drop is static with ideal supplies at the bump feed points. The
  package, the bumps and the chip's own grid are not included.
* Every figure that rests on the register file's typical model is an
  estimate (section 12).
