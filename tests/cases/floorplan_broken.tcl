# Deliberately broken lir_pipe floorplan: check_floorplan must reject it

set block [ord::get_db_block]

# Turn the outer hash table so that its pins face the west edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    break
  }
}

# Move a descriptor pin into the result band
set die [$block getDieArea]
place_pin -pin_name {desc_data[0]} -layer M5 -pin_size {0.024 0.096} -placed_status \
  -location [list [expr {[ord::dbu_to_microns [$die xMax]] - 3.012}] 0.048]

# Tie one scan flop's SE to a net of its own
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [odb::dbNet_create $block broken_scan_enable]
    break
  }
}

# Add a flop with no scan twin
odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] broken_plain_flop
