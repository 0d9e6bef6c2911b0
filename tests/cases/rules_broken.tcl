# Broken routed database for the layout rules

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set x [expr {[$die xMin] + [ord::microns_to_dbu 3.0]}]
set y [expr {[$die yMin] + [ord::microns_to_dbu 5.0]}]

# Run 30 um of the root clock net on M3
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} break
}
foreach output [[$iterm getInst] getITerms] {
  if {[$output isOutputSignal]} { set root_net [$output getNet] }
}
puts "Case: 30 um of M3 on [$root_net getName]"
set encoder [odb::dbWireEncoder]
if {[$root_net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $root_net]
} else {
  $encoder append [$root_net getWire]
}
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + [ord::microns_to_dbu 30.0]}]
$encoder end

# Route a new net along a reserved M6 track
set track [ord::microns_to_dbu [expr {[dict get $track_offset M6] + 40 * $reserved_every * [dict get $track_pitch M6]}]]
set net [odb::dbNet_create $block rules_case_track]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint $x $track
$encoder addPoint [expr {$x + [ord::microns_to_dbu 2.0]}] $track
$encoder end
puts "Case: rules_case_track on M6 at [ord::dbu_to_microns $track] um"

# Slide a clock gate, or at the top a cell with six or more signal pins, against its east
# neighbour
set cells {}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  dict lappend cells [[$inst getBBox] yMin] $inst
  set signals [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getSigType}] SIGNAL]]
  if {[string match ICG* [$master getName]]} {
    set candidates [linsert $candidates 0 $inst]
  } elseif {$signals >= 6} {
    lappend candidates $inst
  }
}
set nearest ""
foreach padded $candidates {
  set box [$padded getBBox]
  foreach inst [dict get $cells [$box yMin]] {
    set x_min [[$inst getBBox] xMin]
    if {$x_min >= [$box xMax] && ($nearest eq "" || $x_min < $nearest)} { set nearest $x_min }
  }
  if {$nearest ne ""} break
}
$padded setLocation [expr {$nearest - [$box getDX]}] [$box yMin]
puts "Case: [$padded getName] moved against its east neighbour"
