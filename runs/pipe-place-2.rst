pipe-place-2: partition at 56% counted as the plan counts it
=============================================================

With utilization counted as cells and macros over the core (see pipe-place-1),
the floorplan sized the core to 13,196 um2. The macro rows still set its width,
so the height grew instead::

    Cells 2849.0 um2, macros 4541.2 um2, core 128.898 x 102.600 um (380 rows), utilization 55.9%
    Die 131.058 x 104.992 um

The die height is the next value above the core and margins that is congruent
to 0.032 um modulo 0.256 um, so the reserved M6 tracks line up in MX too. The
floorplan and scan check passed::

    pass start utilization 55.9%, target 56.0%
    pass 2885 scan flops on clk for 5 chains of at most 1000
    pass 730 scan flops on ring_clk for 1 chains of at most 1000

Placed timing at SS moved by 3 ps, within the noise of placement::

    4_place_func: setup WNS 32.2 ps, TNS 0.0 ps; hold WNS -15.4 ps

================= ============== ==============
figure            pipe-place-1   pipe-place-2
================= ============== ==============
core              128.9 x 99.1   128.9 x 102.6
start utilization 57.9%          55.9%
setup WNS at SS   +35.2 ps       +32.2 ps
placed cells      21,090         21,081
================= ============== ==============

The hold figures are with ideal clocks and are left to the clock tree stage.
