# Kingussie-LIR

Kingussie-LIR is the logical interface resolver and hierarchical subinterface
policer of a metro edge router ASIC. For each packet descriptor of one 3.2 Tb/s
slice it looks up the VLAN key in two hashed tables, resolves a logical
interface and VRF, and polices the packet through a child and a parent
color-aware two-rate three-color meter (RFC 2698). The block is a top level,
`lir_top`, with eight hardened copies of one pipe partition, `lir_pipe`, one
per 400GbE port, each taking one descriptor per cycle at 833 MHz on ASAP7. It
has about 191,000 cells and 56 SRAM macros.

![lir_top placed: eight partitions in two rows, the spine between them](runs/lir_top_small.png)

The picture is the placed top of run top-place-2 (`runs/`), drawn by
`make pictures`.

## Status

The design is **not signed off**. This commit holds the specification, the
reference model, the full RTL, both testbenches, the constraints, the flow
through placement at both levels with stitched scan chains, and the
partition's clock tree, routing, fill and GDS stages. The partition has been
taken through its clock tree and global routing (run pipe-route-1). Its
detailed routing, the top's clock tree and routing, and the sign-off runs at
both levels are open. What each target measures today:

| target | specification | measured | run |
|---|---|---|---|
| throughput, top | at least 6,664 M descriptors/s | 6,666.7 | top bench `workload` |
| throughput, partition | at least 833 M descriptors/s | 833.3 | partition bench `workload` |
| pin-to-pin latency | at most 16 cycles, fixed | 13 for every descriptor | top bench, every run |
| mutants, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function-lir_top` |
| mutants, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make function-lir_pipe` |
| coverage, lines and branches | 90% | top 99.7% and 99.2%, partition 99.6% and 99.5% | `make function-*` |
| cells, partition | about 22,000 with 7 macros (ceiling 44,000) | 21,290 at synthesis | pipe-place-2 |
| cells, top's own | about 15,000 (ceiling 30,000) | 20,143 at synthesis | top-place-2 |
| cells, all | about 191,000 and 56 macros | 190,463 and 56 macros at synthesis | pipe-place-2, top-place-2 |
| core clock 833 MHz, setup at SS | slack 0 or better at sign-off | +32.2 ps partition, +147.3 ps top, placed with ideal clocks | pipe-place-2, top-place-2 |
| hold at SS and FF | slack 0 or better | partition after its clock tree +18.0 ps SS, +7.7 ps FF; after global route -22.1 ps at FF on scan-in pins | pipe-route-1 |
| SLVT share | at most 25% of cells | partition 4.4%, top 0.7%, placed | pipe-place-2, top-place-2 |
| partition utilization at start | 56%, cells and macros over the core, padding excluded | 55.9% | pipe-place-2 |
| plain channels | at most 12 um | 10.6 um | top-place-2 |
| reserved M6 tracks, partition against top | aligned in R0 and MX | 13,128 of 13,128 aligned | top-place-2 |
| skew through the hierarchy | 100 ps per domain | partition alone: clk 38.2 ps, ring_clk 24.5 ps at SS; SRAM clock pins within 9 ps of the register mean; top open | pipe-route-1 |
| static IR drop | 1% partition, 2% top | partition 0.617% VDD, 0.534% VSS at 0.1 toggles a cycle, placed; top open | pipe-route-1 |
| scan | full scan, chains of at most about 1,000 per domain | partition five chains of 576 or 577 on clk and 724 on ring_clk; shift simulation passes on all 6 chains | pipe-route-1 |
| sign-off | SIGNOFF PASS at both levels | not run beyond `lock`, `design`, `bench`, `mutants`, `coverage` and `--early` | |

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
| `make lir_pipe-views` | the partition's abstract and one timing model per corner |
| `make lir_pipe-gds` | the partition's clock tree, routing, fill, final checks and GDS |
| `make lir_pipe-ir`, `make lir_top-ir` | the static IR drop of each level against its share |
| `make scan-shift` | the scan shift simulation of every chain of both placed levels |
| `make signoff` | the partition through GDS and its sign-off run, and the project's own checks |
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

- The partition's detailed routing, GDS and whole sign-off run; hold at FF on scan-in pins after global routing.
- The top's clock tree, routing, GDS and sign-off; its grid against the 2% share.
- The partition's timing views come from before the clock tree.
- The top's own logic is 34% above its planned size, mostly in the 24 counter pairs.
- The worst partition paths start at `desc_valid` and `time_tick`, with 700 ps outside; they have about 32 ps left before the clock tree.
- Gate-level simulation, equivalence and the crossing check have not been run.
