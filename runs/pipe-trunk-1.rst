pipe-trunk-1: the partition's clock trunk routed in detail before every other net
==================================================================================

Question. Do the clock trunk pieces below M5 come from competition with the
signal nets for M5 and M6, so that routing the trunk nets first would keep them
on their layers? This is the third attempt at the trunk rule, after a clock
layer range at global route (pipe-final-1) and the trunk nets routed again on
M5 and M6 alone after global routing and in the ECO (pipe-final-2).

Run. ``flow/experiments/trunk_first.tcl`` on a copy of the global route of
pipe-final-3: the guides of every net but the 220 trunk nets were removed, and
``detailed_route`` routed the trunk nets alone on 6 threads, in 567 s, to no
violation. The layout rule check (``scripts/checks/layout_rules.tcl``) then read
the database, in which only the trunk nets are routed. A first variant that
also removed the trunk nets' M2 to M4 guides stopped in the detailed router::

    [ERROR DRT-0229] genGuides_split split_indices is empty on M5.
    [ERROR DRT-0218] Guide is not connected to design for net clknet_2_1_0_p7_clk

Result, against the detailed route of pipe-final-3 with every net:

====================================== ============================ ============================
trunk pieces over 1 um below M5        pipe-final-3, detailed route trunk nets routed first
====================================== ============================ ============================
pieces                                 30 (M2 4, M3 2, M4 24)       31 (M2 10, M3 7, M4 14)
longest                                9.022 um on M4               5.716 um on M4
====================================== ============================ ============================

Routed alone, the trunk nets leave their layers about as often. The piece of
5.518 um on M4 on ``clknet_2_1_0_p8_clk`` at (84.8, 12.9) um is in both: its
global route guide runs on M6 from x 84.36 to 90.63 um in one row of 0.57 um
gcells, with M1 to M5 guides only in the gcell of the pin, and the detailed
router runs it on M4 outside its guides with no other net present. So the
pieces do not come from competition with the signal nets, and routing order
does not move them; removing the lower guides is refused by the router.
In that gcell row (y 12.54 to 13.11 um) a VDD strap on M6 covers y 12.633 to
12.921 um and a reserved track y 13.056 to 13.088 um, which takes seven of the
row's nine M6 tracks, either covered or too close to the strap; the global
route counts what is left as room for the trunk, and the detailed router does
not use it. Only this row was read. A next attempt would keep the trunk's
global route off gcells whose M6 or M5 is mostly taken by the supply grid and
the reserved tracks. The experiment changed nothing in the flow; the rule stays
open.
