==================
Netlist checks
==================

1. Checks
=========

Three checks read the gate netlists of the levels rather than the RTL. Each
prints one verdict line per case, fails when an input, a report section or a
verdict line is missing, and has a target that must see it fail on a faulty
input. They are defined in scripts/netlist_checks.mk, tests/scan/scan.mk and
tests/reset_x/reset_x.mk, with the simulator's command line in tools/.

The next table lists the targets and what each one reads.

========================  ==========================================  ==========================================
Target                    Reads                                       Passes when
========================  ==========================================  ==========================================
scan-flush-LEVEL          placed netlists, stitch reports             every chain traces from scan_in to
                                                                      scan_out at the stitched length, and
                                                                      every shifted bit arrives on time
scan-flush-fault          placed slice with one flop skipped          trace and shift both fail
reset-x-STAGE             synthesized or placed top and partitions    no control output unknown after reset,
                                                                      and the ops and ring read answer
reset-x-fault             synthesized top, op_credit register fed     the run fails with op_credit unknown
                          back on itself
flat-timing               placed netlists and estimated parasitics    setup and hold slack at least 0 in
                          of every level                              each corner and mode
flat-timing-fault         the same at a clock period of 800 ps        the session fails
========================  ==========================================  ==========================================

The simulations run in four states from X, at zero delay, with the kit's cell
models and the register-file model of the testbench. The kit models RVT cells
only, so the simulation copies of each netlist name LVT and SLVT cells by their
RVT twins, which have the same function.

2. Run netlist-1
================

Run netlist-1 is ``make netlist-checks`` started at 04:48 on the slice placed
at 04:47, msg_unit placed at 04:48, the top placed at 04:44, and all three
synthesized at 04:19. No input changed during the run, which took 1 min 39 s
with one thread per job. Every figure below comes from this run, except where
a trial on the same inputs is named.

2.1 Scan flush
--------------

The trace follows each scan_in net through buffers, inverters, scan flops and
partition instances until it reaches a scan_out port, and counts the flops and
the inversions on the way. It fails on a fork, a dead end, a flop in two chains
or in none, a scan enable that does not come from scan_en, and a length that
differs from the stitch report. The bench then holds test_mode and scan_en at 1
and shifts a single one, an alternating run and 64 pseudo-random bits into
every chain, and compares each scan_out in every cycle from the chain's length
on. At the top, ring_clk is driven by the same clock as clk, and the partitions
are their placed netlists.

The results per level are given below.

==============  ======  ==========================================  ============  ==========
Level           Chains  Lengths                                     Shift cycles  Mismatches
==============  ======  ==========================================  ============  ==========
node_slice      4       880 880 880 880                             2,737         0
msg_unit        4       854 854 854 855                             2,662         0
kullun_e2e      8       2755 2755 2755 2755 2755 2755 2754 117      8,362         0
==============  ======  ==========================================  ============  ==========

Each chain inverts once per flop, so the top's chains 0 to 5 and 7 come out
inverted and chain 6 does not. In every chain the single one arrived in
exactly the cycle given by its length. The top holds six flops outside the
chains, the four asynchronous-reset flops of the reset synchronizers and the
first stages of two bit synchronizers, as intended.

