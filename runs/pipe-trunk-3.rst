pipe-trunk-3: the partition's trunk routed alone behind blockages, then held
=============================================================================

Question. Run top-trunk-3 showed that the detailed router keeps a net inside
its guides' area but not on their layers. Blocking every layer below the trunk
layers, except in a window around each trunk pin, should leave the router no
way off the trunk layers but the pin's own via stack. The other nets must then
be routed without the router ripping the trunk up again.

Run. On a copy of the global route of release-1 (pipe-final-4),
``flow/experiments/trunk_blocked.tcl`` (``GUIDE_AREA=0``, ``WINDOW=0.4``) set
every other net's guides aside,
blocked M2 to M4 across the core outside windows of 0.4 um around the 862
trunk pins (4,637 blockages a layer), routed the 220 trunk nets alone, dropped
the blockages and restored the guides. It then copied each trunk net's wiring
into special wiring and marked the net special. ``flow/experiments/trunk_held.tcl``
routed every other net around it and released the trunk. 10 and 14 threads::

    trunk pass: 0 violations in 622 s
    held route: 0 violations in 949 s
    trunk nets released: 220, 0 without regular wiring
    7_droute_held at ss: setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 14.2 ps, TNS 0.0 ps
    7_droute_held at ff: setup WNS 185.6 ps, TNS 0.0 ps; hold WNS -1.9 ps, TNS -4.2 ps
    FAIL trunk: 3054 pieces off M5-M6 on 220 trunk nets, 5 longer than 1.0 um (M2 2, M3 2, M4 1), longest 1.864 um

The held route needed three changes before it ran through. With the trunk's
guides kept, the router stopped on them (``DRT-0218 Guide is not connected to
design``); with its pins connected, it stopped at the end on ``DRT-0300
Preferred access point is not found``; and it cleared the regular wiring of the
special nets, so that all 220 came back without wiring. The guides are now set
aside, the pins disconnected and the regular wiring detached from each net
until release. A window of 0.3 um left two violations that the router had not
cleared after 21 iterations, and that run was stopped.

====================================== =================== ===================
partition, detailed route              release-1           blocked and held
====================================== =================== ===================
trunk pieces over 1 um below M5        17 after the ECO    5 (M2 2, M3 2, M4 1)
longest                                3.130 um            1.864 um
violations                             0                   0
setup SS before the ECO                +10.2 ps            +5.4 ps
hold FF before the ECO                 -2.8 ps             -1.9 ps
====================================== =================== ===================

The five pieces left lie between pins whose windows touch: the ICG output and
the tree root beside it on ``u_parent_meter.held_clk``, and neighbouring
buffers of the delay chains. While held, the trunk shows the other nets its
special wiring's default spacing, not the double spacing of the tree's root
rule; the router's own check passed on the result.
