# Routed ECO
#
# A round reads the routed database ECO_FROM (7_droute unless set) and writes ECO_STAGE (7_eco
# unless set). A level that keeps its unchanged wires can run a second round, ECO_ROUND 2, on
# the first round's routed and extracted result.

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
source flow/scripts/reports.tcl
source flow/scripts/clock_trunk.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_droute"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
file delete -force $out/${stage}_placed.odb
open_checkpoint $out/$from.odb
if {![grt::have_routes]} { error "$out/$from.odb holds no global route" }
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set_parasitics
apply_padding

# Print the time since the last step
set step_start [clock seconds]
proc step_done {step} {
  global step_start
  set now [clock seconds]
  puts "ECO step $step: [expr {$now - $step_start}] s"
  set step_start $now
}

# Record each net's pins, their masters and places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]@[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [net_pins $net] }
}

# Time the routed layout from the parasitics that a session of their own wrote. Extraction
# rewrites every wire without the router's patches, and both levels keep wires: the top its
# unchanged nets, the partition its held clock trunk (run pipe-trunk-4: 553 M2 minimum-area
# misses on the trunk when this session extracted).
define_process_corner -ext_model_index 0 X
set spef $out/reports/$from.spef
if {![file exists $spef]} { error "$spef is missing: extract $out/$from.odb first" }
foreach corner $corners { read_spef -corner $corner $spef }
report_eco_timing ${stage}_before
step_done parasitics

# Hold every cell in place, recording its master; only new and resized cells are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  dict set held [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -start_incremental

# Estimate the nets that the repairs change from their Steiner trees; the rest keep their
# extraction
if {$eco_reroute eq "changed"} {
  est::set_parasitics_src placement
}

# Repair slew and load. At the top a wire buffer can land over a partition, out of reach of
# repair_design's own legalization, which then stops it with DPL-0036 part way and leaves slews
# annotated at the limit on pins it did not repair. Remove the annotations, legalize with a wide
# search and repair again.
#
# Leave a tenth of each slew limit for the detailed route that follows: a net repaired to the
# limit came out at 0.3231 ns after the partition's full reroute (run pipe-final-2).
#
# A second round repairs hold only. Slew and setup repair there work on estimates of the nets
# that they visit, and gave the load of a long kept wire a larger input, which took a scan output
# from +6.3 ps to -7.1 ps of setup after the route (run top-final-9).
set slew_margin 10
if {$round == 1} {
  for {set pass 1} {[catch {repair_design -slew_margin $slew_margin} message]} {incr pass} {
    if {![string match *DPL-0036* $message] || $pass == 3} { error "repair_design: $message" }
    puts "repair_design pass $pass stopped on DPL-0036, legalized and repeated"
    sta::remove_delay_slew_annotations
    detailed_placement -max_displacement {2500 500}
  }
  step_done repair_design
}

# Repair setup where the level asks for it, then hold with the level's margin, without giving
# up setup beyond the level's guard
if {$eco_repair_setup && $round == 1} {
  repair_timing -setup -setup_margin $eco_setup_margin
  step_done repair_setup
}
set hold_setup_guard [expr {[info exists eco_hold_setup_guard] ? $eco_hold_setup_guard : $eco_setup_margin}]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_guard
step_done repair_hold

# Give each SRAM input still within 20 ps of a hold miss a buffer of its own. After the
# new detailed route, the 12 ps margin left SRAM data pins 4 ps short, and a 20 ps margin on
# every endpoint took 3,600 buffers.
set macro_hold_margin 20
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_inputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}

