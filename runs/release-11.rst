release-11: the ring crossing's ready hold at both levels, with the partition's die at its goal
===============================================================================================

Question. Run release-10 built the RTL with the ring crossing's ready hold
(commit 7830393) and missed two sign-off items: the partition's die area
(13,827 um2 against at most 13,800) and one top hold path (-3.62 ps at FF).
With the core at the row count nearest its utilization target and a second
routed ECO round at the top that repairs hold alone, does a new build from an
empty build folder give SIGNOFF PASS at both levels?

Answer, as far as the build went. The partition is SIGNOFF PASS, in the check
runner and with ``--release``, with its die at 13,794 um2. The top is not: its
build stopped three times on flow faults, and when this record was written the
route of its second ECO round was still running, so the top has no final
database, no sign-off and none of its own checks from this build. Release 1.4
(commit 1fddcbd, run release-9) stays the last signed-off release.

Build (runs pipe-final-18 and top-final-21). A fresh clone at commit 029fb46,
``build/`` a link to an empty folder, ``make signoff`` on the 14 threads pinned
in the flow's makefile. Each fix below was committed and pulled into the clone,
and ``make signoff`` went on from the stage whose inputs had changed:

========================================== ========= ==========================================
stop                                       fix       restart
========================================== ========= ==========================================
top global route stage: DPL-0036 after     edf5d20   partition ``6_groute`` (the script is an
three hold repair passes, each leaving               input of both levels), then the whole top
one of its own new hold buffers over a
partition
top ECO route: three Rect Only misses on   f042c63   top ``7_eco``
``net11284``, a scan output wire at
double width on M3, stood from the 7th
pass to the 20th, where the stage was
stopped
top second ECO round: ODB-0445 in          aad68ec   top ``7_eco2``
``repair_timing -hold`` at its first
hold buffer on a double-width net
========================================== ========= ==========================================

The second stop was a misjudgment: the route of the first ECO round, run again
from the same database, went on past the 25th pass and ended with no violation
(``ECO detailed route: 0 violations in 2038 s``), so the new path in
``eco_route.tcl`` for violations on double-width nets alone has not yet run.
Commit 669ad61 made the second round repair hold alone; it landed before the
partition's ECO ran. Commits a64f594 and 2039324 touched only documents and
the pending list.

One more fault was of the checks' running, not of the flow. Checks of the
partition were started beside the build to save time, and one of them, ``make
scan-shift``, needs the top's final database. Its ``make`` ran the top's ECO
extraction, repair and wire sessions again and began a route session of its
own beside the build's for 23 minutes, before both were stopped. The build's
route session had read its database before the second make rewrote it, and
wrote the next one itself; the second make wrote nothing after that. The two
makes shared the stage's log, which holds both sessions' lines. The build's
first route session took 1,888 s against 1,089 s in the stopped run, most of
it while the second shared the machine.

Partition. Synthesis gave the same netlist as in release-10 (21,890 cells with
macros, 2,888.2 um2 of cells). The floorplan now takes the row count nearest
the utilization target::

    Cells 2888.2 um2, macros 4541.2 um2, core 128.898 x 102.870 um (381 rows), utilization 56.0%
    Die 131.058 x 105.248 um

that is 13,794 um2 against at most 13,800, at 56.03% (382 rows, 55.88% and
13,827 um2 in release-10). The partition's trunk repair route left two nets
with a piece over 1 um below M5, and the flow went on::

    Clock trunk repair route: 8 nets, 0 violations in 119 s
    Clock trunk: piece of 1.180 um on M2 of child_cfg_clk_buffer_delay_6
    Clock trunk: piece of 1.024 um on M4 of clknet_2_2__leaf_u_parent_meter.refill_clk
    Clock trunk: 2 nets with a piece over 1 um after the repair route
    8_final: setup WNS 2.5 ps, TNS 0.0 ps; hold WNS 13.6 ps

