# Top floorplan

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl

open_netlist $out/1_synth.v
read_constraints flow
check_constraints flow

set block [ord::get_db_block]
set site [find_site asap7sc7p5t]
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]

# Find the partitions and their size
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![regexp -- $partition_pattern [$inst getName] -> index]} {
    error "partition [$inst getName] has no pipe number"
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != [llength [concat $north_row $south_row]]} {
  error "found [dict size $partitions] partitions, planned [llength [concat $north_row $south_row]]"
}
set master [[dict get $partitions [lindex $north_row 0]] getMaster]
set part_width [dbu_to_um [$master getWidth]]
set part_height [dbu_to_um [$master getHeight]]
puts [format "Partition %.3f x %.3f um" $part_width $part_height]

# Column pitch: partition plus channel, on a step that keeps M5, M7 and the sites aligned
set column_pitch [snap_down [expr {$part_width + $max_channel}] $origin_step_x]
set channel [expr {$column_pitch - $part_width}]
set columns [llength $north_row]
set row_width [expr {($columns - 1) * $column_pitch + $part_width}]

# Die 2:1; a height short of half the width goes to the spine
set die_width [expr {$row_width + 2 * $min_edge_margin}]
set spine $spine_height
set height [expr {2 * $part_height + $spine + 2 * $min_edge_margin}]
if {$height < $die_width / $die_aspect} {
  set spine [expr {$die_width / $die_aspect - 2 * $part_height - 2 * $min_edge_margin}]
} else {
  set die_width [expr {$height * $die_aspect}]
}

# Row origins: the south row (MX) and the north row (R0) both start on a multiple of
# 0.256 um. With the partition height at 0.032 (mod 0.256), the reserved M6 tracks of both
# rows then fall on the top's own (0.016 + 0.256 n), as the partition floorplan derives.
set south_y [snap_up $min_edge_margin $origin_step_y]
set north_y [snap_up [expr {$south_y + $part_height + $spine}] $origin_step_y]
set spine [expr {$north_y - $south_y - $part_height}]
set die_height [expr {$north_y + $part_height + $south_y}]
set die_width [snap_up [expr {$die_height * $die_aspect}] 0.002]
set die_height [expr {$die_width / $die_aspect}]
set first_x [snap_up [expr {($die_width - $row_width) / 2}] $origin_step_x]
puts [format "Die %.3f x %.3f um, spine %.3f um, channels %.3f um" $die_width $die_height $spine $channel]

# The core ends at the partition rows, so that no cell is placed in the strips north and
# south of them
set margin_x [snap_up 1.0 $site_width]
set core_box [list $margin_x [snap_down $south_y $row_height] [snap_down [expr {$die_width - $margin_x}] $site_width] \
  [snap_up [expr {$north_y + $part_height}] $row_height]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
reserve_tracks $reserved_layers $reserved_every

# Place the partitions, pipes west to east in each row
set placed {}
foreach row [list $north_row $south_row] y [list $north_y $south_y] orient {R0 MX} {
  set column 0
  foreach index $row {
    set inst [dict get $partitions $index]
    place_macro_at $inst [expr {$first_x + $column * $column_pitch}] $y $orient
    dict set placed pipe$index $inst
    incr column
  }
}

# Keep-outs: rows cut around each partition and a strip free of cells along its pin edge
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
dict for {name inst} $placed {
  lassign [macro_box $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    set strip [list $x0 [expr {$y0 - $partition_pin_keepout}] $x1 $y0]
  } else {
    set strip [list $x0 $y1 $x1 [expr {$y1 + $partition_pin_keepout}]]
  }
  odb::dbBlockage_create $block {*}[lmap value $strip {um_to_dbu $value}]
}

# Remove the rows between the partitions and the die edge. Global routing takes nothing
# across a partition, not even on M7, and searches only near a net's bounding box, so a
# cell there reached the spine only by overflowing; placement blockages alone left 336
# cells in the strips, and the core now ends at the partition rows as well.
set north_top [um_to_dbu [expr {$north_y + $part_height}]]
set south_bottom [um_to_dbu $south_y]
set spine_low [um_to_dbu [expr {$south_y + $part_height}]]
set spine_high [um_to_dbu $north_y]
set row_start [um_to_dbu $first_x]
set row_end [um_to_dbu [expr {$first_x + $row_width}]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_spine [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
  if {[$box yMin] >= $north_top || [$box yMax] <= $south_bottom ||
      (!$in_spine && ([$box xMax] <= $row_start || [$box xMin] >= $row_end))} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Edge strips: $removed rows removed"

# Pins: descriptors west and results east in pipe order north to south, the rest on the
# north edge around its middle
set desc_pins {}
set result_pins {}
foreach index [lsort -integer [dict keys $partitions]] {
  lappend desc_pins "desc_valid\[$index\]"
  for {set bit 0} {$bit < 96} {incr bit} { lappend desc_pins "desc_data\[[expr {96 * $index + $bit}]\]" }
  lappend result_pins "res_valid\[$index\]"
  for {set bit 0} {$bit < 64} {incr bit} { lappend result_pins "res_data\[[expr {64 * $index + $bit}]\]" }
}
set north_pins [concat clk rst_n test_mode scan_en [bus_bits scan_in 54] [bus_bits scan_out 54] \
  ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 16] ring_out_valid [bus_bits ring_out_data 16]]
foreach {pattern side band layers} $pin_rules {
  lassign $band low high
  switch $pattern {
    desc_*  { spread_pins [lreverse $desc_pins] left $layers [expr {$low * $die_height}] [expr {$high * $die_height}] }
    res_*   { spread_pins [lreverse $result_pins] right $layers [expr {$low * $die_height}] [expr {$high * $die_height}] }
    default { spread_pins $north_pins top $layers [expr {$low * $die_width}] [expr {$high * $die_width}] }
  }
}
check_all_pins_placed

# Taps, then the partitions' legality and track alignment
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
check_partitions $placed $core_box
check_reserved_tracks $placed [file dirname [lindex $hard_blocks 1]]/4_place.odb

write_db $out/2_floorplan.odb
puts "Floorplan written: [llength [$block getInsts]] instances, [llength [$block getRows]] rows"
