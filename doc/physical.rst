Kingussie-LIR physical design
=============================

This document gives the floorplan, clocking, power, test and manufacturability
plans of ``lir_pipe`` and ``lir_top``, with the sizes and margins derived from
the first synthesis. Run names refer to the records in ``runs/``.

Partition floorplan
-------------------

The first synthesis gave 2,849 um2 of standard cells and 4,541 um2 of macros
(run pipe-place-1). Utilization counts cells and macros over the core, as the
plan's first outline does, so 56% gives a core of 13,196 um2. The macro rows set
its width: two hash tables of 16.72 um, the 15 um channel between them and the
five north-edge macros with their gaps need 128.9 um. The core is therefore
128.9 x 102.6 um and the partition 131.1 x 105.0 um (run pipe-place-2), about
26 um wider than tall. The core takes the whole number of rows whose
utilization comes nearest the target. Rounding up instead always lands below
56%, by up to a row: the netlist with the ring crossing's ready hold
(2,888.2 um2 of cells) took 382 rows at 55.9% and a die of 13,827 um2, over the
13,800 um2 goal (run release-10); 381 rows give 56.03% and a die of
131.058 x 105.248 um, 13,794 um2 (run release-11). The die height is
then rounded up so that the reserved tracks line up in MX (below).

Every pin of ``lir_pipe`` is on its local south edge, which faces the spine of
the top in both rows. Descriptor pins fill the west half of that edge in bit
order, result pins the east half, and the ring, clock, reset, tick, test and
scan pins sit near the middle.

The seven macros stand along the other three edges in data-flow order. The
two 256x128 hash tables (16.72 x 84 um each) form a facing pair on the west
edge. The outer one is mirrored (MY) so that its pins, which are all on one
edge on M4, face east. The inner one is placed R0 so that its pins face west.
The table-read capture registers and the four-key compare sit in the 15 um
channel between them, about 48 um of width in all. The child configuration
(256x64) stands in the middle of the north edge and the four 1R1W banks (child
token even and odd, parent configuration, parent token) toward the east of the
north edge, next to the marking logic. Each north-edge macro keeps a logic gap
beside its pin edge.

Top floorplan
-------------

Four partitions of 131.1 um with three 10.6 um channels and edge strips for the
port registers give a die 568.9 um wide, and the 2:1 shape makes it 284.4 um
tall. After the two rows of 105 um partitions, the spine between them is 62.2
um, wider than the 40 um first estimate, and holds the top's 20,000 cells of own
logic (run top-place-2).

The die is a 2:1 rectangle. The partitions stand in two rows of four, pipes 0
to 3 in the north row (R0) and 4 to 7 in the south row (MX), west to east, so
that every partition's pin edge faces the horizontal spine between the rows.
The spine carries the 768 descriptor and 512 result bits, the ring and the
clock trunks, and holds the top's own logic. Descriptor pins are on the west
edge and result pins on the east edge, both in pipe order from north to south
and both within the spine's height (40% to 60% of the edge). Ring, clock,
reset, test and scan pins are on the north edge over the middle channel (45%
to 55% of the edge).

Nothing routes across a partition below M7, because its abstract blocks M1 to
M6, and the strips between the outer partitions and the die edge are only
6 um wide. With the port pins spread along 80% of the east and west edges, the
global route of the top overflowed by about 42,000 gcell edges, all of them
over partitions, so the pins were moved into the spine's height. The core ends
at the partition rows and the strips beside the outer partitions carry no
rows, so that no cell is placed where its nets can reach the spine only across
a partition (run top-route-1).

Timing budgets
--------------

=================================== ===================================================
path                                budget
=================================== ===================================================
top pin to west register            480 ps outside, 720 ps less uncertainty inside
east register to top pin            540 ps outside, 660 ps less uncertainty inside
west register to partition pin      top 600 ps; the partition sees 700 ps outside
partition pin to east register      top 600 ps; the partition sees 700 ps outside
ring ports at the top               4.0 ns of 10 ns, each from or to a top register
ring ports at a partition           6.0 ns outside, at most 4 ns inside
skew, each domain, all levels       100 ps
=================================== ===================================================

