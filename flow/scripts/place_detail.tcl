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
