top-ir-1: the top's IR check with the partitions' current spread along their pins
=================================================================================

Question. The top's own IR check on top-final-4 read 2.029% on VDD against the
top's 2% share, with the worst drops at the partitions' supply pins and the top's
own cells at most 1.6 mV. The solver's SPICE netlist of that run shows how a
partition is modelled: each instance has one terminal node, tied at 1 mOhm to a
single node in the middle of each of its 19 M6 supply pin shapes of a rail. The
partition's 39.8 mW therefore entered the top's grid along one line down the
partition's centre, and reached M8 through the one or two M7 straps there. In the
partition, current leaves each M6 pin wherever its own M5 straps cross it, every
2.7 um along the pin.

Fix. ``flow/scripts/ir_report.tcl`` now splits every supply pin shape of a
hardened partition, in the session only, into segments at the partition's M5
strap pitch before solving. The solver then puts a node in the middle of each
segment, and the current enters along the whole pin. The abstract and the
databases are not changed. A failing case,
``tests/cases/ir_bumps_west_only.tcl``, keeps only the bumps west of 100 um
(``make lir_top-ir-bad``).

Run. ``flow/scripts/ir_report.tcl`` on the placement of top-final-4 with the
partition power of pipe-final-3, at TT, 4 threads::

    IR: lir_pipe supply pins split into 1786 segments of 2.7 um
    IR: VDD worst 0.203% (1.42 mV), average 0.057% of 0.700 V, budget 2.0%
    IR: VSS worst 0.217% (1.52 mV), average 0.053% of 0.700 V, budget 2.0%
    IR: VDD and VSS within 2.0%

The failing case::

    IR case: VDD fed at 12 bumps
    IR case: VSS fed at 6 bumps
    IR: VDD worst 16.143% (113.00 mV), average 9.771% of 0.700 V, budget 2.0%
    Error: ir_report.tcl, 178 IR drop over the 2.0% budget on VDD VSS

============================== =================== ===================
top IR check at 66 bumps       one node per pin    pin split at 2.7 um
                               (top-final-4)       (top-ir-1)
============================== =================== ===================
VDD worst                      2.029% (14.20 mV)   0.203% (1.42 mV)
VSS worst                      1.729%              0.217% (1.52 mV)
worst partition pin, VDD       u_pipe7, 14.2 mV    u_pipe7, 1.38 mV
best partition pin, VDD        u_pipe0, 11.8 mV    u_pipe0, 1.11 mV
============================== =================== ===================

Limits of the model. The solver still ties all of a partition's pin nodes to one
terminal at 1 mOhm, so it treats the partition as one node that draws its current
wherever the top's grid offers it most cheaply. A fixed spread of the current
under the partition would read more. A hand estimate for an even current density
of 2.0 W/mm2 fed from bumps on a 50 um pitch, with the M8 and M9 straps as a sheet
of 0.6 to 1.2 Ohm a square, gives 1.3 to 2.5 mV, still under 0.4%. Sign-off, which
feeds every M9 pin shape of a rail, reads 1.52% and 1.21% on the same layout with
its own model of the partitions.
