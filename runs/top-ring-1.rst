top-ring-1: spread of the top's ring_clk registers
===================================================

Probe on the final database and SPEF of run top-final-13 (release-5, commit
b27a38f), in one OpenSTA session of OpenROAD at SS with the partition's timing
models, the ``func`` constraints and propagated clocks. For each of the top's
587 ``ring_clk`` registers the session read the late rising arrival at the
clock pin, grouped the registers by their leaf net, and walked the clock path
of the earliest and the latest register back to the ``ring_clk`` port.

The top's ``ring_clk`` registers arrive from 418.5 ps
(``u_root.u_node.reply_data_reg[43]``) to 469.9 ps
(``u_root.u_node.in_data_reg[12]``), a spread of 51.4 ps, which is the figure
that the skew check through the hierarchy gives for ``ring_clk`` at SS. The
partitions' registers lie inside that range. Two groups of registers set the
two ends:

* The 65 registers of tap 3, the reply registers of the root node east of the
  middle column, arrive at 418.5 to 422.2 ps. The tap is balanced against the
  partition pins, and its short tree lands about 10 ps before the bulk of
  tap 2.
* 15 of the 16 ring input registers ``u_root.u_node.in_data_reg`` and the two
  stages of the ring reset synchronizer lie in the middle channel at x = 286.6
  to 286.8 um, from y = 239 to 276 um, next to the ring pins on the north edge
  and 68 to 105 um north of the spine. Tap 2's tree, built from the spine, reaches them
  through the repeater ``wire9910`` (BUFx16f), which the clock net repair put
  on a long wire in the clock tree stage, and leaf buffers at the north end.
  Their three leaf nets arrive at 468.4 to 469.9 ps, against 422.5 to 443.3 ps
  for the other 59 leaf nets of tap 2, which lie in the spine.

========================================= ============ ================
registers                                 leaf nets    arrival at SS
========================================= ============ ================
tap 3, reply registers of the root node   8            418.5 to 422.2 ps
tap 2, spine                              59           422.5 to 443.3 ps
tap 2, ring outputs, spine's south edge   2            456.2 to 456.9 ps
tap 2, ring reset register and one input  1            454.1 to 454.4 ps
tap 2, ring inputs and reset synchronizer 3            468.4 to 469.9 ps
========================================= ============ ================

The clock tree stage of the same build reported ``ring_clk at ss: 587
registers, latency 459.0 to 522.4 ps, spread 63.3 ps`` on placement
estimates, so the spread is set in that stage and not by the route.

The spread is within the 100 ps budget of the skew check (51.4 ps at SS and
44.6 ps at FF through the hierarchy), and the top's port-register skew check
passes, so nothing was changed. A tap of its own for the registers in the
middle channel, fed from the trunk's entry, which runs past them, and delayed
to the other taps' target, would remove the late group. It was not tried.
