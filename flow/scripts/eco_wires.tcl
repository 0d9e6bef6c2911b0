# Routed ECO at the top: kept wires over their slew limit, and long wires near a setup miss
#
# The ECO's repair_design estimates each net that it visits from its Steiner tree at the signal
# layers' average resistance. A kept wire that the detailed router ran a long way on M2 reads far
# slower once extracted: scan_out[8] ran 138 um on M2 along the die's north edge from a port
# buffer left near its partition, at 0.421 ns against 0.32 ns, and repair_design left it there
# (run top-final-3). This session reads the extracted parasitics of the kept wires, and gives each
# kept two-pin net whose load is still over its slew limit at any corner a stronger driver and a
# double-width rule, destroys its wires and finishes the global route of the changed nets, for
# the detailed route that follows (eco_route.tcl).
#
# The scan outputs run from the partitions' scan pins in the spine up the middle channel to
# the ports on the die's north edge, each through one wire of 157 to 201 um that the detailed
# router laid on M2 and M3. Those wires alone took 100 ps or more at SS, and repair with
# estimated parasitics cannot see it: the ECO gave the load of one a larger input and lost
# 13 ps (run top-final-9). Each data net on a path within wide_window of a setup miss whose
# wire, or the half perimeter of its pins where the ECO removed it, is longer than
# wide_length gets the same double-width rule, which halves its resistance.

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
# have none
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
  # The timer's names leave the brackets of hierarchical instance names unescaped, as the
  # database does not, so an instance pin is found through the timer's own pin
  set term [expr {[llength $port] ? [$block findBTerm $pin_name] : [sta::sta_to_db_pin $pin]}]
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

# Long data nets on paths near a setup miss, from each path's startpoint to its endpoint. Paths
# through the nets that the ECO changed read fast on the extraction, where those nets have no
# parasitics, so the paths are found twice: on the extraction, and with every net estimated
# from its placement.
set wide_window 60.0
set wide_length 100.0
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    return [dbu_to_um [expr {[$box dx] + [$box dy]}]]
  }
  set total 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      incr total [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    }
  }
  return [dbu_to_um $total]
}
proc near_long_nets {parasitics} {
  global wide_window wide_length long
  set near 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $wide_window -group_path_count 100000 \
      -endpoint_path_count 1] {
    incr near
    near_long_path $path_end $parasitics
  }
  puts "ECO wires: $near endpoints within $wide_window ps of a setup miss on the $parasitics"
}
proc near_long_path {path_end parasitics} {
  global wide_length long
  set path [$path_end path]
  set start [[$path start_path] pin]
  set data 0
  # The path lists its pins from the endpoint back to the clock's source
  foreach pin [lreverse [$path pins]] {
    if {$pin eq $start} { set data 1 }
    if {!$data || [sta::Pin_is_top_level_port $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set db_net [$iterm getNet]
    if {$db_net eq "NULL" || [dict exists $long [$db_net getName]] || [$db_net getSigType] ne "SIGNAL"} continue
    set length [net_length $db_net]
    if {$length <= $wide_length} continue
    dict set long [$db_net getName] [list $db_net $length [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [$path_end pin]] $parasitics]
  }
}
set long {}
near_long_nets extraction
estimate_parasitics -placement
near_long_nets estimates

# The nets that the ECO made or changed have no wires, so their slew is read on placement
# estimates only, which put M2 and M3 low: net11620, a new repeater's 183 um net driven by a
# BUFx16f, was routed single width on 137 um of M2 and 65 um of M3 and reached its load at
# 0.385 ns against 0.32 ns (run release-4). Each such signal net longer than wide_length gets
# the double-width rule too.
set new_long 0
foreach db_net [$block getNets] {
  if {[$db_net getWire] ne "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
  if {[dict exists $long [$db_net getName]] || [$db_net getITermCount] + [$db_net getBTermCount] < 2} continue
  set length [net_length $db_net]
  if {$length <= $wide_length} continue
  dict set long [$db_net getName] [list $db_net $length {} {} {}]
  incr new_long
}
puts "ECO wires: $new_long nets without wires over $wide_length um"
puts "ECO wires: [dict size $long] data nets over $wide_length um on those paths"
if {![dict size $over] && ![dict size $long]} {
  puts "ECO wires: no kept wire over its slew limit and no long wire near a setup miss"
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
#
# create_ndr takes pairs of a layer range and a value, "*2" being twice the layer's own figure.
# Written as {M2:2* M3:2* ...} until run top-final-10 it gave the rule the default width and no
# spacing, with only a warning (ODB-1009), so the rule is checked once it is made. M2 and M3
# only: on M4 and M5 the double width broke the rectangle-only rule at the vias, and the ECO
# route still had 158 violations after 16 passes (run top-final-10); the long wires lie on M2
# and M3.
create_ndr -name eco_wide -width {M2:M3 *2} -spacing {M2:M3 *2}
set tech [[ord::get_db] getTech]
set wide_rule [$block findNonDefaultRule eco_wide]
foreach layer_name {M2 M3} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$wide_rule getLayerRule $layer]
  if {$layer_rule eq "NULL" || [$layer_rule getWidth] != 2 * [$layer getWidth] ||
      [$layer_rule getSpacing] != 2 * [$layer getSpacing]} {
    error "ECO wires: the rule eco_wide does not double the width and spacing of $layer_name"
  }
}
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
set widened 0
dict for {name entry} $long {
  lassign $entry db_net length slack endpoint parasitics
  if {[$db_net getNonDefaultRule] ne "NULL"} continue
  if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
  assign_ndr -ndr eco_wide -net $name
  if {$endpoint eq {}} {
    puts [format "ECO wires: %s, %.1f um without wires, at double width" $name $length]
  } else {
    puts [format "ECO wires: %s, %.1f um, on a path to %s at %.1f ps on the %s, at double width" \
      $name $length $endpoint $slack $parasitics]
  }
  incr widened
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
puts "ECO wires: $count nets given a stronger driver and double width, $widened long nets double width"
write_db $out/${stage}_placed.odb
