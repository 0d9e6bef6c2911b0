pipe-trunk-5: blocked trunk, kept or held, and a clean-up route after the held route
====================================================================================

Question. Runs pipe-trunk-3 and pipe-final-5 routed the trunk alone behind
blockages below its layers (5 pieces over 1 um in the partition) but held it as
special wiring for the other nets, against which the router did not judge
corner spacing. Can the blocked trunk stay regular wiring while the other nets
are routed, can the windows be cut so that the last pieces go, can the router
reach trunk pins by via stacks alone, and can a route of the whole layout after
the held route repair what the held route left?

Runs. All on copies of release-9's build folders (commit 1fddcbd), with the
experiment scripts in ``flow/experiments``; nothing in the flow changed.

1. ``trunk_blocked.tcl`` on the partition's global route (``WINDOW=0.4``,
   ``GUIDE_AREA=0``, ``SEPARATION=0.1``), first with the windows of every pair of
   trunk pins cut apart (1,366 pairs): the router held 90 violations from the
   eighth iteration to the eleventh, and the run was stopped. Then with only
   pairs of pins of one net cut (100 pairs, 4,993 blockages a layer), 12 threads::

       trunk pass: 3 violations in 1786 s
       FAIL trunk: 3070 pieces off M5-M6 on 220 trunk nets, 6 longer than 1.0 um (M2 2, M3 2, M4 2), longest 1.864 um

   The three violations are spacing and a short between trunk wiring and the
   blockages, which go with the blockages.
2. ``trunk_kept.tcl`` (``HOLD=0``): every other net routed with the trunk's
   regular wiring kept, 7 threads::

       kept wiring: 220 nets routed, 24956 to route
       kept route: 0 violations in 2157 s
       FAIL trunk: 3095 pieces off M5-M6 on 220 trunk nets, 24 longer than 1.0 um (M2 1, M3 11, M4 12), longest 3.214 um

3. ``trunk_stacked.tcl``: the trunk nets alone with the routing range set to
   M5-M6 and ``-via_access_layer M1``, 3 threads. The router stopped::

       [ERROR DRT-0255] Maze Route cannot find path of net clknet_2_2__leaf_p3_clk in worker of routeBox ( 23940 31920 ) ( 27930 35910 ).

4. ``trunk_hold.tcl`` and ``trunk_held.tcl`` on the database of step 1: the
   trunk held, every other net routed, the trunk released, 8 threads::

       held route: 0 violations in 951 s
       7_droute_held at ss: setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 14.0 ps, TNS 0.0 ps
       FAIL trunk: 3070 pieces off M5-M6 on 220 trunk nets, 6 longer than 1.0 um (M2 2, M3 2, M4 2), longest 1.864 um

5. ``trunk_kept.tcl`` on that released layout, a clean-up route of the whole
   layout with every net routed, 8 threads. With the trunk's non-default rule
   (double spacing, on 52 of the 220 nets) the router found 608 violations
   (metal spacing 601, end of line 7) in its first iteration and the same 608,
   with the same wire length, in its second, and the run was stopped. With
   ``DROP_NDR=1``::

       non-default rule dropped on 52 of 220 trunk nets
       kept wiring: 25134 nets routed, 42 to route
       kept route: 0 violations in 378 s
       FAIL trunk: 3070 pieces off M5-M6 on 220 trunk nets, 6 longer than 1.0 um (M2 2, M3 2, M4 2), longest 1.864 um

   The first iteration found 7 violations (end of line 1, end-of-line keep-out
   6) and the fourth none. The six pieces are the held route's, at the same
   places and lengths.
6. ``trunk_blocked.tcl`` on the top's global route (the same settings,
   blockages on M2 to M5, 56 pairs of windows cut). A first run with the
   router's 64 iterations was killed by the kernel's out-of-memory handler at
   28 GB in the stubborn-tile iterations while step 2 ran beside it; with
   ``END_ITER=8``, 7 threads, peak 28.7 GB::

       trunk pass: 32 violations in 1728 s
       FAIL trunk: 3519 pieces off M6-M7 on 137 trunk nets, 3 longer than 1.0 um (M2 1, M4 2), longest 1.162 um

Diagnosis. Kept as regular wiring, the trunk does not stay where the blocked
pass put it: the router rips trunk nets up while it routes the other nets and
routes them again without the blockages (24 pieces against 6, and 21 in
release-9). Cutting the windows of one net's pins apart did not remove the
pieces of run pipe-trunk-3 either, since they run through the windows of other
trunk nets' pins: on ``u_parent_meter.held_clk`` the M2 run from the root
buffer's input at x 118.656 um to the clock gate's output at 120.435 um passes
the windows of the root buffer's output, the gate's clock input and two delay
buffers of the gate's clock, all within 2 um; cutting every pair apart left
violations that the router did not clear. The router's routing range with via
access below it does not reach the cells' M1 pins. The clean-up route is what
the held method lacked: once the trunk is released and judged by the default
rules, as the other nets saw it while it was held, the router repaired what it
found in 378 s without touching the trunk. Whether that clears the corner
spacing misses of run pipe-final-5 is read at sign-off in run pipe-final-15.

=================================== ================== ===========================
partition, detailed route           release-9          steps 1, 4 and 5
=================================== ================== ===========================
trunk pieces over 1 um below M5     21 after the ECO   6 (M2 2, M3 2, M4 2)
longest                             2.830 um           1.864 um
router violations                   0                  0 after the clean-up route
trunk nets with double spacing      52                 0
=================================== ================== ===========================

The top's blocked trunk pass gave 3 pieces, longest 1.162 um, against 42 in
release-9; the other nets were not routed there.
