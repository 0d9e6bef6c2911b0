top-cts-1: registers on an upper level of the top's clock tree
==============================================================

Question. Release-3's ``make check-skew`` read 86.9 ps of ``clk`` skew through
the hierarchy at SS against 55.6 ps in release-1, with the earliest register
``east_data_reg[304]`` at 412.9 ps. What clocks it early, and does a fix in the
clock tree stage close the gap?

Diagnosis. On release-3's routed top, ``report_checks -format
full_clock_expanded`` to ``east_data_reg[304]/D`` at SS shows its clock from
the west tap of ``clk`` through three tree levels only::

    clkbuf_0_clk_tap_2/Y (BUFx12_ASAP7_75t_L)        2   11.3   21.4   25.4 1485.1
    clkbuf_1_1_0_clk_tap_2/Y (BUFx12_ASAP7_75t_L)    2   10.7   21.1   31.4 1516.5
    clkbuf_2_3_0_clk_tap_2/Y (BUFx12_ASAP7_75t_L)   13   27.3   36.2   33.6 1550.1
    east_data_reg[304]/CLK (SDFHx3_ASAP7_75t_L)             48.7    9.4 1559.5

where ``west_handle_reg[131]``, on the same branch, has one more buffer
(``clkbuf_leaf_49_clk_tap_2``, 67.0 ps). A walk of every net below the clock
ports of release-3's ``5_cts.odb`` and final database, the tree builder's dummy
loads aside, found one net at the top that drives both tree buffers and a
register: ``clknet_2_3_0_clk_tap_2``, 12 leaf buffers and
``east_data_reg[304]``; none in the partition. The tree builder left that
register one level up. Without it the top's ``clk`` registers start at 440.4 ps
and the hierarchy's skew would be 59.5 ps.

Fix. After ``clock_tree_synthesis``, the clock tree stage walks the tree from
``clk`` and ``ring_clk``, moves each register found on a net beside tree
buffers to the leaf net of the nearest buffer below it, and stops if any
remain. Commit 627b7b1.

Run. That commit's ``flow/scripts/cts.tcl`` on release-3's placed top
(``4_place.odb``, partition views of pipe-final-8), 14 threads::

    Upper-level sink: east_data_reg\[304\] moved from clknet_2_3_0_clk_tap_2 to clknet_leaf_42_clk_tap_2
    Upper-level sink: u_root.u_node.u_buffer.storage\[7\]_reg\[14\] moved from clknet_3_0__leaf_ring_clk_tap_2 to clknet_leaf_3_ring_clk_tap_2
    Upper-level sinks: 2 moved to leaf nets, none left
    clk at ff: 3140 registers, latency 291.8 to 315.5 ps, mean 304.6 ps, spread 23.7 ps
    clk at ss: 3140 registers, latency 495.0 to 529.7 ps, mean 514.5 ps, spread 34.7 ps
    5_cts: setup WNS 25.6 ps, TNS 0.0 ps; hold WNS 9.9 ps

The second register, ``storage[7]_reg[14]``, is the one that the stage's
slew split had given a leaf buffer of its own in release-3
(``clock_leaf_split_0``). The guard was run once on release-3's ``5_cts.odb``
without the move and stopped: ``registers still on upper-level clock nets:
clknet_2_3_0_clk_tap_2``.

==================================== ======================== =========
top, clock tree stage                release-3 (top-final-11) top-cts-1
==================================== ======================== =========
``clk`` registers, spread at SS      64.9 ps                  34.7 ps
``clk`` registers, spread at FF      46.4 ps                  23.7 ps
``ring_clk`` registers, spread at SS 63.3 ps                  63.3 ps
register clock slew, worst           54.4 ps                  40.8 ps
setup WNS at SS                      +25.8 ps                 +25.6 ps
hold WNS (worse corner)              +9.9 ps                  +9.9 ps
==================================== ======================== =========

The routed result and the skew through the hierarchy are in the release runs
that follow: release-4 built commit 627b7b1 from an empty build folder and
stopped in the top's ECO wire session on a pin name, which commit b27a38f
fixes; release-5 builds b27a38f from an empty build folder.

Probe of the trunk rule's pieces, same session. The clock trunk rule's pieces
were set against the supply straps of the lowest trunk layer (M5 in the
partition, M6 at the top) on release-3's final databases, to test whether
trunk buffers placed clear of the straps would remove them. Of the
partition's 18 pieces over 1 um, 2 start at a pin under an M5 strap and the
others at pins 0.03 to 1.16 um from one; at the top the pins of the 18 longest
pieces lie 0 to 2.12 um from an M6 strap, with one under a strap. Of all the
partition's 862 trunk pins, 129 lie under a strap. The pieces do not follow the
straps, so that fix was not tried.
