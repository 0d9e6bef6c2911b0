# Global placement

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
open_checkpoint $out/3_pdn.odb
read_constraints flow
set_parasitics
apply_padding

# Buffer the ports, then place for timing
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -timing_driven -density $place_density
global_connect

# Report and write
estimate_parasitics -placement
report_stage_timing 4_1_global_place
write_db $out/4_1_global_place.odb
