# Second routed ECO round at the top: hold repair alone (eco.tcl with ECO_ROUND 2)
#
# The round runs in a session of its own. This one then opens the placed database that it
# wrote and takes the first round's double-width rule (eco_wide) off every net, keeping the
# wires: the round's nets, and any wide net that the router tears up around them, are then
# routed at the default width. With the rule kept, the route of run top-final-21's round (20
# changed nets) read 107 violations after its first pass, 14 after the 10th, 36 after the 20th
# and 21 after the 24th, about 80 minutes, every one on an eco_wide net: Rect Only on M2 and M3
# where a wide wire meets its via, and Metal Spacing from a wide wire to a supply rail on M2.
# Dropping the rule from the changed nets alone gave the same 107 after the first pass (run
# top-eco2-1, stopped there). The
# first round had widened 32 long nets on paths within its window of a setup miss (none for
# slew); a piece routed again at the default width costs those paths setup, and the final
# timing reads it.
if {![info exists ::env(ECO_HOLD_SESSION)]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  exec env ECO_HOLD_SESSION=1 openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
  set out $::env(OUT)
  set stage $::env(ECO_STAGE)
  if {![file exists $out/${stage}_placed.odb]} {
    puts "ECO hold: no placed database, nothing to route"
    exit
  }
  read_db $out/${stage}_placed.odb
  set dropped 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "eco_wide"} continue
    $net setNonDefaultRule NULL
    incr dropped
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {$dropped} { write_db $out/${stage}_placed.odb }
  puts "ECO hold: double-width rule dropped from $dropped nets, wires kept; [llength $unrouted] of them to be\
    routed ([lrange $unrouted 0 9])"
  exit
}
#
# The first round gives long data nets a double-width rule, and repair_timing then stops on
# the first hold buffer that it puts on such a net (ODB-0445, no undo of a dbTechNonDefaultRule
# field, run top-final-21). This session takes the rule off every net for each repair_timing
# call and gives it back after, then runs the round; the session above then drops it for
# the route.

if {[info commands ::eco_repair_timing_base] eq ""} {
  rename ::repair_timing ::eco_repair_timing_base
}
proc ::repair_timing {args} {
  set block [ord::get_db_block]
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ruled [list [$net getName] $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "ECO hold: rule taken off [llength $ruled] nets for repair_timing"
  set code [catch {uplevel 1 [list ::eco_repair_timing_base {*}$args]} result options]
  set restored 0
  foreach item $ruled {
    lassign $item name rule
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setNonDefaultRule $rule
      incr restored
    }
  }
  puts "ECO hold: rule given back to $restored of [llength $ruled] nets"
  return -options $options $result
}

if {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) < 2} { error "eco_hold.tcl runs a second ECO round: set ECO_ROUND" }
source flow/scripts/eco.tcl
