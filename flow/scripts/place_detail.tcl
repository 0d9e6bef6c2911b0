# Repair and detailed placement

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
open_checkpoint $out/4_2_scan.odb
read_constraints flow
set_parasitics
apply_padding
set block [ord::get_db_block]

# Buffer the test controls, which buffer_ports leaves out under case analysis
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${port}_port_buffer
}

# Give each tied pin a tie cell of its own beside it. Synthesis maps every constant to one
# tie cell, and repair_design leaves tie nets alone: at the top one TIELOx1 drove 233 partition
# inputs at up to 1.46 ns (run top-final-2).
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Repair, legalize, then recover setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks the flow stops on
check_supplies
check_constraints flow

# Reports
estimate_parasitics -placement
report_stage_timing 4_place
report_placed_design
write_db $out/4_place.odb
write_verilog $out/4_place.v
