Integration notes
=================

``lir_top`` resolves and polices the packet descriptors of one 3.2 Tb/s slice,
and the chip holds two of them. Each is a hard block of 568.896 x 284.448 um
with eight copies of the partition ``lir_pipe`` in two rows and the top's own
logic in the spine between the rows. You place the two blocks, feed them
clocks, resets, descriptors and the control ring, route results away, and
connect their scan chains and supplies. This page gives what you need for that.

Every figure names the run that made it. The figures are those of run
release-12 (commit 61a109c), which built the partition as run pipe-final-18 and
the top as run top-final-23, both SIGNOFF PASS with ``signoff run --release``
(see the table of runs). Release-12 was not one ``make signoff`` from an empty
build folder. It went on from the databases of run release-11. Its partition
is run pipe-final-18 of release-11, unchanged. Its top is release-11's run
top-final-21 up to the first routed ECO round, and run top-final-23 made the
second ECO round and every later stage again, so figures of the top's earlier
stages name run top-final-21. The hand-off, the top's own checks and the checks
of the merged layout ran on this build and name run release-12, except the
top's own IR check, which reads the placed top and ran in run top-final-22.
The partition's own checks name run release-11, which ran them on the same
databases. ``make integration-figures`` prints every figure on
this page from a build folder, each with the file it was read from, and says
which figures no file of a build gives. Those keep the run that made them. A
figure marked *est.* rests on the partition's abstract and timing models, as
every figure of the top timed alone does, or on the SRAMs' timing views, which
the kit gives at the typical corner only.

What you receive
----------------

``make handoff`` collects the signed-off databases into ``build/handoff/``,
writes the SPEF and some of the SDC files, and fails if a file is missing,
empty, truncated or changed since sign-off judged it. ``make handoff-kept``
does the same with the build as it stands, remaking no stage even where
settings or scripts have changed since the build.

================ ==============================================================
folder           contents
================ ==============================================================
``gds/``         ``lir_top.gds`` with the partition's GDS in place of its
                 abstract, and ``lir_pipe.gds``
``netlist/``     ``lir_top.v``, with ``u_pipe0`` to ``u_pipe7`` as instances of
                 ``lir_pipe``, and ``lir_pipe.v``
``views/``       the partition's abstract ``lir_pipe.lef`` and its timing
                 models ``lir_pipe_SS.lib``, ``_TT.lib`` and ``_FF.lib``
``spef/``        parasitics of each level at SS, TT and FF
``sdc/``         constraints of each level by mode and corner, the
                 partition's constraints that its timing models were written
                 from, and the committed SDC in ``source/``
``rules/``       the flow scripts that apply the manufacturability rules and
                 the scripts that check them
``MANIFEST.txt`` every file with its size, sha256 checksum, the make target
                 that wrote it and its source
================ ==============================================================

The kit has no layout for its SRAM macros, so they are empty cells in both GDS
files. You must merge their layouts when the memory compiler's views are
available. The hand-off has no abstract or timing model of ``lir_top`` itself.
You time the block from its netlist and SPEF with the partition's timing
models, or flat with the partition's netlist and SPEF under each copy.

Each timing model is written in an OpenROAD session with its corner alone, from
the partition's final database and SPEF and from its constraints without port
drivers, so that the fast model carries fast delays only and the top's own
drivers are not counted twice. ``sdc/lir_pipe_views_*.sdc`` are those
constraints.

The kit has one set of extraction rules for every corner, so the three SPEF
files of a level hold the same parasitics, as they do in sign-off. The SDC
files by mode and corner are those that sign-off wrote after reading the
committed SDC on the final database, with times in ns and capacitances in fF.
Their port delays name the register nearest the mean clock arrival with
``-reference_pin``.

Outline and pins
----------------

