# Experiment, outside the flow: route every other net in detail around the trunk that
# trunk_blocked.tcl routed and held, then give the trunk nets back their regular wiring alone
# and time the result.
#   DESIGN=lir_pipe OUT=<the same copy, holding 7_trunk.odb> CORNERS="ss ff" \
#     openroad -no_init -exit -threads 8 flow/experiments/trunk_held.tcl
source flow/scripts/load.tcl
source flow/scripts/reports.tcl
open_checkpoint $out/7_trunk.odb
set block [ord::get_db_block]

# Drop the held nets' guides, which the router would try to connect
set handle [open $out/held_nets.txt]
set held_names [split [string trim [read $handle]] \n]
close $handle
foreach name $held_names { [$block findNet $name] clearGuides }

# Disconnect the held nets' pins: the router stops on a pin of a special net without a
# preferred access point (DRT-0300)
set pins {}
foreach name $held_names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    lappend pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "pins disconnected: [llength $pins]"

# Detach the held nets' regular wiring, which the router would otherwise clear
set wires {}
foreach name $held_names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire detach
  lappend wires [list $wire $net]
}
puts "wires detached: [llength $wires]"

# Route the other nets
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set start [clock seconds]
detailed_route -verbose 1 -output_drc $out/reports/trunk_held_drc.rpt -drc_report_iter_step 10
puts "held route: [drt::detailed_route_num_drvs] violations in [expr {[clock seconds] - $start}] s"

# Release the trunk: connect its pins again, drop its special wiring, keep the regular wiring
foreach pin $pins { [lindex $pin 0] connect [lindex $pin 1] }
foreach item $wires { [lindex $item 0] attach [lindex $item 1] }
set released 0
set bare 0
set handle [open $out/held_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
  set net [$block findNet $name]
  if {![$net isSpecial]} { error "$name is not held" }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] eq "NULL"} { incr bare }
  incr released
}
puts "trunk nets released: $released, $bare without regular wiring"
write_db $out/7_droute.odb

# Time it
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/reports/7_droute.spef
foreach corner $corners { read_spef -corner $corner $out/reports/7_droute.spef }
report_eco_timing 7_droute_held
