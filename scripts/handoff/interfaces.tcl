# Worst slack of each interface between the partitions and the top

# Interfaces: name, partition inputs, partition outputs
set interfaces {
  descriptors         {desc_valid desc_data*}          {}
  results             {}                               {res_valid res_data*}
  "time base, resets" {time_tick rst_n ring_rst_n}     {}
  ring                {ring_in_*}                      {ring_out_*}
  scan                {scan_in*}                       {scan_out*}
}

# Worst slack of the paths that the options select, or nothing
proc worst_slack {side options} {
  set worst ""
  foreach path [find_timing_paths {*}$options -path_delay $side -sort_by_slack -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Find each interface's paths; a model's input pin ends its paths, so they are sought with
# -to there, and with -through everywhere else
set missing 0
foreach {name inputs outputs} $interfaces {
  set options {}
  foreach {pins through} [list $inputs $inputs_through $outputs 1] {
    if {![llength $pins]} continue
    set objects [get_pins [lmap pin $pins {string cat "u_pipe*/" $pin}]]
    lappend options [expr {$through ? "-through" : "-to"}] $objects
  }
  set line [format "interface %-18s" $name]
  foreach {check side} {setup max hold min} {
    set figure ""
    foreach {option objects} $options {
      set slack [worst_slack $side [list $option $objects]]
      if {$slack ne "" && ($figure eq "" || $slack < $figure)} { set figure $slack }
    }
    if {$figure eq ""} {
      append line [format "  %s no path" $check]
      incr missing
    } else {
      append line [format "  %s %+8.1f ps" $check $figure]
    }
  }
  puts $line
}
if {$missing} { error "$missing interface checks found no timed path" }
puts "Interfaces: [expr {[llength $interfaces] / 3}] reported"
