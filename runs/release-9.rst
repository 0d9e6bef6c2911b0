release-9: release 1.4 from an empty build folder, one uninterrupted make signoff
=================================================================================

Question. With the partition's ECO taking its SRAM hold buffers in the order of
the pins' names (commit 1fddcbd, run eco-det-1), does one uninterrupted ``make
signoff`` from an empty build folder still give SIGNOFF PASS at both levels,
and does the partition's ECO now write the same database as the test sessions?

Build (runs pipe-final-14 and top-final-17). A fresh clone at commit 1fddcbd,
``build/`` a link to an empty folder, every stage on the 14 threads pinned in
the flow's makefile. ``make signoff`` ran once, from 13:34 to 16:37 UTC
(10,963 s), with no restart. It did not have the machine alone: the two ECO
sessions of run eco-det-1 (7 threads each) ran beside it until 14:12, and the
second top build of run top-final-18 (14 threads) from 16:06, while the
project's own checks ran.

=========================================== ========= ============================
step                                        commit    result
=========================================== ========= ============================
``make signoff``: both levels to GDS        1fddcbd   built
sign-off of ``lir_pipe`` and ``lir_top``    1fddcbd   SIGNOFF PASS, 29 and 30
the project's own checks                    1fddcbd   22 passed, 3 failed (trunk)
``signoff run --release``, ``lir_pipe``     1fddcbd   SIGNOFF PASS, 29
``signoff run --release``, ``lir_top``      1fddcbd   SIGNOFF PASS, 30
``make handoff``                            1fddcbd   48 files, 607.4 MB
``make handoff-interfaces``                 1fddcbd   every interface met
=========================================== ========= ============================

Repeatability. The partition's databases up to the detailed route
(``1_synth.v`` to ``7_droute.odb``) are byte for byte those of release-8; the
clock tree script's only change is a comment. Its ECO, on the flow's 14
threads, wrote the same ``7_eco.odb`` as both 7-thread sessions of run
eco-det-1 (``e0ab4fb5d22d9d5ea8d7e0f6228fa271``), with 16,451 vertical wires
at the track assignment. The partition's final stage read::

    Clock trunk: longest piece below M5 2.724 um
    8_final: setup WNS 11.9 ps, TNS 0.0 ps; hold WNS 5.2 ps

The top's clock tree stage moved one register and gave two ``ring_clk``
registers leaf buffers of their own, and stayed inside its guard::

    Upper-level sink: ring_reset_n_reg given a leaf buffer on clknet_3_0__leaf_ring_clk_tap_2, nearest leaf driver 58.1 um away
    Upper-level sinks: 1 moved to leaf nets, 2 given a leaf buffer, none left
    clk at ss: 3140 registers, latency 488.2 to 522.3 ps, mean 500.8 ps, spread 34.2 ps
    ring_clk at ss: 587 registers, latency 440.3 to 493.5 ps, mean 453.5 ps, spread 53.2 ps

Top ECO and final stage::

    ECO wires: 2 nets given a stronger driver and double width, 25 long nets double width
    ECO detailed route: 0 violations in 1163 s
    7_eco: no pin over its slew limit
    8_final: setup WNS 46.8 ps, TNS 0.0 ps; hold WNS 9.9 ps

Sign-off, from ``make signoff``::

    SIGNOFF PASS lir_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks::

    skew ss clk: 64.1 ps over 26276 pins, limit 100 ps; earliest 439.7 ps at u_counters.g_pipe[1].g_color[2].bytes_reg[12]/CLK, latest 503.8 ps at u_pipe5/u_parent_meter.captured_committed_reg[22]/CLK; PASS
    skew ff clk: 48.0 ps over 26276 pins, limit 100 ps; earliest 262.5 ps at u_counters.g_pipe[1].g_color[2].bytes_reg[12]/CLK, latest 310.5 ps at u_pipe5/p3_entries_reg[191]/CLK; PASS
    skew ss ring_clk: 52.1 ps over 6427 pins, limit 100 ps; earliest 400.6 ps at u_root.u_node.u_buffer.storage[1]_reg[3]/CLK, latest 452.6 ps at u_ring_reset_sync.first_stage_reg/CLK; PASS
    flat timing ss func: setup WNS +11.9 ps, TNS 0.0 ps; hold WNS +26.3 ps, TNS 0.0 ps; PASS
    flat timing ff func: setup WNS +245.2 ps, TNS 0.0 ps; hold WNS +5.2 ps, TNS 0.0 ps; PASS
    FAIL trunk: 3077 pieces off M5-M6 on 220 trunk nets, 21 longer than 1.0 um (M2 2, M3 1, M4 18), longest 2.830 um
    FAIL trunk: 3470 pieces off M6-M7 on 137 trunk nets, 42 longer than 1.0 um (M2 5, M3 21, M4 7, M5 9), longest 3.352 um
    FAIL trunk: 227 pieces over 1.0 um off the trunk layers, 168 in 8 copies (21 each, off M5-M6) and 59 at the top (off M6-M7), longest 3.352 um
    22 passed, 3 failed

Every failing case of the checks was rejected, as it must be.

========================================= ======================== ========================
figure                                    release-8 (release 1.3)  release-9 (release 1.4)
========================================= ======================== ========================
partition setup, hold (sign-off)          +11.7 ps, +5.5 ps        +11.9 ps, +5.2 ps
top setup, hold (sign-off)                +23.2 ps, +10.0 ps       +47.0 ps, +9.9 ps
top worst slew at SS                      0.299 ns                 0.296 ns
top clock slew at TT                      32.3 ps                  30.9 ps
top port registers from mean, TT          ``clk`` 15.5 ps,         ``clk`` 16.9 ps,
                                          ``ring_clk`` 29.4 ps     ``ring_clk`` 30.2 ps
``clk`` through the hierarchy, SS, FF     57.2 ps, 44.2 ps         64.1 ps, 48.0 ps
``ring_clk`` through the hierarchy        52.7 ps, 36.5 ps         52.1 ps, 36.7 ps
flat ``func``: SS setup, FF hold          +11.7 ps, +5.5 ps        +11.9 ps, +5.2 ps
trunk pieces: partition, top, merged      17, 58, 211              21, 42, 227
longest trunk piece: partition, top       2.830 um, 3.958 um       2.830 um, 3.352 um
========================================= ======================== ========================

The top's setup slack is set by the scan output ``scan_out[45]`` from
``u_pipe7/scan_out[3]`` at SS in ``func``. The partition's figures differ from
release-8's only through its ECO, whose hold buffers now take other names and
so route differently; the top follows the partition's new timing models. The
``clk`` spread through the hierarchy grew from 57.2 to 64.1 ps at SS, with the
earliest register now one of the top's counter registers (439.7 ps); it was
not traced further and stays within the 100 ps budget.

``make handoff-interfaces`` met every interface at SS and FF through the
models and flat; the least margin is scan at SS flat, setup +43.5 ps. ``make
test``, in another clone at commit dffdf24 (1fddcbd's flow with the
release's records), gave 12 passed, 0 failed.
