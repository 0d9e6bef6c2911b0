# Partition floorplan

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl

open_netlist $out/1_synth.v
read_constraints flow
check_constraints flow

set block [ord::get_db_block]
set site [find_site asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Size the core from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Utilization counts cells and macros over the core, as the outline of the plan does
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {(-$width_over_height + sqrt($width_over_height ** 2 + 4 * $core_area)) / 2}]
set core_width [expr {$core_area / $core_height}]

# The macro rows set a floor on the size
set macros [find_macro_roles $macro_roles]
set min_width [expr {2 * [macro_width [dict get $macros hash_outer]] + $hash_channel + 2 * $macro_halo}]
foreach {role orient after} $north_order {
  set min_width [expr {$min_width + [macro_width [dict get $macros $role]] + \
    ($after eq "gap" ? $min_north_gap : 2 * $macro_halo) + $site_width}]
}
set min_height [expr {[macro_height [dict get $macros hash_outer]] + $min_south_band}]
if {$core_width < $min_width || $core_height < $min_height} {
  set core_width [expr {max($core_width, $min_width)}]
  set core_height [expr {max($core_area / $core_width, $min_height)}]
  puts [format "Macros set the core: utilization %.1f%% instead of %.1f%%" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $core_utilization}]]
}
# Take the whole number of rows whose utilization comes nearest the target, not the next one up:
# rounding up always lands under the target, by up to a row's area, and the die grows by a row
# that the target does not ask for (run release-10: 382 rows at 55.9% against 381 at 56.0%)
set rows [expr {int(round($core_height / $row_height))}]
if {$rows * $row_height < $min_height} { set rows [expr {int(ceil($min_height / $row_height))}] }
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Die height: the partition's reserved M6 tracks sit at 0.016 + 0.256 m from its lower
# edge. Placed R0 at a row origin that is a multiple of 0.256 they meet the top's
# reserved tracks (0.016 + 0.256 n). Placed MX at such an origin, a local track at y
# lands at origin + height - y, so height - 0.016 must be congruent to 0.016, that is
# height = 0.032 (mod 0.256). The top margin takes up the difference.
set margin_bottom [snap_up $core_margin $row_height]
set margin_left [snap_up $core_margin $site_width]
set die_width [expr {2 * $margin_left + $core_width}]
set die_height [expr {$margin_bottom + $core_height + $core_margin}]
set die_height [expr {[next_congruent [um_to_nm $die_height] 32 256] / 1000.0}]
set core_box [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] \
  [expr {$margin_bottom + $core_height}]]
puts [format "Die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block start_utilization \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
source $platform_dir/openRoad/make_tracks.tcl
reserve_tracks $reserved_layers $reserved_every

lassign $core_box core_x0 core_y0 core_x1 core_y1

# Hash tables on the west edge, facing each other across the compare channel
set hash_height [macro_height [dict get $macros hash_outer]]
set hash_y [snap_down [expr {$core_y1 - $hash_height}] 0.048]
place_macro_at [dict get $macros hash_outer] $core_x0 $hash_y [dict get $hash_orient hash_outer]
set inner_x [expr {$core_x0 + [macro_width [dict get $macros hash_outer]] + $hash_channel}]
place_macro_at [dict get $macros hash_inner] [snap_up $inner_x $site_width] $hash_y [dict get $hash_orient hash_inner]

# North edge, west to east: the configuration pair faces a shared gap, the child token
# pair another, and the parent token faces the marking logic to its east; backs stand
# two halos apart
set start [expr {[macro_right [dict get $macros hash_inner]] + 2 * $macro_halo}]
set free [expr {$core_x1 - $start}]
set gap_count 0
foreach {role orient after} $north_order {
  set free [expr {$free - [macro_width [dict get $macros $role]]}]
  if {$after eq "gap"} { incr gap_count } else { set free [expr {$free - 2 * $macro_halo}] }
}
set north_gap [snap_down [expr {$free / $gap_count}] $site_width]
if {$north_gap < $min_north_gap} {
  error [format "north edge gaps of %.2f um are under the %.2f um minimum" $north_gap $min_north_gap]
}
puts [format "North edge pin gaps %.3f um" $north_gap]
set x $start
foreach {role orient after} $north_order {
  set inst [dict get $macros $role]
  set y [snap_down [expr {$core_y1 - [macro_height $inst]}] 0.048]
  place_macro_at $inst [snap_up $x $site_width] $y $orient
  set x [expr {[macro_right $inst] + ($after eq "gap" ? $north_gap : 2 * $macro_halo)}]
}

# Keep-outs: rows cut around each macro, and a strip free of cells along each pin edge
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
dict for {role inst} $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  if {[pins_face_east $inst]} {
    set strip [list $x1 $y0 [expr {$x1 + $pin_edge_keepout}] $y1]
  } else {
    set strip [list [expr {$x0 - $pin_edge_keepout}] $y0 $x0 $y1]
  }
  odb::dbBlockage_create $block {*}[lmap value $strip {um_to_dbu $value}]
}

# Pins on the south edge: descriptors west, results east, the rest in the middle
set desc_pins [concat desc_valid [bus_bits desc_data 96]]
set result_pins [concat res_valid [bus_bits res_data 64]]
set middle_pins [concat clk rst_n time_tick test_mode scan_en [bus_bits scan_in 6] [bus_bits scan_out 6] \
  ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 16] ring_out_valid [bus_bits ring_out_data 16]]
set middle_width [expr {[llength $middle_pins] * $pin_pitch}]
set middle_x0 [expr {$die_width / 2 - $middle_width / 2}]
set middle_x1 [expr {$die_width / 2 + $middle_width / 2}]
set pin_layers [lindex $pin_rules 3]
spread_pins $desc_pins bottom $pin_layers [expr {$margin_left + 1}] [expr {$middle_x0 - 2}]
spread_pins $middle_pins bottom $pin_layers $middle_x0 $middle_x1
spread_pins $result_pins bottom $pin_layers [expr {$middle_x1 + 2}] [expr {$die_width - $margin_left - 1}]
check_all_pins_placed

# Taps, then the legality of what the floorplan placed
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
check_macros $macros $core_box

write_db $out/2_floorplan.odb
puts "Floorplan written: [llength [$block getInsts]] instances, [llength [$block getRows]] rows"
