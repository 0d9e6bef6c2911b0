top-trunk-3: trunk nets routed again after the ECO route, at both levels
========================================================================

Question. In release-1 the top's ECO route left ``clknet_0_clk_tap_0`` on
21.1 um of M2 and 11.5 um of M3, although its wires after the detailed route
were on M6 and M7 and its pins did not change. Its guides are on M6 and M7
except for the gcell of each pin::

    guide M6 45.600 142.500 67.260 143.070
    guide M7 45.600 142.500 46.170 154.470
    M2 45.612 142.938 66.685 142.956      (wire, 7_eco.odb)
    M3 45.612 142.938 45.630 154.404

The M2 and M3 runs lie inside the M6 and M7 guides' boxes. The detailed router
keeps a net that it rips up within the area of its guides, but not on their
layers. If a net taken off its layers is routed again from scratch, it might
follow its trunk guides, as in the first detailed route.

Run. ``flow/experiments/trunk_reroute.tcl`` on copies of release-1's build
folders destroyed the wires of every trunk net with a piece over 1 um off the
trunk layers in ``7_eco.odb``, then ``flow/scripts/eco_route.tcl`` routed them
in a session of its own and ``scripts/checks/layout_rules.tcl`` measured the
result. At the top this was done twice, the second time on the first result;
in the partition once. 8 threads for the top's first round, 6 for the others::

    trunk nets with a piece over 1 um off M6-M7: 37 of 140
    ECO detailed route: 0 violations in 1282 s
    FAIL trunk: 3505 pieces off M6-M7 on 140 trunk nets, 27 longer than 1.0 um (M3 14, M4 4, M5 9), longest 2.446 um

    trunk nets with a piece over 1 um off M6-M7: 22 of 140
    ECO detailed route: 0 violations in 1578 s
      21.196 um on M2 at (45.607, 142.938)  clknet_0_clk_tap_0
    FAIL trunk: 3500 pieces off M6-M7 on 140 trunk nets, 35 longer than 1.0 um (M2 1, M3 16, M4 6, M5 12), longest 21.196 um

    trunk nets with a piece over 1 um off M5-M6: 14 of 220
    ECO detailed route: 0 violations in 1245 s
    FAIL trunk: 3072 pieces off M5-M6 on 220 trunk nets, 24 longer than 1.0 um (M2 1, M3 6, M4 17), longest 3.130 um

================================ =============== =============== ===============
pieces over 1 um off the trunk   release-1       one round       two rounds
================================ =============== =============== ===============
top                              46, 21.196 um   27, 2.446 um    35, 21.196 um
partition                        17, 3.130 um    24, 3.130 um    not run
top ECO setup SS / hold FF       +16.8 / +9.4    +16.2 / +9.8    +16.6 / +9.6
partition ECO setup / hold       +11.6 / +5.7    +11.8 / +5.5    not run
================================ =============== =============== ===============

Setup at SS and hold at FF, in ps, are the ECO route's own report.

Result. The first round at the top routed ``clknet_0_clk_tap_0`` on its layers,
but the second round, which did not destroy that net, ripped it up again and
put back the same 21.196 um of M2 at the same place. In the partition one round
went from 17 pieces to 24. Each route with rip-up moves trunk nets off their
layers again, so further rounds do not converge, and the change is not in the
flow. This is the seventh attempt on the trunk rule. What would hold is a route
that cannot take a trunk net off its layers, which the detailed router offers
only through blockages that every other net sees too.
