# Kingussie-LIR

Kingussie-LIR is the logical interface resolver and hierarchical subinterface
policer of a metro edge router ASIC. For each packet descriptor of one 3.2 Tb/s
slice it looks up the VLAN key in two hashed tables, resolves a logical
interface and VRF, and polices the packet through a child and a parent
color-aware two-rate three-color meter (RFC 2698). The block is a top level,
`lir_top`, with eight hardened copies of one pipe partition, `lir_pipe`, one
per 400GbE port, each taking one descriptor per cycle at 833 MHz on ASAP7. It
has about 191,000 cells and 56 SRAM macros.

![lir_top routed: eight partitions in two rows, the spine between them](runs/lir_top_small.png)

The picture is the routed top of run top-final-1 (`runs/lir_top_final.png` in
full, `runs/lir_pipe_final.png` for the partition of run pipe-final-1), drawn by
`make pictures`.

## Status

The design is **not signed off**. This is the first full pass. `make` builds
both levels to GDS, and each has had a whole sign-off run, with every miss
listed in `signoff/pending`. The partition was routed, patched by a routed ECO
and streamed (run pipe-final-1); its run is OPEN with hold the only miss.
The top was placed again against the routed partition's views, with its pins
and rows kept away from the partitions after its first global route
overflowed over them (run top-route-1), and then routed and streamed with the
partition's GDS inside (run top-final-1). Figures name the run that made them;
records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, top | at least 6,664 M descriptors/s | 6,666.7 | top bench `workload` |
| throughput, partition | at least 833 M descriptors/s | 833.3 | partition bench `workload` |
| pin-to-pin latency | at most 16 cycles, fixed | 13 for every descriptor | top bench, every run |
| mutants, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function-lir_top` |
| mutants, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make function-lir_pipe` |
| coverage, lines and branches | 90% | top 99.7% and 99.2%, partition 99.6% and 99.5% | `make function-*`, in CI |
| cells, partition | about 22,000 with 7 macros (ceiling 44,000) | 21,290 at synthesis | pipe-place-2 |
| cells, top's own | about 15,000 (ceiling 30,000) | 20,143 at synthesis | top-final-1 |
| cells, all | about 191,000 and 56 macros | 190,463 and 56 macros at synthesis | pipe-place-2, top-final-1 |
| setup at SS, partition | slack 0 or better at sign-off | +3.3 ps | pipe-final-1 sign-off |
| hold at TT and FF, partition | slack 0 or better | **-11.8 ps at FF (33 endpoints), -5.6 ps at TT (2)**, on scan-in pins | pipe-final-1 sign-off |
| setup and hold, top | slack 0 or better | setup +3.1 ps at SS, but **-5.1 ps at SS on 2 scan outputs and hold -22.8 ps at FF on 76 endpoints** into the partitions' inputs | top-final-1 sign-off |
| clock slew | at most 60 ps at TT | partition 37.0 ps, top 45.4 ps | pipe-final-1, top-final-1 sign-off |
| SLVT share | at most 25% of cells | partition 4.05% of 25,432 cells, top 1.07% of 27,536, routed | `make check-slvt-lir_*` |
| partition utilization at start | 56%, cells and macros over the core, padding excluded | 55.9% | `make check-utilization-lir_pipe` |
| plain channels | at most 12 um | 10.638 um, 14 channels | `make check-utilization-lir_top` |
| skew through the hierarchy | 100 ps per domain | **`clk` 120.3 ps at SS, 124.6 ps at FF**; `ring_clk` 70.8 ps and 65.5 ps | `make check-skew` |
| flat timing, both corners and modes | slack 0 or better | **`func` setup -89.7 ps at SS on partition scan-in pins, hold -32.2 ps at FF (TNS -2,450 ps) into the partitions' input registers**; `shift` passes setup at both corners but misses hold by 32.2 ps at FF (TNS -289 ps) | `make check-flat-timing` |
| clock wiring above the last buffer level | M5 and M6 in the partition, M6 and M7 at the top | **partition: 240 trunk pieces over 1 um below M5, longest 29.1 um on M4; top: 267 below M6, longest 92.4 um** | `make check-layout-rules-lir_*` |
| reserved M6 and M7 tracks | free of signal and clock wiring | none on a reserved track: partition 2,647 M6 shapes; top 4,693 M6 and 1,035 M7 shapes | `make check-layout-rules-lir_*` |
| padding beside clock gates and cells of six or more signal pins | one site | kept beside all 466 padded cells of the partition and 477 of the top | `make check-layout-rules-lir_*` |
| static IR drop | 1% partition, 2% top | partition 0.578% VDD, 0.586% VSS; top 0.419% VDD, 0.448% VSS, with ideal supplies at the M9 pins | pipe-final-1, top-final-1 sign-off |
| scan | full scan, chains of at most about 1,000 per domain | partition five chains of 576 or 577 on clk and 724 on ring_clk; shift simulation of the routed netlists passes on all 6 partition chains and all 54 top chains | `make scan-shift` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN, 28 checks pass, `slack` (hold) pending; top SIGNOFF FAIL, 25 checks pass (LVS, DRC, routing, IR, crossings among them), `slack`, `clocks` (one port register) and `electrical` (slew) fail and are listed as pending, and `levels`, run again after the partition's run on its final GDS, is OPEN because the partition is | pipe-final-1, top-final-1 |

