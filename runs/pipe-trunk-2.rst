pipe-trunk-2: the trunk's global route kept off rows that the supply grid takes
================================================================================

Question. Run pipe-trunk-1 traced one trunk piece to an M6 gcell row in which a
supply strap and a reserved track take seven of nine tracks: the global route
counted the rest as room, and the detailed router ran the net on M4 instead. If
the trunk's global route held back part of every trunk-layer gcell's capacity,
rows with little room left would drop to none, and the trunk would be guided
through rows where the detailed router can follow.

Run. ``flow/experiments/trunk_first.tcl`` with ``ADJUST`` on a copy of the
global route of pipe-final-3: ``set_global_routing_layer_adjustment`` on M5 and
M6, the trunk nets routed globally again on M5 and M6 alone
(``route_clock_trunk``), then in detail before any other net, on 6 threads. A
hold-back of 0.7 left the global route in its overflow iterations for over
six minutes (610 iterations), and it was stopped. With 0.4::

    Clock trunk: 220 nets routed on M5-M6 in 11 s, overflow 0
    trunk pass: 0 violations in 568 s
    FAIL trunk: 3051 pieces off M5-M6 on 220 trunk nets, 23 longer than 1.0 um (M2 6, M3 7, M4 10), longest 3.742 um

====================================== ================= ================= =================
trunk pieces over 1 um below M5        full detailed     trunk first       trunk first, 0.4
                                       route             (pipe-trunk-1)    held back
====================================== ================= ================= =================
pieces                                 30                31                23
on M4                                  24                14                10
longest                                9.022 um          5.716 um          3.742 um
pieces away from any lower guide       not traced        not traced        1 of 23
====================================== ================= ================= =================

Of the 23 pieces left, 22 lie where the net's guides include M1 to M4, next to
a pin, and 18 of them are under 1.7 um: pin access a little longer than the
check's 1 um allowance. One, 3.742 um on M4 on ``clknet_2_1_0_ring_clk``, has
only M5 and M6 guides near it. Held-back capacity takes the trunk off the rows
that the supply grid and reserved tracks fill, which was the larger and longer
class of pieces; it does not touch pin access. The change is not in the flow
yet: it changes the trunk route of both levels, and a build with it, with the
other nets routed and the ECO after it, has not been made.
