# Experiment, outside the flow: route the top's clock trunk globally again on its own layers
# before the ECO's detailed route, so that trunk nets that the router rips up follow trunk
# guides (run top-trunk-2). Run it on a copy of the top's build folder, then the ECO route and
# the layout rule check on that copy:
#   DESIGN=lir_top OUT=<copy holding 7_eco_placed.odb and 7_droute.odb> \
#     openroad -no_init -exit -threads 14 flow/experiments/trunk_eco.tcl
source flow/scripts/load.tcl
source flow/scripts/clock_trunk.tcl
open_checkpoint $out/7_eco_placed.odb
set block [ord::get_db_block]

# Count the clock nets that the ECO left without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "clock nets without wires: [llength $unrouted]"

# Route the trunk again and save over the copy
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
route_clock_trunk
write_db $out/7_eco_placed.odb
