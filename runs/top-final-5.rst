top-final-5: the build from an empty folder stops at the top's global route
===========================================================================

``make signoff`` in a fresh clone at commit c1b5ca9, which adds the trunk
route's hold-back of 0.4 on the trunk layers, with an empty build folder, on
14 threads. It ran for 3,712 s and stopped at the top's global route, because
setup at SS was below the stage's limit of -10 ps.

The partition was built to its views. Its trunk after the detailed route, from
``scripts/checks/layout_rules.tcl`` on ``7_droute.odb``::

    Clock trunk: 220 nets routed on M5-M6, 0.4 held back, in 9 s, overflow 0
    FAIL trunk: 3082 pieces off M5-M6 on 220 trunk nets, 25 longer than 1.0 um (M2 2, M3 4, M4 19), longest 3.160 um
    8_final at ss: setup WNS 15.0 ps, TNS 0.0 ps; hold WNS 15.0 ps, TNS 0.0 ps
    8_final at ff: setup WNS 204.9 ps, TNS 0.0 ps; hold WNS 4.1 ps, TNS 0.0 ps

The top, on those views::

    6_groute_before_repair at ss: setup WNS 5.7 ps, TNS 0.0 ps; hold WNS 22.6 ps, TNS 0.0 ps
    [INFO RSZ-0038] Inserted 83 buffers in 66 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 243 hold buffers.
    max displacement           67.3 u
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_tap_3
    6_groute at ss: setup WNS -15.3 ps, TNS -19.6 ps; hold WNS 16.0 ps, TNS 0.0 ps
    Error: route_global.tcl, 136 global route: overflow 0, setup WNS -15.3 ps (-10.0 ps allowed)

Cause. The three failing endpoints are scan outputs fed from ``u_pipe4``
(``scan_out[26]`` -15.3 ps, ``[28]`` -3.2 ps, ``[27]`` -1.1 ps). The repair met
setup, then legalization moved cells up to 67.3 um (a repair buffer that lands
over a partition goes to the nearest free row) and the stage routed every net
again to count the overflow. On the new route a wire buffer
(``wire9708``, BUFx16f) drives 31.3 fF, and the BUFx3 behind it takes 151 ps.
top-final-4 came through the same steps at -8.0 ps, just inside the limit.

Fix. Commit 2f9ced5 repairs setup and hold once more in the global route stage
whenever the full route after the repair leaves setup negative, then legalizes,
routes again and reports. The partition, at +0.1 ps after its repair, skips it.
Tried on this run's stopped database (``6_groute_failed.odb``), 6 threads::

    6_groute_retest at ss: setup WNS -15.3 ps, TNS -19.6 ps; hold WNS 16.0 ps, TNS 0.0 ps
    [INFO RSZ-0059] Removed 1 buffers.
    [INFO RSZ-0051] Resized 13 instances: 7 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 165 hold buffers.
    max displacement           14.6 u
    Global route after the second repair: overflow 0
    6_groute at ss: setup WNS 4.1 ps, TNS 0.0 ps; hold WNS 28.1 ps, TNS 0.0 ps
    6_groute at ff: setup WNS 178.4 ps, TNS 0.0 ps; hold WNS 9.9 ps, TNS 0.0 ps

============================ ====================== ======================
top global route             top-final-5            with the second repair
============================ ====================== ======================
setup WNS at SS              -15.3 ps (3 endpoints) +4.1 ps
hold WNS at FF               -5.9 ps                +9.9 ps
overflow                     0                      0
============================ ====================== ======================

The global router dropped the non-default rule of the tap net
``clknet_0_clk_tap_3`` to clear congestion in both routes; this was not traced
further. The build was not continued: a new one from an empty folder was
started at commit 2f9ced5.
