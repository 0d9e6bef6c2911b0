top-trunk-5: the top's trunk blockage grown past its guides, other nets' pins kept free
=======================================================================================

Question. Run top-final-7 left a 6.3 um M4 hop 0.19 um outside its net's
guides and a short where a held trunk hop covered another net's pin. Does
growing the blocked area by two gcells (1.14 um) past the trunk guides, and
keeping M2 free over other nets' pins inside the trunk windows, fix both?

Run. Commit d89834e's ``flow/scripts/route_detail.tcl`` on a copy of
top-final-7's ``6_groute.odb`` (the partition views of pipe-final-5), 8
threads; the layout rule check read the trunk session's database::

    Clock trunk: 138 nets, 745 pin windows of 0.5 um, 64576 blockages below M6 (guides)
    Clock trunk: M2 kept free over 10789 pins of other nets inside the windows
    Clock trunk detailed route: 1 violations in 1195 s

    violation type: Metal Spacing
        srcs: obstruction: ... net:clknet_5_14__leaf_clk_tap_3 obstruction: ...
        bbox = (445.8720, 120.5550) - (445.8960, 120.6230) on Layer M5

    1.792 um on M3 at (212.796, 141.817)  clk_tap_1_buffer_delay_5
    1.642 um on M3 at (470.376, 116.851)  clknet_5_0__leaf_clk_tap_3
    1.216 um on M2 at (212.503, 142.938)  clk_tap_1
    1.072 um on M3 at (446.400, 138.307)  ring_clk_tap_3_buffer_delay_3
    1.048 um on M4 at (4.237, 170.976)  clknet_1_0__leaf_clk_tap_0
    FAIL trunk: 3495 pieces off M6-M7 on 138 trunk nets, 9 longer than 1.0 um (M2 2, M3 3, M4 3, M5 1), longest 1.792 um

The trunk session stopped on its one violation, so the session that routes the
other nets did not run and the pin rule's effect on the short was not seen.
The same pin rule on a copy of pipe-final-5's global route, 6 threads, gave a
trunk session with no violation in 816 s and 4 pieces over 1 um in the
partition (longest 1.840 um) against 5; its second session was stopped unread
when the release run started.

Diagnosis. The grown area took the top from 27 trunk pieces to 9, and the
longest from 6.322 to 1.792 um: the longer pieces were hops outside the guides.
The violation is an M5 trunk wire against a blockage edge beside a pin window
of ``clknet_5_14__leaf_clk_tap_3``, which the window of 0.5 um does not clear.
This answers the top's leak but not sign-off: any held trunk is open to the
corner-spacing misses of run pipe-final-5, so the method stays out of the flow.

=============================== ======================= ======================= =======================
top, trunk session              release-1 (full route)  top-final-7             top-trunk-5
=============================== ======================= ======================= =======================
trunk pieces over 1 um below M6 46, longest 21.196 um   27, longest 6.322 um    9, longest 1.792 um
trunk session violations        --                      0                       1 (M5 spacing)
=============================== ======================= ======================= =======================
