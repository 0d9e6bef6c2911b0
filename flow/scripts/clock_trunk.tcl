# Clock trunk routing

# Route the clock trunk again on its own layers. With -clock alone the global router still
# runs some trunk edges below them, and the detailed router follows those guides. Call this
# after the last global route and timing estimate, because the router keeps the net list and
# holds only the trunk routes afterwards. The trunk nets do not see the other nets' usage.
# Where the trunk layers alone overflow, the overflow is reported and left to the detailed
# router rather than stopping the stage.
#
# Hold back part of each trunk layer in this route. Gcells where supply straps and reserved
# tracks take most of a trunk layer's tracks then get no trunk edge, which the detailed router
# would otherwise run below the trunk layers (run pipe-trunk-2: 31 pieces below M5 fell to 23).
# At 0.7 the route did not converge.
set clock_trunk_holdback 0.4

proc route_clock_trunk {} {
  global signal_layers clock_trunk_layers clock_trunk_holdback
  set block [ord::get_db_block]

  # Find the clock nets whose loads are all tree cells
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} { set trunk 0; break }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set trunk 0 }
    }
    if {$trunk} { lappend names [$net getName] }
  }
  if {![llength $names]} { error "no clock trunk net found" }

  # Route them alone. Their pins lie below the lowest layer, so the estimator reports
  # missing pin routes for every one; those messages are held back.
  set start [clock seconds]
  suppress_message EST 26
  set_routing_layers -signal $clock_trunk_layers -clock $clock_trunk_layers
  set trunk_layers [split $clock_trunk_layers -]
  foreach layer $trunk_layers { set_global_routing_layer_adjustment $layer $clock_trunk_holdback }
  set_nets_to_route $names
  utl::teeStringBegin
  global_route -allow_congestion -verbose
  set log [utl::teeStringEnd]
  foreach layer $trunk_layers { set_global_routing_layer_adjustment $layer 0 }
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  unsuppress_message EST 26
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "the clock trunk route printed no congestion total"
  }
  puts "Clock trunk: [llength $names] nets routed on $clock_trunk_layers, $clock_trunk_holdback held back, in [expr {[clock seconds] - $start}] s, overflow $overflow"
}

# Detailed route of the trunk
#
# The detailed router keeps a net inside the area of its guides but not on their layers, so it
# runs short trunk hops on M2 to M4, and a trunk net that it rips up later can end on M2 under its
# M6 guide (runs pipe-trunk-1, top-trunk-3). Route the trunk nets first and alone, with every
# layer below the trunk layers blocked across the core or inside the trunk guides' area
# (clock_trunk_blockage) except in a window around each trunk pin (clock_trunk_window; both are
# level settings), then hold them as special nets, which the router takes as fixed, while it
# routes the other nets. Blocking the whole core took 33 GB at the top (run top-trunk-4).
source scripts/checks/layout_rules_common.tcl

# Find the trunk nets as the layout rule check does: every clock net above the last buffer level
proc trunk_nets {} {
  global design
  set block [ord::get_db_block]
  lassign [clock_tree $block [clock_ports $block constraints/$design.sdc]] nets leaf_nets seen
  return $nets
}

