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
supply bars, which start 24 nm inside the pins. Three rules for placing the
register files to the nanometre were tried, each on both partitions, and each
was reverted.

The following table gives the markers left after routing.

==============================================  ==========  ========
Register-file x position                        node_slice  msg_unit
==============================================  ==========  ========
As computed from the core (kept)                0           425
Pin column along an M5 track                                4,429
M3 track and no M5 track within 8 nm            3           218
Pin column centred on an M3 track               629         907
==============================================  ==========  ========

The three markers of the slice in the third row lie between two register files
left 5 nm apart, whose obstructions then break metal spacing. Abutting files
must touch exactly or keep at least 40 nm apart.

3. Hold buffers
===============

The stock tree put 4,620 hold buffers into the slice (route-slice-1), against
the 1,600 that the outline allows for, and the routed slice reads 58.6%
utilization against the target of 54%. Most chains of them end at scan inputs
(SI), data inputs and scan enables (SE) of flops; no register-file input is among
the twelve most frequent ends.

::

  553 SDFHx1/SI   434 SDFHx1/D   247 SDFHx1/SE   143 SDFHx4/D   52 SDFHx4/SI

4. Open
=======

* msg_unit's register-file pin access is not solved. It must be settled with the
  routed flow, by the router's pin access settings or by the macros' x
  positions, before msg_unit is routed for sign-off.
* The hold buffer count depends on the tree and on the port constraints after
  the tree, which these trials did not set (the SRAMs were on the macro tree and
  the constraints were not read again after the tree). If the project's tree
  settings do not bring it near the allowance, the slice outline must grow by
  about 8%.
