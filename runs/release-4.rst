release-4: upper-level sinks moved, from an empty build folder (stopped)
========================================================================

Question. With the clock tree stage moving registers off the tree builder's
upper levels (run top-cts-1), do both levels pass sign-off from an empty build
folder, and what does the hierarchy's ``clk`` skew become?

Build (runs pipe-final-9 and top-final-12). A fresh clone at commit 627b7b1, ``build/`` a link to an empty folder,
every stage on the 14 threads pinned in the flow's makefile.

=============================================== ========= ==============================
step                                            commit    result
=============================================== ========= ==============================
partition, synthesis to views                   627b7b1   built, 0 sinks moved
top, synthesis to the ECO's repair session      627b7b1   built, 2 sinks moved
top ECO wire session                            627b7b1   stopped: pin not in database
``make`` started again: top ECO, final, GDS     b27a38f   built
sign-off of ``lir_pipe``                        b27a38f   SIGNOFF PASS, 29
sign-off of ``lir_top``                         b27a38f   FAIL, slew on one pin
the project's own checks                        --        not run, build stopped
=============================================== ========= ==============================

The top's clock tree stage::

    Upper-level sink: east_data_reg\[304\] moved from clknet_2_3_0_clk_tap_2 to clknet_leaf_42_clk_tap_2
    Upper-level sinks: 2 moved to leaf nets, none left
    clk at ss: 3140 registers, latency 494.7 to 528.0 ps, mean 515.6 ps, spread 33.3 ps
    clk at ff: 3140 registers, latency 291.4 to 314.9 ps, mean 305.2 ps, spread 23.5 ps

The wire session stopped on its first slew violator::

    Error: eco_wires.tcl, 64 ECO wires: u_counters.g_pipe[6].g_color[2].bytes_reg[7]/SE is not in the database

The timer prints hierarchical instance names with plain brackets and the
database keeps them escaped, so ``findITerm`` on the timer's name found
nothing. Commit b27a38f takes the database pin from the timer's own pin; run
on this build's databases the session then finished in 52 s. ``make`` was
started again in the same build folder at b27a38f and redid the top's whole
ECO stage from the detailed route.

Top sign-off failed one group::

    FAIL  electrical   7 of 13 items passed, 1263 s
            fail slew/func/SS: 1 pins over; worst wire9859/A 0.3854 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst wire9859/A 0.3825 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 1265 s

and the same pin at TT and in ``shift``. Diagnosis: ``wire9859/A`` is the load
of ``net11620``, a net that the ECO's repair made between two of its repeaters
(``wire11620``, BUFx16f, at (281.8, 268.9) um, and ``wire9859`` at
(145.5, 223.0) um). Its half perimeter is 183.1 um; the ECO route laid it single
width on 136.8 um of M2 and 64.9 um of M3. The wire session had passed it over:
it had no wires to extract, and it was not on a path within 60 ps of a setup
miss. Nets that the ECO makes are judged for slew on placement estimates only.
Commit bb9f1bc gives every signal net without wires over 100 um the
double-width rule as well (run top-eco-1).

The build was stopped after the top's sign-off, with the project's own checks
not run, to leave the machine to release-5.

The partition's routed ECO did not repeat release-3's result on equal inputs:
the partition's ``5_cts.odb``, ``6_groute.odb`` and ``7_droute.odb`` were
byte for byte those of release-3, and its ``7_eco.odb`` was not. The ECO's log
first differs in the detailed router's track assignment (16,432 against
16,462 vertical wires), after the same repair (1,760 hold buffers). Its final
stage read setup +13.5 ps and hold +5.6 ps at the partition, against +10.8 ps
and +5.3 ps. Release-5, on the same inputs, gave release-3's ``7_eco.odb`` byte
for byte. The cause was not found.

========================================= ================== ==================
                                          release-3          release-4
========================================= ================== ==================
partition, final stage setup, hold        +10.8, +5.3 ps     +13.5, +5.6 ps
top clock tree stage, ``clk`` spread SS   64.9 ps            33.3 ps
top final stage, setup, hold              +32.5, +10.0 ps    +29.0, +9.7 ps
top sign-off                              SIGNOFF PASS, 30   FAIL, slew 0.385 ns
========================================= ================== ==================
