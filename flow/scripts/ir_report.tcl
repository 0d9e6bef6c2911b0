# Static IR drop

source flow/scripts/load.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "$out/4_place.odb"}]
open_checkpoint $checkpoint

# Budgets, macro power and feed points per level
set ir_limit_pct [dict get {lir_pipe 1.0 lir_top 2.0} $design]
set ir_macro_mw {
  fakeram_256x128 2.0 fakeram_256x64 1.2 fakeregfile_128x64 0.9 fakeregfile_64x64 0.6
}
set ir_bump_pitch 50.0
set ir_bump_size 16.0

# Use the typical corner when it is loaded
set ir_corner [lindex $corners 0]
if {"tt" in $corners} { set ir_corner tt }
puts "IR: $checkpoint at corner $ir_corner, budget $ir_limit_pct%"

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero. The
# capacitance plays no part in the drop, so M7's is reused.
set_parasitics
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1.47030e-01
}
read_constraints func
estimate_parasitics -placement

# Apply the activity: a VCD or SAIF of the bench when given, else a toggle rate
if {[info exists ::env(ACTIVITY_FILE)] && $::env(ACTIVITY_FILE) ne ""} {
  set activity_file $::env(ACTIVITY_FILE)
  if {![file exists $activity_file]} { error "activity file $activity_file not found" }
  set scope [expr {[info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : ""}]
  set scope_options [expr {$scope eq "" ? {} : [list -scope $scope]}]
  if {[string match *.saif* $activity_file]} {
    read_saif {*}$scope_options $activity_file
  } else {
    read_vcd {*}$scope_options $activity_file
  }
  report_activity_annotation
  puts "IR: activity from $activity_file"
} else {
  # Default to 0.1, above the 0.058 a net averaged in the partition's workload on its netlist.
  # Set every net, because rates propagated through the hash XOR trees grow far past one a cycle.
  set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.1}]
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
  puts "IR: activity $activity toggles a cycle on every net and input"
}

# Add the budget to each macro's own Liberty power; the solver takes one figure an instance
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $ir_macro_mw $master]} continue
  utl::teeStringBegin
  report_power -instances [get_cells [$inst getName]] -corner $ir_corner
  set listing [utl::teeStringEnd]
  if {![regexp -line {^\s*\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)\s+\S+$} $listing -> liberty_watts]} {
    error "no Liberty power for [$inst getName]"
  }
  set watts [expr {$liberty_watts + [dict get $ir_macro_mw $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner $ir_corner
  set macro_total [expr {$macro_total + $watts}]
}

# Give each hardened partition the power that its own IR stage solved for.
#
# The solver ties a block's current to one node at the middle of each supply pin shape, so a
# partition's whole current entered its M6 pins along one line down its centre, and the top's
# straps there read 2.029% (run top-final-4). Split each pin shape at the partition's M5 strap
# pitch, where its own grid draws from the pin, so that the current enters along the pins.
set pin_segment_um 2.7
set db [ord::get_db]
foreach {partition views} $hard_blocks {
  set master [$db findMaster $partition]
  set step [expr {round($pin_segment_um * [$db getDbuPerMicron])}]
  set segments 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x2 - $x1 >= $y2 - $y1} {
          for {set x $x1} {$x + $step <= $x2} {incr x $step} {
            odb::dbBox_create $mpin $layer $x $y1 [expr {$x + $step}] $y2
            incr segments
          }
        } else {
          for {set y $y1} {$y + $step <= $y2} {incr y $step} {
            odb::dbBox_create $mpin $layer $x1 $y $x2 [expr {$y + $step}]
            incr segments
          }
        }
      }
    }
  }
  if {$segments == 0} { error "no supply pin shape found on $partition" }
  puts "IR: $partition supply pins split into $segments segments of $pin_segment_um um"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "lir_pipe"} continue
  set file $partition_out/reports/ir_power_mw.txt
  if {![file exists $file]} { error "no partition power in $file: run the partition's IR stage first" }
  set stream [open $file]
  set block_mw [string trim [read $stream]]
  close $stream
  if {![string is double -strict $block_mw] || $block_mw <= 0} { error "bad partition power '$block_mw' in $file" }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$block_mw * 1e-3}] -corner $ir_corner
  set macro_total [expr {$macro_total + $block_mw * 1e-3}]
}

report_power -corner $ir_corner
puts [format "IR: macro and partition power %.2f mW" [expr {$macro_total * 1e3}]]

# Feed the top at bumps on M9, each rail on its own 50 um grid offset by half a pitch from
# the other. A partition is fed over its M6 block pins, the solver's default.
set source_options {}
if {$design eq "lir_top"} {
  set die [$block getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set rail_volts {VDD 0.7 VSS 0.0}
  foreach net {VDD VSS} shift {0.0 0.5} {
    set file $out/reports/ir_bumps_$net.vsrc
    set stream [open $file w]
    set count 0
    for {set x [expr {$ir_bump_pitch * (0.5 + $shift)}]} {$x < $die_x} {set x [expr {$x + $ir_bump_pitch}]} {
      for {set y [expr {$ir_bump_pitch * 0.5}]} {$y < $die_y} {set y [expr {$y + $ir_bump_pitch}]} {
        puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $ir_bump_size [dict get $rail_volts $net]]
        incr count
      }
    }
    close $stream
    dict set source_options $net [list -vsrc $file]
    puts "IR: $net fed at $count bumps"
  }
}

# Apply a failing case when given
if {[info exists ::env(IR_CASE)]} {
  puts "IR: case $::env(IR_CASE)"
  source $::env(IR_CASE)
}

# Solve each rail and compare its worst drop with the budget
set failed {}
foreach net {VDD VSS} {
  set options [expr {[dict exists $source_options $net] ? [dict get $source_options $net] : {}}]
  utl::teeStringBegin
  set crashed [catch {
    analyze_power_grid -net $net -corner $ir_corner {*}$options \
      -voltage_file $out/reports/ir_$net.voltage.csv -error_file $out/reports/ir_$net.errors
  } message]
  set log [utl::teeStringEnd]
  if {$crashed} { error "$net: analyze_power_grid failed: $message" }
  if {![regexp {Supply voltage\s*:\s*([0-9.eE+-]+)} $log -> supply] ||
      ![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $log -> worst] ||
      ![regexp {Average IR drop\s*:\s*([0-9.eE+-]+)} $log -> average]} {
    error "$net: no IR report in the analyze_power_grid output"
  }

  # Express the ground bounce as a share of VDD, because the report gives VSS a supply of 0 V
  if {$net eq "VDD"} {
    set vdd_supply $supply
    if {![regexp {Total power\s*:\s*([0-9.eE+-]+)} $log -> total_watts]} { error "$net: no total power in the report" }
  }
  if {$vdd_supply <= 0} { error "$net: supply voltage $vdd_supply V" }
  set worst_pct [expr {100.0 * $worst / $vdd_supply}]
  puts [format "IR: %s worst %.3f%% (%.2f mV), average %.3f%% of %.3f V, budget %.1f%%" \
    $net $worst_pct [expr {$worst * 1e3}] [expr {100.0 * $average / $vdd_supply}] $vdd_supply $ir_limit_pct]
  if {$worst_pct > $ir_limit_pct} { lappend failed $net }
}
if {[llength $failed]} { error "IR drop over the $ir_limit_pct% budget on $failed" }
puts "IR: VDD and VSS within $ir_limit_pct%"

# Record the solved power for the level above, only once the budget is met
set stream [open $out/reports/ir_power_mw.txt w]
puts $stream [format %.3f [expr {$total_watts * 1e3}]]
close $stream
