release-10: the ring crossing's ready hold brought into the layout
==================================================================

Question. The ring crossing now holds ready low for 64 ``clk`` cycles after a
core reset (commit 7830393), which changes every pipe node and the root node.
Does a new build of both levels from an empty build folder, on the flow of
``main``, still give SIGNOFF PASS at both levels?

Answer. No. The partition fails its die area goal by 27 um2 and the top misses
hold by 3.4 ps at FF on one ring input register, so this build is not a
release. Release 1.4 (commit 1fddcbd, run release-9) stays the last signed-off
release, and it does not have the fixed crossing.

Build (runs pipe-final-17 and top-final-20). A fresh clone at commit 7830393,
``build/`` a link to an empty folder, ``make lir_top-gds`` on the 14 threads
pinned in the flow's makefile. It stopped three times, each on a flow fault
that the new netlists exposed. Each fix was committed and the clone pulled, and
``make`` went on from the stage whose inputs had changed:

========================================= ========= ==========================================
stop                                      fix       restart
========================================= ========= ==========================================
partition repair route: 1 M4 spacing miss 047643a   partition ``7_droute``
of ``clknet_0_clk_free_2`` against the
blockages below the trunk alone
top clock tree stage: DPL-0036 on two of  0edf11d   partition ``5_cts`` (the script is an
1,355 hold buffers                                  input of both levels)
top global route stage: DPL-0036 in the   429e192   partition ``6_groute``
hold repair on 23 of 79 wire buffers
========================================= ========= ==========================================

The partition was built three times from its clock tree on, and every database
came out byte for byte the same each time (``7_eco.odb``
``05eca138c846131bc66c96f2612ca7c8``, ``final/lir_pipe.odb``
``cccfac46cdf96bf07c357fa3abb77d60``, and the three timing views). The top's
``6_groute.odb`` was the same on 4 threads (a copy) and on 14
(``9ba80b3f356cdc585922aba6b17ced33``). ``make signoff`` then ran at commit
5e853f2, which differs from 429e192 only in documents, and reused every stage.

Partition. Synthesis gave 21,890 cells with macros against 21,290 for the RTL
before the change (commit 167008d, same script), and 2,888.2 um2 of cells
against 2,849.0. The crossing adds a 6-bit counter, so most of the 600 cells
are ABC mapping the whole netlist differently. The core grew by two rows, and
the die from 131.058 x 104.992 um to 131.058 x 105.504 um, 13,827 um2 against
the goal of 13,800. The repair route left one spacing miss between a trunk net
and the blockages, which exist only in that session; the trunk and repair
sessions now stop only on misses that involve more than that, and the clean-up
route judges the layout with the blockages gone::

    Clock trunk repair route: 2 nets, 1 violations in 372 s
    Clock trunk: 0 nets with a piece over 1 um after the repair route
    Detailed route: 1 of 1 violations are between one net and the blockages alone
    Clean-up route: 0 violations in 169 s
    Clock trunk: longest piece below M5 0.960 um
    8_final: setup WNS 1.7 ps, TNS 0.0 ps; hold WNS 10.3 ps

Partition sign-off, from ``make signoff``::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 13827 (at most 13800)
    FAIL  record       17 of 19 items passed, 0 s
            fail synth_cells: 21883, recorded as 21283 (within 426)
            fail wire_length_um: 1.4496e+05, recorded as 1.4146e+05 (within 2.83e+03)
    SIGNOFF FAIL lir_pipe (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant draw includes the new hold counter: 29 of 30 and 17 of 20 caught.
The new control survivor, ``hold_count[3]`` inverted, is equivalent (see the
verification guide).

Top. The clock tree stage inserted 1,355 hold buffers. Two of them found no
legal site within the legalizer's default reach, and none lay wholly over a
partition, so they straddled a partition edge or sat in a full channel. The
global route stage's repair_design left 23 of its 79 wire buffers over
partitions, and the hold repair, which legalizes first, stopped on them. Both
stages now legalize with the ECO's wide search and go on. The global route
stage needed three hold repair passes, and its wide legalization moved one hold
buffer 69.5 um::

    repair_timing -hold pass 1 stopped on DPL-0036, legalized and repeated
    repair_timing -hold pass 2 stopped on DPL-0036, legalized and repeated
    6_groute: setup WNS -0.5 ps, TNS -0.5 ps; hold WNS 10.0 ps
    ECO detailed route: 0 violations in 2474 s
    7_eco at ff: setup WNS 238.2 ps, TNS 0.0 ps; hold WNS -8.7 ps, TNS -8.7 ps
    8_final: setup WNS 38.0 ps, TNS 0.0 ps; hold WNS -3.4 ps

The hold miss is the one path from ``ring_in_data[5]`` through the input buffer
``input556`` to ``u_root.u_node.in_data_reg[5]/D`` (required 278.99 ps, arrival
275.59 ps at FF). The ECO repaired hold before its route with a 10 ps margin,
and the routed wire came out faster than its estimate. The clock tree stage
read wider spreads than release-9's (``clk`` 61.9 ps against 34.2 ps and
``ring_clk`` 73.5 ps against 53.2 ps at SS), inside its 100 ps guard.

