# Kingussie-LIR

Kingussie-LIR is the logical interface resolver and hierarchical subinterface
policer of a metro edge router ASIC. For each packet descriptor of one 3.2 Tb/s
slice it looks up the VLAN key in two hashed tables, resolves a logical
interface and VRF, and polices the packet through a child and a parent
color-aware two-rate three-color meter (RFC 2698). The block is a top level,
`lir_top`, with eight hardened copies of one pipe partition, `lir_pipe`, one
per 400GbE port, each taking one descriptor per cycle at 833 MHz on ASAP7. It
has about 191,000 cells and 56 SRAM macros.

![lir_top routed: eight partitions in two rows with their SRAMs, the spine between them](runs/lir_top_small.png)

The picture is the routed top of run top-final-23 (release-12) with the partition of run
pipe-final-18 in every copy: partitions pale blue with their SRAM macros in
orange, the top's own cells green in the spine and channels, and the clock
H-tree on M6 and M7 red (`runs/lir_top_final.png` in full,
`runs/lir_pipe_final.png` for the partition), drawn by `make pictures`.

## Status

**Release 1.5 is tag `release-1.5`**, built in run release-12, and both levels
are SIGNOFF PASS in it with `signoff run --release`: the partition (29 checks)
and the top (30 checks), with sign-off's `levels` check reading the
partition's passing run on the GDS inside the top. It has the ring crossing's
fix: after a core reset the crossing holds ready low for 64 `clk` cycles, then
until it has seen the request low (commit 7830393), so that an operation
answered not ready never runs after the reset (the specification, The
crossing). The top's `core_reset` and the partition's `resets` runs sweep
short core resets across a request's launch and fail on the crossing before
the change.

Release-12 went on from the databases of run release-11 rather than from an
empty build folder. The partition is release-11's (run pipe-final-18). The top
up to its first routed ECO round is release-11's, and its second ECO round,
which now buffers late hold endpoints at the pin and routes without the first
round's double-width rule, ran at the release's scripts (run top-final-23).
A rebuild of the release's flow from an empty folder (run rebuild-1) gave the
same databases, netlists and timing views byte for byte, and GDS and SPEF files
that differ only in their time stamps. One `make signoff` from an empty folder
at the release's flow (run rebuild-2, commit 4ceafe1) built both levels with
the same final figures, and both were SIGNOFF PASS (without `--release`, the
lock not beside it); of its 25 named checks all pass but the three trunk rule
checks. `make handoff` (runs
pipe-final-18 and top-final-23) and `make handoff-interfaces` passed on this
build at commit 61a109c. Of the project's own checks, all
pass but the clock trunk rule, at the partition, at the top and on the merged
layout.

Earlier releases also passed, without the crossing's fix: release 1.4 (commit
1fddcbd, run release-9, one uninterrupted `make signoff` from an empty folder,
with `make handoff` and `make handoff-interfaces` on the same build), release
1.3 (commit 07a374f, run release-8), release 1.2 (commit b27a38f, run
release-5), release 1.1 (commit 5df2231, run release-3) and release 1.0
(commit 2f9ced5, run release-1). Runs release-10 and release-11 built the
crossing's fix and missed the partition's die area and the top's hold (records
in `runs/`).

Every figure in the table below is release-12's unless its row names another
run. Release-12's partition figures are those of run release-11, on the same
databases.

