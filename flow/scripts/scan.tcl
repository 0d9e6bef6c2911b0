# Scan flop swap and chain stitching

source flow/scripts/load.tcl
source flow/scripts/scan_swap.tcl
source flow/scripts/scan_stitch.tcl
open_checkpoint $out/4_1_global_place.odb

# Swap, then make sure no plain flop is left
swap_scan_flops
set plain [count_plain_flops]
if {[llength $plain]} { error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]" }

# Stitch by location, one set of chains a clock
stitch_scan_chains $scan_chains $scan_chain_limit $scan_exempt $out/reports/scan_chains.txt
check_scan_enables
check_supplies 0
write_db $out/4_2_scan.odb
