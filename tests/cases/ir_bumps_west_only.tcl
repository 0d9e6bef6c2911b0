# Top IR case: bumps west of 100 um only

foreach net {VDD VSS} {
  set file $out/reports/ir_bumps_$net.vsrc
  set stream [open $file]
  set kept {}
  foreach line [split [string trim [read $stream]] \n] {
    if {[lindex [split $line ,] 0] < 100.0} { lappend kept $line }
  }
  close $stream
  set stream [open $file w]
  puts $stream [join $kept \n]
  close $stream
  puts "IR case: $net fed at [llength $kept] bumps"
}
