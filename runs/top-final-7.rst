top-final-7: the top with the blocked and held trunk, from an empty build folder
================================================================================

Question. Does the method of run pipe-final-5, with the top's blockage limited
to the trunk guides' area (run top-trunk-4) and the patches in the held copy,
route the top without a violation, and how many trunk pieces are left?

Run. The same ``make signoff`` as run pipe-final-5, commit a5f8b96, on 14
threads. The top was built on pipe-final-5's views to its global route and
stopped in the detailed route, in the session that routes the other nets with
the trunk held::

    6_groute at ss: setup WNS 4.1 ps, TNS 0.0 ps; hold WNS 29.8 ps, TNS 0.0 ps
    6_groute at ff: setup WNS 202.1 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    Clock trunk: 138 nets routed on M6-M7, 0.4 held back, in 216 s, overflow 1
    Clock trunk: 138 nets, 745 pin windows of 0.5 um, 63216 blockages below M6 (guides)
    Clock trunk detailed route: 0 violations in 385 s
    Clock trunk: 138 nets held with 1723 patches
    Detailed route: 1 violations
    Error: route_detail.tcl, 45 detailed route leaves 1 violations, listed in build/lir_top/reports/7_droute_drc.rpt

    violation type: Short
        srcs: net:_12288_ net:ring_clk_tap_3_buffer_delay_3
        bbox = (446.2870, 138.4200) - (446.3240, 138.4380) on Layer M2

The layout rule check on the trunk session's database (``7_trunk.odb``)::

    6.322 um on M4 at (549.457, 114.384)  clknet_5_5__leaf_clk_tap_3
    3.534 um on M5 at (479.232, 135.029)  clknet_5_7__leaf_clk_tap_3
    FAIL trunk: 3470 pieces off M6-M7 on 138 trunk nets, 27 longer than 1.0 um (M2 7, M3 15, M4 3, M5 2), longest 6.322 um

Diagnosis. The short is the one of run top-trunk-4, 0.47 um to the east, on
the same two nets, so the patches were not its cause. The held trunk net
``ring_clk_tap_3_buffer_delay_3`` joins two delay buffers side by side; its M2
hop runs from 445.896 to 446.418 um at y 138.42 um, straight over the M1 pin
A of the cell ``_29173_`` (446.274 to 446.588 um), the only pin of
``_12288_`` there. The trunk session routed with no other net present, and
the session after it found that pin covered by fixed wiring, so its VIA12
shorts. The 6.3 um M4 hop runs at y 114.384 to 114.408 um, 0.19 um south of
the net's M6 guide row (114.57 to 115.14 um), between two pins of the net:
the router left the guides' area by part of a gcell, where nothing was
blocked.

Fixes tried on copies (run top-trunk-5): M2 kept free over other nets' pins
inside the trunk windows, and the guide area grown by two gcells (commit
d89834e). Since run pipe-final-5 showed that the held trunk fails sign-off on
corner spacing in any case, the flow went back to release 1.0's detailed
route (commit 4978d27) for the release run that followed (run release-2).

=============================== ======================= =======================
top                             release-1               top-final-7
=============================== ======================= =======================
trunk pieces over 1 um below M6 46, longest 21.196 um   27 after the trunk
                                                        session, longest
                                                        6.322 um
detailed route violations       0                       1 (M2 short), stopped
sign-off                        SIGNOFF PASS            not reached
=============================== ======================= =======================
