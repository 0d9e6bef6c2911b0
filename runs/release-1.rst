release-1: release 1.0 from an empty build folder (pipe-final-4, top-final-6)
=============================================================================

Commit 2f9ced5, cloned afresh, with ``build/`` a link to an empty folder and
every stage on the 14 threads pinned in the flow's makefile. The partition is
run pipe-final-4 and the top run top-final-6. In order (stage times summed):

=============================================== ============ ===================
step                                            time         verdict
=============================================== ============ ===================
``make signoff``: partition to views and GDS    2,672 s      built
``make signoff``: top to GDS                    3,607 s      built
``make signoff``: sign-off of ``lir_pipe``      207 s        SIGNOFF PASS, 29
``make signoff``: sign-off of ``lir_top``       1,171 s      SIGNOFF PASS, 30
``make signoff``: the project's own checks      2,277 s      22 passed, 3 failed
``make signoff`` in all                         9,935 s      exit 2 (own checks)
``make handoff``                                103 s        48 files, 605.1 MB
``make handoff-interfaces``                     354 s        every interface met
``signoff run --release``, ``lir_pipe``         267 s        SIGNOFF PASS, 29
``signoff run --release``, ``lir_top``          1,163 s      SIGNOFF PASS, 30
=============================================== ============ ===================

The longest stages were the partition's detailed route (897 s) and ECO
(1,320 s, while another job shared the machine for its first 15 minutes), and
the top's detailed route (1,124 s) and ECO route (1,088 s). The top's global
route needed its second repair (commit 2f9ced5, see run top-final-5)::

    6_groute at ss: setup WNS -12.1 ps, TNS -19.0 ps; hold WNS 29.2 ps, TNS 0.0 ps
    Global route after the second repair: overflow 0
    6_groute at ss: setup WNS 0.2 ps, TNS 0.0 ps; hold WNS 29.2 ps, TNS 0.0 ps
    6_groute at ff: setup WNS 190.9 ps, TNS 0.0 ps; hold WNS 9.5 ps, TNS 0.0 ps

Sign-off, the lines of ``make signoff`` (the ``--release`` runs gave the same)::

    SIGNOFF PASS lir_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``levels`` read the partition's passing run on the GDS inside the top, and
``record`` found every main figure within 2% of ``runs/signoff.csv``.

============================== ========================= =========================
figure                         ``lir_pipe``              ``lir_top``
============================== ========================= =========================
setup at SS                    +11.6 ps                  +25.3 ps (``scan_out[28]``)
hold at FF                     +5.3 ps                   +9.4 ps
worst slew                     0.273 ns at SS            0.312 ns at SS (``scan_out[2]``)
clock slew at TT               34.9 ps                   31.7 ps
``clk`` port registers         11.0 ps from their mean   18.1 ps from their mean
IR drop, VDD and VSS           0.576% and 0.588%         1.525% and 1.214%
power at TT                    39.44 mW                  326.9 mW with the copies
cells at synthesis             21,283                    20,143 own
cell area                      3,620.8 um2               3,482.1 um2 own
============================== ========================= =========================

The project's own checks, from the same build:

======================================= ======================================================
check                                   result
======================================= ======================================================
static IR at each level's share         partition 0.617% and 0.534%; top at its bumps 0.196%
                                        and 0.213%; the top's failing case 16.1%
scan shift                              6 partition chains and 54 top chains, longest 724
four-state check                        pass, and fails without reset as it must
flat timing, ``func``                   SS setup +11.7 ps, FF hold +5.7 ps
flat timing, ``shift``                  SS setup +629.2 ps, FF hold +9.4 ps
skew through the hierarchy              ``clk`` 55.6 ps at SS, 41.7 ps at FF; ``ring_clk``
                                        57.1 ps and 39.5 ps
partition utilization at start          55.88%
plain channels                          14, widest 10.638 um
SLVT share                              partition 3.90%, top 0.93%
layout rules, partition                 **FAIL** trunk: 17 pieces over 1 um below M5, longest
                                        3.130 um; reserved tracks and padding pass
layout rules, top                       **FAIL** trunk: 46 pieces over 1 um below M6, longest
                                        21.196 um; reserved tracks and padding pass
layout rules, merged layout             **FAIL** trunk: 199 pieces; 8 copies on the top's
                                        reserved grid, tracks and padding pass
every failing case                      fails as it must (10 cases)
======================================= ======================================================

The trunk rule stays open in ``signoff/pending`` after five attempts. Holding
back 0.4 of the trunk layers in the trunk's global route took the partition
from 33 pieces (longest 8.9 um, pipe-final-3) to 17 (3.1 um), and the top from
56 to 46, while the top's longest piece grew from 16.1 to 21.2 um on the tap net
``clknet_0_clk_tap_0``. The same check on the top's databases of this run
shows where the top's pieces come from::

    7_droute.odb: FAIL trunk: 3504 pieces off M6-M7 on 140 trunk nets, 36 longer than 1.0 um (M2 1, M3 20, M4 4, M5 11), longest 2.860 um
    7_eco.odb:    FAIL trunk: 3498 pieces off M6-M7 on 140 trunk nets, 46 longer than 1.0 um (M2 2, M3 22, M4 10, M5 12), longest 21.196 um

After the detailed route every piece at the top is pin access under 3 um. The
top's ECO routes its changed nets without routing the trunk again on its own
layers, as the partition's ECO does, and so added ten pieces, among them
``clknet_0_clk_tap_0`` wholly on M2 and M3 (21.1 um and 11.5 um).

Found on the way, and not fixed:

* The partition of this run and that of top-final-5's build, made from the same
  inputs on the same thread count, differ after the detailed route (ECO setup
  +11.6 ps here, +15.0 ps there). The detailed router's result is not repeatable
  on 14 threads, so a rebuild repeats the verdicts, not every figure.
* The top's trunk route ends with an overflow of 2 and writes its congestion
  report into the working folder, under the file name
  ``sta::path_group_names``, because the route is given no report file.
* The global router drops the double-spacing rule of ``clknet_0_clk_tap_3`` to
  clear congestion (GRT-0273) in every route of the top.
