release-5: release 1.2 from an empty build folder, one uninterrupted make signoff
=================================================================================

Question. With registers moved off the tree builder's upper levels (run
top-cts-1) and the ECO wire session's pin lookup fixed (run release-4), does
one uninterrupted ``make signoff`` from an empty build folder give SIGNOFF PASS
at both levels, and the project's own checks but for the trunk rule?

Build (runs pipe-final-10 and top-final-13). A fresh clone at commit b27a38f, ``build/`` a link to an empty folder,
every stage on the 14 threads pinned in the flow's makefile. ``make signoff``
ran once, from 00:14 to 03:09 UTC (10,546 s; 7,056 s of flow stages), with no
restart. Other sessions ran on the machine beside it for parts of it: release-4's top
ECO and sign-off, ``make test`` and run top-eco-1, each at a lower priority.

=========================================== ========= ============================
step                                        commit    result
=========================================== ========= ============================
``make signoff``: both levels to GDS        b27a38f   built
sign-off of ``lir_pipe`` and ``lir_top``    b27a38f   SIGNOFF PASS, 29 and 30
the project's own checks                    b27a38f   22 passed, 3 failed (trunk)
``signoff run --release``, ``lir_pipe``     b27a38f   SIGNOFF PASS, 29
``signoff run --release``, ``lir_top``      b27a38f   SIGNOFF PASS, 30
``make handoff``                            b27a38f   48 files, 605.2 MB
``make handoff-interfaces``                 b27a38f   every interface met
``make test`` (another clone, same commit)  b27a38f   12 passed, 0 failed
=========================================== ========= ============================

The partition is byte for byte release-3's (``final/lir_pipe.odb`` has the
same checksum), so its figures are release-3's. The top's clock tree stage
is that of run top-cts-1::

    Upper-level sinks: 2 moved to leaf nets, none left
    clk at ss: 3140 registers, latency 495.0 to 529.7 ps, mean 514.5 ps, spread 34.7 ps
    5_cts: setup WNS 25.6 ps, TNS 0.0 ps; hold WNS 9.9 ps

Top ECO and final stage::

    ECO wires: 2 nets given a stronger driver and double width, 13 long nets double width
    ECO detailed route: 0 violations in 956 s
    7_eco: no pin over its slew limit
    8_final: setup WNS 32.5 ps, TNS 0.0 ps; hold WNS 10.0 ps

Sign-off, from ``make signoff``::

    SIGNOFF PASS lir_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks::

    skew ss clk: 55.2 ps over 26276 pins, limit 100 ps; earliest 444.6 ps at west_key_reg[136]/CLK, latest 499.8 ps at u_pipe1/u_parent_meter.captured_committed_reg[22]/CLK; PASS
    skew ff clk: 43.1 ps over 26276 pins, limit 100 ps; earliest 265.2 ps at west_key_reg[136]/CLK, latest 308.3 ps at u_pipe1/p3_entries_reg[191]/CLK; PASS
    skew ss ring_clk: 51.4 ps over 6427 pins, limit 100 ps; PASS
    flat timing ss func: setup WNS +10.8 ps, TNS 0.0 ps; hold WNS +25.4 ps, TNS 0.0 ps; PASS
    flat timing ff func: setup WNS +240.3 ps, TNS 0.0 ps; hold WNS +5.3 ps, TNS 0.0 ps; PASS
    FAIL trunk: 3083 pieces off M5-M6 on 220 trunk nets, 18 longer than 1.0 um (M2 2, M3 1, M4 15), longest 3.082 um
    FAIL trunk: 3500 pieces off M6-M7 on 142 trunk nets, 65 longer than 1.0 um (M2 5, M3 24, M4 12, M5 24), longest 4.926 um
    FAIL trunk: 226 pieces over 1.0 um off the trunk layers, 144 in 8 copies (18 each, off M5-M6) and 82 at the top (off M6-M7), longest 4.926 um
    22 passed, 3 failed

Every failing case of the checks was rejected, as it must be. The merged check
counts 82 pieces at the top where the top's own check counts 65. Its log gives
the difference: it walks the top's tree on through the partition clock pins, so
the 16 nets from the trunk into those pins, which are leaf nets of the top's own
tree, are trunk nets of the merged one, and 17 of the 82 pieces lie on them
(longest 2.339 um, on ``u_pipe7_clk``)::

    17 of the top's pieces are on its 16 nets into partition clock pins, longest 2.339 um on M5 at (492.528, 111.120)  u_pipe7_clk

======================================= ======================== ========================
figure                                  release-3 (release 1.1)  release-5 (release 1.2)
======================================= ======================== ========================
top setup, hold (sign-off)              +32.4 ps, +10.0 ps       +32.5 ps, +10.0 ps
top worst slew at SS                    0.287 ns                 0.290 ns
top clock slew                          43.3 ps                  33.2 ps
top ``clk`` port registers from mean    46.9 ps                  16.3 ps
top's own ``clk`` registers, SS         68.2 ps                  31.9 ps
``clk`` skew through the hierarchy, SS  86.9 ps                  55.2 ps
``clk`` skew through the hierarchy, FF  57.2 ps                  43.1 ps
``ring_clk`` skew, SS and FF            51.6 ps, 44.5 ps         51.4 ps, 44.6 ps
trunk pieces: partition, top, merged    18, 65, 225              18, 65, 226
======================================= ======================== ========================
