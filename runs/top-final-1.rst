top-final-1: the top on the routed partition, through detailed route
===================================================================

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

Detailed route on 12 threads: 7,713 markers after the first pass and about
5,500 during the second; the rest of this record follows when it ends.
