# Second routed ECO round at the top: hold repair alone (eco.tcl with ECO_ROUND 2)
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
