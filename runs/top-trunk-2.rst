top-trunk-2: the top's trunk routed globally again before the ECO route
=======================================================================

Question. Run release-1 showed that the top's trunk had 36 pieces below M6
(longest 2.9 um) after the detailed route and 46 (longest 21.2 um) after the
ECO, although the ECO left every clock net with its wires. The ECO's detailed
route had ripped up and rerouted trunk nets such as ``clknet_0_clk_tap_0``. If
the trunk's guides were made again on M6 and M7 before that route, ripped-up
trunk nets might follow them.

Run. On a copy of the top's build folder of release-1,
``flow/experiments/trunk_eco.tcl`` read ``7_eco_placed.odb``, routed the 140
trunk nets globally on M6 and M7 with the flow's hold-back, and saved; then
``flow/scripts/eco_route.tcl`` and ``scripts/checks/layout_rules.tcl`` ran on
the copy, on 14 threads::

    clock nets without wires: 0
    Clock trunk: 140 nets routed on M6-M7, 0.4 held back, in 3 s, overflow 0
    ECO detailed route: 0 violations in 970 s
    7_eco at ss: setup WNS 16.8 ps, TNS 0.0 ps; hold WNS 27.9 ps, TNS 0.0 ps
    FAIL trunk: 3498 pieces off M6-M7 on 140 trunk nets, 46 longer than 1.0 um (M2 2, M3 22, M4 10, M5 12), longest 21.196 um

Result. The layout is the same as release-1's, piece for piece. The global
route gave ``clknet_0_clk_tap_0`` the same guides as before (12 of 23 on M2 to
M5, around its pins), and the detailed router left them on M2 and M3 as
before, so new guides do not steer a net that the router rips up. The change
is not in the flow. Keeping the ECO's router off the trunk nets, or routing
them again after the ECO route, are still to be tried.
