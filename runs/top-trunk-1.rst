top-trunk-1: the top's trunk route held back, routed in detail first
=====================================================================

The same experiment as pipe-trunk-2 on a copy of the global route of
top-final-3 (the route of top-final-4): ``flow/experiments/trunk_first.tcl``
with ``ADJUST=0.4`` held back 0.4 of M6 and M7 in the trunk's global route,
routed the 142 trunk nets again on M6 and M7 alone, then in detail before any
other net, on 6 threads::

    Clock trunk: 142 nets routed on M6-M7 in 62 s, overflow 0
    trunk pass: 0 violations in 740 s
    FAIL trunk: 3495 pieces off M6-M7 on 142 trunk nets, 39 longer than 1.0 um (M2 6, M3 16, M4 3, M5 14), longest 7.606 um

The detailed route of top-final-3 with every net read 45 pieces (M2 6, M3 17,
M4 5, M5 17), longest 7.990 um, and the final database of top-final-4 56,
longest 16.09 um, after the ECO's route of the changed nets. Of the 39 pieces
here, 36 lie where the net's guides include layers below M6 next to a pin, and
3 where only M6 and M7 are guided, all on M5 on the tap trees' nets
``clknet_2_3_0_clk_tap_2`` (7.606 um) and ``clknet_3_6_0_clk_tap_3`` (4.054
and 1.518 um) in the spine, where the spine's own supply grid runs on M5 and
M6. At the top, most pieces are pin access of the tap trees' buffers, whose
nets count as trunk because they drive buffers; holding capacity back changes
little there. No trunk-first route without the hold-back was made at the top,
so the two effects are not separated. The flow is unchanged.
