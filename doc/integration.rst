Integration notes
=================

This page is for the chip integrator who places ``lir_top`` twice, once for each
3.2 Tb/s slice. It lists what you receive, what the block expects at its
boundary and what it leaves for chip routing. The status of each item is in the
README.

Hand-off views
--------------

``make`` builds the views from the committed sources into ``build/``:

============================================= =========================================
view                                          file
============================================= =========================================
top netlist, routed                           ``build/lir_top/final/lir_top.v``
top layout and parasitics                     ``build/lir_top/final/lir_top.{gds,def,spef}``
partition netlist, layout and parasitics      ``build/lir_pipe/final/lir_pipe.{v,gds,def,spef}``
partition abstract                            ``build/lir_pipe/views/lir_pipe.lef``
partition timing models, one per corner       ``build/lir_pipe/views/lir_pipe_{SS,TT,FF}.lib``
constraints                                   ``constraints/lir_top.sdc``,
                                              ``constraints/lir_pipe.sdc``, and
                                              ``constraints/lir_top_flat.sdc`` for flat
                                              timing with the partition netlists
rule scripts                                  ``flow/scripts/check_floorplan.tcl``,
                                              ``scripts/checks/`` and the rule settings
                                              in ``flow/``
============================================= =========================================

The top's GDS holds the partition's GDS in place of its abstract. The kit ships
no layout for its SRAM macros, so they stay empty cells in both GDS files, and
you must merge their layouts when the memory compiler's views are available.

Each timing model is written in an OpenROAD session with its corner alone, from
the partition's constraints without a driving cell, so that the fast model
carries fast delays only.

Boundary
--------

Descriptors enter on the west edge and results leave on the east edge, both in
pipe order from north to south and within the middle 20% of the edge, where
the spine lies. Ring, clock, reset, test and scan pins are on the north edge
above the middle channel. Nothing of the block routes across a partition, so
keep these pins' chip routing away from the partitions' M1 to M6. Both resets are asynchronous at the pins and
synchronized inside. ``test_mode`` bypasses the reset synchronizers and must be
0 in functional operation. ``scan_en`` is the scan shift enable and the test
enable of every clock gate.

Descriptor bits 49 to 21 of each pipe are reserved for other blocks and are not
read, so their pins have no load beyond the port.

Constraints at the pins are those of the specification: descriptors arrive
480 ps after the clock edge, results must be captured 540 ps before it, and the
ring ports have 4.0 ns outside the block. In scan shift every port has 4.0 ns.

Manufacturability
-----------------

Every fourth M6 and M7 track is kept free of signal and clock wiring for chip
routing. The reserved M6 tracks of the partitions fall on the top's in both the
R0 and MX rows, so they run through the block unbroken. Clock wiring above the
last buffer level uses M6 and M7 at the top and M5 and M6 inside partitions.
The block's supply straps are on M8 and M9. Feed it from bumps on a 50 um pitch
for each rail.