The block's outline is 568.896 x 284.448 um. Descriptors enter on the west edge
and results leave on the east edge, both in pipe order from north to south and
within the middle 20% of the edge, where the spine lies. Ring, clock, reset,
test and scan pins are on the north edge above the middle channel. Each edge
uses two layers, which its pins take mostly in turn.

====== ================================= ===== ============== ================== =============
edge   ports                             pins  layers         span (um)          closest pins
====== ================================= ===== ============== ================== =============
west   ``desc_valid``, ``desc_data``     776   M4, M6         y 113.820-170.640  M4 0.144 um,
                                                                                 M6 0.064 um
east   ``res_valid``, ``res_data``       520   M4, M6         y 113.820-170.640  M4 0.192 um,
                                                                                 M6 0.128 um
north  clocks, resets, ring, test, scan  148   M5, M7         x 280.236-289.744  M5 0.096 um,
                                                                                 M7 0.064 um
====== ================================= ===== ============== ================== =============

The figures are from the final DEF of run top-final-23. Along the north edge,
from west to east, the pins are ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``, ``ring_clk``, ``ring_rst_n``, then the ring input and
the ring output.

Chip routing may cross the block only on its reserved M6 and M7 tracks (see
below). Both resets are asynchronous at
the pins and synchronized inside. Descriptor bits 49 to 21 of each pipe are
reserved for other blocks and are not read, so their pins have no load beyond
the port.

The partition's abstract (run pipe-final-18) is 131.058 x 105.248 um. All 215
of its signal pins are on its south edge on M5, at least 0.192 um apart: descriptors from 2.364 to
58.140 um, results from 73.068 to 128.556 um, and the clock, reset, ring, test
and scan pins between them. Its supply pins are 19 VDD and 19 VSS straps on M6.
The abstract blocks M1 to M6 over the whole outline. The copies stand as
follows (run top-final-23):

============================== =========== ===========
copies                         origin y    orientation
============================== =========== ===========
``u_pipe0`` to ``u_pipe3``     173.056 um  R0
``u_pipe4`` to ``u_pipe7``     6.144 um    MX
============================== =========== ===========

Both rows have their origins at x = 6.912, 148.608, 290.304 and 432.000 um, so
every partition's pin edge faces the spine.

Clocks
------

``clk`` (1.2 ns) and ``ring_clk`` (10 ns) enter on the north edge over the
middle channel and run down it to the spine. From the middle of the spine an
H-tree of BUFx16f on M6 and M7 carries each clock to
a node under each column of partition clock pins, and from there to the two
partition pins and to a tap for the top's own registers nearest that column.
The taps are balanced against the partition pins plus the partition's own
insertion at SS, the middle of the minimum and maximum clock tree paths in
its timing model, and the branches are reported at SS and FF. In run
top-final-23 the buffers along the spine stand 70.85 um apart for ``clk`` and
70.36 to 71.33 um apart for ``ring_clk``. At the clock tree stage (run
top-final-21) the eight ``clk`` pins arrive at 284.6 to 289.9 ps at SS and
171.4 to 174.6 ps at FF, the eight ``ring_clk`` pins at 320.8 to 332.4 ps and
192.3 to 196.6 ps, and the ``clk`` branches lie within 15.9 ps at SS and
14.0 ps at FF.

Insertion of ``clk``, on the rising edge:

====== ======================== ===================== ==========================
corner partition, model min/max top registers, mean   all registers, flat, late
====== ======================== ===================== ==========================
SS     206.4 / 250.1 ps         439.5 ps *est.*       450.6 to 511.4 ps
TT     155.3 / 189.4 ps         327.8 ps *est.*       not run
FF     125.0 / 155.6 ps         264.1 ps *est.*       269.3 to 315.0 ps
====== ======================== ===================== ==========================

Insertion of ``ring_clk``:

