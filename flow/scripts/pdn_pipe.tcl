# Partition power grid

source flow/scripts/load.tcl
open_checkpoint $out/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1/M2 rails, M5/M6 straps, block pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grids: the core's M5 straps cross the RAMs' M4 supply bars
set register_files [lsearch -all -inline -glob $kit_macros fakeregfile_*]
set rams [lsearch -all -inline -not -glob $kit_macros fakeregfile_*]
define_pdn_grid -name sram -macro -cells $rams -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Register files are narrow, so the core pitch gives them only three straps a rail. Give
# them straps of their own at half that pitch to spread their current over more M4 vias.
define_pdn_grid -name register_files -macro -cells $register_files -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 \
  -pitch [expr {$m5_strap_pitch / 2}] -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# Every supply pin must be on its net and every net must reach its block pins
check_supplies
write_db $out/3_pdn.odb