Top sign-off, from ``make signoff``::

    FAIL  slack        26 of 30 items passed, 809 s
            fail hold/func/TT: -0.000183 ns (at least 0), ring_in_data[5] to u_root.u_node.in_data_reg[5]/D; 1 of 8200 endpoints miss, by 0.000183 ns in all
            fail hold/func/FF: -0.00362 ns (at least 0), ring_in_data[5] to u_root.u_node.in_data_reg[5]/D; 1 of 8200 endpoints miss, by 0.00362 ns in all
    FAIL  levels       0 of 1 items passed, 0 s
            fail lir_pipe: build/signoff/lir_pipe/report.json says FAIL
    FAIL  record       18 of 19 items passed, 0 s
            fail synth_cells: 20590, recorded as 20143 (within 403)
    SIGNOFF FAIL lir_top (not signed off): 27 passed; failed: slack, levels, record; not applicable: frozen, antenna, rebuilt, faults

The shift mode misses by the same figures on the same path. ``make signoff``
ran from 20:44 to 22:07 UTC and ended ``19 passed, 6 failed``:

=============================== ====== ==============================================================
check                           result figures
=============================== ====== ==============================================================
partition sign-off              FAIL   die area 13,827 um2; record (cells, wire length)
top sign-off                    FAIL   hold -3.62 ps at FF; levels; record (cells)
IR, both levels and bad case    pass
scan shift and bad case         pass
four-state check                pass
partition final bad case        pass
flat timing                     FAIL   SS ``func`` setup +1.8 ps, hold +1.9 ps; FF hold -3.6 ps on the
                                       same path in both modes; SS ``shift`` setup +629.0 ps
flat timing bad case            pass
skew through the hierarchy      pass   ``clk`` 86.1 ps at SS, 55.9 ps at FF; ``ring_clk`` 65.3 and
                                       44.4 ps (release-9: 64.1, 48.0, 52.1, 36.7)
utilization, channels, SLVT     pass   with their bad cases
partition layout rules          pass   no trunk piece over 1 um below M5
top layout rules                FAIL   53 trunk pieces over 1 um below M6, longest 4.454 um
layout rules bad case           pass
merged layout rules             FAIL   70 trunk pieces at the top, none in the copies
merged layout rules bad case    FAIL   the case failed the check, but the expected line
                                       ``30.018 um on M3 at (151.599, 116.191)  u_pipe5_clk`` was
                                       not printed, because the case's piece is listed only while it
                                       is among the five longest and the new top has longer ones
=============================== ====== ==============================================================

The merged bad case is a miss of the check's own expectation, not of the
layout: it looks for its planted piece by a position that is printed only in
the list of the five longest pieces. It stays failing until the expectation is
made independent of the other pieces' lengths.

Records. The partition's figures in ``runs/signoff.csv`` were renewed from this
build by ``signoff run signoff/lir_pipe.toml --record``, whose run ended with the
die area goal as its only failure. The top's figures were not renewed, so the
top's ``record`` check still compares with release-9. The pending list gained a
row for each of the two misses.

Hold ECO trial. A second ECO round on a copy of the top's ``7_eco.odb``
(``eco.tcl`` with ``ECO_FROM=7_eco``, ``ECO_STAGE=7_eco2`` and
``ECO_ROUND=2``) found 5 endpoints under its 10 ps margin, inserted 3 hold
buffers and changed 6 nets. Its route of the kept wires had not finished when
this record was written, so its timing was not read and no such stage is in
the flow.

Not run: ``signoff run --release``, ``make handoff`` and ``make pictures`` on
this build, since it is not a release. The pictures in ``runs/`` are still
release-9's.
