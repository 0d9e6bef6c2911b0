# Manufacturability rules on the merged layout

# Print every line at once, because make follows the progress through a pipe
fconfigure stdout -buffering line
source flow/scripts/geometry.tcl
source scripts/checks/layout_rules_common.tcl
set started [clock milliseconds]
set failures {}

# Print a step with the time taken so far
proc progress {message} {
  global started
  puts [format "-- %3.0f s: %s" [expr {([clock milliseconds] - $started) / 1000.0}] $message]
}

# Read the partition's rules, then the top's settings
source flow/lir_pipe.tcl
set pipe_trunk_layers $clock_trunk_layers
set pipe_signal_layers $signal_layers
set pipe_reserved_layers $reserved_layers
set pipe_track_pitch $track_pitch
set pipe_track_offset $track_offset
source flow/lir_top.tcl

# Read both databases
foreach variable {TOP_CHECKPOINT PIPE_CHECKPOINT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "$variable names no database" }
  if {![file exists $::env($variable)]} { error "$::env($variable) is missing" }
}
progress "reading $::env(TOP_CHECKPOINT)"
read_db $::env(TOP_CHECKPOINT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
progress "reading $::env(PIPE_CHECKPOINT)"
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(PIPE_CHECKPOINT)
if {[$partition_db getChip] eq "NULL"} { error "$::env(PIPE_CHECKPOINT) holds no design" }
set partition [[$partition_db getChip] getBlock]
set partition_tech [$partition_db getTech]
if {[$partition getName] ne $partition_master} {
  error "$::env(PIPE_CHECKPOINT) holds [$partition getName], not $partition_master"
}
if {[$partition getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
  error "the partition has [$partition getDbUnitsPerMicron] dbu per um, the top [$block getDbUnitsPerMicron]"
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}

# Copies

# Map partition boxes into the top through a copy's transform, as {sx sy tx ty} with x' = sx x +
# tx. Only the orientations that keep the axes are handled, and the rows use R0 and MX.
proc copy_mapping {inst} {
  set transform [$inst getTransform]
  set mapped {}
  foreach {x y} {0 0 1 0 0 1} {
    set point [odb::new_Point $x $y]
    $transform apply $point
    lappend mapped [$point getX] [$point getY]
    odb::delete_Point $point
  }
  lassign $mapped tx ty x_unit_x x_unit_y y_unit_x y_unit_y
  set sx [expr {$x_unit_x - $tx}]
  set sy [expr {$y_unit_y - $ty}]
  if {$x_unit_y != $ty || $y_unit_x != $tx} { error "[$inst getName] is rotated ([$inst getOrient])" }
  return [list $sx $sy $tx $ty]
}

# Map a box through a copy's mapping
proc map_box {mapping x0 y0 x1 y1} {
  lassign $mapping sx sy tx ty
  set ax [expr {$sx * $x0 + $tx}]
  set bx [expr {$sx * $x1 + $tx}]
  set ay [expr {$sy * $y0 + $ty}]
  set by [expr {$sy * $y1 + $ty}]
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# Format a point in um
proc point_um {x y} { return [format "(%.3f, %.3f)" [dbu_to_um $x] [dbu_to_um $y]] }

# Expect one copy per row position, north R0 and south MX, each covering the partition's die
set expected {}
foreach row [list $north_row $south_row] orient {R0 MX} {
  foreach index $row { dict set expected [string map [list {(\d+)} $index] $partition_pattern] $orient }
}
set die [$partition getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set copies {}
set copy_problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set name [$inst getName]
  if {![dict exists $expected $name]} {
    lappend copy_problems "$name is no copy of the settings' rows"
    continue
  }
  if {[$inst getOrient] ne [dict get $expected $name]} {
    lappend copy_problems "$name is [$inst getOrient], its row wants [dict get $expected $name]"
  }
  set mapping [copy_mapping $inst]
  set box [$inst getBBox]
  if {[map_box $mapping {*}$die_box] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend copy_problems "the partition's die does not map onto the box of $name"
  }
  dict set copies $name [list orient [$inst getOrient] mapping $mapping]
}
dict for {name orient} $expected {
  if {![dict exists $copies $name]} { lappend copy_problems "$name is missing" }
}
set copies [lsort -stride 2 -dictionary $copies]
puts [format "Partition %s: die %.3f x %.3f um, copies %s" $partition_master [dbu_to_um [$die dx]] [dbu_to_um [$die dy]] \
  [join [lmap {name copy} $copies {format "%s %s at %s" $name [dict get $copy orient] \
    [point_um {*}[lrange [dict get $copy mapping] 2 3]]}] ", "]]
foreach problem $copy_problems { puts "  $problem" }
verdict copies [expr {![llength $copy_problems]}] \
  "[dict size $copies] of [dict size $expected] copies of $partition_master placed as their rows want"

# Label a copy with its orientation
proc copy_label {name} {
  global copies
  return [format "%-8s %-2s" $name [dict get $copies $name orient]]
}

# Clock trunk layers

# Walk the partition's tree, then the top's through the partition clock pins whose nets inside
# are trunk nets. Such a top net is a leaf net of the top's own tree but trunk wiring of the
# merged one, so it must keep to the top's trunk layers too.
progress "walking the clock trees"
set access_allowance 1.0
set allowance [um_to_dbu $access_allowance]
set pipe_ports [clock_ports $partition constraints/lir_pipe.sdc]
lassign [clock_tree $partition $pipe_ports] pipe_trunk pipe_leaf_nets pipe_seen
set pipe_trunk_names [lmap net $pipe_trunk {$net getName}]
set passes {}
foreach port $pipe_ports {
  if {[[[$partition findBTerm $port] getNet] getName] in $pipe_trunk_names} { dict set passes $partition_master/$port 1 }
}
set top_ports [clock_ports $block constraints/lir_top.sdc]

# Walk the top's own tree as well, to name the nets that only the merged tree makes trunk nets
lassign [clock_tree $block $top_ports] own_trunk
lassign [clock_tree $block $top_ports $passes] top_trunk top_leaf_nets top_seen
set own_names [lmap net $own_trunk {$net getName}]
set through {}
foreach net $top_trunk {
  if {[$net getName] ni $own_names} { lappend through [$net getName] }
}
puts [format "Clock tree of %s from %s: %d trunk nets, %d leaf nets; trunk layers %s" $partition_master \
  [join $pipe_ports ", "] [llength $pipe_trunk] $pipe_leaf_nets $pipe_trunk_layers]
puts [format "Clock tree of %s from %s through the partition pins %s: %d trunk nets, %d of them into partition pins only, %d leaf nets; trunk layers %s" \
  [$block getName] [join $top_ports ", "] [join [dict keys $passes] ", "] [llength $top_trunk] [llength $through] \
  $top_leaf_nets $clock_trunk_layers]

# Fail on clock nets that neither walk reached
foreach level_block [list $partition $block] seen [list $pipe_seen $top_seen] ports [list $pipe_ports $top_ports] {
  set off_tree [clock_nets_off_tree $level_block $seen]
  if {[llength $off_tree]} {
    verdict trunk 0 "[llength $off_tree] clock nets of [$level_block getName] not reached from the ports $ports, such as [lrange $off_tree 0 4]"
  }
}

# Cut the partition's trunk wiring into pieces once, then place the long ones in every copy
progress "measuring trunk wiring off the trunk layers"
lassign [off_layer_pieces $partition_tech $pipe_trunk $pipe_trunk_layers] pipe_routed pipe_pieces
lassign [off_layer_pieces $tech $top_trunk $clock_trunk_layers] top_routed top_pieces

# Keep the pieces longer than the pin-access allowance, longest first
proc longer_than {pieces allowance} {
  set over {}
  foreach piece $pieces {
    if {[lindex $piece 0] > $allowance} { lappend over $piece }
  }
  return [lsort -integer -decreasing -index 0 $over]
}
set pipe_over [longer_than $pipe_pieces $allowance]
set top_over [longer_than $top_pieces $allowance]

# Count pieces by layer
proc layer_counts {pieces} {
  set counts {}
  foreach piece $pieces { dict incr counts [lindex $piece 2] }
  return [join [lmap {layer count} [lsort -stride 2 $counts] {list $layer $count}] ", "]
}

# Summarize the long pieces of one copy or of the top
proc piece_line {label layers pieces} {
  global access_allowance
  if {![llength $pieces]} { return [format "  %s 0 pieces over %.1f um off %s" $label $access_allowance $layers] }
  lassign [lindex $pieces 0] length net layer x0 y0
  return [format "  %s %d pieces over %.1f um off %s (%s), longest %.3f um on %s at %s" $label [llength $pieces] \
    $access_allowance $layers [layer_counts $pieces] [dbu_to_um $length] $layer [point_um $x0 $y0]]
}

# Place the partition's long pieces in every copy, then add the top's
set merged_over {}
dict for {name copy} $copies {
  set mapped [lmap piece $pipe_over {
    lassign $piece length net layer x0 y0 x1 y1
    list $length $name/$net $layer {*}[map_box [dict get $copy mapping] $x0 $y0 $x1 $y1]
  }]
  puts [piece_line [copy_label $name] $pipe_trunk_layers $mapped]
  lappend merged_over {*}$mapped
}
puts [piece_line [format "%-11s" [$block getName]] $clock_trunk_layers $top_over]
set through_over {}
foreach piece $top_over {
  if {[lindex $piece 1] in $through} { lappend through_over $piece }
}
if {[llength $through_over]} {
  lassign [lindex $through_over 0] length net layer x0 y0
  puts [format "  %d of the top's pieces are on its %d nets into partition clock pins, longest %.3f um on %s at %s  %s" \
    [llength $through_over] [llength $through] [dbu_to_um $length] $layer [point_um $x0 $y0] $net]
}
lappend merged_over {*}$top_over
set merged_over [lsort -integer -decreasing -index 0 $merged_over]
foreach piece [lrange $merged_over 0 4] {
  lassign $piece length net layer x0 y0
  puts [format "  %.3f um on %s at %s  %s" [dbu_to_um $length] $layer [point_um $x0 $y0] $net]
}
set longest [expr {[llength $merged_over] ? [dbu_to_um [lindex $merged_over 0 0]] : 0.0}]
if {![llength $pipe_trunk] || ![llength $top_trunk]} {
  verdict trunk 0 "no trunk net found in [expr {[llength $pipe_trunk] ? [$block getName] : $partition_master}]"
} elseif {$pipe_routed < [llength $pipe_trunk] || $top_routed < [llength $top_trunk]} {
  verdict trunk 0 "$pipe_routed of [llength $pipe_trunk] partition and $top_routed of [llength $top_trunk] top trunk nets routed"
} else {
  verdict trunk [expr {![llength $merged_over]}] [format \
    "%d pieces over %.1f um off the trunk layers, %d in %d copies (%d each, off %s) and %d at the top (off %s), longest %.3f um" \
    [llength $merged_over] $access_allowance [expr {[llength $pipe_over] * [dict size $copies]}] [dict size $copies] \
    [llength $pipe_over] $pipe_trunk_layers [llength $top_over] $clock_trunk_layers $longest]
}

# Reserved tracks

# List the top's reserved tracks; its grid must leave out exactly those
progress "checking the reserved tracks"
set top_reserved {}
set half_widths {}
foreach name $reserved_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name in the top's technology" }
  set pitch [um_to_dbu [dict get $track_pitch $name]]
  set offset [um_to_dbu [dict get $track_offset $name]]
  set reserved [reserved_positions $block $layer $pitch $offset $reserved_every]
  lassign [block_tracks $block $tech $name $pitch $offset] kept left_out
  if {[lsort -integer [dict keys $left_out]] ne $reserved} {
    verdict tracks 0 "$name: the top's track grid leaves out [dict size $left_out] tracks, [llength $reserved] reserved by the settings"
  }
  dict set top_reserved $name $reserved
  dict set half_widths $name [expr {[$layer getWidth] / 2}]
}
puts "Reserved tracks of [$block getName]: [join [lmap name $reserved_layers {format "%s %d" $name [llength [dict get $top_reserved $name]]}] {, }]"

# Map the partition's kept and reserved tracks into each copy. A kept track on a reserved one of
# the top lets the partition's router take it.
set grid_problems 0
foreach name $pipe_reserved_layers {
  if {$name ni $reserved_layers} continue
  set layer [$partition_tech findLayer $name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  lassign [block_tracks $partition $partition_tech $name [um_to_dbu [dict get $pipe_track_pitch $name]] \
    [um_to_dbu [dict get $pipe_track_offset $name]]] kept left_out
  if {![dict size $left_out]} { error "the partition reserves no $name track" }
  set tracks [dict get $top_reserved $name]
  dict for {copy_name copy} $copies {
    lassign [dict get $copy mapping] sx sy tx ty
    set scale [expr {$horizontal ? $sy : $sx}]
    set shift [expr {$horizontal ? $ty : $tx}]
    set on_reserved 0
    foreach position [dict keys $left_out] {
      if {[lsearch -integer -sorted $tracks [expr {$scale * $position + $shift}]] >= 0} { incr on_reserved }
    }
    set kept_on_reserved 0
    foreach position [dict keys $kept] {
      if {[lsearch -integer -sorted $tracks [expr {$scale * $position + $shift}]] >= 0} { incr kept_on_reserved }
    }
    dict set copies $copy_name grid [format "%d of %d reserved %s tracks on the top's, %d kept tracks on its reserved ones" \
      $on_reserved [dict size $left_out] $name $kept_on_reserved]
    if {$on_reserved < [dict size $left_out] || $kept_on_reserved} { incr grid_problems }
  }
}

# Collect a level's signal and clock shapes on the given layers. Supply straps may cover a
# reserved track.
proc wiring_on {level_block layers} {
  set found {}
  foreach net [$level_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach shape [net_shapes $net] {
      if {[lindex $shape 0] in $layers} { lappend found [list [$net getName] {*}$shape] }
    }
  }
  return $found
}

# Collect the partition's shapes on the top's reserved layers once
set pipe_wiring [wiring_on $partition $reserved_layers]
set pipe_checked {}
foreach item $pipe_wiring { dict incr pipe_checked [lindex $item 1] }

# Test wiring against the top's reserved tracks: {checked per layer, hits}
proc track_hits {wiring prefix} {
  global tech top_reserved half_widths
  set checked {}
  set hits {}
  foreach item $wiring {
    lassign $item net name x0 y0 x1 y1
    dict incr checked $name
    set horizontal [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
    set track [covered_track [dict get $top_reserved $name] [dict get $half_widths $name] \
      [expr {$horizontal ? $y0 : $x0}] [expr {$horizontal ? $y1 : $x1}]]
    if {$track >= 0} {
      lappend hits [list [expr {max($x1 - $x0, $y1 - $y0)}] $prefix$net $name $x0 $y0 $x1 $y1 $track]
    }
  }
  return [list $checked $hits]
}

# Count shapes by reserved layer
proc shape_counts {checked} {
  global reserved_layers
  return [join [lmap name $reserved_layers {format "%d %s" \
    [expr {[dict exists $checked $name] ? [dict get $checked $name] : 0}] $name}] " and "]
}

# Test the partition's shapes in every copy, then the top's own
set all_hits {}
set all_checked {}
dict for {name copy} $copies {
  set mapping [dict get $copy mapping]
  set mapped [lmap item $pipe_wiring {list [lindex $item 0] [lindex $item 1] {*}[map_box $mapping {*}[lrange $item 2 5]]}]
  lassign [track_hits $mapped $name/] checked hits
  puts [format "  %s %s; %s shapes, %d on a reserved track" [copy_label $name] [dict get $copy grid] \
    [shape_counts $checked] [llength $hits]]
  lappend all_hits {*}$hits
  dict for {layer count} $checked { dict incr all_checked $layer $count }
}
lassign [track_hits [wiring_on $block $reserved_layers] ""] top_checked hits
puts [format "  %-11s %s shapes, %d on a reserved track" [$block getName] [shape_counts $top_checked] [llength $hits]]
lappend all_hits {*}$hits
dict for {layer count} $top_checked { dict incr all_checked $layer $count }
set all_hits [lsort -integer -decreasing -index 0 $all_hits]
foreach item [lrange $all_hits 0 4] {
  lassign $item length net name x0 y0 x1 y1 track
  puts [format "  %s %s %s to %s covers the reserved track at %.3f um" $net $name [point_um $x0 $y0] \
    [point_um $x1 $y1] [dbu_to_um $track]]
}

# Every reserved layer must carry wiring of the top, and of the partition where it routes
set bare {}
lassign [split $pipe_signal_layers -] low_name high_name
set pipe_low [[$partition_tech findLayer $low_name] getRoutingLevel]
set pipe_high [[$partition_tech findLayer $high_name] getRoutingLevel]
foreach name $reserved_layers {
  if {![dict exists $top_checked $name]} { lappend bare "$name of [$block getName]" }
  set level [[$partition_tech findLayer $name] getRoutingLevel]
  if {$level >= $pipe_low && $level <= $pipe_high && ![dict exists $pipe_checked $name]} {
    lappend bare "$name of $partition_master"
  }
}
set summary [format "%s shapes against %s reserved tracks of the top" [shape_counts $all_checked] \
  [join [lmap name $reserved_layers {format "%d %s" [llength [dict get $top_reserved $name]] $name}] " and "]]
if {[llength $bare]} {
  verdict tracks 0 "no signal or clock wiring on [join $bare { and }]: $summary"
} else {
  set nets [llength [lsort -unique [lmap item $all_hits {lindex $item 1}]]]
  verdict tracks [expr {!$grid_problems && ![llength $all_hits]}] [format \
    "%d of %d copies on the top's reserved grid; %s; %d shapes of %d nets on reserved tracks" \
    [expr {[dict size $copies] - $grid_problems}] [dict size $copies] $summary [llength $all_hits] $nets]
}

# Padding

# Place every cell with pins and every tap of both levels in its row, in top coordinates. Fill
# and decap may stand in a padded cell's free site, and so may taps, which have no pins either.
progress "placing the cells of both levels in their rows"
set padded_masters [dict merge [padded_masters [ord::get_db]] [padded_masters $partition_db]]

# Check that both levels use one site width
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pipe_site_width [[[lindex [$partition getRows] 0] getSite] getWidth]
if {$pipe_site_width != $site_width} { error "the partition's site is $pipe_site_width dbu wide, the top's $site_width" }

# Collect the partition's cells once, fill and decap left out
set pipe_cells {}
foreach inst [$partition getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  lappend pipe_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [$master getName] \
    [$master getType]]
}

# Sort the cells of the top and of every copy into rows by their lower edge
set rows {}
set padded_cells {}
set cell_count 0
set widest 0
set tallest 0
proc add_cell {owner x0 y0 x1 y1 name master type} {
  upvar rows rows padded_cells padded_cells cell_count cell_count widest widest tallest tallest \
    padded_masters padded_masters
  dict lappend rows $y0 [list $x0 $x1 $y1 $owner $name $type]
  incr cell_count
  if {[dict exists $padded_masters $master]} { lappend padded_cells [list $owner $name $master $x0 $y0 $x1 $y1] }
  set widest [expr {max($widest, $x1 - $x0)}]
  set tallest [expr {max($tallest, $y1 - $y0)}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  add_cell [$block getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [$master getName] \
    [$master getType]
}
dict for {name copy} $copies {
  set mapping [dict get $copy mapping]
  foreach cell $pipe_cells {
    lassign $cell x0 y0 x1 y1 inst_name master type
    add_cell $name {*}[map_box $mapping $x0 $y0 $x1 $y1] $name/$inst_name $master $type
  }
}
dict for {y cells} $rows { dict set rows $y [lsort -integer -index 0 $cells] }
set row_keys [lsort -integer [dict keys $rows]]

# Look for cells within one site of each side of every padded cell, in any row that overlaps it
progress "measuring the gaps beside [llength $padded_cells] padded cells"
set tight {}
set figures {}
foreach item $padded_cells {
  lassign $item owner name master px0 py0 px1 py1
  dict incr figures $owner,padded
  set first [expr {[lsearch -integer -sorted -bisect $row_keys [expr {$py0 - $tallest}]] + 1}]
  foreach y [lrange $row_keys $first end] {
    if {$y >= $py1} break
    set cells [dict get $rows $y]
    set index [lsearch -integer -sorted -bisect -index 0 $cells [expr {$px1 + $site_width - 1}]]
    for {} {$index >= 0} {incr index -1} {
      lassign [lindex $cells $index] x0 x1 y1 neighbour_owner neighbour type
      if {$x0 < $px0 - $site_width - $widest} break
      if {($neighbour eq $name && $neighbour_owner eq $owner) || $y1 <= $py0} continue
      set side [expr {$x0 + $x1 < $px0 + $px1 ? "west" : "east"}]
      set gap [expr {$side eq "west" ? $px0 - $x1 : $x0 - $px1}]
      if {$gap >= $site_width} continue
      if {$type eq "CORE_WELLTAP"} {
        dict incr figures $owner,taps
      } else {
        dict incr figures $owner,tight
        lappend tight [list $gap $owner $name $master $side $neighbour $neighbour_owner $py0]
      }
    }
  }
}

# Report the figures of each copy and of the top
proc figure {owner key} {
  global figures
  return [expr {[dict exists $figures $owner,$key] ? [dict get $figures $owner,$key] : 0}]
}
foreach owner [concat [dict keys $copies] [$block getName]] {
  set label [expr {[dict exists $copies $owner] ? [copy_label $owner] : [format "%-11s" $owner]}]
  puts [format "  %s %d padded cells, %d sides closer than one site to a cell with pins, %d padded sides against a tap" \
    $label [figure $owner padded] [figure $owner tight] [figure $owner taps]]
}
set tight [lsort -integer -increasing -index 0 $tight]
foreach item [lrange $tight 0 4] {
  lassign $item gap owner name master side neighbour neighbour_owner y
  puts [format "  %s (%s) %.3f um from %s on its %s side, row at %.3f um" $name $master [dbu_to_um $gap] \
    $neighbour $side [dbu_to_um $y]]
}
set across 0
foreach item $tight {
  if {[lindex $item 1] ne [lindex $item 6]} { incr across }
}
puts [format "Padding: %d masters padded, site %.3f um; %d cells with pins and taps of both levels in %d row positions" \
  [dict size $padded_masters] [dbu_to_um $site_width] $cell_count [llength $row_keys]]
if {![llength $padded_cells]} {
  verdict padding 0 "no padded cell found"
} else {
  verdict padding [expr {![llength $tight]}] [format \
    "%d padded cells, %d sides closer than one site to a cell with pins, %d of them against a cell of the other level" \
    [llength $padded_cells] [llength $tight] $across]
}

# Close the partition and give the verdict
odb::dbDatabase_destroy $partition_db
progress "done"
set failed {}
foreach rule $failures {
  if {$rule ni $failed} { lappend failed $rule }
}
if {[llength $failed]} { error "merged layout rules failed: [join $failed {, }]" }
puts "Merged layout rules passed"
