release-7: commit bce78d8 from an empty build folder (stopped by the clock tree guard)
======================================================================================

Question. With upper-level registers given the nearest leaf net of their clock
or a leaf buffer of their own, and the clock tree stage stopping on a spread
over 100 ps (commit bce78d8, run release-6), does ``make signoff`` from an
empty build folder pass at both levels?

Build (runs pipe-final-12 and top-final-15). A fresh clone at commit bce78d8,
``build/`` a link to an empty folder, every stage on the 14 threads pinned in
the flow's makefile. ``make signoff`` ran from 05:47 to 06:51 UTC and stopped
in the top's clock tree stage on its new guard::

    ring_clk at ss: 587 registers, latency 339.5 to 473.5 ps, mean 445.9 ps, spread 134.0 ps
    Error: cts.tcl, 701 ring_clk at ss: registers spread 134.0 ps, over 100.0 ps

The partition
-------------

The partition's clock tree, global route and detailed route databases are
once more byte for byte those of release-5, and its routed ECO once more
differs, now with 16,450 vertical wires at the track assignment (release-5
16,462, release-4 16,432, release-6 16,388). Its final stage read::

    Clock trunk: longest piece below M5 3.117 um
    8_final: setup WNS 16.5 ps, TNS 0.0 ps; hold WNS 5.7 ps

The top's clock tree
--------------------

No register was left on an upper-level ``ring_clk`` net this time; the stage
moved one ``clk`` register (``east_data_reg[306]``, 14.8 um). The early
registers were the 16 ring input registers ``u_root.u_node.in_data_reg`` in
the middle channel. Before the tree builder ran they were loads of the tap
buffer ``ring_clk_tap_2_buffer`` with the other 514 registers of that tap; the
builder then reported 514 sinks for the tap's net and left the 16 on a clone
of the tap buffer, ``clone_1_ring_clk_tap_2_buffer``, fed from the trunk node
through a long-wire repeater. That path skips the tap's two delay buffers and
the builder's three levels below the tap::

    u_root.u_node.in_data_reg[15]/CLK 339.5 <- clone_1_ring_clk_tap_2_buffer BUFx12f_ASAP7_75t_L @286.848 256.23 fanout 16
    clone_1_ring_clk_tap_2_buffer/A 311.8 <- wire9922 BUFx6f_ASAP7_75t_SL @287.604 216.0 fanout 1
    wire9922/A 279.5 <- ring_clk_trunk_node_2_buffer BUFx16f_ASAP7_75t_L @354.132 142.02 fanout 4

The balancing only delays the branches it knows, the taps and the buffers
ahead of the partition pins, so the clone's registers stayed 100 ps early.
Which part of the tree builder's session makes the clone was not found; its
log names no clone.

Fix, commit 07a374f, in two parts.

* Before balancing, the stage walks each clock from its port and gives every
  subtree whose sinks no branch covers a branch of its own (here the repeater
  ``wire9922`` and the clone below it, 16 sinks), so that it gets delay
  buffers like any other branch.
* With that alone the stage gave ``ring_clk`` a spread of 70.8 ps at SS, the
  16 registers still 45 ps early, although the branches' means were within
  8 ps. The balancing estimated the nets that ``insert_buffer`` and the clock
  net repair had made, among them the trunk and the 150 um to the ring input
  registers, as signal nets, and the stage marks the tree's nets as clock
  nets, with the clock layers' lower wire resistance, only after balancing.
  The stage now marks them before balancing as well.

Run top-cts-3: the clock tree stage of 07a374f on release-7's placed top with
release-7's partition views, and on release-7's placed partition.

================================= =================== ================== ==================
top clock tree stage              bce78d8 (release-7) subtrees as         07a374f
                                                      branches only
================================= =================== ================== ==================
``ring_clk`` spread at SS         134.0 ps            70.8 ps            35.3 ps
``ring_clk`` spread at FF         73.3 ps             39.7 ps            25.9 ps
``clk`` spread at SS, FF          42.8 ps, 29.1 ps    42.4 ps, 28.9 ps   42.4 ps, 28.9 ps
``ring_clk`` branches at SS       5.7 ps              8.0 ps             21.8 ps
setup, hold at the stage          stopped             +37.5, +10.0 ps    +36.5, +10.0 ps
================================= =================== ================== ==================

The wider branch spread of ``ring_clk`` in the last column is one branch
delayed past the target by its last delay buffer, within the spread of the
registers. On the partition the stage of 07a374f wrote a database byte for
byte that of release-7, since the partition's trees have no uncovered subtree
beyond its one ``ring_clk`` tree, which is then its clock's only branch.

Not run. The rest of this build; commit 07a374f is built from an empty folder
in run release-8.
