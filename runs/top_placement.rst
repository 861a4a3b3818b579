================================
kullun_e2e placement timing
================================

1. Register ring entry
======================

The first top placement (place-top-1) put the ring pins beside the clock at the
middle of the north edge. The placer then pulled the ring station and the
register block to the centre of the die, between the ring pins and the
partitions' configuration pins, while the ingress stays in the west strip. The
worst functional paths ran between them.

::

  -253.0     35  u_ingress -> u_register_block   u_ingress.west_valid/QN -> u_register_block.ops_accepted_count[27]/D
  -205.8      2  u_ingress -> u_ingress          u_ingress.west_valid/QN -> u_ingress.out_valid/D
   -85.5      3  op_valid -> u_ingress           op_valid -> u_ingress.credits_owed[2]/D

The ring pins were moved over u_msg, next to the ingress, while the clock stays at
the middle of the north edge (place-top-2). The worst functional slack went from
-253.0 ps to -106.0 ps.

2. Repair after placement
=========================

The flow's placement stage repairs only slew and capacitance, so long nets at the
top are left as chains of slew buffers. The stock post-placement timing repair
was added to the placement target at every level (place-top-4), and the top's
paths closed.

The following table gives the functional slack at SS, with scan_en and test_mode
held at 0 as in the functional mode.

=======================  ===========  ===========  ===========  ===========
Run                      place-top-1  place-top-2  place-top-3  place-top-4
=======================  ===========  ===========  ===========  ===========
Ring pins                middle       over u_msg   over u_msg   over u_msg
Post-placement repair    no           no           no           yes
Setup WNS (ps)           -253.0       -106.0       -248.3       41.8
Setup TNS (ps)           -7,499.9     -879.0       -9,096.1     0.0
Cells                    7,727        7,855        7,834        8,024
=======================  ===========  ===========  ===========  ===========

Run place-top-3 differs from place-top-2 in the power grid of the channels and
in the netlist, and the placer put the register block back in the centre. The
register block's location therefore still varies from run to run. The final run
of this session (place-top-8, with the 12 um spine channel of the outline
record) reads +76.5 ps.

3. Paths left to the RTL
========================

Two paths fail before repair in every run, and each is a one-cycle path that
repair can only buffer.

* u_ingress: op_valid feeds the credit counter credits_owed straight from the
  port, through an AND and two full adders. The port budget leaves 60% of the
  period for this.
* u_register_block: each 32-bit status counter (ops_accepted_count,
  ops_dropped_count) increments with its enable in one cycle, and the enable
  comes from the ingress, a strip away when the placer puts the register block
  in the centre.

4. Scan enable in the flow constraints
======================================

The flow reads the constraints with scan_en free, so that shift paths get hold
repair. At the top, scan_en reaches about 1,900 scan enables and the five
partitions, and is timed at the functional period with half of it as input
delay. Before repair it missed by 496.1 ps (place-top-1) and after repair it
still sets the flow's worst slack (-7.7 ps in place-top-8, against +76.5 ps for
the functional paths). The functional mode holds scan_en at 0 and shift runs at
10 ns, so these paths only steer repair.

Not checked here: clock tree, routing and hold after the tree.
