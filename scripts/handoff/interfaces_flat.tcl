# Partition interfaces timed flat, through each copy's netlist and SPEF

set check_title "interfaces $::env(CORNER) $::env(MODE)"
source scripts/checks/flat_timing_session.tcl
puts "Flat session: lir_top at $::env(CORNER) in $::env(MODE)"
set inputs_through 1
source scripts/handoff/interfaces.tcl
