# Views of the partition for the top

source flow/scripts/load.tcl
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set routed [expr {$stage eq "final"}]
open_checkpoint [expr {$routed ? "$out/final/$design.odb" : "$out/$stage.odb"}]
file mkdir $out/views
set view $::env(VIEW)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  puts "Abstract written: $out/views/$design.lef ($stage)"
  exit
}

# Time the model's ports from ideal drivers, so that the top's own drivers are not counted
# twice; a routed partition is timed through its tree and extracted wires
set ::ideal_drivers 1
if {$routed} {
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  read_spef $out/final/$design.spef
} else {
  read_constraints func
  set_parasitics
  estimate_parasitics -placement
}
set file $out/views/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $file
set handle [open $file]
set text [read $handle]
close $handle

# Zero the clock tree paths of a placed partition: it has no tree yet, so the model's figure
# is the delay of the unbuffered clock net, and a top with ideal clocks takes it off every
# output arc
if {!$routed} {
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+(")} \
    $text {\10.00000\2} text]
  set count [expr {$count + [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+(")} \
    $text {\10.00000\2} text]}]
  if {$count == 0} { error "no clock tree path found in $file" }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts "Timing model written: $file ($::env(CORNERS) corner alone, placed, $count clock tree figures zeroed)"
  exit
}

# Report the clock insertion that the top balances against
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { error "no time unit in $file" }
set found 0
foreach chunk [lrange [split [string map {"pin(\"" \x01} $text] \x01] 1 end] {
  foreach {match kind value} [regexp -all -inline \
      {timing_type : (max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $chunk] {
    puts "Clock tree path [lindex [split $chunk \"] 0] $kind: $value $unit"
    incr found
  }
}
if {!$found} { error "no clock tree path found in $file" }
puts "Timing model written: $file ($::env(CORNERS) corner alone, routed)"
