pipe-final-2: the partition with its leaf buffers moved before balancing
========================================================================

The partition was built again from synthesis to GDS and views with three
changes to the flow: leaf clock buffers are moved next to their registers in
the clock tree stage, ahead of the branch balancing, and no longer in the
routed ECO; the ECO's hold margin is 15 ps; and the clock trunk nets are
routed again on M5 and M6 alone after the global route and in the ECO.

Cause. In pipe-final-1 the routed ECO moved 63 leaf buffers after the tree had
been balanced, and timed them on the parasitics of their old places. Hold then
missed by 11.8 ps at FF on scan-in pins, where the launching flop's clock
arrived 45 ps before the capturing flop's, and the partition's insertion in its
views spread over 69 ps at SS. The trunk pieces below M5 came from the global
route's guides, which the detailed router follows, and the ECO rerouted changed
trunk nets without any layer limit.

Clock tree. The 63 leaf buffers were moved before balancing::

    Leaf buffers: 63 moved to the middle of their sinks
    Balance: 75 delay buffers added (BUFx2_ASAP7_75t_L, 18.2 ps each at ss)
    Balance: 29 delay buffers added (BUFx2_ASAP7_75t_L, 18.2 ps each at ss)
    Branches of clk at ss: 35, 295.7 to 312.2 ps, spread 16.5 ps
    Branches of clk at ff: 35, 167.2 to 180.1 ps, spread 12.8 ps
    5_cts at ss: setup WNS 4.0 ps, TNS 0.0 ps; hold WNS 18.8 ps, TNS 0.0 ps
    5_cts at ff: setup WNS 213.1 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps

Global route, 151 s on 8 threads, no overflow::

    6_groute at ss: setup WNS 1.1 ps, TNS 0.0 ps; hold WNS -1.7 ps, TNS -2.7 ps
    6_groute at ff: setup WNS 202.1 ps, TNS 0.0 ps; hold WNS -8.0 ps, TNS -55.0 ps
    Clock trunk: 220 nets routed on M5-M6 in 5 s

Detailed route, 4,976 s on 8 threads, from 9,643 markers after the first pass
to none. The routed layout already met hold at every corner before the ECO::

    7_eco_before at ss: setup WNS 8.6 ps, TNS 0.0 ps; hold WNS 18.6 ps
    7_eco_before at tt: setup WNS 124.0 ps, TNS 0.0 ps; hold WNS 11.2 ps
    7_eco_before at ff: setup WNS 188.6 ps, TNS 0.0 ps; hold WNS 4.7 ps

The ECO (5,853 s on 8 threads) repaired hold to its 15 ps margin with 1,130
buffers, gave 148 SRAM inputs a buffer of their own, and routed every net
again, which gave back part of the margin::

    7_eco at ss: setup WNS 11.9 ps, TNS 0.0 ps; hold WNS 26.5 ps, TNS 0.0 ps
    7_eco at tt: setup WNS 128.8 ps, TNS 0.0 ps; hold WNS 18.1 ps, TNS 0.0 ps
    7_eco at ff: setup WNS 193.1 ps, TNS 0.0 ps; hold WNS 7.8 ps, TNS 0.0 ps
    8_final at ff: setup WNS 205.6 ps, TNS 0.0 ps; hold WNS 5.6 ps, TNS 0.0 ps

Views. Each timing model was written in a session of its own corner from the
final database and SPEF:

================================= ================= =================
clock tree path in the model      pipe-final-1      pipe-final-2
================================= ================= =================
``clk`` at SS, minimum to maximum 203.8 to 273.3 ps 202.1 to 240.9 ps
``clk`` at FF                     122.8 to 178.2 ps 120.4 to 149.1 ps
``ring_clk`` at SS                123.7 to 162.3 ps 124.5 to 150.4 ps
``ring_clk`` at FF                76.2 to 109.3 ps  77.1 to 97.1 ps
================================= ================= =================

Project checks on the final database:

==================================== ================= ==================
check                                pipe-final-1      pipe-final-2
==================================== ================= ==================
hold WNS at FF, flow's final report  -11.8 ps          +5.6 ps
setup WNS at SS, flow's final report +3.3 ps           +11.9 ps
trunk pieces over 1 um below M5      240, longest 29.1 31, longest 9.0 um
reserved M6 tracks                   clear             clear
padding                              kept, 466 cells   kept, 466 cells
SLVT share                           4.05%             3.93% of 26,228
==================================== ================= ==================

What is left. The trunk rule still fails on 31 pieces (M2 5, M3 3, M4 23), the
longest 8.97 um on M4 on ``clknet_0_result_clk`` at the south edge, where the
partition's pins take the M5 tracks; the cause of each piece has not been
traced. The ECO's full reroute costs as much as the detailed route, and here
the layout met hold before it.
