# Routed ECO at the top: kept wires over their slew limit
#
# The ECO's repair_design estimates each net that it visits from its Steiner tree at the signal
# layers' average resistance. A kept wire that the detailed router ran a long way on M2 reads far
# slower once extracted: scan_out[8] ran 138 um on M2 along the die's north edge from a port
# buffer left near its partition, at 0.421 ns against 0.32 ns, and repair_design left it there
# (run top-final-3). This session reads the extracted parasitics of the kept wires, and gives each
# kept two-pin net whose load is still over its slew limit at any corner a stronger driver and a
# double-width rule, destroys its wires and finishes the global route of the changed nets, for
# the detailed route that follows (eco_route.tcl).

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
source flow/scripts/reports.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_droute"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
if {![file exists $out/${stage}_placed.odb]} {
  puts "ECO wires: no $out/${stage}_placed.odb, nothing to route"
  exit
}
open_checkpoint $out/${stage}_placed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set_parasitics
apply_padding

# Kept wires take their extracted parasitics; the nets that the ECO changed, which have no wires,
# keep their estimates
define_process_corner -ext_model_index 0 X
set spef $out/reports/$from.spef
if {![file exists $spef]} { error "$spef is missing: extract $out/$from.odb first" }
foreach corner $corners { read_spef -corner $corner $spef }

# Loads over their slew limit on kept wires
set repeater_cell BUFx6f_ASAP7_75t_L
sta::with_output_to_variable violators { report_check_types -max_slew -violators }
set over {}
foreach {line pin_name limit slew} [regexp -all -inline -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $violators] {
  if {[dict exists $over $pin_name]} continue
  set port [get_ports -quiet $pin_name]
  set pin [expr {[llength $port] ? $port : [get_pins -quiet $pin_name]}]
  if {![llength $pin]} { error "ECO wires: no pin or port named $pin_name" }
  set term [expr {[llength $port] ? [$block findBTerm $pin_name] : [$block findITerm $pin_name]}]
  if {$term eq "NULL"} { error "ECO wires: $pin_name is not in the database" }
  set db_net [$term getNet]
  if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
    puts "ECO wires: $pin_name at $slew ps (limit $limit ps) is on a net without wires, left to the route"
    continue
  }
  if {[$db_net getITermCount] + [$db_net getBTermCount] != 2} {
    error "ECO wires: $pin_name at $slew ps is on [$db_net getName], which has more than two pins"
  }
  dict set over $pin_name [list $pin $db_net $slew $limit]
}
if {![dict size $over]} {
  puts "ECO wires: no kept wire over its slew limit"
  exit
}

# Hold every placed cell, so that legalization moves only the resized drivers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -start_incremental

# The strip between the north partitions and the die's edge has no rows, so a repeater cannot
# stand halfway. Drive each such net from a BUFx16f, which took scan_out[8] from 420.9 ps to
# 316.5 ps on its old route, and route it at double width and spacing, which halves the wire's
# resistance
set strong_cell BUFx16f_ASAP7_75t_L
create_ndr -name eco_wide -width {M2:2* M3:2* M4:2* M5:2*} -spacing {M2:2* M3:2* M4:2* M5:2*}
set count 0
dict for {pin_name entry} $over {
  lassign $entry pin db_net slew limit
  set driver NULL
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "ECO wires: [$db_net getName] over its slew limit at $pin_name is not driven by a buffer"
  }
  set old_master [[$driver getMaster] getName]
  odb::dbWire_destroy [$db_net getWire]
  replace_cell [$driver getName] $strong_cell
  $driver setPlacementStatus PLACED
  assign_ndr -ndr eco_wide -net [$db_net getName]
  puts [format "ECO wires: %s at %.1f ps (limit %.1f ps) on %s, driver %s from %s to %s at double width" \
    $pin_name $slew $limit [$db_net getName] [$driver getName] $old_master $strong_cell]
  incr count
}

# Legalize the resized drivers, searching wide if a channel is full, free the held cells, and
# finish the global route of the changed nets
if {[catch {detailed_placement} message]} {
  if {![string match *DPL-0036* $message]} { error $message }
  puts "detailed_placement: $message, legalized with a wide search"
  detailed_placement -max_displacement {2500 500}
}
check_placement -verbose
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect
global_route -end_incremental
puts "ECO wires: $count nets given a stronger driver and double width"
write_db $out/${stage}_placed.odb
