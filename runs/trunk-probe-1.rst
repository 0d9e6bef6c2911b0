trunk-probe-1: the trunk rule's pieces against their nets' route guides
========================================================================

Question. The clock trunk rule fails on short pieces of trunk wiring below
the trunk layers, 17 in the partition and 58 at the top in release-8. Earlier
records called most of them pin access. Does the global route put them there,
in guides on the lower layers, or does the detailed router leave its guides?

Method. ``flow/experiments/trunk_guides.tcl`` read the final databases of
release-8 (runs pipe-final-13 and top-final-16, commit 07a374f), found the
pieces as the layout rule check does, and set each piece over 1 um against
the route guides that the database keeps for its net: the length of the piece
outside the net's guides on the piece's own layer, the length under the net's
guides on the trunk layers, and whether a pin of the net lies within 0.2 um of
the piece. Commands, from the repository::

    DESIGN=lir_pipe CHECKPOINT=<release-8>/lir_pipe/final/lir_pipe.odb \
      openroad -no_init -exit -threads 1 flow/experiments/trunk_guides.tcl
    DESIGN=lir_top CHECKPOINT=<release-8>/lir_top/final/lir_top.odb \
      openroad -no_init -exit -threads 1 flow/experiments/trunk_guides.tcl

The probe's last lines::

    17 pieces over 1 um; 17 run over 0.3 um outside the net's guides on their own layer; 8 lie wholly under the net's guides on M5-M6; 14 lie at a pin of the net
    58 pieces over 1 um; 56 run over 0.3 um outside the net's guides on their own layer; 28 lie wholly under the net's guides on M6-M7; 45 lie at a pin of the net

The partition's longest pieces::

    2.830 um on M4 at (26.533, 28.800): 2.260 um outside its layer's guides, 2.830 um under trunk-layer guides, pin at the piece  clknet_2_0__leaf_p3_clk
    2.758 um on M4 at (64.285, 20.688): 2.633 um outside its layer's guides, 0.695 um under trunk-layer guides, pin at the piece  clknet_3_3__leaf_ring_clk
    2.740 um on M4 at (21.301, 56.592): 2.280 um outside its layer's guides, 0.460 um under trunk-layer guides, pin at the piece  clknet_2_2__leaf_p3_clk
    2.194 um on M3 at (85.176, 50.827): 2.194 um outside its layer's guides, 2.194 um under trunk-layer guides, pin none  clknet_2_3__leaf_u_child_meter.refill_clk

and the top's::

    3.958 um on M5 at (479.568, 148.981): 3.029 um outside its layer's guides, 3.958 um under trunk-layer guides, pin at the piece  clknet_5_25__leaf_clk_tap_3
    3.790 um on M4 at (530.869, 170.160): 3.790 um outside its layer's guides, 3.790 um under trunk-layer guides, pin none  clknet_5_31__leaf_clk_tap_3
    3.550 um on M5 at (479.904, 121.909): 3.491 um outside its layer's guides, 3.550 um under trunk-layer guides, pin at the piece  clknet_5_6__leaf_clk_tap_3

============================================ ================ ================
figure                                       partition        top
============================================ ================ ================
pieces over 1 um                             17               58
by layer                                     M2 2, M3 1,      M2 6, M3 26,
                                             M4 14            M4 8, M5 18
outside the guides on their own layer        0.48 to 2.63 um  over 0.3 um for
                                             for every piece  56, up to 3.79 um
at a pin of the net                          14               45
wholly under the net's trunk-layer guides    8                28
============================================ ================ ================

The longest piece of the partition is typical. The global route gave
``clknet_2_0__leaf_p3_clk`` two M5 verticals, at x = 26.2 to 26.8 um and
29.1 to 29.6 um, joined by an M6 guide along y = 28.5 to 29.1 um, and M1 to
M5 guides only in the gcell of the pin ``clkbuf_leaf_4_p3_clk/A`` between
them. The detailed router joined the two verticals by 2.8 um of M4 through
that pin's gcell instead of M6.

Diagnosis. The pieces are not pin access that the guides force. Every piece
in the partition, and all but two at the top, runs well outside the net's
guides on its own layer; the global route put these hops on the trunk layers,
and the detailed router moved them down, most of them next to a pin of the
net. That agrees with run top-trunk-2, where new trunk guides did not steer
nets that the router ripped up. ``detailed_route`` takes a layer range only
for all nets at once (``-bottom_routing_layer``, ``-top_routing_layer``), so
the flow has no way to hold the trunk nets alone to their layers in the
detailed route. Blockages below the trunk, the other way, needed the trunk
held as special wiring, which the router does not judge for corner spacing
(runs pipe-final-5 and top-final-7).

Nothing was changed in the flow. The figures stand as release-8's in
``signoff/pending`` and in the README.
