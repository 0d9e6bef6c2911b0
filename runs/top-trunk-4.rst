top-trunk-4: the blocked and held trunk tried at the top, on a copy
===================================================================

Question. Does the partition's method (run pipe-trunk-3: the trunk routed in
detail alone with the layers below it blocked outside pin windows, then held
as special wiring while every other net routes) carry over to the top, whose
trunk runs on M6 and M7 across a core twelve times the partition's?

Run. On a copy of release-1's top build folder, ``flow/scripts/route_detail.tcl``
with the trunk phases redid the detailed route, in three settings on 14
threads. The layout rule check measured the trunk after each.

=========================================== =================================================
setting                                     outcome
=========================================== =================================================
M2 to M5 blocked across the core, 0.4 um     33 GB of memory, 49 violations on M5 when stopped
windows round cell pins only
M2 to M5 blocked inside the trunk guides'    trunk route: 2 shorts, at the ports ``clk`` and
area only, 0.5 um windows round cell pins    ``ring_clk``, which had no window
the same with windows round the ports too    trunk route: 0 violations in 721 s; the route of
                                             the other nets with the trunk held ended with 1
                                             violation, an M2 short between ``_12288_`` and
                                             ``ring_clk_tap_3_buffer_delay_3`` at
                                             (445.82, 138.42) um
=========================================== =================================================

On the last database the check read 18 trunk pieces over 1 um below M6,
longest 5.158 um on M4, against 46 (longest 21.196 um) in release-1. A detailed
route of the last database without the trunk held was started to clear the
short; the machine was replaced before its result was read, and its build
folder is gone, so no figure of it stands.

Diagnosis. Blocking the whole core is too large at the top: with the
blockage rectangles on M2 to M4 and M5 across the core the router's memory
reached 33 GB. Blocking only the trunk guides' area is cheap, but a trunk hop that the
router takes just outside a guide's area is not blocked, which leaves the
longer M4 pieces. The remaining short is against a held trunk net. The held copy
of the trunk was made from the wire path, which leaves out the router's patch
rectangles, so the router could not see a patch and could put a signal wire
against it. Run top-final-7 added the patches to the held copy and the short
came back on the same two nets, 0.47 um away, so that was not its cause; the
trunk hop there covers another net's pin (run top-final-7).

=============================== ======================= =======================
top                             release-1               top-trunk-4, last try
=============================== ======================= =======================
trunk pieces over 1 um below M6 46, longest 21.196 um   18, longest 5.158 um
detailed route violations       0                       1 (M2 short)
sign-off                        SIGNOFF PASS            not run
=============================== ======================= =======================
