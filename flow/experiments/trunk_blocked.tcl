# Experiment, outside the flow: route the clock trunk nets in detail alone, with every layer
# below the trunk layers blocked except in a window around each trunk pin, so that the router
# cannot run them off their layers between pins. Other nets lose their guides and stay unrouted,
# so the database is for the layout rule check only. WINDOW is the margin around each pin in um.
#   DESIGN=lir_pipe OUT=<copy of a build folder holding 6_groute.odb> WINDOW=0.4 \
#     openroad -no_init -exit -threads 6 flow/experiments/trunk_blocked.tcl
source flow/scripts/load.tcl
source scripts/checks/layout_rules_common.tcl
open_checkpoint $out/6_groute.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set window [expr {round($::env(WINDOW) * [$block getDbUnitsPerMicron])}]

# Find the trunk nets as the layout rule check does
lassign [clock_tree $block [clock_ports $block constraints/$design.sdc]] trunk_nets leaf_nets seen
set trunk {}
foreach net $trunk_nets { dict set trunk [$net getName] 1 }
puts "trunk nets: [dict size $trunk]"

# Set every other net's guides aside
set kept_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk [$net getName]]} continue
  foreach guide [$net getGuides] {
    lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    odb::dbGuide_destroy $guide
  }
}
puts "guides set aside: [llength $kept_guides]"

# Windows around the trunk pins
set windows {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
}
puts "windows: [llength $windows]"

# With SEPARATION (um), windows of two pins of one net that overlap or come closer than it are
# cut back to either side of the middle between the pins along the axis where they lie further
# apart, so that a strip of blockage parts them and the router cannot run from one pin to the
# next below the trunk layers. Pins closer than the separation keep their windows. Cutting the
# windows of every pair of pins, a buffer's input and output among them, left 90 violations
# that the router did not clear.
if {[info exists ::env(SEPARATION)]} {
  set separation [expr {round($::env(SEPARATION) * [$block getDbUnitsPerMicron])}]
  set pin_boxes {}
  set pin_nets {}
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend pin_nets [$net getName]
    }
  }
  set order [lsort -integer -indices -index 0 $pin_boxes]
  set reach [expr {2 * $window + $separation}]
  set cuts 0
  for {set a 0} {$a < [llength $order]} {incr a} {
    set i [lindex $order $a]
    lassign [lindex $pin_boxes $i] ix0 iy0 ix1 iy1
    for {set b [expr {$a + 1}]} {$b < [llength $order]} {incr b} {
      set j [lindex $order $b]
      lassign [lindex $pin_boxes $j] jx0 jy0 jx1 jy1
      if {$jx0 - $ix1 >= $reach} break
      if {[lindex $pin_nets $i] ne [lindex $pin_nets $j]} continue
      set gx [expr {max($jx0 - $ix1, $ix0 - $jx1)}]
      set gy [expr {max($jy0 - $iy1, $iy0 - $jy1)}]
      if {$gx >= $reach || $gy >= $reach} continue
      if {max($gx, $gy) <= $separation} continue
      # Cut along the axis of the larger gap; lo is the window below or left of the middle
      if {$gx >= $gy} {
        if {$jx0 - $ix1 >= $ix0 - $jx1} { set lo $i; set hi $j; set middle [expr {($ix1 + $jx0) / 2}] } \
        else { set lo $j; set hi $i; set middle [expr {($jx1 + $ix0) / 2}] }
        set lo_edge 2; set hi_edge 0
      } else {
        if {$jy0 - $iy1 >= $iy0 - $jy1} { set lo $i; set hi $j; set middle [expr {($iy1 + $jy0) / 2}] } \
        else { set lo $j; set hi $i; set middle [expr {($jy1 + $iy0) / 2}] }
        set lo_edge 3; set hi_edge 1
      }
      set lo_box [lindex $windows $lo]
      lset lo_box $lo_edge [expr {min([lindex $lo_box $lo_edge], $middle - $separation / 2)}]
      lset windows $lo $lo_box
      set hi_box [lindex $windows $hi]
      lset hi_box $hi_edge [expr {max([lindex $hi_box $hi_edge], $middle + $separation - $separation / 2)}]
      lset windows $hi $hi_box
      incr cuts
    }
  }
  puts "windows cut apart: $cuts pairs, separation $::env(SEPARATION) um"
}

# Block the lower layers inside the trunk guides' area and outside the windows, band by band;
# with GUIDE_AREA=0 the whole core is blocked outside the windows
set core [$block getCoreArea]
set areas {}
if {[info exists ::env(GUIDE_AREA)] && !$::env(GUIDE_AREA)} {
  lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
} else {
  foreach net $trunk_nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set areas [lsort -unique $areas]
}
set edges {}
foreach box [concat $areas $windows] { lappend edges [lindex $box 1] [lindex $box 3] }
set edges [lsort -integer -unique $edges]
proc covering {boxes y0 y1} {
  set spans {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 <= $y0 && $by1 >= $y1} { lappend spans [list $bx0 $bx1] }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}
set blocks {}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set y0 [lindex $edges $i]
  set y1 [lindex $edges [expr {$i + 1}]]
  set open [covering $windows $y0 $y1]
  foreach area [covering $areas $y0 $y1] {
    lassign $area ax0 ax1
    set x $ax0
    foreach interval $open {
      lassign $interval x0 x1
      if {$x1 <= $x || $x0 >= $ax1} continue
      if {$x0 > $x} { lappend blocks [list $x $y0 $x0 $y1] }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $ax1} { lappend blocks [list $x $y0 $ax1 $y1] }
  }
}
set low [[$tech findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] < $low} {
    lappend layers $layer
  }
}
set created {}
foreach layer $layers {
  foreach b $blocks { lappend created [odb::dbObstruction_create $block $layer {*}$b] }
}
puts "obstructions: [llength $blocks] on each of [lmap layer $layers {$layer getName}]"

# Route the trunk alone
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set start [clock seconds]
# END_ITER stops the router early: violations against the blockages go with them, and the
# route of the other nets (trunk_kept.tcl) clears what is left
set end_iter [expr {[info exists ::env(END_ITER)] ? [list -droute_end_iter $::env(END_ITER)] : {}}]
detailed_route -verbose 1 -output_drc $out/reports/trunk_blocked_drc.rpt {*}$end_iter
puts "trunk pass: [drt::detailed_route_num_drvs] violations in [expr {[clock seconds] - $start}] s"

# Drop the blockages, give the other nets their guides back
foreach obstruction $created { odb::dbObstruction_destroy $obstruction }
foreach guide $kept_guides { odb::dbGuide_create {*}$guide }

# With HOLD=0 the trunk keeps its regular wiring alone, for trunk_kept.tcl
if {[info exists ::env(HOLD)] && !$::env(HOLD)} {
  write_db $out/7_trunk.odb
  exit
}

source flow/experiments/trunk_hold.tcl
