# Broken merged layout for the layout rules

set die [$block getDieArea]

# Move u_pipe5 up by one M6 track pitch, off the top's track phase
set shifted [$block findInst u_pipe5]
set box [$shifted getBBox]
$shifted setPlacementStatus PLACED
$shifted setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu [dict get $track_pitch M6]]}]
$shifted setPlacementStatus FIRM
puts "Case: u_pipe5 moved up by [dict get $track_pitch M6] um"

# Run 30 um of M3 in the spine on the top net into u_pipe5's clock pin
set clock_net [[$shifted findITerm clk] getNet]
set x [expr {[$box xMin] + [ord::microns_to_dbu 3.0]}]
set y [expr {[$box yMax] + [ord::microns_to_dbu 5.0]}]
set encoder [odb::dbWireEncoder]
$encoder append [$clock_net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + [ord::microns_to_dbu 30.0]}]
$encoder end
puts "Case: 30 um of M3 on [$clock_net getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"

# Find the clock gate of the partition nearest its west edge
set gate ""
foreach inst [$partition getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {$gate eq "" || [[$inst getBBox] xMin] < [[$gate getBBox] xMin]} { set gate $inst }
}

# Slide a top buffer against that gate's west side in u_pipe2
set transform [[$block findInst u_pipe2] getTransform]
set corners {}
foreach corner [list [odb::new_Point [[$gate getBBox] xMin] [[$gate getBBox] yMin]] \
                     [odb::new_Point [[$gate getBBox] xMax] [[$gate getBBox] yMax]]] {
  $transform apply $corner
  lappend corners [$corner getX] [$corner getY]
}
lassign $corners ax ay bx by
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]]} break
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {min($ax, $bx) - [[$inst getMaster] getWidth]}] [expr {min($ay, $by)}]
puts "Case: [$inst getName] moved against the west side of u_pipe2/[$gate getName]"
