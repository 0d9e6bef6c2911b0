# lir_top settings

# Libraries and synthesis
set vt_flavors {LVT SLVT}
# The partition's memories are read too, so that its RTL elaborates; the top has none of its own
set kit_macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set partition_out [expr {[info exists ::env(PIPE_OUT)] ? $::env(PIPE_OUT) : "build/lir_pipe"}]
set hard_blocks [list lir_pipe $partition_out/views]
set clock_period 1200
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*}
set vt_area_cost {SLVT 1.3}
set slvt_share_limit 0.25

# Floorplan: two rows of four partitions around the spine, north R0 and south MX
set partition_master lir_pipe
set partition_pattern {u_pipe(\d+)}
set north_row {0 1 2 3}
set south_row {4 5 6 7}
set spine_height 40.0
set max_channel 12.0
set min_edge_margin 6.0
set die_aspect 2.0
set partition_halo 1.0
set partition_pin_keepout 2.0
set origin_step_x 1.728
set origin_step_y 0.256

# Pins: descriptors west and results east in pipe order north to south, both within the
# spine's height, and the rest north above the middle channel. Global routing takes nothing
# across a partition, and the edge strips beside them are only 6 um wide, so it overflowed
# with the pins along the whole edge.
set pin_rules {
  {desc_*}  left   {0.40 0.60}     {M4 M6}
  {res_*}   right  {0.40 0.60}     {M4 M6}
  {*}       top    {0.4925 0.5094} {M5 M7}
}

# Routing
set signal_layers M2-M7
set clock_layers M2-M7
set clock_trunk_layers M6-M7
set reserved_layers {M6 M7}
set reserved_every 4
set track_pitch {M6 0.064 M7 0.064}
set track_offset {M6 0.016 M7 0.016}

# Power
set supply_top_layer M9
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
set m7_strap_pitch 10.8
set m8_strap_pitch 5.4
set m9_strap_pitch 5.4

# Scan
set scan_chains {clk 5 ring_clk 1}
set scan_chain_limit 1000

# The top's own share of a core-clock path to or from a partition pin (ps)
set partition_budget 600

# Clock tree: leaf buffers farther than this from the middle of their registers are moved
# there (um), and registers whose clock slew at the slow corner still exceeds the second
# figure get a leaf buffer of their own (ps)
set cts_leaf_reach 8.0
set cts_leaf_slew 55.0

# Clock trunks: the H-tree's buffers, the taps for the top's own registers, and where each
# trunk comes down the middle channel (um)
set clock_trunk {
  buffer     BUFx16f_ASAP7_75t_L
  tap_buffer BUFx12f_ASAP7_75t_L
  entry_x    {clk 283.2 ring_clk 286.8}
}

# Placement
set place_density 0.65
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0

# Routed ECO: margins after extraction (ps), setup repaired for the scan outputs, and the
# wires of the nets that the repairs leave alone kept for the detailed router. The route of the
# changed nets took scan_out[44] from the 5 ps that setup was repaired to down to -9.1 ps (run
# release-2), so setup is repaired to 15 ps; hold repair still gives up setup down to 5 ps.
set eco_repair_setup 1
set eco_setup_margin 15
set eco_hold_setup_guard 5
set eco_hold_margin 10
set eco_reroute changed
