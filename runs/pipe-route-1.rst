pipe-route-1: clock tree and routing of the partition
=====================================================

This is the first partition build with the scan chains stitched by location
(five core chains of 576 or 577 flops, a ring chain of 724, eight synchronizer
stages left out) and with the denser power grid.

Clock tree. Every SRAM clock pin is a sink behind its own buffer, balanced
with the registers, and no separate macro tree is built::

    SRAM clock pins: 11 behind their own BUFx6f_ASAP7_75t_L
    clk at ss: 2885 registers, latency 294.1 to 332.3 ps, mean 309.8 ps, spread 38.2 ps
    ring_clk at ss: 730 registers, latency 193.9 to 218.4 ps, mean 202.8 ps, spread 24.5 ps
    Register clock pins: slew at most 47.2 ps
    u_table1.g_256x128.u_ram/clk: slew 43.4 ps, at ss 301.9 ps (-8.0 ps from the mean)

The SRAM pins arrive within 9 ps of the register mean at both corners, and
clock-pin slew stays under the 60 ps limit, which closes R11 for the
partition. After the SDC is sourced again and timing repaired::

    5_cts at ss: setup WNS 3.5 ps, TNS 0.0 ps; hold WNS 18.0 ps
    5_cts at ff: setup WNS 213.8 ps, TNS 0.0 ps; hold WNS 7.7 ps

Global route has no overflow with every fourth M6 track reserved. Repair at
global route fixed setup (-31.5 ps before it) and inserted 169 hold buffers,
but left hold at the fast corner short::

    6_groute at ss: setup WNS -0.6 ps, TNS -0.6 ps; hold WNS 12.4 ps
    6_groute at ff: setup WNS 213.2 ps, TNS 0.0 ps; hold WNS -22.1 ps, TNS -262.6 ps

The misses at FF appeared with the stitched chains, whose short flop-to-flop
scan paths meet the flow's free scan enable. They are left to a hold ECO on the
routed database, since detailed routing does not change them.

The static drop on the placed database, at 0.1 toggles a cycle on every net
and the macro power of the specification added to each SRAM, was 0.617% on VDD
and 0.534% on VSS against the partition's 1% (``make lir_pipe-ir``). With the
earlier 5.4 um M5 pitch the same analysis read 1.54%.

Not run yet in this record: detailed routing, the final checks, GDS and
sign-off.