====== ======================== ===================== ==========================
corner partition, model min/max top registers, mean   all registers, flat, late
====== ======================== ===================== ==========================
SS     114.8 / 137.2 ps         384.4 ps *est.*       399.7 to 465.0 ps
TT     86.9 / 106.5 ps          289.8 ps *est.*       not run
FF     70.7 / 88.9 ps           236.3 ps *est.*       244.4 to 294.0 ps
====== ======================== ===================== ==========================

The partition columns are the minimum and maximum clock tree paths of the
timing models of run pipe-final-18, from the partition's clock pin. The top
columns are from the sign-off run of top-final-23, as the mean arrival at the
top's port registers (1,066 for ``clk``, 34 for ``ring_clk``), which the port
budgets below count from. The flat columns are from ``make check-skew`` in run
release-12, on top-final-23 with the partition of pipe-final-18: the late
arrival, with its 5% derate, at every register and SRAM clock pin of the top
and of the eight copies. The spread of ``clk`` over the block is 60.8 ps at SS
and 45.7 ps at FF, and of ``ring_clk`` 65.3 ps and 49.6 ps, within the 100 ps
budget.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock arrival
at the block's own registers, so your clock tree must take the block's ``clk``
and ``ring_clk`` pins as sinks with the insertion given above. The constraints put a BUFx2 driver on every input
and a 5 fF load on every output. Every minimum delay is 0, so each port also
keeps its hold check.

=================================== ============ ================== ==============
ports                               clock        ``func``           ``shift``
=================================== ============ ================== ==============
``desc_valid``, ``desc_data``       ``clk``      480 ps in          4.0 ns
``res_valid``, ``res_data``         ``clk``      540 ps out         4.0 ns
``ring_in_*``, ``ring_out_*``       ``ring_clk`` 4.0 ns             4.0 ns
core scan chains                    ``clk``      480 ps in,         4.0 ns
                                                 540 ps out
ring scan chains                    ``ring_clk`` 4.0 ns             4.0 ns
``rst_n``, ``ring_rst_n``           own clock    0, and 1.2 ns to   4.0 ns, and
                                                 the first          5.2 ns to the
                                                 synchronizer stage first stage
``test_mode``, ``scan_en``          static       0                  1
=================================== ============ ================== ==============

The ring scan chains are 6p + 5 for each pipe p and the top's chain 53. In
``shift`` both clocks run at 10 ns. The partition's own budgets, which the top
meets inside the block, are 700 ps on its core clock ports and 6.0 ns on its
ring ports, and 4.0 ns on its scan ports in ``shift``. The top keeps its own
paths to and from the partition pins within 600 ps, which leaves 100 ps for
skew and derate.

Resets
------

Each clock has its own reset pin, active low. The top passes each through a
two-flop synchronizer of its own clock and a distribution register, so both
assertion and release are synchronous. ``test_mode`` passes the pin around the
synchronizer. No memory is cleared by reset.

Neither reset has an asynchronous clear, so a pulse between two clock edges or a
reset with its clock stopped has no effect. You must hold each reset low for at
least two cycles of its own clock, with that clock running.

================================ ================================= ================================
                                 core reset alone (``rst_n``)      ring reset alone (``ring_rst_n``)
================================ ================================= ================================
first use after release          a descriptor sampled at edge       after an idle word, each node
                                 k + 3 when ``rst_n`` is first      takes the next frame
                                 sampled high at edge k; a request
                                 launched by a node up to 11
                                 ``ring_clk`` cycles after edge k
                                 can be answered not ready
descriptors                      ignored, with no result            keep flowing
``res_valid``, ``res_data``      results of descriptors sampled     keep flowing
                                 up to edge j - 10 still leave,
                                 where j is the first edge with
                                 ``rst_n`` low, then
                                 ``res_valid`` stays low until the
                                 first result after reset
ring ports                       keep running, and the core takes   outputs cleared, so
                                 no operation while in reset        ``ring_out_valid`` is low
operation in the core            answered not ready (status 2);     completed, its answer lost
                                 it may or may not have taken
                                 effect and is never run again
