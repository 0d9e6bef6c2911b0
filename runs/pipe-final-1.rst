pipe-final-1: detailed route, routed ECO, GDS and sign-off of the partition
===========================================================================

This run continues pipe-route-1 from its global route: detailed route, two
rounds of the routed ECO, fill, final checks, GDS, views and the whole
sign-off run.

Detailed route. 4,354 s on 6 threads, no violation left. The final report
of the unpatched route, and the sign-off run on an earlier build of the same
scripts, showed what the ECO had to mend::

    8_final at ss: setup WNS 1.1 ps, TNS 0.0 ps; hold WNS 12.6 ps
    8_final at ff: setup WNS 207.7 ps, TNS 0.0 ps; hold WNS -18.6 ps, TNS -152.9 ps
    fail slew/func/TT: 65.279 ps (at most 60), u_control.done_data_reg[35]/CLK; 7 of 3615 pins over

The clock slew misses sat on leaf nets whose BUFx12 driver the tree builder had
left at its branch point, up to 25 um from its registers.

Routed ECO, first round. 63 leaf buffers were moved to the middle of their
registers and hold was repaired to 12 ps at FF (5 buffers). Kept wires made the
detailed router pile up 672,056 markers in the first pass of an incremental
route, so every net was routed again in detail from the ECO's global guides.
The database was then written after extraction, which drops the router's
patches, and sign-off found 7,803 minimum-area markers on M2 and thousands of
corner-spacing markers, besides hold at -4.1 ps on 10 SRAM data pins and
input slew of 0.334 ns on 18 pins.

Routed ECO, second round. The ECO now repairs slew first, repairs hold to
12 ps, gives each SRAM input within 20 ps of a miss a buffer of its own, and
writes its database before extraction. A 20 ps margin on every endpoint had
asked for 3,593 buffers, so it was given up::

    Inserted 2 buffers in 2 nets.
    Inserted 590 hold buffers.
    SRAM inputs: 225 of 922 within 20 ps of a hold miss given a buffer
    ECO: 1646 nets changed
    ECO detailed route: 0 violations          (47 min 47 s on 10 threads)

The ECO named each SRAM buffer and its net alike, which made the SPEF reader
drop those 225 nets' parasitics; the final stage now renames such instances.

========================== ================ ================ ================
figure                     before the ECO   first round      second round
========================== ================ ================ ================
setup at SS                +1.1 ps          +5.5 ps          +3.3 ps
hold at FF                 -18.6 ps         -4.1 ps          -11.8 ps
clock slew at TT, worst    65.3 ps          within 60 ps     within 60 ps
routing rule markers       0                11,000 and more  0
========================== ================ ================ ================

Sign-off (``signoff run signoff/lir_pipe.toml``), 27 checks pass; the LVS, DRC,
routing, clocks, electrical, crossings and structure checks all pass. It fails
on hold only::

    fail hold/func/TT: -0.005608 ns (at least 0), u_control.done_data_reg[33]/QN to u_input.refresh_bucket_reg[7]/SI; 2 of 7892 endpoints miss
    fail hold/func/FF: -0.011761 ns (at least 0), u_control.done_data_reg[33]/QN to u_input.refresh_bucket_reg[7]/SI; 33 of 7892 endpoints miss
    SIGNOFF FAIL lir_pipe (not signed off): 27 passed; failed: slack, record

With the misses in ``signoff/pending`` and the figures recorded in
``runs/signoff.csv``, the run on the final GDS reads::

    SIGNOFF OPEN lir_pipe (not signed off): 28 passed; open: slack

On the worst path the launching flop's clock arrives at 140.4 ps and the
capturing flop's at 185.0 ps at FF, which the partition's tree held within
about 20 ps before the ECO. The moved leaf buffers are the likely cause; the
tree is not balanced again after them. The fix is to move leaf buffers in the
clock tree stage ahead of the balancing, as the top's tree already does, and
to route the partition again; it is listed in ``signoff/pending``.

The project's own checks on the final database: SLVT 1,029 of 25,432 cells
(4.05%); utilization at start 55.88%; reserved tracks clear (2,647 M6 shapes,
none on the 411 reserved tracks); padding kept beside all 466 padded cells.
The clock trunk rule fails: 240 trunk pieces over 1 um lie below M5, the
longest 29.1 um on M4, because global routing moves trunk segments down when
it clears overflow. The scan shift simulation of the routed netlist passes on
all six chains (longest 724).

Not done in this run: a third ECO round for hold; the partition's timing views
used by the top's layout came from the first round (see top-final-1).
