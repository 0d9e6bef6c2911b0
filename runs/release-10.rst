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

Not read yet. When this record was first written, the top's sign-off and the
project's own checks of this build were still running under ``make signoff``.
The partition's figures in ``runs/signoff.csv`` were renewed from this build by
``signoff run signoff/lir_pipe.toml --record``, whose run ended with the die
area goal as its only failure.
