# Partition interfaces timed through the partition's timing models

source flow/scripts/load.tcl
open_checkpoint $::env(CHECKPOINT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
puts "Model session: $design at $corners in $::env(MODE)"
set inputs_through 0
source scripts/handoff/interfaces.tcl