state cleared                    written bits, tick counts, time    nodes, their buffers and the
                                 base, counters and port defaults;  ring outputs
                                 the tick period returns to 833
================================ ================================= ================================

Scan
----

``test_mode`` must be 0 in functional operation and 1 in scan test.
``scan_en`` is the shift enable and the test enable of every clock gate. In
shift both are held at 1, and each chain shifts on its own clock at 10 ns.
Every flop is a scan flop except the synchronizer stages and the reset
synchronizers. The kit's scan flop has only an inverted output, so a chain
returns its input after as many cycles as it has flops, inverted when that
number is odd.

===================== ============ ============================= ========================
``scan_in[n]``,       clock        chain                         flops
``scan_out[n]``
===================== ============ ============================= ========================
6p to 6p + 4          ``clk``      chains 0 to 4 of pipe p       577, 578, 578, 578, 578
6p + 5                ``ring_clk`` chain 5 of pipe p             724
48 to 52              ``clk``      the top's own                 628, 628, 629, 628, 629
53                    ``ring_clk`` the top's own                 579
===================== ============ ============================= ========================

Here p is the pipe, 0 to 7. The lengths are those stitched in runs
pipe-final-18 and top-final-21, and ``make scan-shift`` shifted through all 54
chains of the routed netlists of pipe-final-18 and top-final-23 on those
lengths (run release-12). Only ``func`` and ``shift`` are signed off. Capture,
with ``test_mode`` high and ``scan_en`` low, is not timed.

Reserved tracks
---------------

Every fourth M6 and M7 track is kept free of signal and clock wiring for chip
routing. The block's supply straps may cover some of them.

===== =========== ============ ============== ===================== =========================
layer direction   track pitch  first track    reserved tracks       kept by
===== =========== ============ ============== ===================== =========================
M6    horizontal  0.064 um     0.016 um       0.016 + 0.256 n um    the top and each copy
M7    vertical    0.064 um     0.016 um       0.016 + 0.256 n um    the top (the partition
                                                                    has no M7)
===== =========== ============ ============== ===================== =========================

Run top-final-23 has no wire on any of the top's 1,112 reserved M6 and 2,223
reserved M7 tracks, and run pipe-final-18 none on the partition's 412. The
merged check of run release-12 found none on the top's grid in all eight
copies.

Inside the block the partitions keep the top's grid. A partition's reserved M6
tracks lie at 0.016 + 0.256 m um from its lower edge. In R0 they fall on the
top's when the origin's y is a multiple of 0.256 um (``origin_step_y``). In MX
a local y maps to origin + height - y, and the partition's height, 105.248 um,
is 0.032 um above a multiple of 0.256 um, so the same origins serve both rows.
The columns step by 1.728 um (``origin_step_x``), a multiple of the M5 and M7
pitches and of the placement site.

The block's height, 284.448 um, is also 0.032 um above a multiple of 0.256 um.
On a chip whose M6 and M7 tracks follow the kit's grid from the chip's origin,
the block's reserved tracks fall on the chip's when you place it in R0 or MX
with both coordinates of its origin on multiples of 0.256 um. Its width,
568.896 um, is 0.064 um above a multiple of 0.256 um, so in MY or R180 the
origin's x must be 0.224 um above a multiple of 0.256 um.

Power
-----

The block's supply pins are on M9: 105 straps of VDD and 105 of VSS, each 1.6
um wide, running north to south from y = 5.931 to 278.379 um at a pitch of 5.4
um, with each VDD strap 2.0 um east of a VSS strap. Feed each rail from bumps
on a 50 um pitch. Inside, the top's M8 and M9 straps reach the partitions' M6
pins and the top's own M5 and M6 grid in the spine through via stacks.

The static drop is limited to 3% of the supply for each rail, shared as 1%
inside a partition and 2% at the top, because the drops of the two levels add.
Both sign-off runs solve it at TT with ideal supplies at the level's own pins
(the partition's M6 pins, the top's M9 pins).

