# Session setup

set design $::env(DESIGN)
set out $::env(OUT)
source flow/$design.tcl
source flow/scripts/libs.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $out/reports

# Read the kit; its Liberty has output-pin timing groups that OpenSTA ignores, and the
# macros' one view is read again for the fast corner
suppress_message STA 1212
suppress_message STA 1140
read_lef $tech_lef
foreach lef [concat [cell_lefs] [macro_lefs]] { read_lef $lef }
foreach {block views} $hard_blocks { read_lef $views/$block.lef }

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach lib [concat [cell_libs $kit_corner] [macro_libs]] { read_liberty -corner $corner $lib }
  foreach {block views} $hard_blocks { read_liberty -corner $corner $views/${block}_$kit_corner.lib }
}

proc open_netlist {file} {
  global design place_dont_use
  read_verilog $file
  link_design $design
  set_dont_use $place_dont_use
}

proc open_checkpoint {file} {
  global place_dont_use
  read_db $file
  set_dont_use $place_dont_use
}

# Fail on a message that marks a broken input
proc fail_on_warnings {log pattern what} {
  set found [regexp -all -inline -line "^\\\[WARNING ($pattern)\\\].*$" $log]
  if {[llength $found]} {
    foreach {line id} $found { puts "  $line" }
    error "$what: [expr {[llength $found] / 2}] problems"
  }
}

# Read the SDC of one mode; a name that matches nothing stops the flow. Each exception is
# recorded as written, because the timer merges exceptions that share an end.
set constraints_file constraints/$design.sdc
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
proc read_constraints {mode} {
  global constraints_file exception_commands
  set ::SIGNOFF_MODE $mode
  set ::free_test_controls [expr {$mode eq "flow"}]
  if {$mode eq "flow"} { set ::SIGNOFF_MODE func }
  set ::recorded_exceptions {}
  foreach command $exception_commands { trace add execution ::$command enter record_exception }
  utl::teeStringBegin
  set failed [catch {read_sdc $constraints_file} message]
  set log [utl::teeStringEnd]
  foreach command $exception_commands { trace remove execution ::$command enter record_exception }
  if {$failed} { error "$constraints_file ($mode): $message" }
  fail_on_warnings $log {STA-03[0-9][0-9]|STA-04[0-9][0-9]|STA-155[0-9]} "$constraints_file ($mode)"
}

proc record_exception {call operation} {
  lappend ::recorded_exceptions [list [namespace tail [lindex $call 0]] [lrange $call 1 end]]
}

# Every endpoint must be timed, and every exception must match a path
proc check_constraints {mode} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [utl::teeStringEnd]
  set untimed {}
  set listing 0
  foreach line [split $log \n] {
    if {[regexp {unconstrained endpoint} $line]} { set listing 1; continue }
    if {$listing && [regexp {^  (\S+)$} $line -> endpoint]} { lappend untimed $endpoint } else { set listing 0 }
  }
  set count 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> count
  if {$count != [llength $untimed]} {
    error "$mode: check_setup reports $count unconstrained endpoints but lists [llength $untimed]"
  }
  # Endpoints the level's settings name as untimed for now, each rule with its reason
  global untimed_endpoints
  if {[info exists untimed_endpoints]} {
    foreach {pattern reason} $untimed_endpoints {
      set matched [lsearch -all -inline -glob $untimed $pattern]
      if {[llength $matched]} {
        puts "note: [llength $matched] endpoints untimed ($pattern): $reason"
        set untimed [lsearch -all -inline -not -glob $untimed $pattern]
      }
    }
  }
  if {[llength $untimed]} {
    error "$mode: [llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
  }
  foreach line [regexp -all -inline -line {^Warning: There (?:are|is) .*$} $log] {
    if {![regexp {unconstrained endpoint} $line]} { error "$mode: $line" }
  }

  # Each exception must find a path of its own
  foreach exception $::recorded_exceptions {
    lassign $exception command arguments
    if {![llength [find_timing_paths {*}[exception_search $command $arguments] -unconstrained -group_path_count 1]]} {
      error "$mode: exception matches no path: $command [exception_text $arguments]"
    }
  }
  puts "Constraints ($mode): every endpoint timed or noted, [llength $::recorded_exceptions] exceptions each match a path"
}

# The find_timing_paths options that find an exception's paths. The timer reports no hold path
# that a false path removes, so a false path is sought among the setup paths, which share its
# ends.
proc exception_search {command arguments} {
  set search {}
  set delay [expr {$command eq "set_min_delay" ? "min" : "max"}]
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -through - -to { lappend search $word [lindex $arguments [incr i]] }
      -hold { if {$command eq "set_multicycle_path"} { set delay min } }
    }
  }
  return [concat $search -path_delay $delay]
}

# An exception's arguments with object names in place of handles
proc exception_text {arguments} {
  set words {}
  foreach word $arguments {
    if {[regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} {
      set names [lmap object $word {get_full_name $object}]
      lappend words "{[lrange $names 0 2][expr {[llength $names] > 3 ? " ..." : ""}]}"
    } else {
      lappend words $word
    }
  }
  return [join $words]
}

# Routing layers and parasitics estimate for the current stage
proc set_parasitics {} {
  global platform_dir signal_layers clock_layers clock_trunk_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer [lindex [split $clock_trunk_layers -] 0]
}

# Every supply pin sits on a net of its kind, and each supply net is one connected grid;
# the grid check needs legal placement
proc check_supplies {{with_grid 1}} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins on no supply net, such as [lrange $loose 0 4]"
  }
  if {!$with_grid} {
    puts "Supplies: every supply pin connected"
    return
  }
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set log [utl::teeStringEnd]
    if {$failed || [regexp {WARNING PSM|ERROR PSM|unconnected|not connected} $log]} {
      error "$net grid check failed: $message"
    }
  }
  puts "Supplies: every supply pin connected, VDD and VSS grids whole"
}

# One site of padding beside clock gates and cells with six or more signal pins
proc apply_padding {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
      }
      if {$signals >= 6 || [string match ICG* [$master getName]]} { lappend padded [$master getName] }
    }
  }
  set_placement_padding -masters $padded -left 1 -right 1
  puts "Padding: one site each side of [llength $padded] masters"
  return $padded
}
