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

The picture is the routed top of run top-final-2 with the partition of run
pipe-final-2 in every copy: partitions pale blue with their SRAM macros in
orange, the top's own cells green in the spine and channels, and the clock
H-tree on M6 and M7 red (`runs/lir_top_final.png` in full,
`runs/lir_pipe_final.png` for the partition), drawn by `make pictures`.

## Status

The design is **not signed off**. The partition's latest run (pipe-final-2)
passes every sign-off check but one slew pin, 3 ps over its limit, and is
SIGNOFF OPEN. The top's clock is now a designed H-tree along the spine, and
the top of run top-final-2, built on the views of pipe-final-2, passes hold,
clocks, power and IR drop at sign-off, skew through the hierarchy and three of
the four flat sessions; it misses slew on 255 pins, 232 of them behind one
tie cell, and one scan output misses setup by 8.2 ps, both pending, so it is
SIGNOFF OPEN. The figures below come from
the runs named, built from commit 58203a2 (top-final-2 with the trunk route
change of that commit); records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, top | at least 6,664 M descriptors/s | 6,666.7 | top bench `workload` |
| throughput, partition | at least 833 M descriptors/s | 833.3 | partition bench `workload` |
| pin-to-pin latency | at most 16 cycles, fixed | 13 for every descriptor | top bench, every run |
| mutants, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function-lir_top` |
| mutants, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make function-lir_pipe` |
| coverage, lines and branches | 90% | top 99.7% and 99.2%, partition 99.6% and 99.5% | `make function-*`, in CI |
| cells, partition | about 22,000 with 7 macros (ceiling 44,000) | 21,290 at synthesis | pipe-final-2 |
| cells, top's own | about 15,000 (ceiling 30,000) | 20,143 at synthesis | top-final-1 |
| die area | partition at most 13,800 um2, top at most 162,000 um2 | 13,760 um2 (131.1 x 105.0 um), 161,821 um2 (568.9 x 284.4 um) | pipe-final-2, top-final-2 |
| setup at SS, partition | slack 0 or better at sign-off | +11.9 ps | pipe-final-2 sign-off |
| hold at TT and FF, partition | slack 0 or better | +6.0 ps at FF, +11.5 ps at TT | pipe-final-2 sign-off |
| slew, partition | at most 0.32 ns at SS | **one pin at 0.3231 ns** | pipe-final-2 sign-off |
| setup and hold, top | slack 0 or better | hold passes at every corner; setup passes but **-8.2 ps on 2 endpoints into scan_out[45]** | top-final-2 sign-off |
| slew, top | at most 0.32 ns at SS | **255 pins over, worst 1.457 ns; 232 are partition inputs on one tie cell** | top-final-2 sign-off |
| clock slew and port skew | at most 60 ps at TT; port registers within 60 ps | pass at both levels; partition clock slew 34.1 ps | pipe-final-2, top-final-2 sign-off |
| SLVT share | at most 25% of cells | partition 3.93% of 26,228 cells, top 0.86% of 25,839 | `make check-slvt-lir_*`, pipe-final-2, top-final-2 |
| partition utilization at start | 56%, padding excluded | 55.88% | `make check-utilization-lir_pipe`, pipe-final-2 |
| plain channels | at most 12 um | 10.638 um, 14 channels | `make check-utilization-lir_top`, top-final-2 |
| skew through the hierarchy | 100 ps per domain, at SS and FF | `clk` 85.0 ps at SS and 62.3 ps at FF; `ring_clk` 55.0 and 35.8 ps | `make check-skew`, top-final-2 with pipe-final-2 |
| flat timing, both corners and modes | slack 0 or better | **`func` at SS: setup -11.8 ps on scan_out[45]**; `func` at FF and `shift` at SS and FF pass | `make check-flat-timing`, top-final-2 with pipe-final-2 |
| clock wiring above the last buffer level | M5 and M6 in the partition, M6 and M7 at the top | **partition 31 pieces over 1 um below M5, longest 9.0 um; top 31 below M6, longest 6.9 um; merged layout 296** | `make check-layout-rules-*`, pipe-final-2, top-final-2 |
| reserved M6 and M7 tracks | free of signal and clock wiring | none on a reserved track at either level and on the merged layout | pipe-final-2, top-final-2 |
| padding beside clock gates and cells of six or more signal pins | one site | kept beside all 466 padded cells of the partition, 477 of the top and 4,205 on the merged layout | pipe-final-2, top-final-2 |
| static IR drop | 1% partition, 2% top | partition 0.587% at 39.4 mW; top 1.52% VDD and 1.21% VSS with each copy at 39.43 mW (0.45% in top-final-1, which left the copies at 0 mW) | pipe-final-2, top-final-2 sign-off |
| scan | full scan, chains of at most about 1,000 per domain | shift simulation passes on all 6 partition chains and all 54 top chains | `make scan-shift`, top-final-1 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (28 checks pass, slew pending); top SIGNOFF OPEN (26 checks pass; slew, one scan output and levels open) | pipe-final-2, top-final-2 |

