# Experiment, outside the flow: route the clock trunk nets in detail alone, before any other net,
# from the partition's global route, to see whether competition with signal nets drives them off
# the trunk layers (run pipe-trunk-1). With TRIM set, the trunk nets' M2 to M4 guides are removed
# as well, which the detailed router refuses (DRT-0218). Other nets lose their guides and stay
# unrouted, so the database is for the layout rule check only. ADJUST is described below.
#   DESIGN=lir_pipe OUT=<copy of build/lir_pipe holding 6_groute.odb> \
#     openroad -no_init -exit -threads 6 flow/experiments/trunk_first.tcl
source flow/scripts/load.tcl
source flow/scripts/clock_trunk.tcl
open_checkpoint $out/6_groute.odb
set block [ord::get_db_block]

# With ADJUST set (0 to 1), route the trunk nets globally again with that share of each
# trunk layer's capacity held back, so that gcells whose trunk tracks the supply straps and
# reserved tracks mostly take are avoided (run pipe-trunk-2)
if {[info exists ::env(ADJUST)]} {
  foreach layer [split $clock_trunk_layers -] { set_global_routing_layer_adjustment $layer $::env(ADJUST) }
  route_clock_trunk
}

set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set t 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} { set t 0; break }
  }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { set t 0 } }
  if {$t} { dict set trunk [$net getName] 1 }
}
puts "trunk nets: [dict size $trunk]"
set removed 0; set trimmed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $trunk [$net getName]]} {
    if {[info exists ::env(TRIM)]} { foreach g [$net getGuides] { if {[[$g getLayer] getName] in {M2 M3 M4}} { odb::dbGuide_destroy $g; incr trimmed } } }
  } else {
    foreach g [$net getGuides] { odb::dbGuide_destroy $g; incr removed }
  }
}
puts "guides removed: $removed of other nets, $trimmed M2-M4 guides of trunk nets"
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set t0 [clock seconds]
detailed_route -verbose 1 -output_drc $out/reports/trunk_drc.rpt
puts "trunk pass: [drt::detailed_route_num_drvs] violations in [expr {[clock seconds]-$t0}] s"
write_db $out/7_trunk.odb
