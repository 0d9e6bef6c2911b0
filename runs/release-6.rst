release-6: commit 7105a71 from an empty build folder (stopped at the top's detailed route)
==========================================================================================

Question. Does the flow with every long ECO net at double width (commit
bb9f1bc, run top-eco-1) give SIGNOFF PASS at both levels from an empty build
folder?

Build (runs pipe-final-11 and top-final-14). A fresh clone at commit 7105a71,
whose flow is that of bb9f1bc, ``build/`` a link to an empty folder, every
stage on the 14 threads pinned in the flow's makefile. ``make signoff`` started
at 04:31 UTC and was stopped at 05:47 UTC during the top's detailed route,
because the top's clock tree stage had spread ``ring_clk`` over 141.5 ps.

The partition
-------------

The partition's clock tree, global route and detailed route databases are
byte for byte those of release-5. Its routed ECO is not, as in release-4: the
ECO's log is the same as release-5's up to the detailed router's track
assignment, and differs from there on::

    release-5  [INFO DRT-0186] Done with 16462 vertical wires in 5 frboxes and 25495 horizontal wires in 4 frboxes.
    release-6  [INFO DRT-0186] Done with 16388 vertical wires in 5 frboxes and 25514 horizontal wires in 4 frboxes.

Release-4 read 16,432 vertical wires at the same step. So of four builds on
the same routed database, releases 3 and 5 agree and releases 4 and 6 each
differ, and the difference starts inside the ECO's detailed route. The
partition's final stage read::

    Clock trunk: longest piece below M5 3.912 um
    8_final: setup WNS 11.6 ps, TNS 0.0 ps; hold WNS 5.7 ps

against 3.069 um, +10.8 ps and +5.3 ps in release-5. Its timing models moved
by under 1 ps (``clk`` minimum clock tree path 202.0 ps against 202.5 ps), and
the top, built on them, was placed differently.

The top's clock tree
--------------------

On that placement the tree builder again left registers on upper-level nets.
The clock tree stage of commit 627b7b1 moves each to the leaf net of the
nearest buffer below its net, level by level. For ``ring_reset_n_reg``, at
(327.9, 160.9) um in the spine, the only buffer below its level-3 net was a
long-wire repeater that the builder's clock net repair had put beside it, and
that repeater fed only the leaf buffers of the ring input registers in the
middle channel, 70 to 115 um north. The register went onto one of their leaf
nets, its clock slew then exceeded 55 ps, and the leaf split gave it a leaf
buffer of its own one level further down::

    Upper-level sink: ring_reset_n_reg moved from clknet_3_1__leaf_ring_clk_tap_2 to clknet_leaf_0_ring_clk_tap_2
    Upper-level sink: u_root.u_node.in_data_reg\[14\] moved from clknet_3_0__leaf_ring_clk_tap_2 to clknet_leaf_65_ring_clk_tap_2
    Leaf nets: 1 split into 1 groups for 1 registers over 55.0 ps
    ring_clk at ss: 587 registers, latency 439.7 to 581.2 ps, mean 451.1 ps, spread 141.5 ps

A spread of the top's own registers beyond 100 ps cannot pass the skew check
through the hierarchy, whose limit is 100 ps, so the build was stopped.

Fix, commit bce78d8. A register on an upper-level net now goes to the leaf net
of its clock (or of its clock gate) whose driver is nearest, searched over the
whole tree. When no leaf driver lies within 20 um, the span of a leaf group in
the leaf split, the register gets a BUFx8 leaf buffer of its own on its net,
at the depth of the buffers beside it. The stage now stops when a level's own
registers spread more than 100 ps at either corner. The stage was run on
release-6's placed top (``4_place.odb``) twice, with the partition views of
release-6:

============================================ ============== ============== ============
``ring_clk`` at the clock tree stage         release-6      nearest leaf   bce78d8
                                             (627b7b1)      net alone
============================================ ============== ============== ============
``ring_reset_n_reg``                         north leaf_0   leaf_64,       own buffer
                                                            58.3 um
``u_root.u_node.in_data_reg[14]``            leaf_65        leaf_65,       own buffer
                                                            40.9 um
spread at SS                                 141.5 ps       101.7 ps       65.6 ps
spread at FF                                 102.5 ps       67.8 ps        49.3 ps
stage                                        passed         stopped by     passed
                                                            the guard
============================================ ============== ============== ============

The middle column is a first version of the fix that only took the nearest
leaf net, with the guard as committed. It stopped with::

    Error: cts.tcl, 689 ring_clk at ss: registers spread 101.7 ps, over 100.0 ps

so the guard was seen to fail on a bad tree. With bce78d8 the stage moved
``east_data_reg[304]`` to a leaf net 17.6 um away, as release-5 did, and gave
the other two registers buffers of their own; ``clk`` spread 39.7 ps at SS and
29.9 ps at FF, and the stage's setup and hold were those of release-6's
(+40.6 ps, +9.7 ps). Release-5's clock tree stage read 63.3 ps for ``ring_clk``
at SS.

Not run. The top's routed stages, sign-off and the project's own checks of
this build; commit bce78d8 is built from an empty folder in run release-7.