===== ========================= ========================= =============== ========================
rail  partition, 1% share       top, 2% share             used of 3%      run
===== ========================= ========================= =============== ========================
VDD   0.645% (4.51 mV) *est.*   1.535% (10.7 mV) *est.*   2.180% *est.*   pipe-final-18,
                                                                          top-final-23 sign-off
VSS   0.755% (5.28 mV) *est.*   1.196% (8.37 mV) *est.*   1.951% *est.*   pipe-final-18,
                                                                          top-final-23 sign-off
===== ========================= ========================= =============== ========================

The partition's figure rests on its sign-off power of 39.5 mW at TT, of which
sign-off gives 33.8 mW to the SRAMs, whose power comes from their typical
views. The top's figure counts the top's own 11.5 mW and the eight copies at
the 39.5 mW of the partition's own run on the same GDS (315.7 mW), 327.2 mW in
all. Fed at the M9 pins, its worst drops are on VDD at ``u_pipe6`` and on VSS
at ``u_pipe1``, where sign-off puts each copy's current in the middle of the
copy. The project's own IR check (``make lir_top-ir``) feeds each rail at its
66 bumps on the 50 um pitch instead of at every M9 pin, and spreads each copy's
current along its M6 supply pins, as the partition draws it. On the placed grid
of top-final-21, which top-final-23 kept, with its power at placement and the
copies at their own IR check's 39.8 mW, it reads 0.199% on VDD and 0.230% on
VSS (run top-final-22, on the same placed database). It ties each copy's pins
together, so it treats a copy as one node, and a fixed
spread of the current under a copy would read more (run top-ir-1).

Layers
------

========== ====================== ==================== ========================= ======================
level      signal and clock       clock above the      supplies                  pins
           wiring                 last buffer level
========== ====================== ==================== ========================= ======================
partition  M2 to M6               M5 and M6            M1 and M2 rails, M5 and   signals M5, supplies
                                                       M6 straps                 M6
top        M2 to M7               M6 and M7            M5 and M6 in the spine,   signals M4 to M7,
                                                       M7 to M9 straps           supplies M9
========== ====================== ==================== ========================= ======================

Routing starts at M2, and M1 holds the cells and short pieces of pin access.
The clock rule is not yet met at either level (see open items).

Manufacturability rules
-----------------------

The flow applies three rules to the kit at run time:

* clock wiring above the last buffer level only on M5 and M6 in partitions,
  M6 and M7 at the top;
* one placement site of padding beside every clock gate and every instance
  with six or more signal pins, outside the utilization count;
* every fourth M6 and M7 track kept free of signal and clock wiring for chip
  routing, as above.

The hand-off's ``rules/`` folder holds the scripts that apply them and those
that check them, and the hand-off's ``README.txt`` gives the commands. From the repository,
``make check-layout-rules-lir_pipe`` and ``make check-layout-rules-lir_top``
check each level's final database, and ``make check-layout-rules-merged``
the top with the partition's layout in each copy. Run pipe-final-18 keeps the
padding beside all 407 padded cells of the partition, run top-final-23 beside
all 513 of the top, and the merged layout of run release-12 beside all 3,769.

Open items
----------

Both sign-off runs pass. The items below are those of ``signoff/pending``, the
open items of the Kingussie-LIR overview that bear on integration, and what
preparing the hand-off found.

============================== ============================================= ===================
item                           figure                                        run
============================== ============================================= ===================
clock trunk layers             50 pieces over 1 um below M6 at the top,      top-final-23,
                               longest 4.0 um, and 83 in the merged layout,  pipe-final-18,
                               16 of them in the copies. The partition has   release-12
                               2 below M5, longest 1.2 um, which its trunk
                               repair route left
