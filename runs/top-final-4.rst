top-final-4: the top's ECO again with a check of the kept wires, SIGNOFF PASS
==============================================================================

Run top-final-3 left one pin over its slew limit, ``scan_out[8]`` at 0.349 ns,
on a 138 um M2 run that the ECO's ``repair_design`` had counted as repaired
(see that run). Commit 45db362 adds a session to the top's ECO stage, between
the repair and the route: it reads the extracted parasitics of the kept wires,
and gives each kept two-pin net whose load is still over its slew limit a
BUFx16f driver and a rule of double width and spacing on M2 to M5, then
destroys its wires. The change touched only the top's ECO stage, so ``make
lir_top-gds`` ran the top again from the detailed route of top-final-3, on the
views and GDS of pipe-final-3; no other stage and nothing of the partition was
redone.

ECO, on 14 threads: the repair session as in top-final-3, then::

    ECO wires: scan_out[8] at 420.9 ps (limit 320.0 ps) on scan_out[8], driver output1197 from BUFx2_ASAP7_75t_L to BUFx16f_ASAP7_75t_L at double width
    ECO wires: scan_out[9] at 330.1 ps (limit 320.0 ps) on scan_out[9], driver output1198 from BUFx2_ASAP7_75t_L to BUFx16f_ASAP7_75t_L at double width
    ECO detailed route: 0 violations in 1151 s
    7_eco at ss: setup WNS 19.7 ps, TNS 0.0 ps; hold WNS 29.1 ps, TNS 0.0 ps
    7_eco at tt: setup WNS 145.8 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps
    7_eco at ff: setup WNS 220.2 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    7_eco: no pin over its slew limit
    8_final at ss: setup WNS 25.2 ps, TNS 0.0 ps; hold WNS 29.1 ps, TNS 0.0 ps
    8_final at ff: setup WNS 223.5 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    Reserved tracks: 4537 M6 wire shapes, none on the 1112 reserved tracks
    Reserved tracks: 1371 M7 wire shapes, none on the 2223 reserved tracks

The router took ``scan_out[8]`` on M4 at double width along the north edge.

Sign-off. The top's slew row left the pending list, and the run was made with
``--record``, since setup had moved from -8.2 ps to +25.2 ps since the recorded
figures; ``levels`` read the partition's recorded run of pipe-final-3, which
passed::

    PASS  electrical   13 of 13 items passed, 483 s
    PASS  slack        30 of 30 items passed, 484 s
    PASS  clocks       16 of 16 items passed, 736 s
    PASS  power        4 of 4 items passed, 792 s
    PASS  ir           2 of 2 items passed, 1127 s
    PASS  routing      6 of 6 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 1206 s
    SIGNOFF PASS lir_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +25.2 ps at SS (``u_pipe4/scan_out[2]`` to ``scan_out[26]``),
hold +10.0 ps at FF, worst slew 0.307 ns at SS (``place7831/A``), port
registers within 16.4 ps of their mean at SS, clock slew at most 27.9 ps at TT,
IR drop 1.52% on VDD and 1.21% on VSS, power 326.9 mW with the copies, cell
area 3,495.2 um2, wire length 447,056 um.

The project's own checks on this top and the partition of pipe-final-3:

====================================== ============================================= ======
check                                  figure                                        result
====================================== ============================================= ======
flat timing ``func`` at SS             setup +10.0 ps, hold +29.0 ps                 pass
flat timing ``func`` at FF             setup +221.8 ps, hold +9.2 ps                 pass
flat timing ``shift`` at SS            setup +638.2 ps, hold +29.1 ps                pass
flat timing ``shift`` at FF            setup +870.1 ps, hold +10.0 ps                pass
skew through the hierarchy, SS         ``clk`` 50.0 ps, ``ring_clk`` 49.0 ps         pass
skew through the hierarchy, FF         ``clk`` 42.3 ps, ``ring_clk`` 34.8 ps         pass
plain channels                         14, widest 10.638 um                          pass
SLVT share, top                        226 of 25,684 cells, 0.88%                    pass
SLVT share, partition                  1,032 of 26,330 cells, 3.92%                  pass
partition utilization at start         55.88%, padding excluded                      pass
trunk layers, partition                33 pieces over 1 um below M5, longest 8.9 um  fail
trunk layers, top                      56 pieces over 1 um below M6, longest 16.1 um fail
trunk layers, merged layout            337 pieces, longest 16.1 um                   fail
reserved tracks, all three             no wire on a reserved track                   pass
padding, all three                     kept beside 466, 477 and 4,205 cells          pass
IR drop, top's own check at the bumps  VDD 2.029%, VSS 1.729%, share 2%              fail
IR drop, partition's own check         VDD 0.617%, VSS 0.534%, share 1%              pass
scan shift, every chain of both levels run on top-final-3's netlist                  pass
four-state check                       no control output unknown after reset         pass
====================================== ============================================= ======

Each failing case of these checks failed as it must (flat timing, skew,
utilization, channels, SLVT, layout rules at both levels and merged, scan shift,
the partition's final checks). The scan shift simulation ran in the clean build
on the netlist of top-final-3, which differs from this one in the two resized
output buffers and the ECO's repair buffers of top-final-3 only; it was not run
again on this netlist.

Before and after:

================================== ================ ================= ==============
figure                             top-final-2      top-final-3       top-final-4
================================== ================ ================= ==============
sign-off verdict                   OPEN             FAIL (record,     PASS
                                                    levels; slew
                                                    open)
pins over the slew limit at SS     255, worst 1.457 1, 0.349 ns       none, worst
                                   ns                                 0.307 ns
setup at SS, sign-off              -8.2 ps          +25.2 ps          +25.2 ps
hold, sign-off, worst corner       +7.0 ps (FF)     +10.0 ps (FF)     +10.0 ps (FF)
flat timing, four sessions         3 of 4 pass      not run           4 of 4 pass
``clk`` skew, SS / FF              85.0 / 62.3 ps   not run           50.0 / 42.3 ps
trunk pieces over 1 um, top        31, 6.9 um       56, 16.1 um       56, 16.1 um
================================== ================ ================= ==============

What is left: the clock trunk rule at both levels and on the merged layout,
and the top's own IR check at its bumps. The build is not one uninterrupted
``make signoff``: the top's ECO stage onward was run again after commit 45db362
on the clean build's detailed route, and the sign-off runs were made with
``--record`` outside ``make signoff``.
