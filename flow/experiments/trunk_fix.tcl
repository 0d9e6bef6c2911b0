# Experiment, outside the flow: on a routed database, route again the trunk nets with a piece over
# 1 um below the trunk layers, with every other net held as special wiring and the lower layers
# blocked outside windows around the rerouted nets' pins. route_clean.tcl then judges the whole
# layout with everything released. WINDOW and SEPARATION are in um.
#   DESIGN=lir_top OUT=<copy> FROM=7_eco TO=7_fix_held WINDOW=0.5 SEPARATION=0.1 \
#     openroad -no_init -exit -threads 4 flow/experiments/trunk_fix.tcl
source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
source flow/scripts/clock_trunk.tcl
open_checkpoint $out/$::env(FROM).odb
set block [ord::get_db_block]
set clock_trunk_window $::env(WINDOW)

set repair [trunk_nets_off_layers]
puts "nets to route again: [llength $repair]"
set names {}
foreach name $repair {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  dict set names $name 1
}

# Hold every other routed net: hold_trunk holds what trunk_nets returns
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
  lappend others $net
}
rename trunk_nets trunk_nets_of_tree
proc trunk_nets {} { return $::others }
set start [clock seconds]
hold_trunk
puts "held in [expr {[clock seconds] - $start}] s"
rename trunk_nets {}
rename trunk_nets_of_tree trunk_nets

# Block below the trunk layers outside the rerouted nets' windows and route them
set kept_guides [set_guides_aside $names]
set core [$block getCoreArea]
set areas [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set obstructions [block_below_trunk [lmap name $repair {$block findNet $name}] $areas $::env(SEPARATION)]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set start [clock seconds]
detailed_route -verbose 1 -output_drc $out/reports/trunk_fix_drc.rpt -drc_report_iter_step 10
puts "fix route: [llength $repair] nets, [drt::detailed_route_num_drvs] violations in [expr {[clock seconds] - $start}] s"
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach guide $kept_guides { odb::dbGuide_create {*}$guide }
release_trunk
set left [trunk_nets_off_layers]
puts "nets with a piece over 1 um after the fix route: [llength $left]"
write_db $out/$::env(TO).odb
