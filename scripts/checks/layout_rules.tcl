# Manufacturability rules

# Read the settings and the database, then any broken case
set design $::env(DESIGN)
source flow/$design.tcl
source flow/scripts/geometry.tcl
source scripts/checks/layout_rules_common.tcl
puts "Reading $::env(CHECKPOINT)"
read_db $::env(CHECKPOINT)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}

# Clock trunk layers

# Walk the clock tree from the ports of the level's constraints
set clock_ports [clock_ports $block constraints/$design.sdc]
lassign [clock_tree $block $clock_ports] trunk_nets leaf_nets seen

# Fail on clock nets that the walk did not reach
set off_tree [clock_nets_off_tree $block $seen]
if {[llength $off_tree]} {
  verdict trunk 0 "[llength $off_tree] clock nets not reached from the ports $clock_ports, such as [lrange $off_tree 0 4]"
}

# Measure trunk wiring off the trunk layers, where only pin-access stubs may run
set access_allowance 1.0
set allowance [um_to_dbu $access_allowance]
lassign [off_layer_pieces $tech $trunk_nets $clock_trunk_layers] routed found
set off_layer [llength $found]
set over {}
set over_by_layer {}
set totals {}
foreach piece $found {
  lassign $piece length name layer x0 y0
  dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
  if {$length > $allowance} {
    lappend over [list $length $name $layer $x0 $y0]
    dict incr over_by_layer $layer
  }
}
puts [format "Clock tree from %s: %d trunk nets, %d leaf nets; trunk layers %s, pin-access pieces up to %.1f um elsewhere" \
  [join $clock_ports ", "] [llength $trunk_nets] $leaf_nets $clock_trunk_layers $access_allowance]
if {[dict size $totals]} {
  puts "Trunk wiring off $clock_trunk_layers:[join [lmap {layer length} [lsort -stride 2 $totals] {format " %s %.1f um" $layer [dbu_to_um $length]}] {,}]"
}
set over [lsort -integer -decreasing -index 0 $over]
foreach item [lrange $over 0 4] {
  lassign $item length name layer x y
  puts [format "  %.3f um on %s at (%.3f, %.3f)  %s" [dbu_to_um $length] $layer [dbu_to_um $x] [dbu_to_um $y] $name]
}
set longest [expr {[llength $over] ? [dbu_to_um [lindex $over 0 0]] : 0.0}]
if {![llength $trunk_nets]} {
  verdict trunk 0 "no trunk net found below [join $clock_ports {, }]"
} elseif {$routed < [llength $trunk_nets]} {
  verdict trunk 0 "$routed of [llength $trunk_nets] trunk nets routed"
} else {
  set by_layer [join [lmap {layer count} [lsort -stride 2 $over_by_layer] {list $layer $count}] ", "]
  verdict trunk [expr {![llength $over]}] [format "%d pieces off %s on %d trunk nets, %d longer than %.1f um%s, longest %.3f um" \
    $off_layer $clock_trunk_layers [llength $trunk_nets] [llength $over] $access_allowance \
    [expr {[llength $over] ? " ($by_layer)" : ""}] $longest]
}

# Reserved tracks

# List every nth track from the offset; the track grid must leave out exactly those
foreach name $reserved_layers {
  set pitch [um_to_dbu [dict get $track_pitch $name]]
  set offset [um_to_dbu [dict get $track_offset $name]]
  set reserved [reserved_positions $block [$tech findLayer $name] $pitch $offset $reserved_every]
  lassign [block_tracks $block $tech $name $pitch $offset] kept left_out
  if {[lsort -integer [dict keys $left_out]] ne $reserved} {
    verdict tracks 0 "$name: the track grid leaves out [dict size $left_out] tracks, [llength $reserved] reserved by the settings"
  }
  dict set reserved_tracks $name $reserved
}

