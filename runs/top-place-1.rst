top-place-1: first placement of the top
=======================================

The top was synthesized with ``lir_pipe`` as a hardened block read from the
placed partition's abstract and its SS, TT and FF timing models. Its own logic
came to 20,143 cells (plan about 15,000, ceiling 30,000). The 24 counter pairs
are most of it, about 11,400 cells.

The die is 568.9 x 284.4 um, a 2:1 rectangle, with channels of 10.6 um between
partitions and a spine of 69.3 um. The spine is wider than the planned 40 um
because the 131 um partitions and the 2:1 shape leave the extra height there.
The check on the merged geometry placed every one of the 12,680 partition M6
tracks on a top track, in the R0 and the MX rows. A south row shifted by one
track fails it (``tests/cases/top_tracks_shifted.tcl``).

Placed timing at SS::

    4_place_func: setup WNS 129.7 ps, TNS 0.0 ps; hold WNS -1.6 ps
    4_place_shift: setup WNS 1019 ps

The worst path is ``desc_data[728]`` to the west register of pipe 7. The top's
own share of each path to or from a partition pin stays inside 600 ps, with a
worst margin of +44.8 ps in and +107.1 ps out.

The partition views came from before the clock tree, with the clock-tree
latency of the models set to zero. They must be written again from the routed
partition, and the top's tree balanced to the latency they give.