# Merged x spans of the boxes that cover a band from y0 to y1
proc band_spans {boxes y0 y1} {
  set spans {}
  foreach box $boxes {
    lassign $box x0 box_y0 x1 box_y1
    if {$box_y0 <= $y0 && $box_y1 >= $y1} { lappend spans [list $x0 $x1] }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Block every layer below the trunk layers inside the given areas, except in a window around each
# pin of the given nets (clock_trunk_window, a level setting), and keep M2 free over the other
# nets' cell pins inside the windows. Windows of two pins of one net that come within the
# separation of each other are cut back to either side of the middle between the pins, so that
# the router cannot run from one pin to the next below the trunk layers. Returns the blockages.
proc block_below_trunk {nets areas separation} {
  global clock_trunk_layers clock_trunk_window
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set names {}
  foreach net $nets { dict set names [$net getName] 1 }

  # Open a window around each pin, ports included
  set margin [um_to_dbu $clock_trunk_window]
  set windows {}
  set pins {}
  set owners {}
  foreach net $nets {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach box $boxes {
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend owners [$net getName]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # Cut apart the windows of one net's pins, along the axis where the pins lie further apart
  set gap [um_to_dbu $separation]
  set cuts 0
  if {$gap > 0} {
    set reach [expr {2 * $margin + $gap}]
    for {set i 0} {$i < [llength $pins]} {incr i} {
      lassign [lindex $pins $i] ix0 iy0 ix1 iy1
      for {set j [expr {$i + 1}]} {$j < [llength $pins]} {incr j} {
        if {[lindex $owners $i] ne [lindex $owners $j]} continue
        lassign [lindex $pins $j] jx0 jy0 jx1 jy1
        set gx [expr {max($jx0 - $ix1, $ix0 - $jx1)}]
        set gy [expr {max($jy0 - $iy1, $iy0 - $jy1)}]
        if {$gx >= $reach || $gy >= $reach || max($gx, $gy) <= $gap} continue
        if {$gx >= $gy} {
          if {$jx0 - $ix1 >= $ix0 - $jx1} { set lo $i; set hi $j; set middle [expr {($ix1 + $jx0) / 2}] } \
          else { set lo $j; set hi $i; set middle [expr {($jx1 + $ix0) / 2}] }
          set lo_edge 2
          set hi_edge 0
        } else {
          if {$jy0 - $iy1 >= $iy0 - $jy1} { set lo $i; set hi $j; set middle [expr {($iy1 + $jy0) / 2}] } \
          else { set lo $j; set hi $i; set middle [expr {($jy1 + $iy0) / 2}] }
          set lo_edge 3
          set hi_edge 1
        }
        set box [lindex $windows $lo]
        lset box $lo_edge [expr {min([lindex $box $lo_edge], $middle - $gap / 2)}]
        lset windows $lo $box
        set box [lindex $windows $hi]
        lset box $hi_edge [expr {max([lindex $box $hi_edge], $middle + $gap - $gap / 2)}]
        lset windows $hi $box
        incr cuts
      }
    }
  }

  # Block the areas outside the windows, band by band
  set edges {}
  foreach box [concat $areas $windows] { lappend edges [lindex $box 1] [lindex $box 3] }
  set edges [lsort -integer -unique $edges]
  set blocks {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set y0 [lindex $edges $index]
    set y1 [lindex $edges [expr {$index + 1}]]
    set open [band_spans $windows $y0 $y1]
    foreach area [band_spans $areas $y0 $y1] {
      lassign $area area_x0 area_x1
      set x $area_x0
      foreach span $open {
        lassign $span x0 x1
        if {$x1 <= $x || $x0 >= $area_x1} continue
        if {$x0 > $x} { lappend blocks [list $x $y0 $x0 $y1] }
        set x [expr {max($x, $x1)}]
      }
      if {$x < $area_x1} { lappend blocks [list $x $y0 $area_x1 $y1] }
    }
  }
  set low [[$tech findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
  set obstructions {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] >= $low} continue
    foreach box $blocks { lappend obstructions [odb::dbObstruction_create $block $layer {*}$box] }
  }
  puts "Clock trunk: [llength $nets] nets, [llength $windows] pin windows of $clock_trunk_window um\
    ([expr {$cuts ? "$cuts pairs cut apart" : "none cut"}]), [llength $obstructions] blockages below\
    [lindex [split $clock_trunk_layers -] 0]"

  # Keep M2 free over the other nets' cell pins inside the windows: the other nets are not routed
  # yet, and a held trunk wire over a pin leaves its net no access (run top-final-7: an M2 short
  # at the top where a trunk hop crossed the A pin of the cell beside its buffer)
  set bucket [um_to_dbu 2.0]
  set buckets {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    for {set ix [expr {$x0 / $bucket}]} {$ix <= $x1 / $bucket} {incr ix} {
      for {set iy [expr {$y0 / $bucket}]} {$iy <= $y1 / $bucket} {incr iy} { dict lappend buckets $ix,$iy $window }
    }
  }
  set pin_layer [$tech findRoutingLayer 2]
  set reserved 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $names [$net getName]]} continue
      set box [$iterm getBBox]
      set near {}
      for {set ix [expr {[$box xMin] / $bucket}]} {$ix <= [$box xMax] / $bucket} {incr ix} {
        for {set iy [expr {[$box yMin] / $bucket}]} {$iy <= [$box yMax] / $bucket} {incr iy} {
          if {[dict exists $buckets $ix,$iy]} { lappend near {*}[dict get $buckets $ix,$iy] }
        }
      }
      foreach window $near {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend obstructions [odb::dbObstruction_create $block $pin_layer \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          incr reserved
          break
        }
      }
    }
  }
  puts "Clock trunk: M2 kept free over $reserved pins of other nets inside the windows"
  return $obstructions
}

