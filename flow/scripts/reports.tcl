# Stage reports

# Slack at the slow corner (setup) and both corners (hold), and the worst paths of each group
proc report_stage_timing {stage} {
  global out
  set file $out/reports/${stage}_timing.rpt
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
    $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
  puts $summary

  set handle [open $file w]
  puts $handle $summary
  close $handle
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    report_checks -path_group [list $group] -group_path_count 20 -format end >> $file
  }
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    report_checks -path_group [list $group] -group_path_count 3 -fields {fanout capacitance slew} \
      -format full_clock_expanded >> $file
  }
  report_checks -path_delay min -group_path_count 10 -format end >> $file
}

# Size, utilization, flavor mix and flops of the placed design
proc report_placed_design {} {
  global out slvt_share_limit
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  set macros 0
  set taps 0
  set slvt 0
  set flops 0
  set gates 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
      if {[regexp {^(SDFH|DFF)} $name]} { incr flops }
      if {[string match ICG* $name]} { incr gates }
      if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    }
  }
  set free [expr {$core_area - $macro_area}]
  set lines [list \
    [format "Core %.1f um2, macros %d (%.1f um2)" $core_area $macros $macro_area] \
    [format "Cells %d (%.1f um2), taps %d (%.1f um2)" $cells $cell_area $taps $tap_area] \
    [format "Utilization %.1f%% of the core outside macros, %.1f%% with taps, padding excluded" \
      [expr {100 * $cell_area / $free}] [expr {100 * ($cell_area + $tap_area) / $free}]] \
    [format "Flops %d, clock gates %d, buffers %d" $flops $gates $buffers] \
    [format "SLVT %d of %d cells (%.1f%%, limit %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] \
      [expr {100 * $slvt_share_limit}]]]
  set handle [open $out/reports/place_design.rpt w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

# The top's own share of each core-clock path to or from a partition pin, against its budget
proc report_partition_budgets {budget} {
  global out clock_period
  set uncertainty 36
  set worst_in inf
  set worst_out inf
  set over {}
  foreach pin [get_pins {u_pipe*/desc_valid u_pipe*/desc_data* u_pipe*/time_tick u_pipe*/rst_n}] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set arrival [expr {max($arrival, [get_property $pin arrival_max_fall])}]
    set margin [expr {$budget - $arrival}]
    set worst_in [expr {min($worst_in, $margin)}]
    if {$margin < 0} { lappend over [format "%s %.1f ps" [get_full_name $pin] $arrival] }
  }
  foreach pin [get_pins {u_pipe*/res_valid u_pipe*/res_data*}] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set share [expr {$clock_period - $uncertainty - $slack - $arrival}]
    set margin [expr {$budget - $share}]
    set worst_out [expr {min($worst_out, $margin)}]
    if {$margin < 0} { lappend over [format "%s %.1f ps" [get_full_name $pin] $share] }
  }
  set summary [format "Partition pins: worst margin to the %.0f ps budget %.1f ps in, %.1f ps out; %d pins over" \
    $budget $worst_in $worst_out [llength $over]]
  puts $summary
  set handle [open $out/reports/partition_budgets.rpt w]
  puts $handle $summary
  foreach line $over { puts $handle $line }
  close $handle
}

# Report slack at each corner, the worst register clock slew of all corners, and the pins
# over their slew limit
proc report_eco_timing {stage} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set worst_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: register clock slew at most %.1f ps (%s)" $stage $worst_slew $worst_pin]

  set over [sta::max_slew_violation_count]
  if {!$over} {
    puts "$stage: no pin over its slew limit"
    return
  }
  sta::with_output_to_variable violators { report_check_types -max_slew -violators }
  if {![regexp -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $violators -> pin limit slew]} {
    error "$stage: $over pins over their slew limit, but report_check_types lists none"
  }
  puts [format "%s: %d pins over their slew limit, worst %s %.1f ps (limit %.1f ps)" $stage $over $pin $slew $limit]
}
