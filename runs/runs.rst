Runs
====

Each row is one run of the flow from committed scripts. WNS, TNS and hold are at
the slow corner (hold also at the fast one where given) in mode ``func``, with
5% OCV and the 36 ps and 10 ps uncertainties, from the flow's own reports.
Before the clock tree the clocks are ideal, so hold is only indicative.
Records of the runs that decided something are beside this table.

================= =========== ============= ========= ======= ========= ========== ===== =================================
run               level       stage         WNS (ps)  TNS     hold (ps) overflow   DRC   area
================= =========== ============= ========= ======= ========= ========== ===== =================================
pipe-place-1      lir_pipe    placement     +35.2     0       -15.2     not run    --    131.1 x 101.4 um, 21,090 cells
top-place-1       lir_top     placement     +129.7    0       -1.6      not run    --    568.9 x 284.4 um, 22,415 own cells
pipe-place-2      lir_pipe    placement     +32.2     0       -15.4     not run    --    131.1 x 105.0 um, 21,081 cells
top-place-2       lir_top     placement     +147.3    0       -0.9      not run    --    568.9 x 284.4 um, 22,368 own cells
pipe-route-1      lir_pipe    global route  -0.6      -0.6    -22.1 ff  0          --    131.1 x 105.0 um, 21,087 placed cells
pipe-final-1      lir_pipe    sign-off      +3.3      0       -11.8 ff  0          0     131.1 x 105.0 um, 25,432 cells with fill aside
top-route-1       lir_top     global route  +50.6 cts 0       +7.6 ff   19,785     --    568.9 x 284.4 um, stopped on overflow
top-final-1       lir_top     sign-off      -5.6      -6.6    -22.8 ff  0          0     568.9 x 284.4 um, 22,582 own cells placed
pipe-final-2      lir_pipe    sign-off      +11.9     0       +5.6 ff   0          0     131.1 x 105.0 um, 26,228 cells with fill aside
top-route-2       lir_top     final         +2.0      0       +4.4 ff   0          0     568.9 x 284.4 um, H-tree clock, no sign-off
top-final-2       lir_top     sign-off      -8.0      -8.0    +7.0 ff   0          0     568.9 x 284.4 um, H-tree clock, 25,839 own cells
pipe-final-3      lir_pipe    sign-off      +10.0     0       +5.2 ff   0          0     131.1 x 105.0 um, empty build folder, PASS
top-final-3       lir_top     sign-off      +25.2     0       +10.0 ff  0          0     568.9 x 284.4 um, routed ECO, slew 1 pin
top-final-4       lir_top     sign-off      +25.2     0       +10.0 ff  0          0     568.9 x 284.4 um, kept-wire check, PASS
pipe-trunk-1      lir_pipe    trunk route   --        --      --        --         0     trunk nets routed alone, 31 pieces
pipe-trunk-2      lir_pipe    trunk route   --        --      --        0          0     trunk route held back 0.4, 23 pieces
top-trunk-1       lir_top     trunk route   --        --      --        0          0     trunk route held back 0.4, 39 pieces
top-ir-1          lir_top     IR check      --        --      --        --         --    partition pins split, VDD 0.203%
top-final-5       lir_top     global route  -15.3     -19.6   -5.9 ff   0          --    empty build folder, stopped at the gate
pipe-final-4      lir_pipe    sign-off      +11.6     0       +5.3 ff   0          0     release 1.0, empty build folder, PASS
top-final-6       lir_top     sign-off      +25.3     0       +9.4 ff   0          0     release 1.0, empty build folder, PASS
top-trunk-2       lir_top     ECO route     +16.8     0       +9.4 ff   0          0     trunk guides again before the ECO, 46 pieces
top-trunk-3       both        ECO route     +16.2     0       +9.8 ff   0          0     trunk nets rerouted after the ECO, 27 then 35
pipe-trunk-3      lir_pipe    detailed      +5.4      0       -1.9 ff   --         0     trunk alone behind blockages, then held, 5 pieces
flat-shift-1      flat        flat timing   +11.7     0       +5.7 ff   --         --    gated registers timed in shift too
pipe-trunk-4      lir_pipe    sign-off      +14.0     0       +6.1 ff   --         0     trunk blocked and held in the flow, 5 pieces, FAIL
top-trunk-4       lir_top     detailed      --        --      --        --         1     trunk blocked in its guides' area, 18 pieces
pipe-final-5      lir_pipe    sign-off      +12.8     0       +6.1 ff   0          0     held trunk in the flow, corner spacing FAIL
top-final-7       lir_top     detailed      +4.1 grt  0       +10.0 ff  1          1     held trunk in the flow, stopped on a short
top-trunk-5       lir_top     trunk route   --        --      --        --         1     blockage grown past the guides, 9 pieces
pipe-final-6      lir_pipe    sign-off      +5.5      0       +5.9 ff   0          0     release 1.0 flow again, empty build, PASS
top-final-8       lir_top     sign-off      -2.5      -2.5    +10.1 ff  0          0     release 1.0 flow again, scan_out[44] FAIL
pipe-final-7      lir_pipe    sign-off      +10.8     0       +5.3 ff   0          0     two-round top ECO build, PASS
top-final-9       lir_top     sign-off      +0.9      0       +10.0 ff  0          0     second ECO round, slew 0.337 ns FAIL
top-final-10      lir_top     ECO route     --        --      --        0          158   double width on M2 to M5, stopped
pipe-final-8      lir_pipe    sign-off      +10.8     0       +5.3 ff   0          0     release 1.1, empty build, PASS
top-final-11      lir_top     sign-off      +32.4     0       +10.0 ff  0          0     release 1.1, long wires wide, PASS
top-cts-1         lir_top     clock tree    +25.6     0       +9.9 ff   --         --    upper-level sinks to leaves, clk 34.7 ps
pipe-final-9      lir_pipe    sign-off      +13.5 fin 0       +5.6 ff   0          0     release-4, ECO differs from release-3, PASS
top-final-12      lir_top     sign-off      +29.0 fin 0       +9.7 ff   0          0     release-4, slew 0.385 ns on one pin, FAIL
pipe-final-10     lir_pipe    sign-off      +10.8     0       +5.3 ff   0          0     release 1.2 (release-5), PASS
top-final-13      lir_top     sign-off      +32.5     0       +10.0 ff  0          0     release 1.2 (release-5), clk skew 55.2, PASS
top-eco-1         lir_top     sign-off      +28.2     0       +10.0 ff  0          0     new long ECO nets wide, on release-4, PASS
top-eco-2         lir_top     sign-off      +40.5     0       +10.0 ff  0          0     same on release-5, no partition run, FAIL
top-ring-1        lir_top     timing probe  --        --      --        --         --    ring_clk spread 51.4 ps traced, release-5
pipe-final-11     lir_pipe    final         +11.6     0       +5.7 ff   0          --    release-6, ECO differs again, no sign-off
top-final-14      lir_top     clock tree    +40.6     0       +9.7 ff   --         --    release-6, ring_clk spread 141.5, stopped
top-cts-2         lir_top     clock tree    +40.6     0       +9.7 ff   --         --    bce78d8 on release-6's top, ring_clk 65.6
pipe-final-12     lir_pipe    final         +16.5     0       +5.7 ff   0          --    release-7, ECO differs again, no sign-off
top-final-15      lir_top     clock tree    --        --      --        --         --    release-7, ring_clk 134.0, guard stopped it
top-cts-3         lir_top     clock tree    +36.5     0       +10.0 ff  --         --    07a374f on release-7's top, ring_clk 35.3
pipe-final-13     lir_pipe    sign-off      +11.7     0       +5.5 ff   0          0     release 1.3 (release-8), PASS
top-final-16      lir_top     sign-off      +23.2     0       +10.0 ff  0          0     release 1.3 (release-8), ring_clk 52.7, PASS
eco-det-1         lir_pipe    routed ECO    +9.6      0       +5.2 ff   --         0     two sessions, same database once fixed
trunk-probe-1     both        layout probe  --        --      --        --         --    trunk pieces off their guides, release-8
pipe-final-14     lir_pipe    sign-off      +11.9     0       +5.2 ff   0          0     release 1.4 (release-9), ECO repeats, PASS
top-final-17      lir_top     sign-off      +47.0     0       +9.9 ff   0          0     release 1.4 (release-9), PASS
top-final-18      lir_top     final         +46.8     0       +9.9 ff   0          0     top-final-17 again, same database
pipe-trunk-5      both        detail route  +5.4      0       -1.9 ff   --         0     copies of release-9, trunk 6 pieces, top 3
pipe-trunk-6      lir_pipe    trunk route   --        --      --        --         0     4 trunk pieces traced, repair route: 0
pipe-final-16     lir_pipe    sign-off      +14.7     0       +5.3 ff   0          0     trunk repaired, held, cleaned up: 0 pieces
top-final-19      lir_top     final         +33.0     0       +10.1 ff  0          --    on pipe-final-16, trunk 49, merged 66
pipe-final-17     lir_pipe    sign-off      +1.7      0       +10.3 ff  0          0     ready hold (release-10), die 13,827 um2, FAIL
top-final-20      lir_top     final         +38.0     0       -3.4 ff   0          0     on pipe-final-17 (release-10), hold miss
top-trunk-6       lir_top     detail route  --        --      --        3          --    partition's trunk method: 0 pieces, by hand
pipe-final-18     lir_pipe    sign-off      +1.7      0       +13.6 ff  0          0     release-11, die 13,794 um2, PASS, trunk 2 pieces
pipe-trunk-7      lir_pipe    trunk route   --        --      --        --         0     second repair session on a copy: 2 pieces to 1
top-final-21      lir_top     ECO           +60.7     0       -10.0 ff  0          --    release-11, round 1; round 2 route not finished
top-eco2-1        lir_top     ECO route     --        --      --        --         107   first pass, rule off the 3 changed wide nets; stopped
top-final-22      lir_top     sign-off      +64.3     0       -8.1 ff   0          0     release-11 top, round 2 rule off all wide nets; hold miss
top-hold-1        lir_top     timing trial  --        --      +17.4 ff  --         --    3 endpoint buffers on top-final-22, one path
top-final-23      lir_top     sign-off      +64.3     0       +9.8 ff   0          0     release-12, on pipe-final-18, endpoint buffers, PASS
pipe-final-19     lir_pipe    final         +2.5      0       +13.6 ff  0          0     rebuild-1 from an empty folder, same as pipe-final-18
top-final-24      lir_top     final         +64.3     0       +9.8 ff   0          0     rebuild-1, same databases as top-final-23
pipe-final-20     lir_pipe    sign-off      +2.5      0       +13.6 ff  0          0     rebuild-2, one make signoff from empty, PASS
top-final-25      lir_top     sign-off      +64.3     0       +9.8 ff   0          0     rebuild-2, 22 of 25 own checks, trunk rule FAIL
================= =========== ============= ========= ======= ========= ========== ===== =================================

Run pipe-route-1 is the first build with stitched scan chains and the denser
partition grid. Its placement gave +32.5 ps and -14.5 ps of hold with ideal
clocks, its clock tree +3.5 ps of setup at SS and +7.7 ps of hold at FF.
