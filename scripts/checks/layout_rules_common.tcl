# Layout rule procedures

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

# Read the clock ports from a level's constraints
proc clock_ports {block sdc_file} {
  set handle [open $sdc_file]
  set sdc [read $handle]
  close $handle
  set ports {}
  foreach {match port} [regexp -all -inline {create_clock[^\n]*\[get_ports\s+\{?([\w\[\]]+)\}?\]} $sdc] {
    if {[$block findBTerm $port] eq "NULL"} { error "clock port $port of the constraints is not in the database" }
    lappend ports $port
  }
  if {![llength $ports]} { error "$sdc_file defines no clock on a port" }
  return $ports
}

# Walk the tree from each clock port through buffers, inverters and clock gates. A net with a
# flop, macro, partition or port among its loads is a leaf net, any other is a trunk net.
# Partition pins named in passes (master/pin) lead on to a trunk inside the partition, so they
# are no sink. Returns {trunk nets, leaf net count, names of the nets reached}.
proc clock_tree {block ports {passes {}}} {
  set trunk_nets {}
  set leaf_nets 0
  set pending [lmap port $ports {[$block findBTerm $port] getNet}]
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
      if {[$master isBlock] && [dict exists $passes [$master getName]/[[$iterm getMTerm] getName]]} continue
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
  return [list $trunk_nets $leaf_nets $seen]
}

# Clock nets of a block that the walk did not reach
proc clock_nets_off_tree {block seen} {
  set off_tree {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $seen [$net getName]]} { lappend off_tree [$net getName] }
  }
  return $off_tree
}

# Cut the trunk nets' wiring off the trunk layers into pieces. Shapes of a net that touch on
# one layer count as one piece. Returns {routed net count, pieces as {length net layer x0 y0
# x1 y1}}.
proc off_layer_pieces {tech nets trunk_layers} {
  lassign [split $trunk_layers -] low_name high_name
  set low_level [[$tech findLayer $low_name] getRoutingLevel]
  set high_level [[$tech findLayer $high_name] getRoutingLevel]
  set routed 0
  set found {}
  foreach net $nets {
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
        lappend found [list [expr {max($x1 - $x0, $y1 - $y0)}] [$net getName] $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return [list $routed $found]
}

# Every nth preferred-direction track from the offset, in dbu, up to the die's far edge
proc reserved_positions {block layer pitch offset every} {
  set die [$block getDieArea]
  set extent [expr {[$layer getDirection] eq "HORIZONTAL" ? [$die yMax] : [$die xMax]}]
  set positions {}
  for {set position $offset} {$position < $extent} {incr position [expr {$pitch * $every}]} {
    lappend positions $position
  }
  return $positions
}

# Reserved track that a shape spanning low to high across its layer covers, or -1
proc covered_track {tracks half_width low high} {
  set index [lsearch -integer -sorted -bisect $tracks [expr {$high + $half_width - 1}]]
  if {$index >= 0 && [lindex $tracks $index] > $low - $half_width} { return [lindex $tracks $index] }
  return -1
}

# Masters that need a free site each side: clock gates and cells with six or more signal pins
proc padded_masters {db} {
  set padded {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
      }
      if {$signals >= 6 || [string match ICG* [$master getName]]} { dict set padded [$master getName] 1 }
    }
  }
  return $padded
}
