# Flat timing of lir_top

set check_title "flat timing $::env(CORNER) $::env(MODE)"
source scripts/checks/flat_timing_session.tcl
set clock_pins [register_clock_pins]
puts "Register clock pins: [join [lmap {clock pins} $clock_pins {format "%s %d" $clock [llength $pins]}] {, }]"

# Stop on any endpoint without a timing check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set log [sta::redirect_string_end]
if {[regexp -line {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $log -> count]} {
  set names [lrange [regexp -all -inline -line {^  \S+$} $log] 0 2]
  stop "$count unconstrained endpoints, such as [join [lmap name $names {string trim $name}] {, }]"
}
if {[string trim $log] ne ""} { stop "check_setup: unparsed report '[lindex [split [string trim $log] \n] 0]'" }
puts "Endpoints: every one constrained"

# Worst slack and total negative slack of each check
set figures {}
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  if {$wns > 1e-3} { stop "no timed $check path" }
  dict set figures $check wns [sta::time_sta_ui $wns]
  dict set figures $check tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# List the worst endpoints of each check, one line for an endpoint in several copies
foreach {check side} {setup max hold min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 50 -sort_by_slack] {
    set clock [$end target_clk]
    set group [expr {[$end is_path_delay] ? "path delay" : ($clock eq "NULL" ? "no clock" : [get_name $clock])}]
    set name [regsub {^u_pipe\d+/} [get_full_name [$end pin]] {u_pipe*/}]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $worst $name]} {
      lassign [dict get $worst $name] best count
      dict set worst $name [list [expr {min($best, $slack)}] [incr count] $group]
    } else {
      dict set worst $name [list $slack 1 $group]
    }
  }
  puts "Worst $check endpoints:"
  set lines [lmap {name entry} $worst {list [lindex $entry 0] $name {*}[lrange $entry 1 end]}]
  foreach line [lrange [lsort -real -index 0 $lines] 0 4] {
    lassign $line slack name count group
    puts [format "  %+9.1f ps  %s (%s)%s" $slack $name $group [expr {$count > 1 ? ", $count copies" : ""}]]
  }
}

set summary [format "%s: setup WNS %+.1f ps, TNS %.1f ps; hold WNS %+.1f ps, TNS %.1f ps" $check_title \
  [dict get $figures setup wns] [dict get $figures setup tns] [dict get $figures hold wns] [dict get $figures hold tns]]
if {[dict get $figures setup wns] < 0 || [dict get $figures hold wns] < 0} {
  puts "$summary; FAIL"
  exit 1
}
puts "$summary; PASS"
