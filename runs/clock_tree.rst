====================================
Partition clock trees and routing
====================================

1. Tree
=======

Each partition's tree is built from BUFx12 cells with a skew bound of 20 ps,
and clock wires are estimated on M5 at every stage, where the platform
assumes 51 ohm/um against M5's 19. The constraints are read again behind the
tree before timing repair, and hold is repaired 10 ps past the constraints'
own hold uncertainty. The routed figures come from the final report, which
reads the extracted parasitics once for each corner.

The tree builder puts register files on a macro tree of their own, which
clocks them apart from the flops around them. Their clock pins are therefore
taken off the clock before the tree is built and joined to the register tree
afterwards.

2. Register files on the register tree
======================================

In the first routed runs (route-slice-6, route-msg-6) each register file's
rclk and wclk joined the leaf net of the nearest flop on the ungated tree. The
two pins of a register file load that leaf by about 50 fF, and in msg_unit
two register files could share one leaf. The flops on those leaves then came
late, and the inputs of msg_unit, whose port registers sat on them, failed
hold at FF.

::

  slow   clock      registers  3417  insertion_mean_ps  206.7  min_ps  200.1  max_ps  291.4  spread_ps  91.2
  fast   functional setup_wns_ps    226.0  setup_tns_ps        0.0  hold_wns_ps    -25.1  hold_tns_ps     -171.0

Each register file now has a BUFx12 of its own, driven from the net one level
above the nearest flop's leaf, so that it stands at the depth of a leaf
buffer (route-slice-7, route-msg-7). The next table compares the two runs of
each partition.

===============================  =============  =============  ===========  ===========
Figure                           route-slice-6  route-slice-7  route-msg-6  route-msg-7
===============================  =============  =============  ===========  ===========
Register spread at SS (ps)       29.3           13.6           91.2         14.4
Register files after the mean    35 to 65       29 to 42       29 to 118    27 to 52
at SS (ps)
Hold cells                       1,190          789            2,402        1,018
Setup WNS at SS (ps)             57.3           41.4           86.8         74.0
Hold WNS at FF (ps)              4.8            4.3            -25.1        5.0
Cells                            20,300         19,943         16,725       15,324
===============================  =============  =============  ===========  ===========

The register files still take the clock 27 to 52 ps after the register mean,
because their buffer sits at the macro's pin column, away from the branch net
that feeds it. This costs the read paths setup slack and adds hold buffers
at the register-file inputs. Both partitions meet timing with it, so it was
left.

3. Final runs
=============

The final runs (route-slice-9, route-msg-9) differ from the runs above in the
flow's own exception on scan_en, which the chains' end gates need, and in the
buffer that each scan_out port keeps behind its gate (Scan chain end gates), so both
partitions were placed again. The following table gives their figures from
the final report, with the drop from the static estimate on the routed
database.

===============================  =============  ===========
Figure                           route-slice-9  route-msg-9
===============================  =============  ===========
Setup WNS at SS (ps)             44.7           88.0
Setup WNS at FF (ps)             201.5          236.3
Hold WNS at SS (ps)              17.3           34.9
Hold WNS at FF (ps)              3.3            10.6
Insertion mean at SS (ps)        196.7          191.5
Insertion mean at FF (ps)        110.9          112.8
Register spread at SS (ps)       14.5           15.7
Register spread at FF (ps)       13.0           14.3
Register files after the mean    23 to 34       21 to 47
at SS (ps)
Router markers                   0              0
Antenna violations               0              0
Utilization                      54.6%          46.8%
Cells                            20,120         14,983
Hold cells                       753            952
SLVT share                       1.1%           0.0%
Worst drop (VDD, VSS)            0.29%, 0.28%   0.45%, 0.48%
Power in the drop estimate       28 mW          58 mW
===============================  =============  ===========

The functional and flow figures are equal in both partitions. The skew that
report_clock_skew prints (about 150 ps at setup) is between a register and a
clock gate's clock pin, which the tree reaches 80 to 110 ps earlier than the
registers by design.

The slice's worst hold at FF (3.3 ps) lies on an input port path, whose hold
the top sets once the levels are timed together. Between registers the worst
hold at FF is 10.8 ps in the slice and 10.6 ps in msg_unit (a query on the
final databases), which covers the 4 to 6 ps that hold inside a block can
lose when the levels are timed together. Flat timing of the routed levels
with the constraints was not run here.

4. Views for the top
====================

Each partition's LEF and its slow, fast and typical Liberty are written from
the routed database with its extracted parasitics, in one session a corner,
from the constraints read behind the tree and without driving cells. The
clock pin of the slice's slow view has a max_clock_tree_path of 208.5 ps at
the smallest slew, against a register mean of 196.7 ps, so the top's tree
sees each partition later than its registers are (kullun_e2e clock tree and routing).

Not checked here: sign-off timing and DRC of the partitions, and whether the
views' arcs match the partitions timed flat.
