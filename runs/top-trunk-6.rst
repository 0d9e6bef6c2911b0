top-trunk-6: the partition's trunk route at the top
====================================================

Question. The partition's detailed route (trunk alone behind blockages, stray
trunk nets routed again with windows around their own pins, the trunk held for
every other net, then a clean-up route with the trunk released) clears its
trunk rule. Does the same sequence clear the top's, where one detailed route of
every net leaves trunk pieces below M6?

Run. The top's ``6_groute.odb`` of run release-10 (the same database as the
release build's, ``9ba80b3f356cdc585922aba6b17ced33``), copied to a folder of
its own, with ``flow/scripts/route_detail.tcl`` at commit 429e192 and four
settings added to a copy of the top's settings: ``clock_trunk_window 0.5``,
``clock_trunk_blockage guides``, ``clock_trunk_guide_margin 1.14`` and
``clock_trunk_separation 0.1`` (the values of run top-trunk-5 and of the
partition). It ran on 4 threads at the lowest priority beside the release
build, so its times are long. The settings are not in the flow::

    Clock trunk: 147 nets, 779 pin windows of 0.5 um (none cut), 65652 blockages below M6
    Clock trunk detailed route: 2 violations in 2543 s
    Detailed route: 2 of 2 violations are between one net and the blockages alone
    Clock trunk: piece of 1.426 um on M3 of clknet_5_19__leaf_clk_tap_3
    Clock trunk: 7 nets, 67 pin windows of 0.5 um (13 pairs cut apart), 1404 blockages below M6
    Clock trunk repair route: 7 nets, 1 violations in 658 s
    Clock trunk: 0 nets with a piece over 1 um after the repair route
    Detailed route: 0 violations
    Clock trunk: non-default rule dropped on 16 of 147 nets for the clean-up route
    [ERROR DRT-1231] Pin u_counters.g_pipe\[6\].g_color\[2\].packets_reg\[23\]/SE does not have access point

Result. The trunk session left 7 nets with a piece over 1 um below M6 (longest
1.426 um), against 49 pieces and 6.430 um after the single route of run
top-final-19. The repair route took all 7 to none. Its one violation, like the
trunk session's two, lay between one net and the blockages alone, which the
flow now leaves to the clean-up route. The route of every other net with the
trunk held ended with no violation, so the short of run top-final-7 did not
come back. The whole-design blockage of run pipe-trunk-5 (29 GB) was not
needed, because the blockages follow the trunk's guides. Peak memory was not
recorded.

The clean-up route stopped at 40% of its first pass on DRT-1231, a scan
enable pin with no access point, as the partition's ECO route did in run
pipe-final-16. The flow's clean-up phase in ``route_detail.tcl`` has no retry
for it; the partition's ECO has one. By hand, as that retry does, a session
destroyed the wires of the pin's net (``net9686``) in ``7_droute_held.odb`` and
``route_clean.tcl`` ran again from the result, on 4 threads at the lowest
priority. The top's layout rule check then read the detailed route's database::

    Clean-up route: 0 violations in 2128 s
    pass trunk: 3609 pieces off M6-M7 on 147 trunk nets, 0 longer than 1.0 um, longest 0.000 um
    pass tracks: 5264 M6 shapes against 1112 tracks, 1765 M7 shapes against 2223 tracks; 0 shapes of 0 nets on reserved tracks
    pass padding: 513 padded cells, 0 sides closer than one site to a cell with pins

So the method clears the top's trunk rule at the detailed route. Its timing,
the top's ECO after it (which does not hold the trunk) and sign-off were not
run, and the method is not in the top's flow.

========================================= ===================== =====================
top, trunk pieces over 1 um below M6      top-final-19          top-trunk-6
========================================= ===================== =====================
after the trunk session                   --                    7, longest 1.426 um
after the repair route                    --                    0
after the full detailed route             49, longest 6.430 um  0
========================================= ===================== =====================

Next: give the clean-up phase the ECO's DRT-1231 retry, set the four
settings in the top's flow, let the top's ECO hold the trunk as the
partition's does, and judge the top's trunk rule, timing and sign-off in a
whole build.