The 100 ps between the top's 600 ps and the partition's 700 ps is kept for
clock skew and the derate on unshared clock branches. A descriptor crosses up
to about 490 um from the west register to pipe 3's farthest pin. With about
95 ps of clock-to-output and about 0.9 ps/um of repeated M4 and M6 wire at the
slow corner, that takes about 540 ps, inside 600 ps.

Clocking
--------

Clock pins enter on the north edge and run down the middle channel to the
spine. The top builds a balanced trunk along the spine to the eight partition
clock pins and its own registers, balanced against the partition latency that
the partition's timing model gives. Clock wiring above the last buffer level is
on M5 and M6 inside partitions and on M6 and M7 at the top.

Each SRAM clock pin loads about 25 fF, about as much as 56 flop clock pins.
SRAM clock pins are sinks of the register tree from the start, each behind
its own buffer, and are balanced with the registers.

Both levels build their trees with the same script. In the partition,
free-running registers are grouped about 150 to a root buffer, and each group,
clock gate and SRAM buffer is a branch. After the tree builder has run, any
register that it left on an upper-level net, beside buffers of the level below,
is moved to the leaf net of its clock whose driver is nearest, and the stage
stops if one remains (run top-cts-1: at the top ``east_data_reg[304]`` sat
alone beside 12 leaf buffers, 27 ps ahead of every other ``clk`` register, and
set the hierarchy's ``clk`` skew of release 1.1). A register with no leaf
driver within 20 um gets a leaf buffer of its own on its net instead (run
release-6: ``ring_reset_n_reg``, 58 um from the nearest leaf driver, spread
``ring_clk`` over 141.5 ps when it was hung on a far leaf net). Then leaf
buffers left more than 8 um from the middle of their registers are moved
there, registers still over 55 ps of clock slew at SS get a leaf buffer of
their own, and every subtree whose registers no branch covers becomes a branch
too (run release-7: the tree builder had put the 16 ring input registers on a
clone of their tap buffer, 100 ps ahead of the tap). The tree's nets are
marked as clock nets, so that the estimates use the clock layers' wire
resistance, and then delay buffers (BUFx2, about 18 ps each at SS) go ahead of
every branch that arrives early, until each clock's branches are within half a
buffer of the latest branch that has no delay buffer. The branches are
reported at SS and at FF, and the stage stops if a level's own registers of
one clock spread more than the 100 ps budget of the hierarchy at either
corner.

The top's clock is a designed trunk rather than the tree builder's. Each clock
comes down the middle channel through one BUFx16f to the middle of the spine,
and an H-tree of BUFx16f runs along the spine in segments of 70.9 um to a node
under each of the four columns of partition clock pins. Every path from the
port to a partition pin has the same wire length and the same cells, so the
eight pins line up by construction. Each node drives the BUFx12f ahead of its
two partition pins and a tap for the top's registers nearest that column, and
the tree builder grows trees below the taps only. A tap is a branch, and a
partition pin is a branch that counts the partition's own insertion, the
middle of the minimum and maximum clock tree paths in its timing model at
that corner, so that the top's registers line up with the partitions'
registers rather than with their clock pins. The trunk nets are routed on M6
and M7.

The clock budget through the hierarchy is 100 ps of skew between any two
registers of a domain in all nine blocks, at SS and at FF. It is spent as
follows:

=================================== =========================================
share                               budget
=================================== =========================================
partition clock pins of a clock     within 10 ps of each other
top's insertion to the pins         about 280 ps at SS, against 470 ps before
partition's own register spread     at most 50 ps at SS
top's branches against the pins     within 15 ps at SS and FF
top's registers within a branch     at most 35 ps
port registers                      at most 60 ps from their mean
=================================== =========================================

Run top-route-2 measured the trunk at global route: the eight ``clk`` pins at
279.1 to 282.5 ps at SS and 171.8 to 174.3 ps at FF, the branches within
11.0 ps at SS and 14.8 ps at FF at the clock tree stage, and 34 delay buffers
where the generic tree took 550. The top's own registers spread 81 ps at SS in
that run, because two registers sit 30 ps early and the reset synchronizer
120 um up the middle channel 25 ps late.

Runs top-final-6 and pipe-final-4 spend the budget as follows: the eight
``clk`` pins within 1.2 ps of each other (283.0 to 284.2 ps at SS at the clock
tree stage) and the eight ``ring_clk`` pins within 18.3 ps (``u_pipe7`` at
311.8 ps, the others 324.4 to 330.1 ps); the ``clk`` branches within 11.3 ps at
SS and 11.5 ps at FF; each copy's ``clk`` registers within 29.9 ps at SS and
23.1 ps at FF, and the top's own within 34.6 ps and 25.3 ps, in the flat
session of ``make check-skew``; the top's ``clk`` port registers within
18.1 ps of their mean at SS in sign-off. Over all nine blocks ``clk`` spreads
55.6 ps at SS and 41.7 ps at FF, and ``ring_clk`` 57.1 ps and 39.5 ps.

Run release-5 (release 1.2) spends it so: each copy's ``clk`` registers
within 29.3 ps at SS, the top's own within 31.9 ps at SS and 22.3 ps at FF
once the tree builder's one upper-level register is moved to a leaf (68.2 ps at
SS in release-3), and the top's ``clk`` port registers within 16.3 ps of their
mean at SS in sign-off (46.9 ps in release-3). Over all nine blocks ``clk``
spreads 55.2 ps at SS and 43.1 ps at FF, and ``ring_clk`` 51.4 ps and
44.6 ps.

