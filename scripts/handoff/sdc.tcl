# Constraints of the partition as its views session read them

source flow/scripts/load.tcl
open_checkpoint $::env(CHECKPOINT)

# Read them as flow/scripts/views.tcl does: no port drivers, constraints ahead of the SPEF
set ::ideal_drivers 1
set ::clock_tree_built 1
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write them in sign-off's units, with every reference pin resolved
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp $::env(SDC)
puts "SDC written: $::env(SDC) ($::env(MODE), $corners, as for the views)"
