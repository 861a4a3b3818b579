==========================================
B0 equivalence and flat timing
==========================================

1. Runs
=======

Run b0-checks-1 took the B0 layouts of all three levels as the ECO of
18:44 to 18:46 left them, each made from the A0 layout frozen at 16:31
(``node_slice``), 18:18 (``msg_unit``) or 18:43 (the top). It ran ``make
equiv-b0-node_slice equiv-b0-msg_unit equiv-b0-kullun_e2e equiv-b0-fault``
and ``make flat-timing-b0-routed`` with ``THREADS=4``, and for comparison
``make flat-timing-routed flat-timing-b0`` on the routed A0 levels.

The B0 netlists of ``msg_unit`` and the top are byte for byte the frozen A0
netlists, because their ECO found no round needed or no change that helped
(B0 timing ECO of msg_unit and the top, sections 2 and 3). Only the slice
differs, in the 33 cells that its ECO resized or swapped. The netlists are
identified in the next table by the first ten digits of their SHA-1.

==============  ==========  ==========  =========================
Level           A0 frozen   B0 final    B0 against A0
==============  ==========  ==========  =========================
node_slice      876454bc1c  8832b952c0  33 cells changed
msg_unit        405814c238  405814c238  identical
kullun_e2e      4dc7cda8db  4dc7cda8db  identical
==============  ==========  ==========  =========================

2. Equivalence
==============

2.1 Method
----------

Each B0 final netlist is proved equal to the routed A0 netlist of the same
level in ``build/LEVEL/a0_frozen``. Both netlists carry the same scan chains,
so the proof pairs every register by name from the first cycle, leaves
``scan_en`` and ``test_mode`` free and keeps the best-effort guard against
pulses on clocks and resets that the A0 netlist lacks, also at the top with
its two clocks. This is a stronger
claim than the proofs against the RTL, which hold ``scan_en`` at 0 and let
registers move. The register files are compared at their pins, and at the top
``node_slice`` and ``msg_unit`` are black boxes whose ports are read from
their frozen netlists. A job passes only with exit 0 and an equivalent
verdict, so no answer, a time-out, a refused input or a crash fails.

2.2 Results
-----------

All three levels were proved equal, each in under 2 s of wall time. The
counts in the next table come from each job's report, and the checker's own
lines are kept in ``tools/logs/equiv_b0.txt``.

==============  ==========  ================  =======  ========  =======
Level           Verdict     Registers paired  Outputs  Box pins  Boxes
==============  ==========  ================  =======  ========  =======
node_slice      equivalent  3,763             456      584       4
msg_unit        equivalent  6,180             244      1,752     12
kullun_e2e      equivalent  1,933             220      2,184     5
==============  ==========  ================  =======  ========  =======

The proofs of ``msg_unit`` and the top compare a netlist with itself and show
only that the job runs. The slice proof is the only one that covers a change.

2.3 Fault case
--------------

``make equiv-b0-fault`` copies the B0 slice netlist with its first AND2 cell
(``_17936_``, ``AND2x2_ASAP7_75t_R``) turned into an ``OR2x2_ASAP7_75t_R``
and runs the same job on the copy. It passes only when the checker ends with
exit 1 and a not-equivalent verdict. The checker found 75 differing points,
among them the read enable and read address of ``u_rx_bank0``, and named
``_17936_`` as the cell whose change mends them all::

   equiv-b0-fault PASS  the checker found the changed gate: suspect: _17936_ (OR2x2_ASAP7_75t_R) net _04033_

A missing netlist stops the job before the checker starts, as seen with an
empty build folder, where the slice's job failed and named the missing
frozen netlist (``build/b0checks/empty_build/node_slice/a0_frozen/node_slice.v``).

3. Flat timing
==============

``make flat-timing-b0-routed`` times the top's B0 netlist with the B0
netlists of the four slices and ``msg_unit`` in one session per corner and
mode, with each level's B0 extraction, propagated clocks and the top's
constraints at a clk period of 1023.9 ps. It uses the sessions and verdicts of
``flat-timing-routed``, so setup and hold must both be at least 0. The
report's clock edges confirm the period (capture edge at 1023.9 ps).

The results are given in the next table, beside the routed A0 levels at the
A0 period from the same work. Slack is in ps.

=======  =====  =========  ========  ==========  =========  =======
Corner   Mode   B0 setup   B0 hold   A0 setup    A0 hold    Verdict
=======  =====  =========  ========  ==========  =========  =======
slow     func   17.5       22.1      27.6        22.1       PASS
slow     shift  616.6      22.1      659.3       22.1       PASS
fast     func   316.1      9.5       337.4       9.5        PASS
fast     shift  830.6      9.5       873.3       9.5        PASS
=======  =====  =========  ========  ==========  =========  =======

At the B0 period the routed A0 levels read -15.1 ps (``make flat-timing-b0``,
slow, func) on the ack coalescer's bank pointer in each slice, the path that
the slice ECO repaired. In B0 the worst setup path is in each slice, from
``u_history.entry_valid[0]`` to ``s3_result[59]`` at 17.5 ps. The worst path
of the top's own logic is ``u_ingress.west_data[126]`` to
``u_ingress.credits_owed[3]`` at 24.2 ps, and the worst path that crosses a
partition edge has 160.7 ps. Hold at FF is set by a scan input path inside
``u_msg``'s retirement queue at 9.5 ps, the same as in A0.

Every session lists the same drivers without parasitics as A0: some
``rdata_out`` pins of the register files, 28 half-adder carry outputs at the
top and 20 tie-low outputs. They were not examined further in this run.

The same target at a period of 800 ps failed as it must, on setup at SS::

   flat-timing slow func FAIL  setup_wns_ps -206.4  hold_wns_ps 22.1  (b0/final, propagated clocks)

3.1 Report and log
------------------

Before this run each flat session wrote the layout tool's output into its own
report file, because the log name was derived from a shell variable that make
could not rewrite. The two writers overwrote each other's lines, and the
report of slow func held the setup table twice and a line of tool output in
the middle. The verdict line was still read correctly, so the earlier A0
verdicts stand. Each session now writes its output to a ``.log`` beside the
report, and the A0 sessions above were run again after the fix.

4. Not checked
==============

* The B0 proofs compare gate netlists only. That the B0 netlist matches the
  B0 layout is the sign-off command's LVS and its own equivalence check.
* The top's ECO of 18:46 was taken as final. A later ECO of the top or of a
  partition needs both targets run again.
* The ECO's own report of the top reads -0.1 ps on one endpoint in the flow's
  constraints, which leave ``scan_en`` free. The flat sessions use the
  functional and shift constraints instead, and the path was not looked up
  in them.
