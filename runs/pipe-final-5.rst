pipe-final-5: the partition with the blocked and held trunk, from an empty build folder
=======================================================================================

Question. With the trunk routed in detail alone behind blockages across the
core and then held as special wiring, patches included, for every later route
(commit a5f8b96), and the ECO timed from parasitics that an extraction session
of its own wrote, does the partition keep run pipe-trunk-4's 5 trunk pieces
and pass sign-off?

Run. A fresh clone of commit a5f8b96 with ``build/`` a link to an empty
folder, ``make signoff`` on the 14 threads that the flow's makefile pins. The
partition was built to its views and then to GDS, and ``signoff run`` read it
in a folder of its own while the top (run top-final-7) stopped. Stage times:
detailed route 929 s (trunk session 334 s), ECO 655 s, the whole partition to
its views 2,060 s (stage times summed). The flow's lines::

    Clock trunk: 220 nets, 864 pin windows of 0.4 um, 13911 blockages below M5 (core)
    Clock trunk detailed route: 0 violations in 334 s
    Clock trunk: 220 nets held with 1295 patches
    Detailed route: 0 violations
    ECO detailed route: 0 violations
    8_final at ss: setup WNS 12.8 ps, TNS 0.0 ps; hold WNS 15.7 ps, TNS 0.0 ps
    8_final at ff: setup WNS 207.4 ps, TNS 0.0 ps; hold WNS 5.6 ps, TNS 0.0 ps

The layout rule check on the final database, and sign-off::

    FAIL trunk: 3054 pieces off M5-M6 on 220 trunk nets, 5 longer than 1.0 um (M2 2, M3 2, M4 1), longest 1.864 um
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (89.96, 65.71) in lir_pipe
            fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (75.84, 48.72) in lir_pipe ...
    FAIL  routing      5 of 8 items passed
            fail rules/Corner_Spacing/M2: 3 ... clknet_0_clk and net1256 at 89.958 65.709 um ...
            fail rules/Corner_Spacing/M3: 12 ... _01061_ and clknet_0_u_control.response_clk at 25.479 48.859 um ...
            fail rules/Corner_Spacing/M4: 3 ... _03758_ and clknet_2_3__leaf_u_child_meter.refill_clk at 84.803 49.476 um ...
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL lir_pipe (not signed off): 27 passed; failed: routing, drc

Diagnosis. The trunk's five pieces came back piece for piece, at the same
places and lengths as in runs pipe-trunk-3 and pipe-trunk-4, and the
minimum-area misses of pipe-trunk-4 are gone with the separate extraction.
Every corner-spacing miss pairs a trunk net with another net. At the first,
the M2 enclosure of ``net1256``'s VIA12 (89.923 to 89.951, 65.716 to
65.738 um) and that of the trunk's VIA23 (89.959 to 89.987, 65.677 to
65.705 um) are 8 nm apart in x and 11 nm in y, about 14 nm corner to corner
against 20. The router reported no violation with the trunk held, so it did
not judge the corner-to-corner rule against the held special wiring; adding
the patches to the held copy did not change that. Holding the trunk as
special wiring therefore cannot be signed off as it stands, and the flow went
back to release 1.0's detailed route (commit 4978d27).

=============================== ======================= =======================
partition                       release-1               pipe-final-5
=============================== ======================= =======================
trunk pieces over 1 um below M5 17, longest 3.130 um    5, longest 1.864 um
setup SS, sign-off              +11.6 ps                +12.8 ps
hold FF, sign-off               +5.3 ps                 +6.1 ps
corner spacing, sign-off        none                    18 in routing, 8 in drc
sign-off                        SIGNOFF PASS            SIGNOFF FAIL
=============================== ======================= =======================
