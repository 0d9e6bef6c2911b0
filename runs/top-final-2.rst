top-final-2: the H-tree top on the partition of pipe-final-2
============================================================

The top was built again from synthesis on the views of pipe-final-2, with the
H-tree clock of top-route-2 and a slew limit of 320 ps on every pin in its
constraints, and taken to GDS and sign-off. The first attempt stopped at the
end of its global route, when the trunk nets routed alone on M6 and M7 left
congestion (GRT-0116); the trunk route now allows congestion and reports it,
and the stage was run again. Because that change touched a script that the
partition's stages also read, the run kept the partition's views, GDS and
placement with make's ``-o``; the partition itself was not rebuilt.

Clock tree::

    clk trunk: columns 67.45 209.15 350.84 492.54 um, spine at 142.22 um, 3140 registers on 4 taps (223 168 356 2393)
    Balance: 29 delay buffers added (BUFx2_ASAP7_75t_L, 23.7 ps each at ss)
    Balance: 7 delay buffers added (BUFx2_ASAP7_75t_L, 23.7 ps each at ss)
    Branches of clk at ss: 12, 556.9 to 570.5 ps, spread 13.6 ps
    Branches of clk at ff: 12, 351.2 to 366.0 ps, spread 14.8 ps
    u_pipe0/clk: slew 15.5 ps, at ss 284.2 ps
    5_cts at ss: setup WNS 40.6 ps, TNS 0.0 ps; hold WNS 17.4 ps, TNS 0.0 ps
    5_cts at ff: setup WNS 236.7 ps, TNS 0.0 ps; hold WNS 9.4 ps, TNS 0.0 ps

Global route (450 s on 12 threads), no overflow in the full passes::

    6_groute at ss: setup WNS 2.4 ps, TNS 0.0 ps; hold WNS 29.0 ps, TNS 0.0 ps
    6_groute at ff: setup WNS 197.4 ps, TNS 0.0 ps; hold WNS 3.8 ps, TNS 0.0 ps
    Clock trunk: 137 nets routed on M6-M7 in 68 s, overflow 3

Detailed route, 3,911 s on 12 threads, from 10,606 markers after the first pass
to none. Final stage::

    Reserved tracks: 4554 M6 wire shapes, none on the 1112 reserved tracks
    Reserved tracks: 1553 M7 wire shapes, none on the 2223 reserved tracks
    Clock trunk: longest piece below M6 6.860 um
    8_final at ss: setup WNS -8.0 ps, TNS -8.0 ps; hold WNS 19.2 ps, TNS 0.0 ps
    8_final at ff: setup WNS 193.0 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps

The one setup miss is ``scan_out[45]``, the scan output of ``u_pipe7`` to the
north pins above the middle channel.

The project's checks on the final databases of this run and pipe-final-2:

====================================== ================== ==================
check                                   top-final-1        top-final-2
====================================== ================== ==================
skew, clk, SS and FF (limit 100 ps)     120.3, 124.6 ps    85.0, 62.3 ps, pass
skew, ring_clk, SS and FF               70.8, 65.5 ps      55.0, 35.8 ps, pass
flat timing, func at SS                 setup -89.7 ps     setup -11.8 ps
flat timing, func at FF                 hold -32.2 ps      pass, hold +7.0 ps
flat timing, shift at SS and FF         hold -32.2 at FF   pass
top trunk pieces over 1 um below M6     267, 92.4 um       31, 6.9 um
merged layout, trunk pieces             2,206              296
reserved tracks, padding                pass               pass
SLVT share of the top                   1.07%              0.86% of 25,839
widest channel                          10.638 um          10.638 um
====================================== ================== ==================

The flat setup miss at SS is the same scan output, 11.8 ps there; the scan-in
paths into the partitions, which missed by 53.2 ps in top-route-2, pass now
that the top's repair sees a slew limit at the partition pins. The ``clk``
skew runs from ``west_key_reg[119]`` (416.3 ps at SS) to
``u_pipe7/p3_entries_reg[191]`` (501.3 ps).

Sign-off (``make lir_top-signoff``). Hold now passes at every corner, and the
port skew that failed in top-final-1 passes. Power counts each partition copy
with the 39.43 mW of its own run, and IR drop passes with that power. Slew
fails on 255 pins at SS, worst ``u_pipe4/desc_data[21]`` at 1.457 ns: 232 of
them are partition inputs that the top ties low through a single TIELOx1
(net ``_19005_``, 233 pins), because synthesis maps constants with
``hilomap -singleton``, and repair does not split a tie net. The scan output
misses by 8.2 ps in sign-off, as pending.

The run ended::

    FAIL  electrical   7 of 13 items passed
    OPEN  slack        29 of 30 items passed
            fail output_setup/func/SS: -0.008244 ns (at least 0), u_pipe7/scan_out[3] to scan_out[45]; 2 of 591 endpoints miss
    PASS  ir           2 of 2 items passed
    OPEN  levels       0 of 1 items passed
            fail lir_pipe: build/signoff/lir_pipe/report.json says OPEN [open: listed at the block's level]
    FAIL  record       16 of 19 items passed
    SIGNOFF FAIL lir_top (not signed off): 26 passed; failed: electrical, record; open: slack, levels

IR drop is 1.52% on VDD and 1.21% on VSS against the top's 2%, with each copy
at 39.43 mW; top-final-1 read 0.45% with the copies at 0 mW, because no run of
the partition had judged the GDS inside that top. ``record`` failed because
the main figures moved from those of top-final-1 (power 326.8 mW with the
copies against 12.5 mW, hold +7.0 ps against -22.8 ps, cell area 3,484 um2
against 3,699 um2). A second whole run with ``--record``, after the slew
row had entered ``signoff/pending``, renewed ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN lir_top (not signed off): 26 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

LVS, DRC, routing, clocks (port skew included),
crossings, equivalence, the bench, mutants and coverage pass.

What is left: the tie net and the other slew pins, the scan output, and the
partition's own slew pin, which keeps ``levels`` open. The run was not a
clean build: the partition's stages were kept with ``-o``.