The fault case skips one flop of slice chain 1 (the next flop's SI takes the
skipped flop's SI net). The trace then reports ``chain 1: after ... (element 20)
the chain reaches flop ..., flop ...``, and the shift against the stitched
length gives ``SCAN FLUSH FAIL node_slice: 1 of 4 chains, 930 mismatches``.

2.2 Reset from X
----------------

The bench starts every register and memory word at X, runs clk at 1.0666 ns
and ring_clk at 20 ns, and holds rst_n low for 8 clk cycles and ring_rst_n low
for 4 ring_clk cycles. From 8 clk cycles after the core reset rises it checks
op_credit, res_valid, ack_valid and scan_out[6:0] in every clk cycle, and from
4 ring_clk cycles after the ring reset rises it checks ring_out_valid and
scan_out[7]. The core reset passes six register stages before the partitions'
logic leaves reset, and the outputs are registered, so 8 cycles is the
earliest point at which every control output can be known. The run waits for
the 8 initial credits, sends a SEND, a DATA, an op of type 3 and an ACK for the
SEND's message, checks their status codes, waits for the DATA's ack request
and reads the ID register over the ring.

Two reset orders are run. In ``together`` both resets fall at power-up. In
``ring_first`` the core reset falls only when the ring reset rises. The
results are given below.

=========  ==========  =======  ==============================================================
Stage      Order       Verdict  Unknown outputs (samples, last cycle after release)
=========  ==========  =======  ==============================================================
synth      together    FAIL     op_credit, res_valid, ack_valid (about 6,850 each, to the end),
                                ring_out_valid (199, ring cycle 369)
synth      ring_first  PASS     none in 717 clk and 36 ring_clk cycles
place      together    FAIL     as synth, and scan_out[0], [1], [2], [5] (to the end),
                                scan_out[7] (362, ring cycle 369)
place      ring_first  FAIL     scan_out[0] (152, cycle 159), scan_out[7] (24, ring cycle 27)
=========  ==========  =======  ==============================================================

The first miss lies in the register block. Its request synchronizer has no
reset, and the ring side's request register is cleared only at the first
ring_clk edge, 13.1 ns into the run. The core leaves reset at about 11 ns and
samples an unknown request, so ``u_register_block.state`` becomes X at
11.2 ns and never recovers. Every later credit, result and ring response then
depends on it. In a real part the request has some value and the register
block discards a request from power-up, but the four-state run cannot show
that. The miss is in the RTL: the core must not sample the ring request before
the ring side has been cleared, for example by clearing the ring request
register with the asynchronous assertion of the ring reset.

The second miss lies in the stitching. In functional mode each scan_out shows
the last flop of its chain, and four of the eight chains end on data flops
without reset. Two of them were still X when the check began:
``u_msg/track_entry[13][1]`` (top chain 0) until cycle 159, and
``u_ring_station.data_buffer[17]`` (chain 7) until ring cycle 27. Which flops
end the chains changes with each placement, so a later run can show others. Ending each chain on a flop with reset, or gating scan_out with scan_en,
would keep scan_out at a known value.

The fault case feeds the D input of ``u_ingress.op_credit`` from its own QN in
a copy of the synthesized top. The ``ring_first`` run, which passes on the real
netlist, then reports ``RESET X FAIL ring_first: 1486 unknown samples (first
op_credit in clk cycle 8 after release)``.

A trial outside the run, with a copy of the bench whose first ring_clk edge
falls at 10 ns in place of 13.1 ns, failed the ``together`` order on the
synthesized top in the same way, because the core's
synchronizer still passes the unknown request for two clk cycles after that
edge.

2.3 Flat timing
---------------

The top is linked with the placed netlists of msg_unit and of the four slices,
from Liberty alone, and each corner and mode is timed in a session of its own
with the top's constraints. Parasitics are the wire estimates of each level's
own placement, read for every partition instance under its path. The clock
trees are not built yet, so clocks are ideal, and the hold figures say little
until the routed netlists and extracted parasitics are read. The drivers left
without parasitics are 1,145 clock-gate outputs (ideal clock nets), 1,495 tie
outputs, 180 unused register-file data outputs, 25 unused full-adder outputs,
the clock ports, and test_mode with its one inverter, which case analysis
holds constant. Each session writes that listing beside its report.

The worst slack of each session is given below.

=======  =====  =============  ============  ================================================
Corner   Mode   Setup (ps)     Hold (ps)     Worst setup path
=======  =====  =============  ============  ================================================
SS       func   -31.9          22.8          u_register_block.access_address[9] to
                                             u_ingress.out_slice[0], inside the top
SS       shift  686.9          22.9          u_register_block.ring_rdata[15] to
                                             u_ring_station.data_buffer[15]
FF       func   287.9          4.4           u_slice3/cfg_rsp_rdata_q[20] to scan_out[6]
FF       shift  890.1          4.4           inside the top, as at SS
=======  =====  =============  ============  ================================================

The SS functional session fails on three endpoints of the ingress register
(-31.9, -17.7 and -1.3 ps, listed by a trial session on the same inputs), all
fed from the register block's held access
address for a configuration op. These paths lie inside the top, and the top's
own placement report gives the same worst slack and total (-50.9 ps). Inside
the partitions the worst setup slack is 52.3 ps (u_msg) and 56.5 ps (each
slice).

The paths that cross a partition boundary are not the worst ones. The worst
crossing of each kind at SS in the functional mode is given below, with the
worst hold crossing at FF.

========================  ==========  =========  ==================================================
Crossing                  Setup SS    Hold FF    Worst setup path
========================  ==========  =========  ==================================================
partition to output port  85.3        122.9      u_slice2/cfg_rsp_rdata_q[20] to scan_out[3]
top to partition          115.6       57.8       u_register_block.access_address[7] to
                                                 u_slice3/cfg_addr_q[7]
partition to top          211.3       53.1       u_slice1/res_valid_q to u_egress.merge_data[121]
partition to partition    641.1       73.8       u_slice0/op_index_q[0] to u_slice1/op_index_q[0]
========================  ==========  =========  ==================================================

The worst hold crossing at FF runs from u_msg/op_out_data[49] to the top's
south spine register (south_op_data[49]). The fault case times the SS
functional session at a core period of 800 ps and fails with a setup slack of
-298.5 ps.

3. Open items
=============

* Both reset-x misses stand, as listed in 2.2, until the RTL and the stitching
  change. The checks are not relaxed for them. They were later closed by the
  gates at the chains' ends (Scan chain end gates).
* The SS functional flat session misses by 31.9 ps inside the top (2.3).
* The top's placed netlist (04:44) predates the partitions' placement (04:47
  and 04:48). The chain lengths and ports still agree, but the top was not
  placed against these partitions.
* Flat timing has not read routed netlists or extracted parasitics, nor
  propagated clocks. For the routed levels, FLAT_STAGE, FLAT_DATABASE and
  FLAT_CLOCKS=propagated must be set, and the parasitics must come from
  extraction rather than from placement.
* The scan flush runs at zero delay, so it shows the connection and order of
  the chains and not their hold timing, which is the timer's. Capture through
  the functional D inputs is not exercised.
* The reset run starts from X only. A random start state is not run here.

4. Run flat-routed-1
====================

Run flat-routed-1 is ``make flat-timing-routed``. It reads the final netlists
of route-slice-9, route-msg-9 and route-top-4 with the parasitics extracted
from each routed database (one set of RC rules, so the same file serves both
corners), links the top with its five partition instances and times the top's
constraints with propagated clocks, each corner and mode in its own session.
The four sessions pass.

================  ==============  =============
Corner and mode   Setup WNS (ps)  Hold WNS (ps)
================  ==============  =============
SS, func          +49.2           +31.5
SS, shift         +683.3          +31.5
FF, func          +316.7          +10.0
FF, shift         +870.6          +10.0
================  ==============  =============

The worst setup path at SS lies inside each slice, in the context loop::

  u_slice0 -> u_slice0   49.2   6949  u_slice0/s2_from5$_SDFF_PP0_/QN -> u_slice0/s3_ctx_data[11]$_DFF_P_/D

The worst setup path that crosses a partition boundary has +152.0 ps at SS
(``u_msg/cfg_rsp_valid`` into the register block), and the worst hold path
across a boundary +48.9 ps at FF (``u_ingress.out_data[79]`` into
``u_msg/op3_data[79]``). The worst hold path overall is +10.0 ps at FF, on a
scan connection inside the top. Each session reports 228 drivers without
parasitics, all of them tie outputs and unread register-file data pins.

This run closes the open item on routed flat timing of section 3. Its setup
figure at SS (+49.2 ps) lies between the flow's own report of the routed slice
(+44.7 ps) and the slice's whole sign-off run (+59.6 ps). The difference was not
analysed.
