# Second routed ECO round at the top: hold repair alone (eco.tcl with ECO_ROUND 2)
#
# The round runs in a session of its own. This one then opens the placed database that it
# wrote and routes the round's nets at the default width: every net that still has the
# double-width rule but no wire, since the round destroyed its wires, loses the rule. In run
# top-final-21 the route of the round's 20 changed nets with their rules kept still had 21
# violations after 24 passes (about 80 minutes), every one on a double-width net: Rect Only
# on M2 and M3 where a wide wire meets its via, and Metal Spacing to the supply rails on M2.
# Those nets were widened for slew and setup in the first round; they stay at the default
# width from here, and the final timing reads them so.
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
  set dropped {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] ne "NULL"} continue
    $net setNonDefaultRule NULL
    lappend dropped [$net getName]
  }
  if {[llength $dropped]} { write_db $out/${stage}_placed.odb }
  puts "ECO hold: double-width rule dropped from [llength $dropped] nets to be routed ([lrange $dropped 0 9])"
  exit
}
#
# The first round gives long data nets a double-width rule, and repair_timing then stops on
# the first hold buffer that it puts on such a net (ODB-0445, no undo of a dbTechNonDefaultRule
# field, run top-final-21). This session takes the rule off every net for each repair_timing
# call and gives it back after, then runs the round. A net that a repair splits keeps the rule
# on its original part, and the route that follows (eco_route.tcl) sees it.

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
