# Stage checks against broken inputs

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
open_checkpoint $::env(CHECKPOINT)
set block [ord::get_db_block]
set caught 0
set missed 0

# Run one check on a broken input; it must stop with the expected message
proc expect_failure {name expected script} {
  global caught missed
  if {[catch {uplevel 1 $script} message]} {
    if {[string match *$expected* $message]} {
      puts "pass $name: $message"
      incr caught
      return
    }
    puts "FAIL $name stopped for another reason: $message"
  } else {
    puts "FAIL $name passed a broken input"
  }
  incr missed
}

# The clocks-only SDC goes first, while the session holds no other constraint
expect_failure "unconstrained endpoint" "unconstrained endpoints" {
  set ::constraints_file tests/cases/lir_pipe_unconstrained.sdc
  read_constraints func
  check_constraints func
}
expect_failure "exception without a path" "matches no path" {
  set ::constraints_file tests/cases/lir_pipe_pathless.sdc
  read_constraints func
  check_constraints func
}
expect_failure "unmatched name" "problems" {
  set ::constraints_file tests/cases/lir_pipe_unmatched.sdc
  read_constraints func
}

expect_failure "unconnected supply" "supply pins on no supply net" {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      [$inst findITerm VDD] disconnect
      break
    }
  }
  check_supplies 0
}

expect_failure "illegal macro" "illegal macro placement" {
  set macros [find_macro_roles $macro_roles]
  set inner [dict get $macros hash_inner]
  lassign [macro_box [dict get $macros hash_outer]] x0 y0
  $inner setPlacementStatus PLACED
  $inner setLocation [um_to_dbu [expr {$x0 + 5}]] [um_to_dbu $y0]
  set core [$block getCoreArea]
  check_macros $macros [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {dbu_to_um $value}]
}

puts "$caught passed, $missed failed"
if {$missed} { error "$missed checks let a broken input through" }
