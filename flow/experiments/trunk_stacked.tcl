# Experiment, outside the flow: route the clock trunk nets in detail alone with the router's
# routing range set to the trunk layers, so that it reaches each pin below them by a via stack
# (-via_access_layer) instead of wiring. Other nets lose their guides and stay unrouted, and
# the trunk's guides below the trunk layers are left as the global route wrote them.
# HOLD=0 writes 7_stacked.odb with the trunk's regular wiring for trunk_kept.tcl (FROM=7_stacked).
#   DESIGN=lir_pipe OUT=<copy of a build folder holding 6_groute.odb> ACCESS=M1 \
#     openroad -no_init -exit -threads 4 flow/experiments/trunk_stacked.tcl
source flow/scripts/load.tcl
source scripts/checks/layout_rules_common.tcl
open_checkpoint $out/6_groute.odb
set block [ord::get_db_block]

lassign [clock_tree $block [clock_ports $block constraints/$design.sdc]] trunk_nets leaf_nets seen
set trunk {}
foreach net $trunk_nets { dict set trunk [$net getName] 1 }
set kept_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk [$net getName]]} continue
  foreach guide [$net getGuides] {
    lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    odb::dbGuide_destroy $guide
  }
}
puts "trunk nets: [dict size $trunk]; guides set aside: [llength $kept_guides]"

set_routing_layers -signal $clock_trunk_layers -clock $clock_trunk_layers
set start [clock seconds]
set args [list -via_access_layer $::env(ACCESS)]
if {[info exists ::env(END_ITER)]} { lappend args -droute_end_iter $::env(END_ITER) }
detailed_route -verbose 1 -output_drc $out/reports/trunk_stacked_drc.rpt {*}$args
puts "stacked trunk pass ($args): [drt::detailed_route_num_drvs] violations in [expr {[clock seconds] - $start}] s"

foreach guide $kept_guides { odb::dbGuide_create {*}$guide }
write_db $out/7_stacked.odb
