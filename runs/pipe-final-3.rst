pipe-final-3: the partition from an empty build folder, SIGNOFF PASS
=====================================================================

The partition was built from synthesis to GDS and views by one ``make signoff``
started with ``build/`` linked to an empty folder, in a checkout of commit
cb61b93 with no local change. Against pipe-final-2 the flow has one tie cell for
each tied pin after placement, a slew margin of 20% at global route and of 10%
in the routed ECO, and 14 threads for every stage after placement. Synthesis
gave 21,290 cells (21,283 as sign-off counts them), utilization at start 55.9%
and the die 131.058 x 104.992 um, as before.

Times on 14 threads: synthesis 38 s, clock tree 159 s, global route 94 s,
detailed route 1,255 s, ECO 1,467 s, final stage 77 s, views 64 s.

Clock tree, as in pipe-final-2 (the same leaf moves and balancing)::

    Leaf buffers: 63 moved to the middle of their sinks
    Branches of clk at ss: 35, 295.7 to 312.2 ps, spread 16.5 ps
    Branches of clk at ff: 35, 167.2 to 180.1 ps, spread 12.8 ps
    5_cts at ss: setup WNS 4.0 ps, TNS 0.0 ps; hold WNS 18.8 ps, TNS 0.0 ps
    5_cts at ff: setup WNS 213.1 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps

Global route, no overflow; slew repaired to 20% under each limit::

    6_groute_before_repair at ss: setup WNS -26.1 ps, TNS -525.5 ps; hold WNS 13.8 ps, TNS 0.0 ps
    repair_design: 0 pins left over their slew limit
    6_groute at ss: setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 2.0 ps, TNS 0.0 ps
    6_groute at ff: setup WNS 203.2 ps, TNS 0.0 ps; hold WNS -5.1 ps, TNS -21.0 ps
    Clock trunk: 220 nets routed on M5-M6 in 2 s, overflow 0

Detailed route from 9,745 markers after the first pass to none. The routed
layout met setup and hold at every corner before the ECO, and no pin was over
its slew limit::

    7_eco_before at ss: setup WNS 10.7 ps, TNS 0.0 ps; hold WNS 16.9 ps, TNS 0.0 ps
    7_eco_before at tt: setup WNS 126.9 ps, TNS 0.0 ps; hold WNS 8.8 ps, TNS 0.0 ps
    7_eco_before at ff: setup WNS 190.9 ps, TNS 0.0 ps; hold WNS 2.1 ps, TNS 0.0 ps
    7_eco_before: no pin over its slew limit

The ECO inserted one buffer for slew (10% margin), 1,663 hold buffers for its
15 ps margin and a buffer on 151 of 922 SRAM inputs, and routed every net again
from 9,760 markers to none::

    7_eco at ss: setup WNS 10.0 ps, TNS 0.0 ps; hold WNS 26.2 ps, TNS 0.0 ps
    7_eco at tt: setup WNS 128.8 ps, TNS 0.0 ps; hold WNS 15.6 ps, TNS 0.0 ps
    7_eco at ff: setup WNS 193.1 ps, TNS 0.0 ps; hold WNS 9.2 ps, TNS 0.0 ps
    7_eco: no pin over its slew limit
    8_final at ss: setup WNS 10.0 ps, TNS 0.0 ps; hold WNS 14.4 ps, TNS 0.0 ps
    8_final at ff: setup WNS 205.3 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps

Views, each corner in a session of its own (clock tree path in the model):

================================= ================= =================
clock tree path in the model      pipe-final-2      pipe-final-3
================================= ================= =================
``clk`` at SS, minimum to maximum 202.1 to 240.9 ps 202.6 to 242.0 ps
``clk`` at TT                     not recorded      150.9 to 183.5 ps
``clk`` at FF                     120.4 to 149.1 ps 120.8 to 150.1 ps
``ring_clk`` at SS                124.5 to 150.4 ps 124.3 to 150.4 ps
``ring_clk`` at TT                not recorded      94.1 to 116.5 ps
``ring_clk`` at FF                77.1 to 97.1 ps   76.8 to 97.3 ps
================================= ================= =================

Sign-off (``make lir_pipe-signoff`` inside ``make signoff``) passed every check
but ``record``::

    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 3611.7, recorded as 3533.6 (within 70.7)
    SIGNOFF FAIL lir_pipe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The cell area grew 2.2% with the ECO's 1,663 hold buffers (1,130 in
pipe-final-2), and ``runs/signoff.csv`` still held the figures of
pipe-final-1 for the partition. The slew row was taken out of the pending list,
since the slew check passed, and a second whole run with ``--record`` renewed
the figures::

    PASS  electrical   13 of 13 items passed, 83 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  drc          3 of 3 items passed, 253 s
    SIGNOFF PASS lir_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup slack +10.0 ps at SS, hold +5.0 ps at the worst corner, cell area
3,611.7 um2, wire length 141,462 um, power 39.43 mW, 15,968 timed endpoints.

Before and after:

================================== ================ ===============
figure                             pipe-final-2     pipe-final-3
================================== ================ ===============
sign-off verdict                   OPEN (slew)      PASS
slew at SS, worst pin over 0.32 ns 0.3231 ns, 1 pin none
setup at SS, sign-off              +11.9 ps         +10.0 ps
hold, sign-off, worst corner       +6.0 ps (FF)     +5.0 ps
hold buffers in the ECO            1,130            1,663
detailed route and ECO, wall time  4,976 + 5,853 s  1,255 + 1,467 s
                                   on 8 threads     on 14 threads
================================== ================ ===============

The partition's own checks on this database are in run top-final-4's record,
with the top's; the clock trunk rule fails on it.

Clock trunk pieces traced. The layout rule check reads 30 pieces over 1 um
below M5 after the detailed route (M2 4, M3 2, M4 24, longest 9.0 um) and 33
after the ECO's full reroute (M2 3, M3 4, M4 26, longest 8.9 um): the reroute
gives a different set of about the same size. Each of the 33 final pieces was
compared with the global route guides of its net within 2 um. For 26 of them
the guides there include M1 to M4, because a gcell that holds a pin of the net
is guided on every layer from the pin up, and the detailed router may run
within it on M2 to M4; 27 of the 33 are under 3 um, horizontal on M4 beside a
buffer's pin. For the other 7 the guides there are on M5 and M6 only, and the
detailed router left them. The longest, 8.9 um on M4 on
``clknet_0_result_clk`` at (76.1, 2.3) um, runs along the south edge, where
the partition's signal pins hold the M5 tracks. The trace used a script outside
the flow on the final database; a fix has not been tried in this run.
