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
detailed_route -verbose 1 -output_drc $out/reports/trunk_blocked_drc.rpt
puts "trunk pass: [drt::detailed_route_num_drvs] violations in [expr {[clock seconds] - $start}] s"

# Drop the blockages, give the other nets their guides back
foreach obstruction $created { odb::dbObstruction_destroy $obstruction }
foreach guide $kept_guides { odb::dbGuide_create {*}$guide }

# Hold the trunk for the route of the other nets: mark each trunk net special and copy its
# wiring into special wiring, which the router takes as fixed. The regular wiring stays.
set held 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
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
        set x [$point getX]
        set y [$point getY]
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net setSpecial
  incr held
}
puts "trunk nets held: $held"
set handle [open $out/held_nets.txt w]
foreach net $trunk_nets { puts $handle [$net getName] }
close $handle
write_db $out/7_trunk.odb
