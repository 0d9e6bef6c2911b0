pipe-trunk-6: the last four trunk pieces of the blocked route, and a repair route
=================================================================================

Question. The partition's blocked trunk route (run pipe-trunk-5) leaves a few
pieces of trunk wiring over 1 um below M5. Where exactly are they, and can a
second route of only those nets remove them?

Trace. A build of the held-trunk flow from an empty build folder, the partition
up to its trunk session on 14 threads, without the windows cut apart::

    Clock trunk detailed route: 0 violations in 785 s

``flow/experiments/trunk_pieces.tcl`` lists each piece with the pins of its
net and the other clock tree pins within 2.5 um:

============================================== ====== ======== ==================================================
net                                            layer  length   pins of the net
============================================== ====== ======== ==================================================
``u_parent_meter.held_clk``                    M4     1.840 um clock gate ``GCLK`` at x 120.435 um, root buffer
                                                               ``A`` at x 118.656 um, in one row
``u_parent_meter_u_gate_held_u_icg_delay_2``   M4     1.300 um two delay buffers of that gate, 1.3 um apart
``clknet_2_3_0_clk``                           M4     1.150 um two of four delay buffer inputs, 0.76 um apart
``clknet_2_3__leaf_p3_clk``                    M3     1.018 um a BUFx12 output and a CKINVDCx10 input, 0.7 um
                                                               apart vertically
============================================== ====== ======== ==================================================

Diagnosis. Each piece joins two pins of one net that lie within 2 um of each
other. The windows around trunk pins are holes in one blockage shared by every
trunk net, so where two pins of a net lie less than two window margins apart,
or where the windows of other trunk pins fill the gap between them (two delay
buffers of the gate's clock lie between the gate and its root buffer), the
router can join them below M5.

Fix. A route of those nets alone, in a session of its own after the trunk
session (``repair_trunk_pieces`` in ``flow/scripts/clock_trunk.tcl``, the
detailed route's ``repair`` phase): the four nets lose their wires, the other
216 trunk nets are held as special wiring, and the lower layers are blocked
across the core except in windows around the four nets' own pins, with the
windows of two pins of one net cut 0.1 um apart at their middle (5 pairs). On a
copy of the trunk session's database, 4 threads::

    Clock trunk: 4 nets, 29 pin windows of 0.4 um (5 pairs cut apart), 342 blockages below M5
    Clock trunk repair route: 4 nets, 0 violations in 431 s
    Clock trunk: 0 nets with a piece over 1 um after the repair route

``flow/experiments/trunk_fix.tcl`` does the same on any routed database, with
every other net held, as a route after the top's ECO would need. On the same
copy, 3 threads, it gave 0 violations in 216 s and no piece over 1 um; it was
not run on a fully routed database here.

======================================== ================= =================
partition, trunk session database        before the repair after the repair
======================================== ================= =================
trunk pieces over 1 um below M5          4                 0
longest                                  1.840 um          under 1 um
router violations                        0                 0
======================================== ================= =================

Not checked here: whether the route of the other nets, the clean-up route and
the ECO keep the repaired trunk as it is, and sign-off on the result. That is
run pipe-final-16.