Back end
--------

Placement gives each tied pin a tie cell of its own beside the pin
(``repair_tie_fanout`` after scan stitching), because synthesis maps every
constant to one tie cell and repair leaves tie nets alone. In run top-final-2
one TIELOx1 drove 233 partition inputs at up to 1.46 ns.

Both levels run the same stages after placement, each saved as a database,
on 14 threads pinned in the flow's makefile:

========== ==================================================================
stage      what it does
========== ==================================================================
5_cts      clock tree (the top's trunk first), leaf buffers moved next to
           their registers, branch balancing, setup and hold repair (10 ps
           margin)
6_groute   reserved M6 and M7 tracks blocked, global route with no overflow
           allowed, slew repair to 20% under each limit, setup and hold
           repair, repeated once if the route after it misses setup, a stop
           unless setup is within 10 ps, then the clock trunk nets routed
           again on the trunk layers alone with 0.4 of them held back
7_droute   detailed route, which must end with no violation. In the
           partition, the clock trunk is routed first and alone, with the
           layers below M5 blocked outside windows around its pins, then its
           nets that left M5 and M6 again in one repair session (a second
           one is tried in run pipe-trunk-7), then every other net with the trunk
           held, and last the whole layout with the trunk released. The top
           routes every net at once
7_eco      routed ECO from extracted parasitics at SS, TT and FF: slew repair
           to 10% under each limit, at the top setup repair to 5 ps, hold
           repair (15 ps in the partition, 10 ps at the top) with setup
           guarded, and in the partition a buffer for each SRAM input within
           20 ps of a hold miss; at the top, a stronger driver and double
           width for kept wires still over their slew limit once extracted;
           then a new detailed route, in the partition with the trunk held
           and a clean-up route after it
7_eco2     top only: a second routed ECO round, hold repair alone (10 ps)
           on the first round's extracted wires, first with BUFx2 chains
           ahead of the late data pins, so that the long wires feeding
           them keep their extraction, then repair_timing for the rest;
           the first round's double-width rule then comes off every net,
           wires kept, and the changed nets are routed (with the rule, the
           route of run top-final-21 still had 21 violations on wide nets
           after 24 passes); with nothing to change it keeps the database
8_final    fill, row, reserved-track, supply and antenna checks, DEF,
           netlist, SPEF and timing at SS and FF
9_gds      GDS from the DEF with the kit's cell layouts, the partition's GDS
           in place of its abstract at the top
========== ==================================================================

The slew margin at global route covers the difference between the global
route's estimate and extraction on long M2 nets: after a complete repair there,
23 pins of the top came out up to 0.455 ns at sign-off (run top-final-2). The
repair can stop with DPL-0036 at the top, where a wire buffer lands over a
partition out of reach of its own legalization. It then leaves slews annotated
at the limit on the pins it has not reached, so the stage removes the
annotations, legalizes with a wide search and repairs again. The hold repairs
of the clock tree and global route stages legalize with the same narrow search
and can stop in the same way on a buffer over a partition. They too are
followed by a wide search, and the global route stage then repairs hold again
(run release-10).

The partition's ECO routes every net but the clock trunk again in detail, with
the trunk held, and then the whole layout with the trunk released. Kept wires made the detailed router pile up several hundred
thousand markers in its first pass when extraction ran in the same session,
while a full route from the ECO's global guides takes about 100 minutes on 8
threads (run pipe-final-2). The top's ECO runs in four OpenROAD sessions:
extraction, which rewrites every wire without the router's patches; repair,
which destroys the wires of the nets that it changed; a check of the kept wires
on their extracted parasitics; and a detailed route that keeps the other wires.
The repair estimates each net that it visits from its Steiner tree, so a kept
wire that the router ran a long way on M2 can read as repaired while its
extraction is far over the limit: ``scan_out[8]`` ran 138 um on M2 along the
north edge, in the strip above the north partitions that has no rows, at
0.421 ns (run top-final-3). The third session gives such a net's port or repair
buffer a BUFx16f in its place and a rule of double width and spacing on M2
and M3, and destroys its wires for the route. It also gives that rule to each data net over
100 um on a path within 60 ps of a setup miss, found on the extraction and
again on placement estimates, on which the nets that the repair changed have
parasitics: the scan outputs run one wire of 157 to 201 um each from a
partition's scan pin in the spine to the ports in the middle of the north edge,
on M2 and M3, and such a wire took 100 ps at SS (run top-final-9). Until run
top-final-10 the rule was written in a form that ``create_ndr`` reads as the
default width and no spacing, with warnings only, so no net was routed wider;
the session now checks the rule once it is made. The rule doubles M2 and M3
only: doubled on M4 and M5 as well, the wide wires broke the rectangle-only rule
at their vias, and the ECO route still had 158 violations after 16 passes (run
top-final-10, stopped). A second round of slew and setup repair on
the routed database was tried and left out: its estimates gave the load of one
such wire a larger input, and the route took that scan output from +6.3 ps to
-7.1 ps (run top-final-9). The first round's hold repair, too, sees the nets
that it changes only as estimates: after repair to a 10 ps margin, the routed
ECO read a hold WNS of -8.7 ps at FF, and sign-off found one ring input
register 3.6 ps short (run release-10). The top therefore runs a second round that repairs hold alone, on
the first round's extracted wires, and routes the nets that it changes. In run
release-11 the first round again left 11 endpoints short once routed (-10.0 ps
at FF). The second round (``flow/scripts/eco_hold.tcl``) puts BUFx2 buffers
ahead of each late data pin, one at a time until the pin meets the margin, so
the long wire that feeds the pin keeps its extraction. ``repair_timing``
alone had put its buffer on the 140 um wire from a ring input port, read
+10.0 ps on its estimate and -10.2 ps once routed (run top-final-22); with 14
endpoint buffers the routed top read +9.8 ps at FF (run top-final-23).
``repair_timing`` stops on ODB-0445 at a hold buffer on a net with the first
round's double-width rule, so the round takes the rules off around each
repair, and it drops that rule from every net before its route, wires kept:
with the rule the router oscillated between 14 and 36 violations on wide nets
alone (run top-final-21), and without it the route was clean at its 5th pass.
The router still revisits every net in its first pass. A pin without an access point (DRT-1231) on a net that the ECO did not
touch stops the route session; the session then destroys that net's wires and
a new session routes again, at most three times. Each level's ECO writes its
database before extraction, because extraction drops the router's patches, and
a database written after it breaks the minimum area rule in thousands of
places.

The global router keeps some clock trunk segments below the trunk layers even
with a clock layer range, and the detailed router follows its guides. Routing
the trunk nets again on the trunk layers alone, after the last full global
route, took the partition from 240 trunk pieces over 1 um below M5 to 31
(runs pipe-final-1 and pipe-final-2). Those nets are routed without seeing the
other nets' usage, so any overflow of that route is reported and left to the
detailed router; run top-final-2 of the top reported an overflow of 3.

The detailed router keeps a net inside its guides' area but not on their
layers (run top-trunk-3), and it takes a layer range only for all nets at once.
So the partition routes its trunk in detail first and alone, with every layer
below M5 blocked across the core except in a window of 0.4 um around each trunk
pin, and M2 kept free over the other nets' pins inside those windows. Where two
pins of one trunk net lie within about 2 um, the windows of those pins, or of
other trunk pins between them, still let the router join them below M5: four
such pieces over 1 um were left (run pipe-trunk-6). Those nets lose their wires
and are routed again with the rest of the trunk held and windows around their
own pins only, the windows of two pins of one net cut 0.1 um apart. A spacing
miss between one trunk net and the blockages alone does not stop either
session, because the blockages go with the session and the last route judges
the layout again (run release-10). The trunk
is then held as special wiring, which the router takes as fixed, while every
other net routes. The router does not judge every rule against held wiring: a
route that ended there failed sign-off on 18 corner-to-corner spacing misses
between trunk and other nets (run pipe-final-5). So a last route judges the
whole layout with the trunk released as regular wiring. The trunk nets lose
their non-default rule (double spacing) for that route, since the other nets
were routed against them at default spacing, and with the rule the router
found 608 spacing violations that it did not clear (run pipe-trunk-5). The
partition's ECO holds the trunk in the same way and ends with the same
clean-up route.

The top keeps one detailed route of every net. With its trunk routed alone and
held, a trunk hop over another net's pin left a short (run top-final-7), and
the whole-core blockage took 29 GB (run pipe-trunk-5). Its trunk pieces stay
open (``signoff/pending``).

The partition's views are written from its final database and SPEF: the
abstract, and one timing model per corner, each in an OpenROAD session with
that corner alone.

Power
-----

Partitions use M1 and M2 rails and M5 and M6 straps, with their power pins on
M6. The top uses M8 and M9 straps with via stacks through M7 to the partition
pins and to its own M5 and M6 grid in the spine. Power enters at bumps on a
50 um pitch for each rail. The 3% static drop limit is shared as 1% inside a
partition and 2% at the top, because the drops of the two levels add.

The project's own IR check (``make lir_pipe-ir``, ``make lir_top-ir``) solves
each level at TT with OpenROAD's power grid analysis, at a toggle rate of 0.1
and the SRAM powers of the specification. The partition is fed at its M6 pins.
The top is fed at its bumps, each rail on its own 50 um grid offset by half a
pitch from the other, as 16 um pads on M9, and each copy draws the power that
the partition's own check solved for. Note that the solver ties a hardened
block's current to one node in the middle of each supply pin shape, which puts
a partition's whole current on one line down its centre. The check therefore
splits each supply pin shape of the partition, in its own session, at the
partition's M5 strap pitch of 2.7 um, where the partition's grid draws from the
pin (run top-ir-1). The solver still ties all of a copy's pin nodes together,
so the top's figure treats each copy as one node; the partition's own check
covers the drop inside it.

Test
----

Every flop is a scan flop except the synchronizer stages and the reset
synchronizers. Chains are built per clock domain, at most about 1,000 flops
each, and stitched by location. ASAP7's scan flop has only an inverted output,
so every chain inverts. ``lir_pipe`` has five core chains and one ring chain.
The top connects each partition's six chains to its own scan ports and adds
five core chains and one ring chain of its own. Clock gates are the kit's ICG
behind ``lir_clock_gate``, with ``scan_en`` on the test enable.

Manufacturability rules
-----------------------

The flow applies three rules to the kit at run time:

* clock wiring above the last buffer level only on M5 and M6 in partitions,
  M6 and M7 at the top;
* one placement site of padding beside every clock gate and every instance
  with six or more signal pins, outside the utilization count;
* every fourth M6 and M7 track kept free of signal and clock wiring for chip
  routing.

M6 tracks are horizontal, at a pitch of 0.064 um from an offset of 0.016 um,
so every fourth one repeats every 0.256 um. A partition's reserved tracks fall
on the top's when its origin lies on a multiple of 0.256 um in R0. In MX the
partition's local y maps to origin + height - y, so the origin plus the height
must be congruent to 0.032 um modulo 0.256 um as well.
