================================
Routing trials of the partitions
================================

1. Purpose
==========

The partitions' floorplans were taken through the stock clock tree and routing
once, to see whether the pin bands and the register-file pin gaps route. These
trials use the flow's default tree and repair settings, not settings chosen for
this design, and their timing is not a result of the project.

2. Results
==========

The slice (route-slice-1, from place-slice-5) routed with no marker. msg_unit
(route-msg-1, from place-msg-2) ended with 425 markers, all of them at the pin
column of the two register files flush with the east edge (u_endpoint_bank1 and
u_endpoint_bank3).

::

  Short          srcs: net:_04122_ net:VSS   bbox = (75.6040, 1.1520) - (75.6250, 1.1760) on Layer M4
  Metal Spacing  srcs: net:_04124_ net:VDD   bbox = (75.6040, 1.4640) - (75.6250, 1.4880) on Layer M4
  [INFO DRT-0199]   Number of violations = 425.

The signal wires reach past the 24 nm wide pins towards the macro's own M4
supply bars, which start 24 nm inside the pins. Whether the router finds a clean
access depends on where the M3 and M5 tracks cross the pins, which repeats every
144 nm. Three rules for placing the register files to the nanometre were tried,
each on both partitions, and each was reverted. The rule that was kept allows
only the x positions, modulo 144 nm, at which pins had routed clean in the first
trials (28 or 136 nm for pins facing west, 0, 36 or 72 nm for pins facing east).
It leaves every slice macro where it was and moves u_endpoint_bank1 and
u_endpoint_bank3 from 75.556 to 75.484 um.

The following table gives the markers left after routing.

==============================================  ==========  ========
Register-file x position                        node_slice  msg_unit
==============================================  ==========  ========
As computed from the core                       0           425
Pin column along an M5 track                                4,429
M3 track and no M5 track within 8 nm            3           218
Pin column centred on an M3 track               629         907
Clean positions modulo 144 nm (kept)            0           0
==============================================  ==========  ========

The three markers of the slice in the third row lie between two register files
left 5 nm apart, whose obstructions then break metal spacing, so abutting files
touch exactly. The kept rule rests on these trials alone and is held by the
floorplan check (sram_pin_access).

3. Hold buffers
===============

The stock tree put 4,620 hold buffers into the slice (route-slice-1), against
the 1,600 that the outline allows for, and the routed slice read 58.6%
utilization against the target of 54%. Most chains of them end at scan inputs
(SI), data inputs and scan enables (SE) of flops; no register-file input is among
the twelve most frequent ends.

::

  553 SDFHx1/SI   434 SDFHx1/D   247 SDFHx1/SE   143 SDFHx4/D   52 SDFHx4/SI

The stock flow keeps the ideal clock's port delays behind the tree, so every
input path was padded by about the tree's latency. With the constraints read
again behind the tree (route-slice-5), the slice takes 612 hold buffers at the
tree and 963 after routing, and reads 53.9%.

=====================  ==============  ==============
Run                    route-slice-4   route-slice-5
=====================  ==============  ==============
Constraints behind     ideal clock     tree
the tree
Hold buffers           4,510           963
Utilization            59.2%           53.9%
Setup WNS at SS (ps)   -19.7           12.7
Hold WNS at FF (ps)    1.9             11.3
Router markers         0               0
=====================  ==============  ==============

4. Top
======

The top was taken through the stock tree from place-top-8 (route-top-1) with the
partitions' views written at placement. Hold repair then put 2,610 buffers into
the top, 1,531 of them in the spine channel and 1,032 in the middle channel, most
of them ending at the spine registers' data inputs. Global routing then stopped
on congestion where the two channels meet.

::

  Total          2675614        287870           10.76%            13 /  9 / 1613
  [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 145% near (108.3, 73.0) um.
  [ERROR GRT-0232] Routing congestion too high.

A view written at placement has ideal clocks inside the partition, so a
partition's outputs appear at the clock edge plus clock-to-output, before the
top's own registers see the clock through the top's tree. The top's hold is
therefore only meaningful with views written after the partitions' trees.

5. Open
=======

* The trials use the stock tree otherwise: the register files hang on the macro
  tree, and the clock wires are estimated at the platform's resistance.
* msg_unit was not taken through the tree with the constraints read again.
* The top's tree and hold repair need partition views written after the
  partitions' trees (make views-L with VIEW_STAGE set to a post-tree database),
  and the top's routing was not reached.

The last two items were later done: msg_unit was routed behind its tree
(Partition clock trees and routing), and the top was routed on views
written after the partitions' trees (kullun_e2e clock tree and routing).
