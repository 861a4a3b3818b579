==============
RTL coverage
==============

1 Method
========

Coverage is measured by the sign-off command at each level with
``signoff run signoff/<level>.toml --only coverage`` (signoff 1.6d), on the
testbench of commit 8f26976 and its nine runs, on the RTL before the
retirement queue. The figures of the frozen RTL and the twelve runs are
those of the whole sign-off runs (99.3% and 99.6% in the slice, 99.4% and
99.6% in ``msg_unit``, 99.0% and 99.0% at the top, Run of make signoff on
commit 98c765b). The bar is 90% of the RTL's
lines and 90% of its branches at every level. A module's instances count as
one, and code that constants switch off is not counted. No exclusion is
configured, because every level is above the bar without one.

2 Results
=========

The figures of each level are given below, with the run time of the check.

============  ========  ===========  ==============  ========
Level         Lines     Branches     Not reached     Time
============  ========  ===========  ==============  ========
node_slice    99.3%     99.5%        1 branch        76 s
msg_unit      99.1%     99.4%        1 branch        72 s
kullun_e2e    98.9%     98.8%        6 branches      79 s
============  ========  ===========  ==============  ========

3 Code not reached
==================

The branches that no run reached are listed below as the check printed them
in coverage/uncovered.txt.

=============================  ===========  ==========================================
Place                          Level        Note
=============================  ===========  ==========================================
sync_bit.v:17, reset arm       partitions   Reached at the top level. The partition
                                            levels list the file but place no
                                            instance of it, and the cause of the
                                            count was not looked into further.
register_block.v:290, 315      top          Response dropped while the station
                                            waits for a partition or an injected
                                            slot. No run cuts a ring access at
                                            that moment.
register_block.v:320           top          Table access completed after the ring
                                            side withdrew its request.
register_block.v:331           top          Default arm of the access state
                                            machine, which no state code reaches.
ring_station.v:98              top          Idle word inside a frame. The ring
                                            master never cuts a frame outside a
                                            ring reset.
ring_station.v:117             top          Default arm of the station's state
                                            machine, which no state code reaches.
=============================  ===========  ==========================================

Node-range refusal (NODE_RANGE) is not reachable with DESTINATIONS = 256,
because every 10-bit node is below 4 x 256 = 1024. The ingress compares the
node with a constant, and the top-level check reported two points of code that
constants switch off as not counted, so no exclusion is needed for it.
