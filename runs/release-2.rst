release-2: the release 1.0 flow again, from an empty build folder on a replaced machine (pipe-final-6, top-final-8)
===================================================================================================================

Question. Does commit 4978d27, whose flow equals release 1.0's (commit
2f9ced5) and whose project checks carry the flat-timing change of commit
a519dbc, give SIGNOFF PASS at both levels from one ``make signoff`` with an
empty build folder, on a machine that replaced release-1's?

Run. A fresh clone of commit 4978d27, ``build/`` a link to an empty folder,
``make signoff`` on the 14 threads pinned in the flow's makefile: 9,894 s in
all, of which 6,571 s were flow stages. The partition is run pipe-final-6 and
the top run top-final-8. The top's lines::

    7_eco at ss: setup WNS -9.1 ps, TNS -9.1 ps; hold WNS 30.9 ps, TNS 0.0 ps
    8_final at ss: setup WNS -2.3 ps, TNS -2.3 ps; hold WNS 30.9 ps, TNS 0.0 ps
    8_final at ff: setup WNS 209.7 ps, TNS 0.0 ps; hold WNS 10.1 ps, TNS 0.0 ps

Sign-off::

    SIGNOFF PASS lir_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  slack        29 of 30 items passed
            fail output_setup/func/SS: -0.002469 ns (at least 0), u_pipe7/scan_out[2] to scan_out[44]; 1 of 591 endpoints miss
    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: -0.002469, recorded as 0.025205 (within 0.024)
    SIGNOFF FAIL lir_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

The project's own checks: 20 passed, 5 failed (flat timing, and the trunk
rule at the partition, the top and on the merged layout)::

    flat timing ss func: setup WNS -6.2 ps, TNS -6.2 ps; hold WNS +27.5 ps, TNS 0.0 ps; FAIL
           -6.2 ps  scan_out[44] (clk)
    flat timing ff func: setup WNS +207.7 ps, TNS 0.0 ps; hold WNS +6.0 ps, TNS 0.0 ps; PASS
    skew ss clk: 89.6 ps over 26276 pins, limit 100 ps; earliest 411.2 ps at east_data_reg[304]/CLK, latest 500.9 ps at u_pipe4/u_parent_meter.captured_peak_reg[14]/CLK; PASS
    FAIL trunk: 3094 pieces off M5-M6 on 220 trunk nets, 22 longer than 1.0 um (M2 2, M3 2, M4 18), longest 2.932 um
    FAIL trunk: 3481 pieces off M6-M7 on 141 trunk nets, 49 longer than 1.0 um (M2 8, M3 22, M4 8, M5 11), longest 10.654 um

Diagnosis. The same flow and inputs gave other layouts than release-1. The
one miss is the scan output ``scan_out[44]`` from ``u_pipe7/scan_out[2]``,
whose path runs through seven top buffers along the channel; ``place7717``
(BUFx3) at the end of a 31 fF wire takes 139 ps. The top's ECO repairs setup
to 5 ps before its route, and the route of the changed nets then left it at
-9.1 ps, which no stage after it repairs: ``7_eco`` does not stop on setup.
Skew through the hierarchy for ``clk`` at SS rose from 55.6 ps to 89.6 ps,
still under 100 ps: the top's registers are now the earliest (411.2 ps) and a
partition register the latest (500.9 ps). The cause of that spread was not
traced in this run. Release 1.0 (commit 2f9ced5, run release-1) stays the
signed-off state; this commit is not.

=============================== ======================= =======================
figure                          release-1               release-2
=============================== ======================= =======================
partition sign-off              PASS, setup +11.6 ps    PASS, setup +5.5 ps
partition hold FF, sign-off     +5.3 ps                 +5.9 ps
top sign-off                    PASS, setup +25.3 ps    FAIL, setup -2.5 ps
top hold FF, sign-off           +9.4 ps                 +10.1 ps
flat timing SS func setup       +11.7 ps                -6.2 ps
skew ``clk`` SS, FF             55.6 ps, 41.7 ps        89.6 ps, 60.9 ps
trunk pieces over 1 um          17 and 46, merged 199   22 and 49, merged 242
own checks                      22 passed, 3 failed     20 passed, 5 failed
=============================== ======================= =======================
