pipe-trunk-4: the blocked and held trunk in the partition's flow, signed off on a copy
======================================================================================

Question. With the trunk routed behind blockages and held (run pipe-trunk-3)
moved into the flow's detailed route and the partition's ECO, does the
partition still reach sign-off?

Run. ``make`` with ``PIPE_OUT`` on a copy of release-1's partition build
folder redid the global route, the detailed route in two sessions (the trunk
alone behind blockages across the core, then the rest with the trunk held),
the ECO with the trunk held and the final stage, on 14 threads. GDS and
``signoff run`` followed on the copy::

    Clock trunk: 220 nets, 862 pin windows of 0.4 um, 13911 blockages below M5
    Clock trunk detailed route: 0 violations in 620 s
    Detailed route: 0 violations
    ECO detailed route: 0 violations
    7_eco at ss: setup WNS 0.5 ps, TNS 0.0 ps; hold WNS 29.6 ps, TNS 0.0 ps
    FAIL trunk: 3054 pieces off M5-M6 on 220 trunk nets, 5 longer than 1.0 um (M2 2, M3 2, M4 1), longest 1.864 um
    PASS  slack        36 of 36 items passed
    FAIL  routing      5 of 14 items passed
            fail rules/Min_Area/M2: 553 ... child_cfg_clk_buffer_delay_1 ...
            fail rules/Corner_Spacing/M3: 22 ... _01095_ and clknet_2_2__leaf_p3_clk ...
    FAIL  drc          3 of 6 items passed
            fail rule/V1.M2.EN.2: 231 of 'enclosure of V1 by M2 on one side : 5nm' ...
    SIGNOFF FAIL lir_pipe (not signed off): 27 passed; failed: routing, drc

Diagnosis. Every minimum-area miss is on a trunk net. The trunk's wiring
carried the router's patches after the detailed route (33 patch rectangles on
five sample nets) and none after the ECO: the partition's ECO extracted
parasitics in its own session, and extraction rewrites every wire without its
patches. Before, the ECO routed every net again, so the patches came back; a
held trunk keeps what it has. The next run (pipe-final-5) timed the ECO from
parasitics that a session of its own wrote, as the top's ECO does, and its
minimum-area misses were gone. The corner-spacing misses are between trunk
nets and other nets. The held copy of the trunk was made from the wire path,
which leaves out the router's patch rectangles, so the router routing the
other nets could not see them; pipe-final-5 added the patches to the held copy
and still had 18 corner-spacing misses, so that was not their cause.

=============================== ======================= =======================
partition                       release-1               pipe-trunk-4
=============================== ======================= =======================
trunk pieces over 1 um          17, longest 3.130 um    5, longest 1.864 um
setup SS, sign-off              +11.6 ps                +14.0 ps
hold FF, sign-off               +5.3 ps                 +6.1 ps
routing and DRC, sign-off       pass                    fail, see above
=============================== ======================= =======================
