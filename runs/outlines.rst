==========================
Outlines and pin layers
==========================

1. node_slice outline
=====================

The plan sized the slice at 100 x 69 um for 54% utilization, assuming 0.14 um2
a cell after scan and about five hold buffers on each register-file input. The
trial netlist (synthesis of 03:41) has 17,416 standard cells in 2,347 um2, with
3,520 flops and four register files. The placed design is measured against the
target by the floorplan check, which adds five BUFx2 cells for every register-file
input that logic drives.

The core area needed at 54% follows from the first placement (place-slice-1),
whose cell area includes the scan flops, port buffers, taps and repair.

==================================================  =========
Part                                                um2
==================================================  =========
Standard cells placed in place-slice-1              2,764
Hold buffers (320 pins x 5 x 0.073 um2)             117
Register files (4 x 8.36 x 33.6 um)                 1,124
Core area at 54%                                    7,417
==================================================  =========

The slice height is set by msg_unit, which spans both slice rows: 150.12 um less
a 9.72 um middle channel leaves 70.2 um for each row. The width then grows from
100 to 111.24 um, which gives a core of 109.08 x 68.04 um (7,422 um2).

The first placement (place-slice-1, outline 100.008 x 79.65 um) read 51.3%
without the hold allowance. The corrected outline (place-slice-2) reads 53.8%
with it, and the final run of this session (place-slice-5) 53.2%.

2. Slot pins on M4 alone
========================

The south row of slices is mirrored about the x axis at the top. A pin on a
track at height y in the slice then sits at 70.2 - y in the instance. With the
slice's corner on the 48 nm grid, every M4 pin stays on an M4 track of the top
in both orientations (70.2 um is 1,462.5 M4 pitches, and the M4 track offset of
12 nm mirrors onto itself). No corner position puts M6 pins on the top's M6
tracks in both orientations, because the M4 and M6 conditions differ by 8 nm
modulo 16 nm. The 418 slot pins on each of the west and east edges were
therefore moved from alternating M4 and M6 to M4 alone (place-slice-3).

The slot band is the 32.9 um between the core's south edge and the register-file
row, so the pins take about three tracks in five. The trial global route of
place-slice-3 reported two overflowing gcell edges, and that of place-slice-5
none.

=========================  ==============  ==============
Run                        place-slice-2   place-slice-3
=========================  ==============  ==============
Slot pin layers            M4, M6          M4
Setup WNS at SS (ps)       75.3            63.9
Cells                      19,191          19,193
=========================  ==============  ==============

3. msg_unit outline
===================

msg_unit keeps the plan's 85.02 x 150.12 um. Its trial netlist (synthesis of
03:56) has 12,833 standard cells in 1,848 um2 and twelve register files
(3,371 um2). Placed (place-msg-2), the cells take 2,264 um2 and the hold buffers
for its 1,484 driven register-file inputs another 541 um2, which reads 50.4%
against the target of 52%. Shrinking it to 52% would shorten msg_unit by about
5 um, and the slices, whose rows it spans, would then need to grow wider still.
The register files stand in two rows of six, so the pin gaps between pairs are
10.9 um wide. The trial global route found no overflow there.

4. Top outline
==============

The top's die follows from the partitions and the strips. The following table
gives the widths from west to east and the heights from south to north.

=================================  =========  ==========
Part                               Width um   Height um
=================================  =========  ==========
West strip (ingress)               12.00
u_msg                              85.02      150.12
Spine channel                      11.99
Slice column                       111.24     2 x 70.2
Channel between the columns        10.01
Slice column                       111.24
East strip (egress) and rounding   12.02
Middle channel between the rows               9.72
South margin                                  2.11
North strip (ring, clock entry)               12.00
Die                                353.52     164.23
=================================  =========  ==========

The spine channel east of u_msg holds both copies of the spine stage and the
wires from u_msg's slot output to both slice rows. At 10.02 um its trial global
route overflowed by 96 tracks (place-top-7); at 11.99 um it shows none
(place-top-8). Against the plan's 335 x 164 um, the die is 18.5 um wider, mostly
because the slices grew from 100 to 111.24 um.

Not checked here: detailed routing of the pin bands and channels, which comes
with the routed flow.