# Set aside the guides of every net but the given ones, and return them
proc set_guides_aside {names} {
  set kept_guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
    foreach guide [$net getGuides] {
      lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
  }
  return $kept_guides
}

proc route_trunk_blocked {} {
  global clock_trunk_blockage clock_trunk_guide_margin signal_layers clock_trunk_layers out
  set block [ord::get_db_block]
  set nets [trunk_nets]
  set names {}
  foreach net $nets { dict set names [$net getName] 1 }
  set kept_guides [set_guides_aside $names]

  # Block the core or the trunk guides' area (clock_trunk_blockage, a level setting)
  if {$clock_trunk_blockage eq "core"} {
    set core [$block getCoreArea]
    set areas [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  } elseif {$clock_trunk_blockage eq "guides"} {
    # The router leaves a guide's area by up to a gcell, so the area grows by a margin
    # (clock_trunk_guide_margin, a level setting); run top-final-7 traced a 6.3 um M4 hop 0.19 um
    # outside its net's guides
    set core [$block getCoreArea]
    set grow [um_to_dbu $clock_trunk_guide_margin]
    set areas [lsort -unique [concat {*}[lmap net $nets {
      lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [expr {max([$box xMin] - $grow, [$core xMin])}] [expr {max([$box yMin] - $grow, [$core yMin])}] \
          [expr {min([$box xMax] + $grow, [$core xMax])}] [expr {min([$box yMax] + $grow, [$core yMax])}]
      }
    }]]]
  } else {
    error "clock_trunk_blockage is '$clock_trunk_blockage', not core or guides"
  }
  set obstructions [block_below_trunk $nets $areas 0]

  # Route the trunk alone, then drop the blockages and give the other nets their guides back
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  set start [clock seconds]
  detailed_route -verbose 1 -output_drc $out/reports/7_trunk_drc.rpt -drc_report_iter_step 10
  set violations [drt::detailed_route_num_drvs]
  puts "Clock trunk detailed route: $violations violations in [expr {[clock seconds] - $start}] s"
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  foreach guide $kept_guides { odb::dbGuide_create {*}$guide }
  return $violations
}

# Trunk nets with a piece over 1 um below the trunk layers, the layout rule check's limit
proc trunk_nets_off_layers {} {
  global clock_trunk_layers
  set tech [[ord::get_db] getTech]
  set limit [um_to_dbu 1.0]
  lassign [off_layer_pieces $tech [trunk_nets] $clock_trunk_layers] routed pieces
  set names {}
  foreach piece $pieces {
    lassign $piece length name layer
    if {$length <= $limit} continue
    dict set names $name 1
    puts [format "Clock trunk: piece of %.3f um on %s of %s" [dbu_to_um $length] $layer $name]
  }
  return [dict keys $names]
}

