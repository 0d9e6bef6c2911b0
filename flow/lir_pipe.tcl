# lir_pipe settings

# Libraries and synthesis
set vt_flavors {LVT SLVT}
set kit_macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set hard_blocks {}
set clock_period 1200
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*}
set slvt_share_limit 0.25
set vt_area_cost {SLVT 1.3}

# Floorplan
set core_utilization 0.56
set width_over_height 13.0
set core_margin 1.08
set macro_halo 1.0
set pin_edge_keepout 2.0
set hash_channel 15.0
set min_north_gap 8.0
set min_south_band 15.0
set pin_pitch 0.192

# Pin bands along an edge, as fractions of its length, and their layers; the first
# matching rule binds
set pin_rules {
  {desc_*}  bottom {0.0 0.5}   {M5}
  {res_*}   bottom {0.5 1.0}   {M5}
  {*}       bottom {0.35 0.65} {M5}
}

# Macro plan: hash tables facing across the compare channel on the west edge, then the
# north edge west to east, each macro followed by a pin gap or by its back
set hash_orient {hash_outer MY hash_inner R0}
set north_order {child_cfg MY gap parent_cfg R0 back child_tok_even MY gap child_tok_odd R0 back parent_tok MY gap}

# Macro roles: master and a pattern on the instance path
set macro_roles {
  hash_outer     {fakeram_256x128    {(table|hash)[^.]*0}}
  hash_inner     {fakeram_256x128    {(table|hash)[^.]*1}}
  child_cfg      {fakeram_256x64     {child[^.]*conf}}
  parent_cfg     {fakeregfile_64x64  {parent[^.]*conf}}
  child_tok_even {fakeregfile_128x64 {child[^.]*meter.*bank\W*0}}
  child_tok_odd  {fakeregfile_128x64 {child[^.]*meter.*bank\W*1}}
  parent_tok     {fakeregfile_64x64  {parent[^.]*meter}}
}

# Routing
set signal_layers M2-M6
set clock_layers M2-M6
set clock_trunk_layers M5-M6
# Trunk pins keep lower layers within this margin in um; at 0.3 the router left two violations
# (run pipe-trunk-3)
set clock_trunk_window 0.4
# Blocked across the core: 5 trunk pieces over 1 um in run pipe-trunk-3
set clock_trunk_blockage core
# Windows of two pins of one net are cut this far apart in um for the repair route (run
# pipe-trunk-6)
set clock_trunk_separation 0.1
set reserved_layers {M6}
set reserved_every 4
set track_pitch {M6 0.064 M7 0.064}
set track_offset {M6 0.016 M7 0.016}

# Power
set supply_pin_layer M6
set supply_top_layer M6
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4

# Scan
set scan_chains {clk 5 ring_clk 1}
set scan_chain_limit 1000

# Clock tree: leaf buffers farther than this from the middle of their registers are moved
# there before the branches are balanced (um), and registers whose clock slew at the slow
# corner still exceeds the second figure get a leaf buffer of their own (ps)
set cts_leaf_reach 8.0
set cts_leaf_slew 55.0

# Placement
set place_density 0.65
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0

# Routed ECO: hold margin after extraction for flat timing, which reads a partition's hold a
# few ps worse than alone (ps); every wire destroyed before the detailed route
set eco_repair_setup 0
set eco_setup_margin 0
set eco_hold_margin 15
set eco_reroute all
