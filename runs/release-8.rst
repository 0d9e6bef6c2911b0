release-8: release 1.3 from an empty build folder, one uninterrupted make signoff
=================================================================================

Question. With the clock tree stage of commit 07a374f (runs release-6 and
release-7) and every long ECO net at double width (commit bb9f1bc), does one
uninterrupted ``make signoff`` from an empty build folder give SIGNOFF PASS at
both levels, and the project's own checks but for the trunk rule?

Build (runs pipe-final-13 and top-final-16). A fresh clone at commit 07a374f,
``build/`` a link to an empty folder, every stage on the 14 threads pinned in
the flow's makefile. ``make signoff`` ran once, from 07:15 to 10:11 UTC
(10,586 s), with no restart and no other build on the machine.

=========================================== ========= ============================
step                                        commit    result
=========================================== ========= ============================
``make signoff``: both levels to GDS        07a374f   built
sign-off of ``lir_pipe`` and ``lir_top``    07a374f   SIGNOFF PASS, 29 and 30
the project's own checks                    07a374f   22 passed, 3 failed (trunk)
``signoff run --release``, ``lir_pipe``,    07a374f   ERROR on drc and lvs: started
first attempt                                         before the partition's GDS
                                                      was written
``signoff run --release``, ``lir_pipe``     07a374f   SIGNOFF PASS, 29
``signoff run --release``, ``lir_top``      07a374f   SIGNOFF PASS, 30
``make handoff``                            07a374f   48 files, 607.2 MB
``make handoff-interfaces``                 07a374f   every interface met
=========================================== ========= ============================

The first release run of the partition was started while the top's final
stage ran and before ``make`` had written the partition's GDS, so sign-off's
``drc`` and ``lvs`` found no layout and stopped with ERROR. It was run again
once the build had finished its GDS stages.

The partition's routed ECO differed once more from every earlier build on
the same routed database (16,389 vertical wires at the track assignment). Its
final stage read::

    Clock trunk: longest piece below M5 2.724 um
    8_final: setup WNS 11.7 ps, TNS 0.0 ps; hold WNS 5.5 ps

The top's clock tree stage gave two upper-level ``ring_clk`` registers leaf
buffers of their own and found no uncovered subtree::

    Upper-level sink: u_root.u_node.in_data_reg\[14\] given a leaf buffer on net9905, nearest leaf driver 45.5 um away
    Upper-level sink: ring_reset_n_reg given a leaf buffer on net9905, nearest leaf driver 57.3 um away
    clk at ss: 3140 registers, latency 493.4 to 530.9 ps, mean 514.8 ps, spread 37.5 ps
    ring_clk at ss: 587 registers, latency 438.7 to 493.5 ps, mean 449.2 ps, spread 54.8 ps

Top ECO and final stage::

    ECO wires: 20 nets without wires over 100.0 um
    ECO detailed route: 0 violations in 1030 s
    7_eco: no pin over its slew limit
    8_final: setup WNS 23.4 ps, TNS 0.0 ps; hold WNS 10.0 ps

Sign-off, from ``make signoff``::

    SIGNOFF PASS lir_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks::

    skew ss clk: 57.2 ps over 26276 pins, limit 100 ps; earliest 443.9 ps at west_key_reg[35]/CLK, latest 501.1 ps at u_pipe5/u_parent_meter.captured_peak_reg[14]/CLK; PASS
    skew ff clk: 44.2 ps over 26276 pins, limit 100 ps; earliest 265.0 ps at west_key_reg[35]/CLK, latest 309.2 ps at u_pipe5/p3_entries_reg[191]/CLK; PASS
    skew ss ring_clk: 52.7 ps over 6427 pins, limit 100 ps; earliest 397.3 ps at u_root.u_node.u_buffer.storage[1]_reg[6]/CLK, latest 450.0 ps at u_pipe2/u_node.reply_data_reg[33]/CLK; PASS
    flat timing ss func: setup WNS +11.7 ps, TNS 0.0 ps; hold WNS +25.9 ps, TNS 0.0 ps; PASS
    flat timing ff func: setup WNS +233.0 ps, TNS 0.0 ps; hold WNS +5.5 ps, TNS 0.0 ps; PASS
    FAIL trunk: 3080 pieces off M5-M6 on 220 trunk nets, 17 longer than 1.0 um (M2 2, M3 1, M4 14), longest 2.830 um
    FAIL trunk: 3459 pieces off M6-M7 on 140 trunk nets, 58 longer than 1.0 um (M2 6, M3 26, M4 8, M5 18), longest 3.958 um
    FAIL trunk: 211 pieces over 1.0 um off the trunk layers, 136 in 8 copies (17 each, off M5-M6) and 75 at the top (off M6-M7), longest 3.958 um
    22 passed, 3 failed

Every failing case of the checks was rejected, as it must be.

========================================= ======================== ========================
figure                                    release-5 (release 1.2)  release-8 (release 1.3)
========================================= ======================== ========================
partition setup, hold (sign-off)          +10.8 ps, +5.3 ps        +11.7 ps, +5.5 ps
top setup, hold (sign-off)                +32.5 ps, +10.0 ps       +23.2 ps, +10.0 ps
top worst slew at SS                      0.290 ns                 0.299 ns
top clock slew at TT                      33.2 ps                  32.3 ps
top port registers from mean, TT          ``clk`` 16.3 ps,         ``clk`` 15.5 ps,
                                          ``ring_clk`` 37.0 ps     ``ring_clk`` 29.4 ps
``clk`` through the hierarchy, SS, FF     55.2 ps, 43.1 ps         57.2 ps, 44.2 ps
``ring_clk`` through the hierarchy        51.4 ps, 44.6 ps         52.7 ps, 36.5 ps
flat ``func``: SS setup, FF hold          +10.8 ps, +5.3 ps        +11.7 ps, +5.5 ps
trunk pieces: partition, top, merged      18, 65, 226              17, 58, 211
longest trunk piece: partition, top       3.082 um, 4.926 um       2.830 um, 3.958 um
========================================= ======================== ========================

The top's setup slack is set by the scan output ``scan_out[43]`` from
``u_pipe7/scan_out[1]`` at SS in ``func``, as in earlier releases. The
``ring_clk`` spread through the hierarchy now starts at the root node's
buffer registers in the spine (397.3 ps), not at the reply registers of one
tap as in release-5 (run top-ring-1).

``make handoff-interfaces`` met every interface at SS and FF through the
models and flat; the least margin is scan at SS flat, setup +19.0 ps. ``make
test``, in another clone at commit af12ef6 (07a374f's flow with the release's
records), gave 12 passed, 0 failed.
