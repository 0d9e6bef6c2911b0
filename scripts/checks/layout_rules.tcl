# Manufacturability rules

# Read the settings and the database, then any broken case
set design $::env(DESIGN)
source flow/$design.tcl
source flow/scripts/geometry.tcl
puts "Reading $::env(CHECKPOINT)"
read_db $::env(CHECKPOINT)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}

# Print and count a verdict
proc verdict {rule ok message} {
  global failures
  if {$ok} {
    puts "pass $rule: $message"
  } else {
    lappend failures $rule
    puts "FAIL $rule: $message"
  }
}

# Collect a net's routed shapes, via pads included, as {layer x0 y0 x1 y1} in dbu
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set center_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set center_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend shapes [list [$layer getName] [expr {$center_x + [$box xMin]}] [expr {$center_y + [$box yMin]}] \
            [expr {$center_x + [$box xMax]}] [expr {$center_y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Group touching boxes into pieces and return the bounding box of each
proc pieces {boxes} {
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} { set root($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    for {set j 0} {$j < $i} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} continue
      set a $i
      while {$root($a) != $a} { set a $root($a) }
      set b $j
      while {$root($b) != $b} { set b $root($b) }
      set root($a) $b
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set a $i
    while {$root($a) != $a} { set a $root($a) }
    lassign [lindex $boxes $i] x0 y0 x1 y1
    if {[dict exists $groups $a]} {
      lassign [dict get $groups $a] gx0 gy0 gx1 gy1
      set x0 [expr {min($x0, $gx0)}]
      set y0 [expr {min($y0, $gy0)}]
      set x1 [expr {max($x1, $gx1)}]
      set y1 [expr {max($y1, $gy1)}]
    }
    dict set groups $a [list $x0 $y0 $x1 $y1]
  }
  return [dict values $groups]
}

# Clock trunk layers

# Read the clock ports from the level's constraints
set handle [open constraints/$design.sdc]
set sdc [read $handle]
close $handle
set clock_ports {}
foreach {match port} [regexp -all -inline {create_clock[^\n]*\[get_ports\s+\{?([\w\[\]]+)\}?\]} $sdc] {
  if {[$block findBTerm $port] eq "NULL"} { error "clock port $port of the constraints is not in the database" }
  lappend clock_ports $port
}
if {![llength $clock_ports]} { error "constraints/$design.sdc defines no clock on a port" }

# Walk the tree from each clock port through buffers, inverters and clock gates. A net with a
# flop, macro, partition or port among its loads is a leaf net, any other is a trunk net.
set trunk_nets {}
set leaf_nets 0
set pending [lmap port $clock_ports {[$block findBTerm $port] getNet}]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} {
      incr sinks
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr sinks }
  }
  if {$sinks} { incr leaf_nets } else { lappend trunk_nets $net }
}

# Fail on clock nets that the walk did not reach
set off_tree {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $seen [$net getName]]} { lappend off_tree [$net getName] }
}
if {[llength $off_tree]} {
  verdict trunk 0 "[llength $off_tree] clock nets not reached from the ports $clock_ports, such as [lrange $off_tree 0 4]"
}

# Measure trunk wiring off the trunk layers, where only pin-access stubs may run. Shapes of a
# net that touch on one layer count as one piece.
set access_allowance 1.0
lassign [split $clock_trunk_layers -] low_name high_name
set low_level [[$tech findLayer $low_name] getRoutingLevel]
set high_level [[$tech findLayer $high_name] getRoutingLevel]
set allowance [um_to_dbu $access_allowance]
set routed 0
set off_layer 0
set over {}
set over_by_layer {}
set totals {}
foreach net $trunk_nets {
  set shapes [net_shapes $net]
  if {[llength $shapes]} { incr routed }
  set by_layer {}
  foreach shape $shapes {
    set layer [lindex $shape 0]
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level >= $low_level && $level <= $high_level} continue
    dict lappend by_layer $layer [lrange $shape 1 4]
  }
  dict for {layer boxes} $by_layer {
    foreach piece [pieces $boxes] {
      lassign $piece x0 y0 x1 y1
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      incr off_layer
      dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
      if {$length > $allowance} {
        lappend over [list $length [$net getName] $layer $x0 $y0]
        dict incr over_by_layer $layer
      }
    }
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
  set layer [$tech findLayer $name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set pitch [um_to_dbu [dict get $track_pitch $name]]
  set offset [um_to_dbu [dict get $track_offset $name]]
  set die [$block getDieArea]
  set extent [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set reserved {}
  for {set position $offset} {$position < $extent} {incr position [expr {$pitch * $reserved_every}]} {
    lappend reserved $position
  }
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
    set half_width [dict get $half_widths $name]
    set tracks [dict get $reserved_tracks $name]
    set index [lsearch -integer -sorted -bisect $tracks [expr {$high + $half_width - 1}]]
    if {$index >= 0 && [lindex $tracks $index] > $low - $half_width} {
      lappend hits [list [expr {max($x1 - $x0, $y1 - $y0)}] [$net getName] $name $x0 $y0 $x1 $y1 [lindex $tracks $index]]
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

# Find the padded masters: clock gates and cells with six or more signal pins need a free site
# each side. Fill and decap may stand in it, and so may taps, which have no pins either.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
    }
    if {$signals >= 6 || [string match ICG* [$master getName]]} { dict set padded_masters [$master getName] 1 }
  }
}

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
