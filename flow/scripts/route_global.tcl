# Global route

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
source flow/scripts/reports.tcl
source flow/scripts/clock_trunk.tcl
open_checkpoint $out/5_cts.odb
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set_parasitics
apply_padding
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Report slack at each corner
proc report_corner_slack {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Route and return the total overflow
proc route_overflow {args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "global_route $args printed no congestion total"
  }
  return $overflow
}

# Block the reserved tracks. The floorplan only took them out of the track grid, which
# leaves wrong-way segments and via pads free to land on them.
set die [$block getDieArea]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set pitch [um_to_dbu [dict get $track_pitch $layer_name]]
  set offset [um_to_dbu [dict get $track_offset $layer_name]]
  set half_width [expr {[$layer getWidth] / 2}]
  set clearance [expr {$half_width + [$layer getSpacing]}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  lassign [block_tracks $block $tech $layer_name $pitch $offset] kept reserved
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lappend straps [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
      }
    }
  }
  set blocked 0
  foreach track [dict keys $reserved] {
    set covered 0
    foreach strap $straps {
      lassign $strap low high
      if {$track + $clearance > $low && $track - $clearance < $high} { set covered 1; break }
    }
    if {$covered} continue
    if {$horizontal} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
    }
    incr blocked
  }
  puts "Reserved $layer_name tracks: [dict size $reserved], $blocked blocked, the rest under supply straps"
}

# Set the layers, the trunk layers for clock nets above the leaves
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Route, stopping on overflow with the congestion map written
set overflow [route_overflow -allow_congestion -congestion_report_file $out/reports/6_groute_congestion.rpt]
puts "Global route: overflow $overflow"
if {$overflow > 0} {
  write_db $out/6_groute_congested.odb
  error "global route overflows by $overflow, map in $out/reports/6_groute_congestion.rpt"
}

# Time the routed estimate
estimate_parasitics -global_routing
report_corner_slack 6_groute_before_repair

# Repair and reroute the changed nets
set hold_margin 10
global_route -start_incremental

# Repair. At the top, repair_design can drop a wire buffer over a partition, more than 100
# rows from the nearest free site. Its own legalization searches no wider than that, whatever
# detailed_placement was given last, so it stops with DPL-0036 before it has visited every net
# and leaves slews annotated at the 320 ps limit on pins it did not repair, which the timer then
# reads as met. Remove the annotations, legalize with a wide search and repair again.
#
# Repair to a fifth under each slew limit. Extraction reads long M2 nets slower than the
# global route's estimate: after a complete repair here, 23 pins came out up to 0.455 ns at
# sign-off (run top-final-2).
set slew_margin 20
for {set pass 1} {[catch {repair_design -slew_margin $slew_margin} message]} {incr pass} {
  if {![string match *DPL-0036* $message] || $pass == 3} { error "repair_design: $message" }
  puts "repair_design pass $pass stopped on DPL-0036, legalized and repeated"
  sta::remove_delay_slew_annotations
  detailed_placement -max_displacement {2500 500}
}
puts "repair_design: [sta::max_slew_violation_count] pins left over their slew limit"
repair_timing -setup -setup_margin $setup_margin

# The hold repair legalizes first, with the same narrow search, so a wire buffer left over a
# partition stops it too (run release-10: 23 of the 79 wire buffers); legalize wide and repeat.
# Each pass can also leave one of its own new buffers over a partition at its last
# legalization, after its repair (run top-final-21: hold11351, hold11424 and hold11532 in three
# passes, the third at +3.6 ps of hold before it): after the fifth such pass the wide search
# legalizes it and the stage goes on, and the placement check below judges the result.
for {set pass 1} {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {incr pass} {
  if {![string match *DPL-0036* $message]} { error "repair_timing: $message" }
  detailed_placement -max_displacement {2500 500}
  if {$pass == 5} {
    puts "repair_timing -hold pass $pass stopped on DPL-0036 at its last legalization, legalized wide"
    break
  }
  puts "repair_timing -hold pass $pass stopped on DPL-0036, legalized and repeated"
}
detailed_placement -max_displacement {2500 500}
check_placement -verbose
global_route -end_incremental -allow_congestion
global_connect

# Route again, since only a full route reports the overflow
set overflow [route_overflow -allow_congestion -congestion_report_file $out/reports/6_groute_congestion.rpt]
puts "Global route after repair: overflow $overflow"

# Report
estimate_parasitics -global_routing
report_corner_slack 6_groute

# Repair setup again if the new route misses it. Legalization moves repair buffers that land
# over a partition by up to 67 um, and the route is redone, so paths that met after the first
# repair can miss again (run top-final-5: +5.7 ps before repair, -15.3 ps after, on three scan
# outputs).
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement -max_displacement {2500 500}
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  global_connect
  set overflow [route_overflow -allow_congestion -congestion_report_file $out/reports/6_groute_congestion.rpt]
  puts "Global route after the second repair: overflow $overflow"
  estimate_parasitics -global_routing
  report_corner_slack 6_groute
}
report_stage_timing 6_groute

# Stop unless overflow is zero and setup nearly met
set setup_limit -10.0
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$overflow > 0 || $setup_wns < $setup_limit} {
  write_db $out/6_groute_failed.odb
  error [format "global route: overflow %d, setup WNS %.1f ps (%.1f ps allowed)" $overflow $setup_wns $setup_limit]
}

# Keep the clock trunk on its layers and save
route_clock_trunk
write_db $out/6_groute.odb