# Take the late pins in the order of their names. Sorted as the timer's object handles, which
# are memory addresses, the buffers and their nets were made in another order and under other
# names from build to build, and the detailed router then routed the same edits differently
# (run eco-det-1).
set late_pins {}
if {[llength $macro_inputs]} {
  foreach path_end [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $macro_hold_margin] {
    lappend late_pins [get_full_name [$path_end pin]]
  }
}
set index 0
foreach pin_name [lsort -dictionary -unique $late_pins] {
  set pin [sta::find_pin $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set location [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set name [expr {$round == 1 ? "sram_hold_$index" : "sram_hold_r${round}_$index"}]
  insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name \
    -net_name $name -location $location
  incr index
}
puts "SRAM inputs: $index of [llength $macro_inputs] within $macro_hold_margin ps of a hold miss given a buffer"

# Free the resized cells, which can overlap their neighbours, then legalize, searching the
# whole die for a cell that a repair left over a partition
foreach {name master} $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} { $inst setPlacementStatus PLACED }
}
if {[catch {detailed_placement} message]} {
  if {![string match *DPL-0036* $message]} { error $message }
  puts "detailed_placement: $message, legalized with a wide search"
  detailed_placement -max_displacement {2500 500}
}
check_placement -verbose
foreach name [dict keys $held] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
global_connect

# List the nets whose pins changed, moved or were resized, then finish their global routes
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} { lappend changed_nets $net }
}
puts "ECO: [llength $changed_nets] nets changed"
global_route -end_incremental
step_done legalization
if {![llength $changed_nets]} {
  puts "ECO: nothing to change, the routed database is kept"
  file copy -force $out/$from.odb $out/$stage.odb
  exit
}

# At a level that keeps the unchanged wires, destroy only the changed nets' wires and route in a
# session of its own (eco_route.tcl), which leaves the router the memory that timing and global
# routing hold here
if {$eco_reroute eq "changed"} {
  set destroyed 0
  foreach net $changed_nets {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "ECO: $destroyed of the changed nets still had wires, destroyed"
  write_db $out/${stage}_placed.odb
  exit
}

# Reroute every net in detail but the clock trunk, which the ECO does not change and which is held.
# The detailed router does not take a routed database incrementally here: with the old wires
# kept it piled up hundreds of thousands of markers in its first pass.
set trunk_names [lmap net [trunk_nets] {$net getName}]
foreach net $changed_nets {
  if {[$net getName] in $trunk_names} { error "the ECO changed the clock trunk net [$net getName]" }
}
hold_trunk
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -verbose 1 -output_drc $out/reports/${stage}_drc.rpt -drc_report_iter_step 10
set violations [drt::detailed_route_num_drvs]
puts "ECO detailed route: $violations violations"
release_trunk
if {$violations > 0} {
  write_db $out/${stage}_failed.odb
  error "the ECO route leaves $violations violations, listed in $out/reports/${stage}_drc.rpt"
}

# Route again with the trunk released, and time the result, in a session of its own. That route
# can stop on a pin without an access point (DRT-1231) on a net whose wires it kept (run
# pipe-final-16: u_parent_meter.peak_cap_reg[18]/D); the named nets then lose their wires here
# and a new session routes them, at most three times.
write_db $out/${stage}_held.odb
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
for {set session 1} {1} {incr session} {
  set log $out/logs/${stage}_clean_$session.log
  set failed [catch {exec env CLEAN_FROM=${stage}_held CLEAN_TO=$stage CLEAN_TIME=1 openroad -no_init -exit \
    -threads $threads flow/scripts/route_clean.tcl > $log 2>@1}]
  set handle [open $log]
  set text [read $handle]
  close $handle
  puts -nonewline $text
  if {!$failed} break
  set access_lines [regexp -all -inline -line {^.*DRT-1231.*$} $text]
  if {![llength $access_lines] || $session == 3} { error "clean-up route session $session failed, log $log" }
  set blocked {}
  foreach line $access_lines {
    foreach word [regexp -all -inline {[^\s(),:]+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [set iterm [$block findITerm $word]] ne "NULL"} { set net [$iterm getNet] }
      if {$net ne "NULL" && $net ni $blocked} { lappend blocked $net }
    }
  }
  if {![llength $blocked]} { error "clean-up route: no net named in [lindex $access_lines 0]" }
  foreach net $blocked {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  write_db $out/${stage}_held.odb
  puts "Clean-up route: DRT-1231 on [llength $blocked] nets ([lmap net [lrange $blocked 0 4] {$net getName}]),\
    their wires destroyed for session [expr {$session + 1}]"
}
