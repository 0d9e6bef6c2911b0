# Detailed route

source flow/scripts/load.tcl
open_checkpoint $out/6_groute.odb
if {![grt::have_routes]} { error "$out/6_groute.odb holds no global route" }

# Route on the global route's layers
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_route -verbose 1 \
  -output_drc $out/reports/7_droute_drc.rpt -drc_report_iter_step 10

# Stop on any violation
set violations [drt::detailed_route_num_drvs]
puts "Detailed route: $violations violations"
if {$violations > 0} {
  write_db $out/7_droute_failed.odb
  error "detailed route leaves $violations violations, listed in $out/reports/7_droute_drc.rpt"
}

# Check antennas and save
check_antennas -report_file $out/reports/7_droute_antennas.rpt
write_db $out/7_droute.odb