repeatability                  until commit 1fddcbd the partition's ECO      eco-det-1,
                               differed between builds on the same routed    release-9,
                               database (setup +10.8 to +16.5 ps). It now    top-final-18
                               writes the same database, and a second top
                               build wrote the same final database
rebuild from an empty folder   release-12 went on from release-11's          release-12,
                               databases; rebuilt from an empty folder, the  rebuild-1,
                               flow gave the same databases byte for byte.   rebuild-2
                               One ``make signoff`` from an empty folder
                               passed both sign-off runs, without
                               ``--release``, with the same final figures
``ring_clk`` at the top        the top's own registers spread 65.3 ps at     release-12,
                               SS (51.4 ps in release-5, where the ring      top-ring-1
                               input registers next to the ring pins
                               arrived last, through a repeater)
top's own IR check             takes each copy as one node, and a hand       top-ir-1
                               estimate with an even current under a copy
                               gives under 0.4%
top's own logic                34% above its planned size, mostly the 24     top-final-1
                               counter pairs
SRAM layouts and views         empty cells in the GDS, timing views at TT    all
                               only
partition timing models        compared with flat timing below               see below
capture timing                 not a sign-off mode                           all
============================== ============================================= ===================

Timing model against flat timing
--------------------------------

The top's sign-off times each partition by its timing model. ``make
handoff-interfaces`` times the paths through the partition pins of each
interface both ways in ``func``: through the models, as sign-off does, and flat,
with the partition's netlist and SPEF under each copy. The flat session takes
its port delays from the same reference register as the top's sign-off. Each
figure is the worst slack over the paths through the interface's pins in all
eight copies, from the databases of runs pipe-final-18 and top-final-23 and the
hand-off's SPEF (run release-12).

Setup:

================================== =========== =========== =========== ===========
interface                          model SS    flat SS     model FF    flat FF
================================== =========== =========== =========== ===========
descriptors into the partitions    +512.5 ps   +472.3 ps   +809.2 ps   +772.4 ps
results out of the partitions      +514.0 ps   +510.6 ps   +731.4 ps   +730.1 ps
time base and resets into them     +221.3 ps   +181.8 ps   +587.6 ps   +563.5 ps
ring between nodes                 +9,295.5 ps +9,259.9 ps +9,543.5 ps +9,515.2 ps
scan into and out of them          +64.3 ps    +60.8 ps    +258.1 ps   +256.6 ps
================================== =========== =========== =========== ===========

Hold:

================================== =========== =========== =========== ===========
interface                          model SS    flat SS     model FF    flat FF
================================== =========== =========== =========== ===========
descriptors into the partitions    +107.7 ps   +92.3 ps    +39.9 ps    +31.8 ps
results out of the partitions      +56.1 ps    +42.0 ps    +14.7 ps    +7.6 ps
time base and resets into them     +151.1 ps   +152.4 ps   +72.0 ps    +71.6 ps
ring between nodes                 +166.6 ps   +160.1 ps   +92.0 ps    +89.6 ps
scan into and out of them          +130.7 ps   +139.3 ps   +70.1 ps    +73.5 ps
================================== =========== =========== =========== ===========

Every interface passes both ways at both corners. The least margin is the
hold of the results at FF, +7.6 ps flat. The models are optimistic on
most interfaces. At SS they give 40.2 ps more setup slack than flat timing on
descriptors, 39.5 ps more on the time base and resets, 35.6 ps more on the
ring, 3.5 ps more on scan and 3.4 ps more on results, and 15.4 ps more hold
slack on descriptors and 14.1 ps more on results. At FF they give 8.1 ps more
hold slack on descriptors and 7.1 ps more on results. Leave at least 41 ps of
setup and 16 ps of hold on these interfaces when you time the block through the models,
or time it flat. In runs pipe-final-1 and top-final-1 the
models gave up to 69 ps more setup slack at SS and 9.4 ps more hold slack at
FF, and flat timing missed on scan and results.
