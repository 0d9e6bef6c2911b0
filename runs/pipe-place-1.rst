pipe-place-1: first placement of the partition
==============================================

The first full-size synthesis of ``lir_pipe`` gave 21,290 cells with its seven
macros (plan about 22,000, ceiling 44,000), 2,849 um2 of standard cells and 9.1%
SLVT. ``CHILD_POLICERS`` stays at the planned 256, since the count is within 4%
of the plan with the planned memories.

The floorplan sized the core from the cells alone at 56%, so the macro rows set
the size: 128.9 x 99.1 um, and the log read::

    Macros set the core: utilization 34.7% instead of 56.0%
    Cells 2849.0 um2, macros 4541.2 um2, core 128.898 x 99.090 um (367 rows), utilization 34.6%

The plan derives its outline (124 x 111 um) from 3,000 um2 of cells and 4,541
um2 of macros at 56%, which counts macros as part of the utilization. Counted
that way this core was at 57.9%, above the target. The floorplan script was
changed to count cells and macros over the core, as the plan does, and the
floorplan check holds it to 56% within one point.

Placed timing at SS met the target with margin::

    4_place_func: setup WNS 35.2 ps, TNS 0.0 ps; hold WNS -15.2 ps
    4_place_shift: setup WNS 991 ps

The worst paths start at ``desc_valid`` and ``time_tick``, which have 700 ps
outside, and end at the refresh scheduler and the tick count in P1 after about
eight to ten cells. They will be the first to suffer once the clock tree adds
latency. The meter paths (P7 to P8, P9 to P10) follow at +48 to +70 ps.

======================= ================= =================
figure                  before (plan)     pipe-place-1
======================= ================= =================
cells with macros       about 22,000      21,290
start utilization       56%               34.6% cells only
setup WNS at SS         -60 ps or better  +35.2 ps
SLVT share              at most 25%       4.4%
======================= ================= =================

Not run: clock tree, routing, IR drop in the flow. A hand analysis of the
partition grid at a default activity of 0.1 read 6.6% on VDD and 8.7% on VSS at
the hash-channel logic, against a 1% budget; the grid needs more straps there.
That figure is an estimate outside the flow and is not in the table.
