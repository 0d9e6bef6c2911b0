# Views of the placed partition for the top

source flow/scripts/load.tcl
open_checkpoint $out/4_place.odb
file mkdir $out/views
set view $::env(VIEW)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  puts "Abstract written: $out/views/$design.lef"
} else {
  # Time the model's ports from ideal drivers, so that the top's own drivers are not counted twice
  set ::ideal_drivers 1
  read_constraints func
  set_parasitics
  estimate_parasitics -placement
  set file $out/views/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $file

  # Zero the clock tree paths: the placed partition has no tree yet, so the model's figure is
  # the delay of the unbuffered clock net, and a top with ideal clocks takes it off every
  # output arc
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+(")} \
    $text {\10.00000\2} text]
  set count [expr {$count + [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+(")} \
    $text {\10.00000\2} text]}]
  if {$count == 0} { error "no clock tree path found in $file" }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts "Timing model written: $file ($::env(CORNERS) corner alone, $count clock tree figures zeroed)"
}