The partition was built twice from its global route on, once before the first
stop and once after it; the second build was not compared with the first byte
for byte. Partition sign-off, from ``make lir_pipe-signoff`` in the check
runner (``scripts/run_checks.sh``), started beside the top's build::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lir_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/lir_pipe.toml --release`` on the same build:
``SIGNOFF PASS lir_pipe: 29 passed``. Setup +1.7 ps at SS (``time_tick`` to
``u_input.tick_count_reg[11]/D``), hold +13.6 ps at FF, slew at most 0.266 ns,
clock slew 40.1 ps at TT, port skew 12.3 ps, IR drop 0.645% VDD and 0.755% VSS,
mutants 29 of 30 and 17 of 20, coverage 99.6% of lines and 99.5% of branches.

Partition checks of the project, in the same runner beside the top's build:
IR drop (VDD 0.613%, VSS 0.556% at its pins), the four-state check, the final
checks' bad case, start utilization (56.03%, target 56% within 1 point) and its
bad case, SLVT share (3.70% of 26,539 cells) and its bad case, the layout rules'
bad case and the scan shift bad case pass. The partition's layout rules fail
on the trunk rule::

    FAIL trunk: 3163 pieces off M5-M6 on 219 trunk nets, 2 longer than 1.0 um (M2 1, M4 1), longest 1.180 um
    pass tracks: 3339 M6 shapes against 412 tracks; 0 shapes of 0 nets on reserved tracks
    pass padding: 407 padded cells, 0 sides closer than one site to a cell with pins

Run pipe-trunk-7 traced the two pieces: a second repair session removes the
1.180 um piece, and the 1.024 um piece joins two pins of one net 13 nm apart
inside one window. The flow then ran up to three repair sessions (commit 6247318); no build ran
with them, and commit 0c05a09 took them out again.

Top. Synthesis gave 20,590 cells, as in release-10. The clock tree stage
inserted 1,418 hold buffers and read::

    clk at ss: 3146 registers, latency 498.5 to 560.5 ps, mean 518.2 ps, spread 62.0 ps
    ring_clk at ss: 587 registers, latency 439.6 to 522.0 ps, mean 450.3 ps, spread 82.3 ps

The global route stage needed five hold repair passes; each of the first four
stopped on DPL-0036 at its own last legalization and was legalized wide::

    repair_timing -hold pass 4 stopped on DPL-0036, legalized and repeated
    Global route after repair: overflow 0
    6_groute: setup WNS 3.1 ps, TNS 0.0 ps; hold WNS 3.9 ps

The detailed route ended with 0 violations in 1,279 s. The first ECO round::

    7_eco_before at ff: setup WNS 205.7 ps, TNS 0.0 ps; hold WNS -23.9 ps, TNS -53.3 ps
    ECO wires: 0 nets given a stronger driver and double width, 32 long nets double width
    ECO detailed route: 0 violations in 2038 s
    7_eco at ss: setup WNS 60.7 ps, TNS 0.0 ps; hold WNS -2.3 ps, TNS -2.3 ps
    7_eco at ff: setup WNS 251.3 ps, TNS 0.0 ps; hold WNS -10.0 ps, TNS -16.1 ps

So the first round, which repaired hold to 10 ps on estimated wires, again
left hold misses once routed (11 endpoints, worst
``u_root.u_node.in_data_reg[13]/D`` at -10.0 ps at FF), as in release-10. The
second round, on the first round's extraction, with the double-width rules
taken off around the repair (``flow/scripts/eco_hold.tcl``)::

    ECO hold: rule taken off 48 nets for repair_timing
    final |       0 |      10 |            0 |    +0.0% |  10.020 |   0.000 | east_data_reg[32]/SI
    ECO hold: rule given back to 48 of 48 nets
    ECO: 20 nets changed

Its route of the 20 changed nets is the state of the top at this record: after
about 70 minutes it was in its 21st pass with 36 violations, 14 at its best
(35 metal spacing on M1 and M2 and 3 Rect Only on M3 at the 5th pass), so
its timing, the top's final stage, GDS, sign-off and own checks are not run in
this build. Flat timing, skew, the merged layout checks, the top's channels,
SLVT, IR and scan shift therefore have no release-11 figures; their latest
figures are release-10's and release-9's.
