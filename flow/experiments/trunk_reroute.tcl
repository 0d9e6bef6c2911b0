# Experiment, outside the flow: after a level's ECO route, destroy the wires of every trunk net
# that runs more than 1 um off the trunk layers, so that eco_route.tcl routes those nets again in
# a session of its own, from the trunk guides (run top-trunk-3). Run it on a copy of the level's
# build folder holding 7_eco.odb, then eco_route.tcl and the layout rule check on that copy:
#   DESIGN=lir_top OUT=<copy> openroad -no_init -exit -threads 8 flow/experiments/trunk_reroute.tcl
source flow/scripts/load.tcl
source scripts/checks/layout_rules_common.tcl
open_checkpoint $out/7_eco.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find the trunk nets off their layers
lassign [clock_tree $block [clock_ports $block constraints/$design.sdc]] trunk_nets leaf_nets seen
lassign [off_layer_pieces $tech $trunk_nets $clock_trunk_layers] routed found
set limit [expr {int(1.0 * [$block getDbUnitsPerMicron])}]
set damaged {}
foreach piece $found {
  lassign $piece length name
  if {$length > $limit && $name ni $damaged} { lappend damaged $name }
}
puts "trunk nets with a piece over 1 um off $clock_trunk_layers: [llength $damaged] of [llength $trunk_nets]"

# Destroy their wires and leave the database for eco_route.tcl
foreach name $damaged {
  set net [$block findNet $name]
  puts "  $name: [llength [$net getGuides]] guides"
  odb::dbWire_destroy [$net getWire]
}
write_db $out/7_eco_placed.odb
