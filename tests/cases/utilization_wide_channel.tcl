# Top with a wide channel

# Move the east partition of the north row 3 um further east
set east ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lir_pipe" || [$inst getOrient] ne "R0"} continue
  if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} { set east $inst }
}
set box [$east getBBox]
$east setPlacementStatus PLACED
$east setLocation [expr {[$box xMin] + [ord::microns_to_dbu 3.0]}] [$box yMin]
$east setPlacementStatus FIRM
puts "Case: [$east getName] moved 3 um east"
