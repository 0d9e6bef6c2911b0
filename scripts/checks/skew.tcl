# Clock skew of lir_top through the partitions

set check_title "skew $::env(CORNER)"
source scripts/checks/flat_timing_session.tcl
set skew_limit 100.0

# Skew is taken on the late rising arrival at each register and SRAM clock pin, so the 5% late
# derate of the constraints is in every arrival alike.
set clock_pins [register_clock_pins]
foreach clock [all_clocks] {
  if {![dict exists $clock_pins [get_name $clock]]} { stop "[get_name $clock] reaches no register" }
}
set failed 0
foreach {clock pins} $clock_pins {
  set scopes {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      stop "$name has no rising arrival of $clock ($arrival)"
    }
    foreach scope [list all [pin_scope $name]] {
      if {![dict exists $scopes $scope]} {
        dict set scopes $scope [list 0 $arrival $name $arrival $name]
      }
      lassign [dict get $scopes $scope] count earliest first latest last
      if {$arrival < $earliest} { set earliest $arrival; set first $name }
      if {$arrival > $latest} { set latest $arrival; set last $name }
      dict set scopes $scope [list [incr count] $earliest $first $latest $last]
    }
  }

  # Print the range of each copy and of the top, then the whole domain
  foreach scope [lsort -dictionary [dict keys $scopes]] {
    if {$scope eq "all"} continue
    lassign [dict get $scopes $scope] count earliest first latest last
    puts [format "  %-8s %-7s %6d pins, %7.1f to %7.1f ps, skew %6.1f ps, earliest %s, latest %s" \
      $clock $scope $count $earliest $latest [expr {$latest - $earliest}] $first $last]
  }
  lassign [dict get $scopes all] count earliest first latest last
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %s: %.1f ps over %d pins, limit %.0f ps; earliest %.1f ps at %s, latest %.1f ps at %s; %s" \
    $check_title $clock $skew $count $skew_limit $earliest $first $latest $last $verdict]
}
exit $failed
