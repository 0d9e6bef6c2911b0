pipe-trunk-7: a second repair route of the partition's trunk
============================================================

Question. In run pipe-final-18 the partition's one trunk repair route left 2
of its 8 nets with a piece over 1 um below M5, and the partition's layout rule
check failed on them at the end of the flow::

    Clock trunk repair route: 8 nets, 0 violations in 119 s
    Clock trunk: piece of 1.180 um on M2 of child_cfg_clk_buffer_delay_6
    Clock trunk: piece of 1.024 um on M4 of clknet_2_2__leaf_u_parent_meter.refill_clk
    Clock trunk: 2 nets with a piece over 1 um after the repair route

    FAIL trunk: 3163 pieces off M5-M6 on 219 trunk nets, 2 longer than 1.0 um (M2 1, M4 1), longest 1.180 um

Does a second repair session, from the first one's result, remove them?

Trial. The detailed route's ``repair`` phase on a copy of that build's
``7_trunk_repaired.odb``, 2 threads::

    Clock trunk: 2 nets, 9 pin windows of 0.4 um (none cut), 99 blockages below M5
    Clock trunk repair route: 2 nets, 0 violations in 340 s
    Clock trunk: piece of 1.024 um on M4 of clknet_2_2__leaf_u_parent_meter.refill_clk
    Clock trunk: 1 nets with a piece over 1 um after the repair route

Diagnosis. The net that remains joins the output pin of its clock buffer
``clkbuf_2_2__f_u_parent_meter.refill_clk`` (x 116.083 to 116.730 um, y 53.487
to 53.703 um) to the input of the dummy load ``clkload49`` beside it (x 116.010
to 116.070 um, y 53.217 to 53.433 um). The two pins are 13 nm apart, so their
windows of 0.4 um are one window, 1.5 um wide, and the router joins the pins
with 1.024 um of M4 inside it. A further session with the same windows would
give the same piece.

Result. Commit 6247318 made the flow's detailed route run up to three repair
sessions, each from the last one's result, going on after the third with what
is left for the layout rule check. That change was tried on this copy only:
the second session removed the 1.180 um piece, and the 1.024 um piece stays.
No build of the partition with it has run: run pipe-final-18, the partition of
run release-11, was built with one repair session. Commit 0c05a09 took the
change back out of the flow, since its scripts are inputs of both levels'
routing stages and a build with it would have routed both levels again; the
next full build is the place to bring it back.

============================================ ================= ================
partition trunk, after                       one session       two sessions
============================================ ================= ================
nets with a piece over 1 um below M5         2                 1
longest                                      1.180 um (M2)     1.024 um (M4)
router violations                            0                 0
============================================ ================= ================
