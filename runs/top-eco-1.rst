top-eco-1: the ECO's new long nets at double width, on release-4's top
======================================================================

Question. Release-4's top failed sign-off's slew check on ``wire9859/A``
(0.385 ns against 0.32 ns), the load of a 183 um net that the ECO's repair had
made and the ECO route had laid single width on M2 and M3. Does giving every
signal net without wires over 100 um the double-width rule in the ECO wire
session clear it without a new miss?

Run. Commit bb9f1bc on a copy of release-4's build folder (its partition and
the top through the detailed route), ``make lir_top-gds`` then ``make
lir_top-signoff``, 14 threads, at a lower priority beside release-5. The top's
whole ECO stage ran again from the detailed route::

    ECO wires: 19 nets without wires over 100.0 um
    ECO wires: net11620, 183.1 um without wires, at double width
    ECO wires: 4 nets given a stronger driver and double width, 28 long nets double width
    ECO detailed route: 0 violations in 2649 s
    7_eco: no pin over its slew limit
    8_final: setup WNS 29.0 ps, TNS 0.0 ps; hold WNS 10.0 ps

The session's line "28 data nets over 100.0 um on those paths" counts the 19
nets without wires as well as the 9 on paths near a setup miss.

Sign-off::

    PASS  electrical   13 of 13 items passed, 601 s
    SIGNOFF PASS lir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the worst slew now ``scan_out[0]`` at 0.309 ns at SS. The ECO route took
2,649 s against 956 s in release-5, on a loaded machine; how much of that the
19 wider nets cost was not measured.

=============================== ====================== ======================
top                             release-4              top-eco-1
=============================== ====================== ======================
nets at double width in the ECO 13                     32
ECO route violations            0                      0
worst slew at SS                0.385 ns (wire9859/A)  0.309 ns (scan_out[0])
setup, hold (sign-off)          passed                 +28.2 ps, +10.0 ps
top sign-off                    FAIL (electrical)      SIGNOFF PASS, 30
=============================== ====================== ======================

This run is not a build from an empty folder. A second run of bb9f1bc's ECO,
on a copy of release-5's build folder from which the sign-off folders had been
removed, gave the top::

    ECO wires: 13 nets without wires over 100.0 um
    ECO detailed route: 0 violations in 1319 s
    8_final: setup WNS 40.8 ps, TNS 0.0 ps; hold WNS 10.0 ps
    PASS  electrical   13 of 13 items passed, 580 s
    PASS  slack        30 of 30 items passed, 582 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail lir_pipe: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 11.347, recorded as 326.89 (within 6.54)
    SIGNOFF FAIL lir_top (not signed off): 28 passed; failed: levels, record

Sign-off's setup slack was +40.5 ps and hold +10.0 ps, against +32.5 ps and
+10.0 ps in release-5, and the worst slew 0.290 ns. Both failures follow from
the removed folders: the partition's own sign-off run was not in the copy, so
``levels`` found none, and the power figure counted no partition. The
partition's sign-off was not run again in that copy, so this is not a pass.
