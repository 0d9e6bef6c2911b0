# Experiment, outside the flow: route every other net in detail from the database that
# trunk_blocked.tcl wrote with HOLD=0, in which the clock trunk nets are routed behind the
# blockages and keep that regular wiring. The router takes the kept wiring as its start, as the
# top's routed ECO does, and judges every rule against it; unlike held special wiring it may
# also rip a trunk net up and route it again where that clears a violation.
#   DESIGN=lir_pipe OUT=<the same copy, holding 7_trunk.odb> \
#     openroad -no_init -exit -threads 8 flow/experiments/trunk_kept.tcl
source flow/scripts/load.tcl
set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : "7_trunk"}]
open_checkpoint $out/$from.odb
set block [ord::get_db_block]

# With DROP_NDR=1 the trunk nets lose their non-default rule first, so that the router judges
# them by the default rules, as it judged held special wiring
if {[info exists ::env(DROP_NDR)] && $::env(DROP_NDR)} {
  source scripts/checks/layout_rules_common.tcl
  lassign [clock_tree $block [clock_ports $block constraints/$design.sdc]] trunk_nets leaf_nets seen
  set dropped 0
  foreach net $trunk_nets {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; incr dropped }
  }
  puts "non-default rule dropped on $dropped of [llength $trunk_nets] trunk nets"
}

set routed 0
set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { incr routed } else { incr bare }
}
puts "kept wiring: $routed nets routed, $bare to route"

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set start [clock seconds]
detailed_route -verbose 1 -output_drc $out/reports/trunk_kept_drc.rpt -drc_report_iter_step 10
set violations [drt::detailed_route_num_drvs]
puts "kept route: $violations violations in [expr {[clock seconds] - $start}] s"
write_db $out/[expr {[info exists ::env(TO)] ? $::env(TO) : "7_droute"}].odb
