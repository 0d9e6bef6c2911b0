# Constraints and timing of one sign-off mode on a checkpoint

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
open_checkpoint $::env(CHECKPOINT)
set mode $::env(MODE)
read_constraints $mode

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave
# every register behind it untimed in shift. The flow's shift check holds the gates' SE at 0
# instead, so that those registers keep their checks; sign-off times the gates as they are.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
    puts "Shift: SE of [llength $gates] clock gates held at 0 for OpenSTA"
  }
}
check_constraints $mode
set_parasitics
estimate_parasitics -placement
report_stage_timing [file rootname [file tail $::env(CHECKPOINT)]]_$mode
if {[info exists partition_budget] && $mode eq "func"} { report_partition_budgets $partition_budget }