# Route again the trunk nets that the blocked route left with a piece over 1 um below the trunk
# layers, with the rest of the trunk held and windows around the rerouted nets' pins alone. In
# the first route the windows of other trunk pins bridged the gap between two pins of one net,
# such as a clock gate's output and the root buffer 1.8 um beside it, and the windows of two pins
# of one net ran into each other (run pipe-trunk-6).
proc repair_trunk_pieces {} {
  global clock_trunk_separation signal_layers clock_trunk_layers out
  set block [ord::get_db_block]
  set repair [trunk_nets_off_layers]
  if {![llength $repair]} {
    puts "Clock trunk: no piece over 1 um below [lindex [split $clock_trunk_layers -] 0], nothing to route again"
    return 0
  }

  # Take their wires off and hold the rest of the trunk
  set names {}
  foreach name $repair {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict set names $name 1
  }
  hold_trunk
  set kept_guides [set_guides_aside $names]
  set core [$block getCoreArea]
  set areas [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  set obstructions [block_below_trunk [lmap name $repair {$block findNet $name}] $areas $clock_trunk_separation]

  # Route them, then drop the blockages and the hold
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  set start [clock seconds]
  detailed_route -verbose 1 -output_drc $out/reports/7_trunk_repair_drc.rpt -drc_report_iter_step 10
  set violations [drt::detailed_route_num_drvs]
  puts "Clock trunk repair route: [llength $repair] nets, $violations violations in [expr {[clock seconds] - $start}] s"
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  foreach guide $kept_guides { odb::dbGuide_create {*}$guide }
  release_trunk
  set left [trunk_nets_off_layers]
  puts "Clock trunk: [llength $left] nets with a piece over 1 um after the repair route"
  return $violations
}

# The patches of a regular wire, as {layer x0 y0 x1 y1} in DBU. The path iterator leaves out the
# router's RECT patches, and a held copy without them let the router put other nets against them
# (run pipe-trunk-4: corner spacing on M2 and M3; run top-trunk-4: an M2 short). A RECT record holds
# four offsets from the last point, which the decoder gives with the layer but not the offsets.
proc wire_patches {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {![llength $offsets] || ![llength $point]} { error "a patch without offsets or point on [[$wire getNet] getName]" }
      lassign [lindex $offsets 0] dx0 dy0 dx1 dy1
      set offsets [lrange $offsets 1 end]
      lassign $point x y
      lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  if {[llength $offsets]} { error "[llength $offsets] patch records not decoded on [[$wire getNet] getName]" }
  return $patches
}

# Hold the trunk for a route of the other nets: copy each trunk net's wiring, patches included,
# into special wiring, which the router takes as fixed, and mark the net special. The router stops on guides of
# a special net (DRT-0218) and on its pins, which get no access point (DRT-0300), and it clears
# the regular wiring of every net it writes back, so until release_trunk, in the same session,
# the guides are set aside, the pins disconnected and the regular wiring detached. Nets without
# wiring are left to the router.
proc hold_trunk {} {
  global held_trunk
  set held_trunk {}
  set bare {}
  set patch_count 0
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend bare [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    foreach patch [wire_patches $wire] {
      odb::dbSBox_create $swire {*}$patch NONE
      incr patch_count
    }
    set guides [lmap guide [$net getGuides] {
      list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }]
    set iterms [$net getITerms]
    $net clearGuides
    foreach iterm $iterms { $iterm disconnect }
    $wire detach
    $net setSpecial
    lappend held_trunk [list $net $iterms $guides $wire]
  }
  puts "Clock trunk: [llength $held_trunk] nets held with $patch_count patches[expr {[llength $bare] ? ", [llength $bare] without wiring left to the router, such as [lrange $bare 0 2]" : ""}]"
}

# Release the held trunk: its special wiring goes, its regular wiring, pins and guides come back
proc release_trunk {} {
  global held_trunk
  foreach item $held_trunk {
    lassign $item net iterms guides wire
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    foreach iterm $iterms { $iterm connect $net }
    foreach guide $guides { odb::dbGuide_create {*}$guide }
    if {[$net getWire] ne "NULL"} { error "the router wired the held trunk net [$net getName]" }
    $wire attach $net
  }
  puts "Clock trunk: [llength $held_trunk] nets released"
  set held_trunk {}
}
