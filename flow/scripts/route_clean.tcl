# Detailed route of the layout that a route with the clock trunk held left, in a session of its
# own, with the trunk released to regular wiring. The router does not judge every rule against
# held special wiring (run pipe-final-5: 18 corner-spacing misses between the trunk and other
# nets, which its own check did not report), so it judges the whole layout again here and
# repairs what it finds; it keeps the wires it finds clean. The trunk nets lose their
# non-default rule first: while held they showed the other nets default spacing only, and with
# the rule the router found 608 spacing violations against it that it did not clear.
#   CLEAN_FROM, CLEAN_TO: databases in $out without .odb; CLEAN_TIME=1 times the result
source flow/scripts/load.tcl
source flow/scripts/reports.tcl
source flow/scripts/geometry.tcl
source flow/scripts/clock_trunk.tcl
open_checkpoint $out/$::env(CLEAN_FROM).odb
set block [ord::get_db_block]

set dropped 0
set trunk [trunk_nets]
foreach net $trunk {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; incr dropped }
}
puts "Clock trunk: non-default rule dropped on $dropped of [llength $trunk] nets for the clean-up route"

set start [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_route -verbose 1 -output_drc $out/reports/$::env(CLEAN_TO)_clean_drc.rpt -drc_report_iter_step 10
set violations [drt::detailed_route_num_drvs]
puts "Clean-up route: $violations violations in [expr {[clock seconds] - $start}] s"
if {$violations > 0} {
  write_db $out/$::env(CLEAN_TO)_failed.odb
  error "the clean-up route leaves $violations violations, listed in $out/reports/$::env(CLEAN_TO)_clean_drc.rpt"
}

# Save before extraction, which drops the router's patches, then time the patched layout
check_antennas -report_file $out/reports/$::env(CLEAN_TO)_antennas.rpt
write_db $out/$::env(CLEAN_TO).odb
if {[info exists ::env(CLEAN_TIME)] && $::env(CLEAN_TIME)} {
  set ::clock_tree_built 1
  read_constraints flow
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/reports/$::env(CLEAN_TO).spef
  foreach corner $corners { read_spef -corner $corner $out/reports/$::env(CLEAN_TO).spef }
  report_eco_timing $::env(CLEAN_TO)
}
