top-place-2: top on the taller partition
========================================

The top was placed again on the views of pipe-place-2. The die stays at
568.9 x 284.4 um, and the taller partitions leave a spine of 62.2 um::

    Die 568.896 x 284.448 um, spine 62.176 um, channels 10.638 um
    Reserved tracks: 13128 partition M6 tracks land on the top's, 411 reserved in each

Placed timing at SS::

    4_place_func: setup WNS 147.3 ps, TNS 0.0 ps; hold WNS -0.9 ps
    Partition pins: worst margin to the 600 ps budget 55.4 ps in, 85.1 ps out; 0 pins over

================= ============ ============
figure            top-place-1  top-place-2
================= ============ ============
spine             69.3 um      62.2 um
setup WNS at SS   +129.7 ps    +147.3 ps
worst pin margin  +44.8 ps in  +55.4 ps in
================= ============ ============

The top's own logic is placed as one cluster in the east half of the spine,
next to the result registers that feed the counters. The partition views are
still from before the clock tree.
