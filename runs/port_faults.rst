..
   ============================================================================
   port_faults.rst : three port faults mended, levels laid out again
   ============================================================================

=====================================================
Port faults mended and every level laid out again
=====================================================

1 Faults
========

Three faults were found at the ports of ``kullun_e2e`` against the
Kullun-E2E interface specification, and the RTL was changed for each
(commits 3d9881b and f1bd3f7, constraints of commit e478db5):

* ``op_credit``, ``res_valid``, ``ack_valid`` and ``ring_out_valid`` were
  registers with a synchronous reset, so they stayed 1 until the first edge
  after ``rst_n`` or ``ring_rst_n`` fell (section 8.4 wants 0 from the
  assertion). The top now ANDs each of them with its reset input (or
  ``test_mode``). A first mend gated them with the reset synchronizers'
  outputs, which left them at their start value until the first edge in
  simulation from a start state of ones, because the synchronizer stages
  clear only on a falling edge there. ANDing the synchronizer outputs with
  the reset inputs (commit 66ba7cb) mended that, but put the raw resets on
  the data path of every register with a synchronous reset, and the
  sign-off crossings check failed reset/rst_n and reset/ring_rst_n on
  route-top-13. Commit f1bd3f7 took that back and gates the four ports
  alone.
* The total of an ACK entry was applied when (S - first_seq - T) mod
  2\ :sup:`24` was below 2\ :sup:`23`, which an S more than
  2\ :sup:`23` - T behind first_seq also met. ``node_slice`` (entry 0) and
  ``msg_unit`` (queued entries) now also require (S - first_seq) mod
  2\ :sup:`24` below 2\ :sup:`23`.
* The ring station started its response on one idle input word whatever
  word it had just sent, and dropped the words that arrived during the
  response. It now waits for idle words on both sides and holds the words
  that arrive during the response in a three-word buffer (101 more
  ``ring_clk`` flops, chain 7 now 217 long).

The testbench's checks of the valids and credit now start at the assertion
of each reset and at power-up, and its new tests of the three faults fail
on the RTL of commit de1c46b in the runs core_reset, ring_reset,
both_resets, acks and ring (commit 4087f23). On the RTL of commit f1bd3f7
all 12 runs pass from zeros, ones and two random starts.

2 Layout runs
=============

Every level was laid out again from synthesis. The partitions changed only
by the two compares of the total rule, and the top by the gates, the hold
buffer and the synchronizers. The following table gives each routed run,
with setup at SS and hold at FF in the functional constraints from the
flow's final report, and the sign-off command's slack and electrical checks
(``--only slack,electrical``) where they were run.

==============  ===============  ===============  ====================================================
Run             Setup / hold     Sign-off         Cause and what followed
==============  ===============  ===============  ====================================================
route-slice-11  +25.8 / +11.5    +26.3 / +11.1    same at 8 and 4 threads
route-msg-12    +112.5 / +8.3    +124.8 / +7.1    same at 8 and 4 threads
route-top-8     +101.6 / +6.9    slew FAIL        0.476 ns on the net from the inverter of
                                                  ``test_mode`` to the two reset gates (limit 0.32)
route-top-9     +138.4 / +10.1   slew FAIL        30% slew margin on the top's repair: 0.376 ns
route-top-10    +97.2 / +9.9     not run          ``test_mode`` free in the flow's constraints:
                                                  scan_en to ``scan_out[7]`` at -9,940 ps under the
                                                  crossing bound; constraints restored
route-top-11    +150.6 / +9.2    not run          nets behind ``test_mode`` repaired before the tree
route-slice-12  +27.1 / +10.5    whole run        same change, no net repaired; standing A0 slice
route-msg-13    +110.0 / +7.8    whole run        same change, one tie buffer moved; standing A0
route-top-12    -9,008.4 / +4.7  not run          synchronizer output cleared by its input: the
                                                  75 ps path from ``ring_rst_n`` to
                                                  ``ring_out_valid`` lost the port's 10 ns output
                                                  delay under the one-period bound
route-top-13    +140.8 / +9.5    +149.7 / +9.1    that path bound to one core period; crossings
                                                  FAIL on reset/rst_n and reset/ring_rst_n
route-top-14    +150.4 / +11.0   +153.1 / +10.6   ports ANDed with the reset inputs alone;
                                                  crossings passed; sdc FAIL in the whole run:
                                                  set_max_delay 11.0666 (at most 1.0666)
route-top-15    +111.0 / +10.4   +114.2 / +10.3   ``ring_rst_n`` bound at the registers'
                                                  asynchronous pins alone; standing A0 top
==============  ===============  ===============  ====================================================

The slew miss had one cause. The constraints hold ``test_mode`` at 0 for the
flow, and a constant net carries no slew, so the placement repair passed
over the inverter of ``test_mode`` that now fed gates on both sides of the
top. The sign-off command limits slew on every net in both modes. The
sign-off report of route-top-8 gave::

   fail slew/func/SS: 3 pins over; worst _07250_/A 0.476 ns (at most 0.32), _07252_/A 0.4038 ns (at most 0.32)

A repair margin only moved the figure, and freeing ``test_mode`` in the
flow put the scan output of the ring chain under a bound that no layout
meets. The flow now repairs the design once before the clock tree with
``test_mode`` free (``flow/common/pre_cts.tcl``), which inserted 3 buffers
on that net in the top and changed nothing in the slice. The stages after
the floorplan were also redone only when their input database changed, so
the repair margin of route-top-9 was first not applied at all. Each stage
now also stamps the level's settings.

The bound on the assertion of ``ring_rst_n`` had been kept by adding the
port's 10 ns output delay back into ``set_max_delay``, which the sign-off
sdc check refuses above one core period. The gate's path to
``ring_out_valid`` starts from no clock and is now left out of the bound,
which holds at the synchronizer's stages (commit e478db5); the testbench
samples the port 1 ps after every fall of ``ring_rst_n``.

The B0 ECO ran on the frozen route-slice-12, route-msg-13 and route-top-15.
It resized 2 and swapped 60 instances of the slice (0.31%), changed nothing
in ``msg_unit`` and resized 12 instances of the top (0.13%). The top's
rounds aim at the flow's constraints, which leave ``scan_en`` free, and 219
ends from ``scan_en`` into the hold buffer miss there by up to 37.4 ps at
the B0 period under the crossing bound. No change helped them, and in the
functional constraints the top's slack at the B0 period is +87.5 ps.