The RTL is frozen at commit af97e9c (the full RTL of the partition and the
top; the later commit b26458d changed only the design description). No
report, review or failing test has called for an RTL change since.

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
with `N passed, N failed`.

Other targets:

| target | what it builds |
|---|---|
| `make lir_pipe-place`, `make lir_top-place` | a level through placement, with timing reports per mode |
| `make lir_pipe-views` | the routed partition's abstract and one timing model per corner |
| `make lir_pipe-gds`, `make lir_top-gds` | a level's clock tree, routing, ECO (partition), fill, final checks and GDS |
| `make lir_pipe-signoff`, `make lir_top-signoff` | the whole sign-off run of a level |
| `make lir_pipe-ir`, `make lir_top-ir` | the static IR drop of each level against its share |
| `make scan-shift` | the scan shift simulation of every chain of both placed levels |
| `make signoff` | both levels through GDS, their sign-off runs and the project's own checks with their failing cases; it runs outside CI |
| `make vectors` | the reference model's scenarios in `tests/cases` |
| `make pictures` | the layout pictures in `runs/` |
| `make handoff` | the hand-off to chip integration in `build/handoff/`, with its manifest |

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

- The partition's one slew pin (0.3231 ns against 0.32): the routed ECO repairs slew to the Liberty limit with no margin.
- The top's slew: 232 partition inputs tied low through one TIELOx1, and 23 other pins; the top has no routed ECO stage.
- One scan output of the top, `scan_out[45]` from `u_pipe7`, misses setup by 8.2 ps at SS.
- Flat setup at SS in `func` on the same scan output (-11.8 ps); the other three flat sessions pass.
- Clock trunk pieces below the permitted layers: 31 in the partition and 31 at the top, at most 9.0 um, and on the merged layout also the top's short nets into the partition clock pins, which are on M5.
- Run top-final-2 kept the partition's views and GDS with make's `-o` after a change to a script that both levels read, so one `make signoff` from an empty build folder has not yet been run.
- The top's own logic is 34% above its planned size, mostly in the 24 counter pairs.

## Checks that the project runs itself

These checks stand beside sign-off. Each reads the routed databases or the
final netlists, prints its figures, and has a `-bad` twin that must see it
fail on a broken input from `tests/cases/`.

| check | target | what it reads |
|---|---|---|
| flat timing, SS and FF, `func` and `shift` | `make check-flat-timing` | both final netlists, the top's SPEF and the partition's SPEF under each of the eight copies |
| skew per clock domain through the hierarchy | `make check-skew` | the same flat session |
| partition utilization at start, top channels | `make check-utilization-lir_pipe`, `-lir_top` | the partition's floorplan, the top's final database |
| SLVT share | `make check-slvt-lir_pipe`, `-lir_top` | each final database |
| clock trunk layers, reserved tracks, padding | `make check-layout-rules-lir_pipe`, `-lir_top` | each final database |
| the same rules on the merged layout | `make check-layout-rules-merged` | the top's final database with the partition's final database in place of each of the eight copies |
| no control output unknown after reset | `make x-check` | the RTL, four-state in Icarus |
| scan shift through every chain | `make scan-shift` | both routed netlists with the kit's cell models |

The merged check maps the routed partition through each copy's orientation
and origin and applies the three rules in the top's coordinates against the
top's track grid; on top-final-1 with pipe-final-1 the reserved tracks and
padding passed in all eight copies and the trunk rule failed. Its failing case,
`tests/cases/merged_broken.tcl`, moves one mirrored copy by a track, runs M3 on
a top net into a clock pin and crowds a clock gate.
