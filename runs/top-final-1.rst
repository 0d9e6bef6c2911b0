top-final-1: the top on the routed partition, to GDS and sign-off
=================================================================

The top was synthesized and placed again on the timing models of the routed
partition, with the descriptor and result pins within the spine's height, the
north pins above the middle channel, the core ending at the partition rows and
no rows in the strips beside the outer partitions (see top-route-1).

Placement::

    4_place: setup WNS 50.9 ps, TNS 0.0 ps; hold WNS -42.2 ps
    Partition pins: worst margin to the 600 ps budget 59.7 ps in, 133.2 ps out; 0 pins over
    Cells 22582 (3149.9 um2), taps 7634 (222.6 um2)

Clock tree. The partition clock pins are branches that count the partition's
own insertion (238.7 ps for ``clk`` at SS); the builder brings those pins to
about 470 ps, so the top's registers were delayed to match::

    Leaf buffers: 745 moved to the middle of their sinks
    Leaf nets: 2 split into 3 groups for 5 registers over 55.0 ps
    Balance: 514 delay buffers added (BUFx2_ASAP7_75t_L, 16.0 ps each at ss)
    clk at ss: 3148 registers, latency 471.6 to 782.6 ps, mean 715.7 ps
    Register clock pins: slew at most 48.5 ps
    5_cts at ss: setup WNS 12.2 ps, TNS 0.0 ps; hold WNS 10.1 ps
    5_cts at ff: setup WNS 205.2 ps, TNS 0.0 ps; hold WNS 9.6 ps

The lowest latency in that list is the partition clock pins themselves, which
the report counts among the registers.

Global route. No overflow on the first pass. Repair at global route dropped a
wire buffer over a partition, where repair_design's own legalization gave up;
the stage now legalizes with a wide search::

    Global route: overflow 0
    6_groute at ss: setup WNS -7.1 ps, TNS -21.6 ps; hold WNS 9.6 ps
    6_groute at ff: setup WNS 174.8 ps, TNS 0.0 ps; hold WNS -1.4 ps, TNS -4.3 ps

Detailed route. 4,031 s on 12 threads, from 7,713 markers after the first
pass to none. Final stage::

    Rows: 2629 rows filled
    Reserved tracks: 4693 M6 wire shapes, none on the 1112 reserved tracks
    Reserved tracks: 1035 M7 wire shapes, none on the 2223 reserved tracks
    Clock trunk: longest piece below M6 92.376 um
    8_final at ss: setup WNS -5.6 ps, TNS -6.6 ps; hold WNS 9.6 ps
    8_final at ff: setup WNS 158.4 ps, TNS 0.0 ps; hold WNS -22.8 ps, TNS -727.5 ps

The GDS holds the eight copies of the partition's GDS in place of its
abstract (186 cells, the kit's SRAMs as empty cells).

Hold at FF. The worst path runs from ``west_valid_reg[3]`` into
``u_pipe3/desc_valid``: the top's register is clocked at 331.9 ps and the
partition pin at 307.0 ps, and the partition's model asks for 116.4 ps of hold
at that pin, which is its own insertion. The branches were balanced at SS
only, where the top's registers sit 239 ps after the partition pins; at FF the
chains of BUFx2 delay buffers that make up that gap shrink less than the
partition's tree, and the top's registers move early. The partition's views
used for the layout came from its first ECO round; the final stage and sign-off
read those of the second, whose insertion differs by under 1 ps.

The project's own checks on the final database: channels at most 10.638 um;
SLVT 294 of 27,536 cells (1.07%); reserved M6 and M7 tracks clear; padding
kept beside all 477 padded cells. The clock trunk rule fails: 267 trunk pieces
over 1 um lie below M6 (M2 24, M3 66, M4 86, M5 91), the longest 92.4 um, the
same cause as in the partition.

Flat timing of both final netlists with the partition's SPEF under each copy
(``make check-flat-timing``) fails setup in ``func`` at SS on scan-in pins
inside the partitions, which the partition's own sign-off passes::

    -89.7 ps  u_pipe*/p9_handle_reg[1]/SI (clk), 2 copies
    -48.4 ps  u_pipe*/p3_handle_reg[14]/SI (clk)
    -12.8 ps  west_key_reg[277]/D (clk)
    flat timing ss func: setup WNS -89.7 ps, TNS -220.3 ps; hold WNS +0.6 ps
    flat timing ss shift: setup WNS +396.2 ps, TNS 0.0 ps; hold WNS +9.6 ps
    flat timing ff func: setup WNS +102.9 ps, TNS 0.0 ps; hold WNS -32.2 ps, TNS -2450.0 ps
    flat timing ff shift: setup WNS +728.0 ps, TNS 0.0 ps; hold WNS -32.2 ps, TNS -289.2 ps

The hold misses at FF sit on the partitions' input registers
(``u_input.refresh_bucket_reg[0]/D``, ``u_input.p1_handle_reg[8]/D``), the
same cause as the top's own miss above. Skew through the hierarchy
(``make check-skew``)::

    skew ss clk: 120.3 ps over 26276 pins, limit 100 ps; earliest 647.0 ps at west_key_reg[71]/CLK, latest 767.2 ps at u_core_reset_sync.first_stage_reg/CLK; FAIL
    skew ss ring_clk: 70.8 ps over 6427 pins, limit 100 ps; PASS
    skew ff clk: 124.6 ps over 26276 pins, limit 100 ps; earliest 370.7 ps at west_key_reg[81]/CLK, latest 495.3 ps at u_pipe3/p3_entries_reg[119]/CLK; FAIL
    skew ff ring_clk: 65.5 ps over 6427 pins, limit 100 ps; PASS

The scan shift simulation of both routed netlists, with each partition's
netlist in place of its block, passes on all 54 chains.

The first GDS placed the four mirrored partitions about the wrong line, because
KLayout read the DEF without the partition's abstract and so without its size;
sign-off's LVS found them out of place. The GDS step now reads the abstract too.

Sign-off (``signoff run signoff/lir_top.toml``, 2,398 s), 25 checks pass,
among them LVS, DRC, routing, IR drop (0.419% VDD, 0.448% VSS), clock slew
(45.4 ps at TT), crossings, structure, equivalence, the bench, mutants and
coverage. It fails four::

    fail output_setup/func/SS: -0.005141 ns (at least 0), u_pipe7/scan_out[0] to scan_out[42]; 2 of 591 endpoints miss
    fail hold/func/FF: -0.02279 ns (at least 0), west_valid_reg[3]/QN to u_pipe3/desc_valid; 76 of 8188 endpoints miss, by 0.7275 ns in all
    fail port_skew/func/SS/clk: 0.081961 ns (at most 0.06), core_reset_n_reg/CLK at 0.721, mean 0.639; 1 of 1066 port registers over
    fail slew/func/SS: 243 pins over; worst place8564/A 0.9454 ns (at most 0.32)
    fail lir_pipe: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL lir_top (not signed off): 25 passed; failed: slack, clocks, electrical, levels

Setup at SS is +3.1 ps in sign-off against the flow's -5.6 ps. The partition's
GDS had been streamed again, with the same content, after its own run, which
is why ``levels`` found no run of the partition on that file. The partition's
run was repeated on that GDS (SIGNOFF OPEN, 28 passed, hold open), and
``levels`` alone then read::

    OPEN  levels       0 of 1 items passed, 26 s
            fail lir_pipe: build/signoff/lir_pipe/report.json says OPEN [open: listed at the block's level]

The input slew misses sit on nets
that global routing took round the partitions after repair had sized them on
estimates; the top has no routed ECO stage to repair them.
