..
   ============================================================================
   drc_draws.rst : further drc draws and the windows they read together
   ============================================================================

===============================================
Further drc draws and the windows they read
===============================================

1 Draws
=======

On these die sizes the drc check runs the kit's deck on a sample of 10 um
windows (36 of the slice's 96, 36 of ``msg_unit``'s 160 and 126 of the
top's 629), and ``--seed`` draws another sample. Earlier records gave each
draw on its own but not how much of each die the draws read together. The
layouts are those of the run of ``make signoff`` on commit c60c82d (run
record Run of make signoff on commit c60c82d on a new machine), whose A0
layouts equal those of release 1.0. The draws of that record, its whole
runs and the draws below were read again by ``scripts/drc_windows.py``
(commit 0caa620), which ``make drc-draws-NAME`` calls after running the
seeds of ``DRC_SEEDS``.

``signoff run signoff/NAME.toml --only drc --seed N`` was run on each
layout between 04:01 and 07:51 UTC on 2026-12-25, the A0 partitions' draws
one at a time, then the B0 slice's and the top's up to three side by side. Every draw passed with 0
violations, and the markers of the rules that stock blocks break too were
not judged, as in the whole runs.

==============  ===========  ==================  ============  ==============
Configuration   Seeds        Windows each        Time each     Stock markers
==============  ===========  ==================  ============  ==============
node_slice      6 to 12      36 of 96            202-264 s     14,390-15,601
msg_unit        6 to 10      36 of 160           224-298 s     23,438-24,299
node_slice_b0   5 to 12      36 of 96            177-640 s     14,407-15,612
kullun_e2e      6 to 9,      126 of 629          1,629-        211,462-216,359
                16, 17,                          3,172 s
                21 to 23
==============  ===========  ==================  ============  ==============

A second set of draws ran on the same layouts between 09:22 and 13:36 UTC on
2026-12-25: the B0 top on the seeds of the A0 top's draws (5 to 9, 16, 17
and 21 to 23), two more seeds of the A0 top and of ``msg_unit``, and one
more of the slice. The first nine were started side by side with the
command's default cores. Each draw runs the deck on its windows in many
processes at once (75 in one top draw), so the machine was oversubscribed
(load average 93 on 15 cores). Six of those draws (seeds 36 and 37 of the
A0 top, seed 23 of the B0 top, seeds 13 and 14 of ``msg_unit`` and seed 14
of the slice) were stopped after 11 to 26 minutes and their folders deleted
without a verdict, and none of them is counted below; seed 23 of the B0 top
was run again from its start. The other top draws then ran with ``-j 5``,
three side by side. Every draw that ran to its end passed with 0 violations.

==============  ===========  ===========  ============  ==============
Configuration   Seeds        Cores        Time each     Stock markers
==============  ===========  ===========  ============  ==============
kullun_e2e_b0   5 to 7       default      4,406-        212,377-
                                          4,414 s       215,491
kullun_e2e_b0   8, 9, 16,    ``-j 5``     3,315-        211,466-
                17, 21 to                 3,672 s       216,368
                23
kullun_e2e      24, 25       ``-j 5``     3,579-        211,000-
                                          3,611 s       215,926
msg_unit        11, 12       default      864-883 s     23,661-24,359
node_slice      13           default      800 s         15,069
==============  ===========  ===========  ============  ==============

The draws read 126 windows of the top's 629 and 36 of each partition's die,
as before.

2 Windows read
==============

A clip of one window is told from another by the extent of each of its
layers. The clip keeps every shape that touches the window whole (a rail
that crosses the die appears at its full length), so two windows give equal
extents only where the die is empty. Two draws of the same layout are
taken to read the same window when their clips agree on every layer, and
the count refuses draws of different GDS files. ``make
drc-windows-fault`` gives it a draw whose note names 36 windows with no clip
beside it, and the count fails with ``0 clips against 36 in the note``.

The following table gives the windows that the whole run's draw and every
seeded draw read together on each layout.

==============  ==============================  ==========  ==========
Layout          Draws                           Read        Last new
==============  ==============================  ==========  ==========
node_slice      whole run, seeds 2 to 13        83 of 96    seed 10
msg_unit        whole run, seeds 2 to 12        106 of 160  seed 12
node_slice_b0   whole run, seeds 2 to 12        83 of 96    seed 10
kullun_e2e      whole run, seeds 2 to 9, 16,    538 of 629  seed 25
                17 and 21 to 25
kullun_e2e_b0   whole run, seeds 2 to 9, 16,    517 of 629  seed 23
                17 and 21 to 23
==============  ==============================  ==========  ==========

The count printed these lines for the A0 slice::

   node_slice_9                    36     3    80 of 96
   node_slice_10                   36     3    83 of 96
   node_slice_11                   36     0    83 of 96
   node_slice_12                   36     0    83 of 96
   node_slice_13                   36     0    83 of 96

and these for the A0 top::

   kullun_e2e_21                  126    15   493 of 629
   kullun_e2e_22                  126    10   503 of 629
   kullun_e2e_23                  126    14   517 of 629
   kullun_e2e_24                  126    12   529 of 629
   kullun_e2e_25                  126     9   538 of 629

and these for the B0 top::

   kullun_e2e_b0_21               126    15   493 of 629
   kullun_e2e_b0_22               126    10   503 of 629
   kullun_e2e_b0_23               126    14   517 of 629

The B0 top got from each of its thirteen seeds exactly as many new windows
as the A0 top, as the B0 slice did from each of its seeds.

The sample favours some windows. Thirteen draws of the A0 slice read 468
windows, 5.6 for each window read, yet 13 of its 96 were read by none, and
none of the last three seeds found a new one. Thirteen uniform draws of 36 of
96 windows would leave a given window unread with a chance of 0.2%. Each
seed gave the B0 slice exactly as many new windows as the A0 slice, which
agrees with the earlier note that a seed draws the same windows in both
revisions. The windows that no draw read were not located on the die, so
whether they lie over the register files, which the check takes as black
boxes, is not known.

3 Still unchecked
=================

No draw read 13 of the slice's 96 windows, 54 of ``msg_unit``'s 160, 91
of the A0 top's 629 and 112 of the B0 top's, so the deck has not been run
on the whole of any die. The partitions' last seeds added few windows (0
for the slice's last three, 2 and 1 for ``msg_unit``'s last two), while
the top's still added 9 to 15 each, so more draws of the top would read
more of it. The B0 ``msg_unit`` is its A0 layout and has no draw of its
own.
