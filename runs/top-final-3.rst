top-final-3: the top from an empty build folder, with its routed ECO
=====================================================================

The top was built in the same ``make signoff`` as pipe-final-3, from an empty
build folder at commit cb61b93, on that run's views and GDS. Against top-final-2
the flow has one tie cell for each tied partition input, a slew margin of 20% at
global route, and a routed ECO stage at the top (extraction, repair, and a
detailed route of the changed nets in sessions of their own), all on 14 threads.
Synthesis gave 20,151 cells of the top's own; placement put 232 TIELOx1 cells,
one for each tied partition input.

Clock tree: the partition clock pins at 282.8 to 284.2 ps (``clk``) and 324.4 to
330.6 ps (``ring_clk``) at SS, 170.4 to 171.6 ps and 193.3 to 196.4 ps at FF,
within 1.4 ps and 6.2 ps of each other; each partition's own insertion is
222.3 ps and 137.3 ps at SS from its views::

    clk trunk: columns 67.45 209.15 350.84 492.54 um, spine at 142.22 um, 3140 registers on 4 taps (223 169 344 2404)
    Branches of clk at ss: 12, 557.3 to 565.3 ps, spread 8.1 ps
    Branches of ring_clk at ss: 10, 514.0 to 525.6 ps, spread 11.6 ps
    5_cts at ss: setup WNS 42.0 ps, TNS 0.0 ps; hold WNS 28.3 ps, TNS 0.0 ps
    5_cts at ff: setup WNS 233.3 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps

Global route (234 s), no overflow. Slew repair at 20% margin left three pins
over their limit, and ``scan_out[26]`` missed setup by 8.0 ps::

    repair_design: 3 pins left over their slew limit
    6_groute at ss: setup WNS -8.0 ps, TNS -8.0 ps; hold WNS 23.6 ps, TNS 0.0 ps
    6_groute at ff: setup WNS 192.6 ps, TNS 0.0 ps; hold WNS 1.3 ps, TNS 0.0 ps
    Clock trunk: 142 nets routed on M6-M7 in 6 s, overflow 0

Detailed route, 1,413 s, from 10,635 markers after the first pass to none. The
routed layout gained 32 ps of setup over the global route's estimate, and 26
pins were over their slew limit::

    7_eco_before at ss: setup WNS 24.0 ps, TNS 0.0 ps; hold WNS 17.5 ps, TNS 0.0 ps
    7_eco_before at tt: setup WNS 143.8 ps, TNS 0.0 ps; hold WNS 12.1 ps, TNS 0.0 ps
    7_eco_before at ff: setup WNS 212.8 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps
    7_eco_before: 26 pins over their slew limit, worst scan_out[8] 420.9 ps (limit 320.0 ps)

The ECO inserted 22 buffers in 27 nets for slew and 14 hold buffers, and the
route session routed the changed nets in 1,214 s with no violation and no
DRT-1231 restart::

    7_eco at ss: setup WNS 19.7 ps, TNS 0.0 ps; hold WNS 29.0 ps, TNS 0.0 ps
    7_eco at tt: setup WNS 145.8 ps, TNS 0.0 ps; hold WNS 16.4 ps, TNS 0.0 ps
    7_eco at ff: setup WNS 220.2 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    7_eco: 1 pins over their slew limit, worst scan_out[8] 349.2 ps (limit 320.0 ps)
    8_final at ss: setup WNS 25.2 ps, TNS 0.0 ps; hold WNS 29.0 ps, TNS 0.0 ps
    8_final at ff: setup WNS 223.6 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    Reserved tracks: 4540 M6 wire shapes, none on the 1112 reserved tracks
    Clock trunk: longest piece below M6 16.071 um

Sign-off (``make lir_top-signoff``)::

    OPEN  electrical   11 of 13 items passed, 749 s
            fail slew/func/SS: 1 pins over; worst scan_out[8] 0.3492 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 750 s
    PASS  ir           2 of 2 items passed, 1333 s
    PASS  drc          3 of 3 items passed, 1533 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail lir_pipe: build/signoff/lir_pipe/report.json says FAIL
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.025217, recorded as -0.008244 (within 0.024)
    SIGNOFF FAIL lir_top (not signed off): 27 passed; failed: levels, record; open: electrical

``levels`` read the partition's first sign-off of pipe-final-3, which failed on
``record`` alone (see that run). ``record`` failed because setup moved from
-8.2 ps to +25.2 ps. Slack, clocks, IR drop (1.52% on VDD, 1.21% on VSS
against 2%), LVS and DRC passed. Of the project's own checks in the same
``make signoff``, the scan shift simulation (every chain of both levels) and
the four-state check passed, and the top's IR check failed; the run was stopped
before the flat timing, skew, channel, SLVT and layout checks, so that the top's
ECO could be run again (run top-final-4)::

    IR: VDD worst 2.029% (14.20 mV), average 0.055% of 0.700 V, budget 2.0%
    IR: VSS worst 1.729% (12.10 mV), average 0.056% of 0.700 V, budget 2.0%

The own IR check feeds each rail at its 66 bumps, where sign-off feeds the
105 pin shapes on M9, and reads the copies at 318.4 mW together.

Cause of the slew miss. ``scan_out[8]`` is driven by its port buffer
``output1197`` (BUFx2), which global placement left in the west channel beside
``u_pipe1`` at (146.2, 273.8) um, 138 um from its port at (284.5, 284.4) um.
The detailed router ran the whole distance on M2 along the die's north edge, in
the 6 um strip above the north partitions, which has no rows. The ECO's
``repair_design`` estimates each net that it visits from its Steiner tree at
the signal layers' average resistance, so it counted the net as repaired and
left it: on the ECO's own copy of the routed database, the pin read 420.9 ps
before and after ``repair_design``, which reported none left. ``scan_out[9]``
(the same partition, 330.1 ps) is the same case. A repeater cannot stand in the
strip. On the extracted wire, a BUFx12f driver gave 320.5 ps, a BUFx16f 316.5
ps and a BUFx24 313.1 ps: the wire itself is most of the slew.
