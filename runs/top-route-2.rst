top-route-2: the top's clock as an H-tree, to global route
==========================================================

The clock tree and global route of the top were run again on the placement of
top-final-1 and the partition views of pipe-final-1, with the top's clock built
as a designed trunk (flow/scripts/cts.tcl, settings ``clock_trunk`` in
flow/lir_top.tcl). The run decided the top's clock structure. It was then taken on
through detailed routing and the final stage on 6 and 4 threads, without a
routed ECO and without a sign-off run, to judge the trunk once routed; its
layout rests on the partition views of pipe-final-1, and its flat timing and
skew were read with the partition of pipe-final-2 under each copy.

Cause. In top-final-1 the tree builder brought the partition clock pins to
about 470 ps at SS, and the top's registers were then held back to the
partitions' registers by 514 BUFx2 delay buffers, balanced at SS only. Chains
of small buffers shrink more from SS to FF than the partition's tree with its
wires, so the top's registers arrived early at FF (hold -22.8 ps into the
partitions, skew 124.6 ps at FF), and at SS the spread of the generic tree over
the 570 um spine gave 120.3 ps of skew.

Fix. Each clock comes down the middle channel through one repeater to the
middle of the spine, and an H-tree of BUFx16f carries it along the spine in
segments of 70.9 um to a node under each column of partition clock pins. Each
node drives the BUFx12f ahead of its two partition pins and a tap for the
top's registers nearest that column. The tree builder builds trees below the
taps only, and the taps are balanced against the partition pins plus the
partition's insertion, with the branches reported at SS and FF::

    clk trunk: columns 67.45 209.15 350.84 492.54 um, spine at 142.22 um, 3140 registers on 4 taps (226 168 352 2394)
    ring_clk trunk: columns 70.72 212.41 354.11 495.80 um, spine at 142.22 um, 587 registers on 6 taps (0 0 529 58)
    Balance: 33 delay buffers added (BUFx2_ASAP7_75t_L, 23.7 ps each at ss)
    Balance: 1 delay buffers added (BUFx2_ASAP7_75t_L, 23.7 ps each at ss)
    Branches of clk at ss: 12, 573.4 to 584.4 ps, spread 11.0 ps
    Branches of clk at ff: 12, 361.7 to 376.4 ps, spread 14.8 ps
    5_cts at ss: setup WNS 26.7 ps, TNS 0.0 ps; hold WNS 28.7 ps, TNS 0.0 ps
    5_cts at ff: setup WNS 220.4 ps, TNS 0.0 ps; hold WNS 9.6 ps, TNS 0.0 ps

Each trunk stage takes about 40 ps at SS with the placement estimate, and the
clock source with the port's driving cell 48 ps.

Global route. No overflow in either pass; the 135 trunk nets were routed again
on M6 and M7 alone::

    6_groute_before_repair at ss: setup WNS -10.7 ps, TNS -10.7 ps; hold WNS 20.4 ps
    6_groute at ss: setup WNS 8.2 ps, TNS 0.0 ps; hold WNS 29.9 ps, TNS 0.0 ps
    6_groute at ff: setup WNS 189.0 ps, TNS 0.0 ps; hold WNS 7.1 ps, TNS 0.0 ps
    Clock trunk: 135 nets routed on M6-M7 in 10 s

Clock arrivals at global route, from the global route's parasitics:

======================================== ================= =================
figure                                   top-final-1       top-route-2
======================================== ================= =================
clk partition pins at SS                 about 470 ps      279.1 to 282.5 ps
clk partition pins at FF                 not recorded      171.8 to 174.3 ps
ring_clk partition pins at SS            not recorded      303.3 to 310.9 ps
top's clk registers at SS                471.6 to 782.6 ps 483.2 to 563.8 ps
top's clk registers at FF                not recorded      290.5 to 351.9 ps
delay buffers from balancing             514 and 36        33 and 1
hold buffers at the clock tree stage     2,716             1,520
setup WNS at global route (SS)           -7.1 ps           +8.2 ps
hold WNS at global route (FF)            -1.4 ps           +7.1 ps
======================================== ================= =================

The top-final-1 register range includes the partition pins themselves, which
its report counted among the registers; the clock tree report now leaves them
out. With the partition's routed insertion of pipe-final-1 (225.3 to 286.9 ps
at SS, 134.5 to 187.1 ps at FF, read from its final database and SPEF), the
partitions' registers would span about 505 to 569 ps at SS and 306 to 361 ps
at FF, and all registers of ``clk`` about 81 ps and 71 ps. That is an
estimate from two databases, not a flat session.

What is left. Two top registers (``east_data_reg[307]``, ``west_key_reg[122]``)
sit 30 ps before the rest on a shallow branch of tap 2, and the core reset
synchronizer and ``core_reset_n_reg``, placed near the north edge 120 um up
the middle channel, 25 ps after it. The worst hold endpoints before repair at
the clock tree stage were paths from input ports (-78.6 ps at FF into
``core_reset_n_reg/SI`` from ``scan_in[48]``): a port's minimum delay of 0
counts from the port registers' mean clock arrival, so an input register
clocked after the mean needs delay. The share of the 1,520 hold buffers on
such paths was not counted.

Detailed route and final stage. 7,259 s of detailed route on 6 threads, from 10,360 markers after
the first pass to none::

    Reserved tracks: 4429 M6 wire shapes, none on the 1112 reserved tracks
    Reserved tracks: 1349 M7 wire shapes, none on the 2223 reserved tracks
    Clock trunk: 135 nets, wiring M1 15.9 um M2 81.7 um M3 147.1 um M4 151.5 um M5 144.5 um M6 3357.0 um M7 2136.9 um
    8_final at ss: setup WNS 2.0 ps, TNS 0.0 ps; hold WNS 20.5 ps, TNS 0.0 ps
    8_final at ff: setup WNS 194.0 ps, TNS 0.0 ps; hold WNS 4.4 ps, TNS 0.0 ps

The project's checks on that database (``make check-layout-rules``,
``check-skew`` and ``check-flat-timing`` with ``TOP_OUT`` set to the run's
folder):

====================================== ================== ==================
figure                                  top-final-1        top-route-2
====================================== ================== ==================
setup WNS at SS, flow's final report    -5.6 ps            +2.0 ps
hold WNS at FF, flow's final report     -22.8 ps           +4.4 ps
trunk pieces over 1 um below M6         267, longest 92.4  34, longest 4.3 um
skew through the hierarchy, clk, SS     120.3 ps           85.4 ps, pass
skew through the hierarchy, clk, FF     124.6 ps           65.1 ps, pass
skew, ring_clk, SS and FF               70.8 and 65.5 ps   45.5 and 34.7 ps
flat timing, func at SS                 setup -89.7 ps     setup -53.2 ps
flat timing, func at FF                 hold -32.2 ps      pass, hold +4.4 ps
flat timing, shift at SS                pass               pass
====================================== ================== ==================

The top-final-1 flat figures were read with the flat session of that time,
which took the port references from the copies' registers too (16 ps worse on
input paths). The flat setup misses at SS are the scan-in paths from the top's
scan ports into the partitions, whose nets this layout still drives without a
slew limit at the partition pins; the slew limit on every pin came into the
constraints after this run's global route. The skew on ``clk`` is set by the
top's two early registers (432.1 ps) and its reset synchronizer (517.5 ps);
each partition's registers span 28.5 ps, and all eight copies 467.6 to
504.7 ps. The top's trunk pieces below M6 are on the tree builder's nets under
the taps, at most 4.3 um.
