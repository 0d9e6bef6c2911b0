# Second routed ECO round at the top

# Run the round in a session of its own, then take the first round's double-width rule off
# every net, keeping the wires. The round's route with the rule kept still had 21 violations,
# all on wide nets, after 24 passes (run top-final-21), and cleared in 5 passes without it
# (run top-final-22).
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
  set block [ord::get_db_block]

  # Drop the wide rule
  set dropped 0
  set unrouted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "eco_wide"} continue
    $net setNonDefaultRule NULL
    incr dropped
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {$dropped} { write_db $out/${stage}_placed.odb }
  puts "ECO hold: double-width rule dropped from $dropped nets, wires kept; [llength $unrouted] of them to be\
    routed ([lrange $unrouted 0 9])"

  # Report how far the endpoint buffers landed from their loads
  set farthest 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match hold_end_* [$inst getName]]} continue
    incr count
    set box [$inst getBBox]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set pin [$iterm getBBox]
      set distance [expr {(abs([$pin xMin] - [$box xMin]) + abs([$pin yMin] - [$box yMin])) / \
        double([$block getDbUnitsPerMicron])}]
      if {$distance > $farthest} { set farthest $distance }
    }
  }
  puts [format "ECO hold: %d endpoint hold buffers, the farthest %.1f um from its load" $count $farthest]
  exit
}

# Put hold buffers at the late endpoints, one BUFx2 at a time ahead of each data pin within the
# margin. repair_timing put its buffer on the 140 um wire from ring_in_data[13], estimated it
# at +10.0 ps and routed it at -10.2 ps (run top-final-22); here the long wires keep their
# extraction. A pin that is not an instance pin, or short of setup, is left to repair_timing.
proc ::endpoint_hold_buffers {margin guard} {
  set inserted 0
  set skipped {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set late {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      lappend late [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
    }
    set added 0
    foreach entry [lsort -dictionary -index 0 -unique $late] {
      lassign $entry pin_name slack
      if {$pin_name in $skipped} continue
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} {
        lappend skipped $pin_name
        puts "Endpoint hold: $pin_name is not an instance pin, left to repair_timing"
        continue
      }
      set setup_ends [find_timing_paths -path_delay max -to [list $pin] -group_path_count 1 -endpoint_path_count 1]
      set setup [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : 1e9}]
      if {$setup < $guard + 30} {
        lappend skipped $pin_name
        puts [format "Endpoint hold: %s at %.1f ps of hold has %.1f ps of setup, left to repair_timing" \
          $pin_name $slack $setup]
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set name hold_end_$inserted
      insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name $name \
        -location $location
      puts [format "Endpoint hold: %s at %.1f ps of hold, %.1f ps of setup, buffer %s" $pin_name $slack $setup $name]
      incr inserted
      incr added
    }
    if {!$added} break
  }
  return $inserted
}

# Take the double-width rule off every net around each repair_timing call, which otherwise
# stops with ODB-0445 at its first hold buffer on such a net (run top-final-21)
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
  set code [catch {
    if {"-hold" in $args} {
      set margin [lindex $args [expr {[lsearch -exact $args -hold_margin] + 1}]]
      set guard [lindex $args [expr {[lsearch -exact $args -setup_margin] + 1}]]
      if {![string is double -strict $margin] || ![string is double -strict $guard]} {
        error "ECO hold: no -hold_margin and -setup_margin in repair_timing $args"
      }
      puts "ECO hold: [endpoint_hold_buffers $margin $guard] endpoint hold buffers"
    }
    uplevel 1 [list ::eco_repair_timing_base {*}$args]
  } result options]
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
