# Deliberately broken lir_top floorplan: the south row sits one M6 track too high, so its
# reserved tracks miss the top's

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lir_pipe" && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu 0.064]}]
    $inst setPlacementStatus FIRM
  }
}
