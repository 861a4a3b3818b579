=====================
Scan chain end gates
=====================

1. Cause
========

Run netlist-1 found scan_out unknown after reset in the functional mode at the
placed top (Netlist checks). Each scan_out showed the last flop of its
chain, and scan flops have no reset, so the port stayed unknown until
functional data reached that flop. The run's other cause, the ring-side
request, was mended in the RTL.

2. Change
=========

The stitch now ends every chain on an AND2x2 (scan_out_gate_N) whose other
input is scan_en, followed by the port's buffer (scan_out_buffer_N), since
every port needs a buffer of its own. In the functional mode scan_en is 0, so
scan_out is 0 from reset on. In shift it passes the chain unchanged, and
the tester strobes scan_out only in shift cycles. A flop with a reset at the
end of each chain was the alternative, but it would lengthen every chain by
one and needs an asynchronous-reset flop, which has no scan twin in the kit.

The ring-side request flop, which the ring reset now clears without a clock,
is kept off the chains with the reset synchronizers' flops.

The gate gives a path from scan_en to scan_out, and at the top through every
partition's scan_out pin. The flow times scan_en free at the functional period
with half of it as input and half as output delay, which no gate meets, and
repair on these paths took setup slack and SLVT cells from the other paths.
The flow therefore does not time them (flow/common/flow_exceptions.tcl). Both
sign-off modes hold scan_en constant, so neither times them either.

3. Results
==========

The four-state reset run of the top was run again on the levels placed with
the gates (make reset-x-place) and on the routed netlists (make reset-x-final
with RESET_X_STAGES="synth place final"). The following table gives its
verdicts.

=========  ==========  =======  =======
Netlists   Order       Before   After
=========  ==========  =======  =======
placed     together    FAIL     PASS
placed     ring_first  FAIL     PASS
routed     together             PASS
routed     ring_first           PASS
=========  ==========  =======  =======

::

  reset-x place together PASS  control outputs known from 8 clk and 4 ring_clk cycles after release, 720 and 32 cycles checked, 4 results, 1 ack request, ring ID read

The scan flush (make scan-flush) passes at every level with the gates and
their buffers, on the placed netlists of route-slice-9, route-msg-9 and
route-top-4, and scan-flush-fault still fails its broken chain. The next
table gives the flush results.

==============  ======  ==========================================  ============  ==========
Level           Chains  Lengths                                     Shift cycles  Mismatches
==============  ======  ==========================================  ============  ==========
node_slice      4       880 880 880 880                             2,737         0
msg_unit        4       854 854 854 855                             2,662         0
kullun_e2e      8       2755 2755 2755 2755 2755 2755 2754 116      8,362         0
==============  ======  ==========================================  ============  ==========

The top's chain 7 is one flop shorter than in run netlist-1, since the
ring-side request flop is off the chains. The chain tracers of the floorplan
check and of the scan flush follow the gate only where its other input comes
from scan_en, and both fail on a slice whose gate of chain 0 takes test_mode
instead. The floorplan check also follows the clock-style inverters
(CKINVDCx20) that repair put between the top's last chain element and its
gate, where its trace had stopped.

Not checked here: the flush of the routed netlists, and shift timing, which
the sign-off's shift mode times.