| target | specification | measured | run |
|---|---|---|---|
| throughput, top | at least 6,664 M descriptors/s | 6,666.7 | top bench `workload` |
| throughput, partition | at least 833 M descriptors/s | 833.3 | partition bench `workload` |
| pin-to-pin latency | at most 16 cycles, fixed | 13 for every descriptor | top bench, every run |
| mutants, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | release-12 sign-off |
| mutants, partition | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release-11 sign-off (release-12's partition) |
| coverage, lines and branches | 90% | top 99.7% and 99.2%, partition 99.6% and 99.5% | release-12 and release-11 sign-off |
| cells, partition | about 22,000 with 7 macros (ceiling 44,000) | 21,883 at synthesis (21,890 with the macros) | release-11 |
| cells, top's own | about 15,000 (ceiling 30,000) | 20,590 at synthesis | release-12 |
| die area | partition at most 13,800 um2, top at most 162,000 um2 | 13,794 um2 (131.1 x 105.2 um), 161,821 um2 (568.9 x 284.4 um) | release-11 and release-12 |
| setup at SS | slack 0 or better at sign-off | partition +1.7 ps, top +64.3 ps (scan outputs; +97.1 ps to registers) | release-11 and release-12 sign-off |
| hold at SS, TT and FF | slack 0 or better | partition +13.6 ps, top +9.8 ps, both at FF | release-11 and release-12 sign-off |
| slew | at most 0.32 ns at every corner | partition worst 0.266 ns, top worst 0.314 ns, at SS | release-11 and release-12 sign-off |
| clock slew and port skew | at most 60 ps at TT; port registers within 60 ps | partition 40.1 ps and 12.3 ps; top 34.6 ps and 32.8 ps (`clk` at SS) | release-11 and release-12 sign-off |
| SLVT share | at most 25% of cells | partition 3.70% of 26,539 cells, top 1.07% of 25,977 | `make check-slvt-lir_*`, release-11 and release-12 |
| partition utilization at start | 56%, padding excluded | 56.03% | `make check-utilization-lir_pipe`, release-11 |
| plain channels | at most 12 um | 10.638 um, 14 channels | `make check-utilization-lir_top`, release-12 |
| skew through the hierarchy | 100 ps per domain, at SS and FF | `clk` 60.8 ps at SS and 45.7 ps at FF; `ring_clk` 65.3 and 49.6 ps | `make check-skew`, release-12 |
| flat timing, both corners and modes | slack 0 or better | `func` SS setup +23.1 ps, FF hold +7.6 ps; `shift` SS setup +632.3 ps, FF hold +7.6 ps | `make check-flat-timing`, release-12 |
| clock wiring above the last buffer level | M5 and M6 in the partition, M6 and M7 at the top | **partition 2 pieces over 1 um below M5, longest 1.180 um** (none over 1 um in pipe-final-16 and release-10); **top 50 below M6, longest 3.958 um; merged layout 83, 16 of them in the copies** (release-10: 53 and 70; release-9: 42 and 227) | `make check-layout-rules-*`, release-11 and release-12 |
| reserved M6 and M7 tracks | free of signal and clock wiring | none on a reserved track at either level and on the merged layout | release-11 and release-12 |
| padding beside clock gates and cells of six or more signal pins | one site | kept beside all 407 padded cells of the partition, 513 of the top and 3,769 on the merged layout | release-11 and release-12 |
| static IR drop | 1% partition, 2% top | sign-off: partition 0.645% VDD and 0.755% VSS at 39.5 mW; top 1.535% VDD and 1.196% VSS with the copies. Own checks: partition 0.613% and 0.556% at its pins, top 0.199% and 0.230% at its bumps | release-11 and release-12 sign-off; `make lir_*-ir`, release-11 and run top-final-22 (the placed top, unchanged) |
| scan | full scan, chains of at most about 1,000 per domain | shift simulation passes on all 6 partition chains and all 54 top chains, longest 724 | `make scan-shift`, release-12 |
| sign-off | SIGNOFF PASS at both levels | **partition SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks)** | release-12 with `--release` (the partition also in release-11's check runner) |

The RTL last changed at commit 7830393: after a core reset the ring crossing
now holds its ready low for 64 `clk` cycles, so that a request raised on a
ready value from before the reset is answered not ready and never runs after
it (the specification, The crossing). Before that the RTL had been unchanged
since commit af97e9c. The scripts in `flow/experiments/` are trials run on
layouts built before that change, at commit 167008d; they are kept outside
the build and CI with the records that name them.

## Using the repository

You need the machine's tools on `PATH`: Yosys (with `read_slang`), OpenROAD,
OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3, GNU make, and the
sign-off command `signoff`, which is the project's sign-off. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. No file of the kit is copied here.

The test command, which CI runs on every landing, is:

    make test

It runs the model's unit tests, the four-state check, sign-off's `lock`,
`design`, `bench`, `mutants` and `coverage` groups at both levels, the partition
flow through global placement with its stage checks, the floorplan and scan
check and the failing cases that each of these checks must reject, and
`signoff run --early` at both levels. It prints one line per check and ends
with `N passed, N failed`. At commit 61a109c (the records of run release-12) it gave 12 passed, 0 failed.

Other targets:

| target | what it builds |
|---|---|
| `make lir_pipe-place`, `make lir_top-place` | a level through placement, with timing reports per mode |
| `make lir_pipe-views` | the routed partition's abstract and one timing model per corner |
| `make lir_pipe-gds`, `make lir_top-gds` | a level's clock tree, routing, routed ECO, fill, final checks and GDS |
| `make lir_pipe-signoff`, `make lir_top-signoff` | the whole sign-off run of a level |
| `make lir_pipe-ir`, `make lir_top-ir` | the static IR drop of each level against its share; `make lir_top-ir-bad` must fail with the east bumps missing |
| `make scan-shift` | the scan shift simulation of every chain of both placed levels |
| `make signoff` | both levels through GDS, their sign-off runs and the project's own checks with their failing cases; it runs outside CI |
| `make vectors` | the reference model's scenarios in `tests/cases` |
| `make pictures` | the layout pictures in `runs/` |
| `make handoff` | the hand-off to chip integration in `build/handoff/`, with its manifest; `HANDOFF_RUNS="..."` names the runs that built it |
| `make integration-figures` | prints the figures of the integration notes from `build/`, each with the file it was read from, and builds nothing |

Keep `build/` as a link to a folder outside the checkout. Stages are redone when
the content of their committed inputs changes, not their dates.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the physical design, verification, integration notes and the design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds simulation models of the kit macros and clock gate |
| `tb/` | the two testbenches |
| `model/` | the reference model and the vector generator |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the flow's settings and one Tcl script per stage |
| `signoff/` | sign-off configurations and the locked limits |
| `tests/` | the four-state check, generated scenarios and the bad inputs that the checks must reject |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |

## Open items

Each miss is in `signoff/pending` with its figure and cause.

- Release-12's sign-off ran on the build that went on from release-11's databases; its rebuild from an empty folder (run rebuild-1) gave the same layouts. One `make signoff` from an empty folder (run rebuild-2) passed both sign-off runs without `--release`, and its databases were not compared byte for byte with release-12's; `make handoff` was not run on that build. The failing case of the merged layout check, which now expects the planted piece by its length and net, ran on release-12's layout and passed. The top's second ECO round times its endpoint hold buffers with their new short nets unestimated, which undercounts their delay, and it repairs to 10 ps; the routed top read +9.8 ps at FF at sign-off.
- The partition's trunk rule fails in run release-11 (2 pieces over 1 um below M5, longest 1.180 um, against none over 1 um in release-10). A second repair session removes the longer one on a copy (run pipe-trunk-7); the other, 1.024 um of M4, joins a clock buffer's output to the dummy load 13 nm beside it inside one pin window, and a further session with the same windows would give it again. Up to three repair sessions were in the flow in commit 6247318 and taken out, unbuilt, in 0c05a09, so that the release build could go on from release-11's routed databases.
- The top's ECO route has a new path for violations on double-width nets alone (drop their rule and route them again), written after a route that kept three Rect Only misses to its 20th pass and was stopped there; run again, that route ended clean, so the path has not run (run release-11). It is also too narrow: it counts a violation between a double-width net and a supply net as another kind, so on the second ECO round's route of run top-final-21 (36 violations at its 20th pass, six of them Metal Spacing to VDD or VSS) it would have stopped the stage. The second round now takes the rule off every net before its route (commit dd8432a), so the path can be reached only from the first round.
- Clock trunk wiring below the permitted layers, at the top: 50 pieces over 1 um below M6 (longest 3.958 um) and 83 on the merged layout, 2 in each copy, in release-12; 49 (longest 6.4 um) and 66, none in the copies, in run top-final-19; release-9 read 42 (longest 3.4 um) and 227. The partition's rule passed in run pipe-final-16 and in release-10, and fails in release-11 on 2 pieces (above): its trunk is routed first and alone with the layers below M5 blocked outside windows around its pins, the nets that still left M5 and M6 (four, each joining two pins of one net within 2 um) are routed again with windows around their own pins only (run pipe-trunk-6), the trunk is held while every other net routes, and a last route judges the whole layout with the trunk released, which the router's blindness to corner spacing against held wiring calls for (run pipe-final-5). The trunk nets lose their double spacing for that last route, since with it the router did not clear 608 violations (run pipe-trunk-5); neither the specification nor the plan asks for that spacing. The top keeps one detailed route of every net: held, its trunk left a short over another net's pin (run top-final-7), and its whole-core blockage needs about 29 GB. The partition's whole sequence on a copy of the top's global route of run release-10 took the top's trunk from 7 stray nets after the trunk session to none after the repair route, and the route of every other net with the trunk held ended with no violation, and after its clean-up route, which stopped once on DRT-1231 (a pin with no access point) and was run again by hand as the ECO's retry does, the top's trunk rule passed with no piece over 1 um; that was at the detailed route, and the method's timing, ECO and sign-off were not run, nor is it in the top's flow (run top-trunk-6). Before that, release-9 read 21 pieces in the partition (longest 2.8 um), and release-8 17, 58 and 211. In release-5 the merged layout read 226, whose top count of 82 included 17 pieces on the 16 nets from the trunk into the partition clock pins, which are trunk nets only of the merged tree. Release-1 read 17 and 46 (longest 21.2 um, on the tree builder's net under a tap). The earlier attempts: a clock layer range at global route; the trunk nets routed again on the trunk layers alone; the trunk nets routed in detail before every other net (run pipe-trunk-1, no gain); part of the trunk layers held back in the trunk's global route, on a copy (run pipe-trunk-2) and then in the flow (release-1), which took the partition from 33 pieces to 17. What was left in the partition then looked like pin access, where the detailed router reaches a buffer's pin on M3 or M4 past a supply strap. At the top the detailed route left 36 pieces of pin access under 3 um; the top's ECO route, which does not route changed trunk nets again on their own layers as the partition's ECO does, added ten, among them the longest. Routing the top's trunk globally again before the ECO route changed nothing (run top-trunk-2). The detailed router keeps a net that it rips up inside its guides' area but not on their layers, and routing the trunk nets off their layers again after the ECO route did not converge: 27 pieces after one round, 35 and the 21.2 um piece back after two (run top-trunk-3). Routing the trunk alone behind blockages below its layers and then holding it as special wiring gave 5 pieces in the partition and 9 in the top's trunk session (runs pipe-trunk-3, pipe-final-5, top-trunk-5), but the router does not judge corner-to-corner spacing against held wiring, so the partition failed sign-off on 18 such misses and the top's route stopped on a short (runs pipe-final-5, top-final-7); in the partition the clean-up route now repairs what the held trunk leaves. Release-2 read 22 and 49 pieces, top-final-9 18 and 68, release-3 and release-5 18 and 65. A probe on release-3's final databases found that the pieces do not start at pins under the lowest trunk layer's supply straps (2 of the partition's 18 do), so moving trunk buffers clear of the straps was not tried (run top-cts-1). A probe on release-8's final databases set each piece against its net's route guides (run trunk-probe-1): all 17 of the partition's pieces run 0.48 to 2.63 um where the net has no guide on the piece's own layer, and 56 of the top's 58 more than 0.3 um, up to 3.79 um; 14 and 45 lie at a pin of the net, and 8 and 28 lie wholly under the net's guides on the trunk layers. So the pieces are not pin access that the guides force: the detailed router leaves the layers that the global route gave, and it takes a layer range only for all nets at once, not for a net.
- Runs did not always repeat on equal inputs: the partition's routed ECO differed in releases 4, 6, 7 and 8 from releases 3 and 5 on byte-identical routed databases (setup +10.8 to +16.5 ps at the final stage), and the top, built on the partition's timing models, differed with it. The cause was the order of the ECO's SRAM hold buffers, taken from the timer's object handles, which are memory addresses, so the buffers' names and creation order changed from session to session (run eco-det-1). Since commit 1fddcbd the ECO takes the pins by name: two ECO sessions on 7 threads and release-9's on the flow's 14 wrote the same database byte for byte. A second build of the top from its floorplan on release-9's partition (run top-final-18) wrote the same final database and netlist byte for byte, and a GDS that differs only in the time stamps of its library and structure headers. A second build of the partition from an empty folder was not run, but its databases up to the detailed route were byte for byte those of release-8. Release-2's top difference on a replaced machine (setup +25.3 to -2.5 ps on one scan output) came before the fix and was not traced on its own.
- The `clk` skew through the hierarchy was 86.9 ps at SS in release-3 against 55.6 ps in release-1; the cause, one top register left by the tree builder on a level-2 net, is fixed in release 1.2 (55.2 ps, run release-5; release-8 57.2 ps). In release-5 the top's `ring_clk` registers spread 51.4 ps at SS, within the 100 ps budget. Its ends were the 65 registers of one tap, 418.5 to 422.2 ps, and 15 ring input registers and the ring reset synchronizer in the middle channel next to the ring pins, which the tree from the spine reached through a repeater at 468.4 to 469.9 ps (run top-ring-1). A tap of their own from the trunk's entry was not tried. Release-8 reads 52.7 ps at SS through the hierarchy, release-9 52.1 ps, and `clk` 64.1 ps in release-9. The `clk` rise from release-8's 57.2 ps was read from the two skew logs (`make check-skew`): both ends moved, the earliest register 4.2 ps earlier (443.9 ps at the top's `west_key_reg[35]` in release-8, 439.7 ps at `u_counters.g_pipe[1].g_color[2].bytes_reg[12]` in release-9) and the latest 2.7 ps later (501.1 to 503.8 ps, a partition register of `u_parent_meter` in both), while the top's own spread fell from 35.8 to 32.1 ps and the partition's rose from 29.1 to 30.0 ps. The partition's route differs between the two releases since the ECO's hold buffers now come in pin-name order (run eco-det-1), and the top was built again on it; no single net was traced as the cause.
- The top's own IR check ties all supply pins of a copy together, as the solver does, so it treats each copy as one node; a fixed spread of the current under a copy would read more. A hand estimate gives under 0.4% (run top-ir-1).
- The global router turns off the double-spacing rule of six of the top's trunk nets to reduce congestion (`clk_tap_0`, `clk_tap_1`, `clk_tap_3`, `clknet_1_0_0_clk_tap_3`, `clknet_1_1_0_clk_tap_3` and `clknet_0_ring_clk_tap_3`; GRT-0273 in run top-final-13), so those nets keep single spacing. The top's trunk route ended with an overflow of 0 in top-final-13, against 2 in release-1.
- The top's own logic is 34% above its planned size, mostly in the 24 counter pairs.
- The kit's SRAMs have no layout (empty cells in the GDS) and timing views at TT only, so figures that rest on them are estimates.

