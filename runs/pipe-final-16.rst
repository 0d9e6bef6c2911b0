pipe-final-16: the partition with its trunk routed alone, repaired, held and cleaned up
=======================================================================================

Question. With the trunk routed alone behind blockages, its last pieces routed
again (run pipe-trunk-6), the trunk held for the other nets' route and then a
clean-up route of the whole layout with the trunk released, does the partition
keep its trunk on M5 and M6 through the ECO, and does it pass sign-off, where
run pipe-final-5 failed on corner spacing?

Build. A clone of the flow at commit 5e170ef, ``build/`` a link to an empty
folder, ``make signoff`` on the 14 threads of the flow's makefile. The
partition's detailed route ran in four sessions::

    Clock trunk detailed route: 0 violations in 623 s
    Clock trunk repair route: 4 nets, 0 violations in 133 s
    Clock trunk: 0 nets with a piece over 1 um after the repair route
    Detailed route: 0 violations
    Clean-up route: 0 violations in 306 s
    == lir_pipe: 7_droute done in 2213 s

``flow/experiments/trunk_pieces.tcl`` on ``7_droute.odb`` found no trunk piece
over 1 um, so the clean-up route kept the trunk. The ECO's route with the trunk
held ended with 0 violations, but its clean-up route stopped::

    [ERROR DRT-1231] Pin u_parent_meter.peak_cap_reg\[18\]/D does not have access point

The pin's net ``_18285_`` was routed, with an M2 stub from the pin's left end to
M3, among four other nets' M2 and M3 wires within 0.3 um. The top's ECO route
meets the same message on nets that it did not touch and handles it by
destroying the named nets' wires and routing again in a new session. The
partition's ECO now does the same around its clean-up route, at most three
times (commit 1d95eb0). ``make signoff`` was started again on the same build
folder; every stage up to ``7_droute`` was kept, since the content of its
inputs had not changed, and the ECO ran again from its start::

    Clean-up route: DRT-1231 on 1 nets (_18285_), their wires destroyed for session 2
    Clean-up route: 0 violations in 489 s
    7_eco at ss: setup WNS 9.8 ps, TNS 0.0 ps; hold WNS 28.5 ps, TNS 0.0 ps
    7_eco at ff: setup WNS 193.3 ps, TNS 0.0 ps; hold WNS 12.0 ps, TNS 0.0 ps
    Clock trunk: longest piece below M5 0.990 um
    8_final: setup WNS 14.7 ps, TNS 0.0 ps; hold WNS 5.3 ps

Sign-off was run early on the final database beside the top's build, in two
runs with their own output folders, the second once the GDS was written::

    PASS  routing      6 of 6 items passed, 306 s
    SIGNOFF FAIL lir_pipe (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lvs          7 of 7 items passed, 95 s
    PASS  drc          3 of 3 items passed, 269 s

The first run's drc and lvs failed only because the partition's GDS was not
yet written, which ``make`` builds later with the top's. The routing check,
which reads the whole layout and found the 18 corner-spacing misses of run
pipe-final-5, passed. The layout rule check::

    pass trunk: 3128 pieces off M5-M6 on 220 trunk nets, 0 longer than 1.0 um, longest 0.000 um

The check prints the longest piece over its limit, so 0.000 um means none; the
final stage's own measure reads 0.990 um.

============================================ ================== ==================
partition                                    release-9          pipe-final-16
============================================ ================== ==================
trunk pieces over 1 um below M5              21                 0
longest piece below M5                       2.830 um           0.990 um
trunk nets with double spacing               52                 0
setup at SS, hold at FF (final stage)        +11.9 ps, +5.2 ps  +14.7 ps, +5.3 ps
detailed route                               one session        2213 s, four sessions
routing and drc at sign-off                  pass               pass
============================================ ================== ==================

The trade is the trunk's double spacing: the clean-up route needs the trunk at
default spacing, and neither the specification nor the plan asks for it.

The top's build on this partition (run top-final-19, release 1.4's top flow)
finished its final stage with setup +33.0 ps at SS and hold +10.1 ps at FF. Its
layout rule checks, run by hand beside ``make signoff``'s own checks::

    FAIL trunk: 3395 pieces off M6-M7 on 137 trunk nets, 49 longer than 1.0 um (M2 3, M3 24, M4 7, M5 15), longest 6.430 um
    FAIL trunk: 66 pieces over 1.0 um off the trunk layers, 0 in 8 copies (0 each, off M5-M6) and 66 at the top (off M6-M7), longest 6.430 um

Against release-9 the merged count fell from 227 to 66, all at the top, while
the top's own count rose from 42 to 49 and its longest piece from 3.352 to
6.430 um (on ``clknet_5_6__leaf_clk_tap_3``, M5); the top was laid out again on
the new partition's views, and that piece was not traced.

The partition's sign-off inside ``make signoff``, on the final GDS::

    SIGNOFF PASS lir_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Flat timing on the whole build, run by hand beside it::

    flat timing ss func: setup WNS +14.8 ps, TNS 0.0 ps; hold WNS +30.6 ps, TNS 0.0 ps; PASS
    flat timing ss shift: setup WNS +614.2 ps, TNS 0.0 ps; hold WNS +30.6 ps, TNS 0.0 ps; PASS
    flat timing ff func: setup WNS +248.7 ps, TNS 0.0 ps; hold WNS +10.1 ps, TNS 0.0 ps; PASS
    flat timing ff shift: setup WNS +835.3 ps, TNS 0.0 ps; hold WNS +10.1 ps, TNS 0.0 ps; PASS

The top's sign-off had failed none of its first groups at the time of writing.

Not read. The top's sign-off verdict, skew, scan shift
and the other project checks of ``make signoff`` on this build had not finished
when this record was written, so the new flow is not yet signed off as a
whole.