The RTL is frozen at commit af97e9c (the full RTL of the partition and the
top; the later commit b26458d changed only the design description). The first
full pass called for no RTL change: every miss above is in the layout. A later
RTL change needs a reason from a report, a review or a failing test.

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

Each is in `signoff/pending` with its figure and cause.

- Hold at FF in the partition (-11.8 ps, scan-in pins) after the routed ECO moved leaf clock buffers without balancing the tree again.
- Hold at FF at the top and in flat timing, into the partitions' inputs: the top's clock branches are balanced at SS only, where its registers sit 239 ps after the partition pins, and at FF its delay-buffer chains leave them early.
- Setup in flat timing on partition scan-in pins in `func` mode, and two scan outputs of the top 5.1 ps short at SS.
- Input slew over 0.32 ns on 243 pins of the top, on nets that run round the partitions, and one port register of the top 82 ps from the port registers' mean clock arrival.
- Skew through the hierarchy on `clk`: 120.3 ps at SS against 100 ps.
- Clock trunk wiring below the permitted layers at both levels, and on the merged layout also on the top's nets into the partition clock pins.
- The top's clock insertion is about 716 ps at SS, because the tree builder brings the partition clock pins to about 470 ps; a trunk of its own to the partition pins would shorten it.
- The top's own logic is 34% above its planned size, mostly in the 24 counter pairs.
- The top has no routed ECO stage, and it was laid out against the views of the partition's first ECO round; sign-off reads those of the second.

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

### Layout rules on the merged layout

The merged check reads the partition once and maps its wiring and cells
through each copy's orientation and origin, so every rule is checked in the
top's coordinates against the top's track grid. The top's clock tree is
walked on through the partition clock pins, whose nets inside are trunk nets.
A top net that feeds only such pins is therefore trunk wiring and must keep
to M6 and M7, although the top's own check counts it as a leaf net. Padding
is measured between the cells of both levels, so a top cell beside a padded
cell of a copy counts too. The check takes about a minute with 2 threads and
writes its log to `build/lir_top/checks/layout_rules_merged.log`.

These figures were measured on the top of run top-final-1 with the partition
of run pipe-final-1. Every copy gives the same counts.

| rule | each copy | top's own wiring and cells | merged layout |
|---|---|---|---|
| clock trunk pieces over 1 um off the permitted layers | 240 off M5 and M6, longest 29.074 um on M3 | 286 off M6 and M7, longest 92.398 um on M4 | **2,206, FAIL** |
| reserved tracks | all 411 reserved M6 tracks on the top's, 2,647 M6 shapes, none on a reserved track | 4,693 M6 and 1,035 M7 shapes, none on a reserved track | 25,869 M6 and 1,035 M7 shapes against 1,112 M6 and 2,223 M7 reserved tracks, none on one, pass |
| padding | 466 padded cells, no side closer than one site | 477 padded cells, no side closer than one site | 4,205 padded cells, none closer than one site, pass |

The trunk rule fails at both levels (pending items `pipe_clock_trunk_layers`
and `top_clock_trunk_layers`), so the merged check fails too until they are
fixed. The top has 19 more pieces here than in its own check (267). They lie
on the 16 nets from the top's BUFx12f port buffers to the partitions' `clk`
and `ring_clk` pins, which are on M5, and run 1.0 to 2.4 um on M3 and M5. They
are not yet in `signoff/pending`.

The failing case `tests/cases/merged_broken.tcl` moves `u_pipe5` up by one M6
pitch (0.064 um), runs 30 um of M3 on the top net into its `clk` pin, and
slides a top buffer against a clock gate of `u_pipe2`. You can run it with
`make check-layout-rules-merged-bad`, which must see all three rules fail.