## Checks that the project runs itself

These checks stand beside sign-off. Each reads the routed databases or the
final netlists, prints its figures, and has a `-bad` twin that must see it
fail on a broken input from `tests/cases/`.

| check | target | what it reads |
|---|---|---|
| flat timing, SS and FF, `func` and `shift` | `make check-flat-timing` | both final netlists, the top's SPEF and the partition's SPEF under each of the eight copies |
| skew per clock domain through the hierarchy | `make check-skew` | the same flat session |
| partition utilization at start, top channels | `make check-utilization-lir_pipe`, `-lir_top` | the partition's floorplan, the top's final database |
| SLVT share | at most 25% of cells | partition 3.70% of 26,539 cells, top 1.07% of 25,977 | `make check-slvt-lir_*`, release-11 and release-12 |
| clock trunk layers, reserved tracks, padding | `make check-layout-rules-lir_pipe`, `-lir_top` | each final database |
| the same rules on the merged layout | `make check-layout-rules-merged` | the top's final database with the partition's final database in place of each of the eight copies |
| no control output unknown after reset | `make x-check` | the RTL, four-state in Icarus |
| scan shift through every chain | `make scan-shift` | both routed netlists with the kit's cell models |

The flat session reads the kit's sequential libraries through a copy without
the condition on the clock gate's falling clock arc. With that condition,
OpenSTA gave the registers behind a gate no capture edge in `shift`, and 30,624
endpoints went untimed (run flat-shift-1); the session now stops on any
unconstrained endpoint.

The merged check maps the routed partition through each copy's orientation
and origin and applies the three rules in the top's coordinates against the
top's track grid; in release-3 the reserved tracks and padding passed in all
eight copies and the trunk rule failed. Its failing case,
`tests/cases/merged_broken.tcl`, moves one mirrored copy by a track, runs M3 on
a top net into a clock pin and crowds a clock gate.