# Find signal and clock shapes over a reserved track. Supply straps may cover one.
set half_widths {}
foreach name $reserved_layers { dict set half_widths $name [expr {[[$tech findLayer $name] getWidth] / 2}] }
set checked {}
set hits {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach shape [net_shapes $net] {
    lassign $shape name x0 y0 x1 y1
    if {![dict exists $reserved_tracks $name]} continue
    dict incr checked $name
    set horizontal [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set track [covered_track [dict get $reserved_tracks $name] [dict get $half_widths $name] $low $high]
    if {$track >= 0} {
      lappend hits [list [expr {max($x1 - $x0, $y1 - $y0)}] [$net getName] $name $x0 $y0 $x1 $y1 $track]
    }
  }
}
set hits [lsort -integer -decreasing -index 0 $hits]
foreach item [lrange $hits 0 4] {
  lassign $item length net name x0 y0 x1 y1 track
  puts [format "  %s %s (%.3f, %.3f) to (%.3f, %.3f) covers the reserved track at %.3f um" $net $name \
    [dbu_to_um $x0] [dbu_to_um $y0] [dbu_to_um $x1] [dbu_to_um $y1] [dbu_to_um $track]]
}
set summary [join [lmap name $reserved_layers {format "%d %s shapes against %d tracks" \
  [expr {[dict exists $checked $name] ? [dict get $checked $name] : 0}] $name [llength [dict get $reserved_tracks $name]]}] ", "]
set bare {}
foreach name $reserved_layers {
  if {![dict exists $checked $name]} { lappend bare $name }
}
if {[llength $bare]} {
  verdict tracks 0 "no signal or clock wiring on [join $bare { and }]: $summary"
} else {
  set nets [llength [lsort -unique [lmap item $hits {lindex $item 1}]]]
  verdict tracks [expr {![llength $hits]}] "$summary; [llength $hits] shapes of $nets nets on reserved tracks"
}

# Padding

# Find the padded masters. Fill and decap may stand in the free site, and so may taps, which
# have no pins either.
set padded_masters [padded_masters [ord::get_db]]

# Sort the cells of each row, fill and decap left out
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [$master getType]]
}

# Measure the gap on each side of every padded cell
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded 0
set tight {}
set tap_neighbours 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set last [expr {[llength $cells] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst type
    if {![dict exists $padded_masters [[$inst getMaster] getName]]} continue
    incr padded
    foreach side {west east} step {-1 1} {
      # Step over taps to the nearest cell with pins, noting taps that stand inside the site
      set j [expr {$i + $step}]
      while {$j >= 0 && $j <= $last && [lindex $cells $j 3] eq "CORE_WELLTAP"} {
        lassign [lindex $cells $j] tx0 tx1
        if {($side eq "west" ? $x0 - $tx1 : $tx0 - $x1) < $site_width} { incr tap_neighbours }
        incr j $step
      }
      if {$j < 0 || $j > $last} continue
      lassign [lindex $cells $j] nx0 nx1 neighbour
      set gap [expr {$side eq "west" ? $x0 - $nx1 : $nx0 - $x1}]
      if {$gap < $site_width} {
        lappend tight [list $gap [$inst getName] [[$inst getMaster] getName] $side [$neighbour getName] $y]
      }
    }
  }
}
set tight [lsort -integer -increasing -index 0 $tight]
foreach item [lrange $tight 0 4] {
  lassign $item gap name master side neighbour y
  puts [format "  %s (%s) %.3f um from %s on its %s side, row at %.3f um" $name $master [dbu_to_um $gap] \
    $neighbour $side [dbu_to_um $y]]
}
puts [format "Padding: %d masters padded, site %.3f um; %d padded sides against a tap" \
  [dict size $padded_masters] [dbu_to_um $site_width] $tap_neighbours]
if {!$padded} {
  verdict padding 0 "no padded cell found"
} else {
  verdict padding [expr {![llength $tight]}] "$padded padded cells, [llength $tight] sides closer than one site to a cell with pins"
}

if {[llength $failures]} { error "manufacturability rules failed: [join $failures {, }]" }
puts "Manufacturability rules passed"
