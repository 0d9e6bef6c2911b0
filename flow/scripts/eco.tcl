# Routed ECO

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
source flow/scripts/reports.tcl
source flow/scripts/clock_trunk.tcl
open_checkpoint $out/7_droute.odb
if {![grt::have_routes]} { error "$out/7_droute.odb holds no global route" }
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set_parasitics
apply_padding

# Report slack at each corner, and the worst register clock slew of all corners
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
}

# Record each net's pins and their places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [net_pins $net] }
}

# Time the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/reports/7_eco_before.spef
foreach corner $corners { read_spef -corner $corner $out/reports/7_eco_before.spef }
report_eco_timing 7_eco_before

# Hold every cell in place; only moved and new cells are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -start_incremental

# Repair slew and load, then hold with a margin for flat timing, which reads a partition's
# hold a few ps worse than alone
repair_design
set eco_hold_margin 15
repair_timing -hold -hold_margin $eco_hold_margin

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
set late_pins {}
if {[llength $macro_inputs]} {
  foreach path_end [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $macro_hold_margin] {
    lappend late_pins [$path_end pin]
  }
}
set index 0
foreach pin [lsort -unique $late_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set location [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name sram_hold_$index \
    -net_name sram_hold_$index -location $location
  incr index
}
puts "SRAM inputs: $index of [llength $macro_inputs] within $macro_hold_margin ps of a hold miss given a buffer"
detailed_placement
check_placement -verbose
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect

# Reroute the changed nets globally, then every net in detail. The detailed router does not
# take a routed database incrementally here: with the old wires kept it piled up hundreds of
# thousands of markers in its first pass.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} { incr changed }
}
puts "ECO: $changed nets changed"
global_route -end_incremental
if {!$changed} {
  puts "ECO: nothing to change, the routed database is kept"
  file copy -force $out/7_droute.odb $out/7_eco.odb
  exit
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
route_clock_trunk
detailed_route -verbose 1 -output_drc $out/reports/7_eco_drc.rpt -drc_report_iter_step 10
set violations [drt::detailed_route_num_drvs]
puts "ECO detailed route: $violations violations"
if {$violations > 0} {
  write_db $out/7_eco_failed.odb
  error "the ECO route leaves $violations violations, listed in $out/reports/7_eco_drc.rpt"
}

# Save before extraction, which drops the router's patches, then time the patched layout
check_antennas -report_file $out/reports/7_eco_antennas.rpt
write_db $out/7_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/reports/7_eco_after.spef
foreach corner $corners { read_spef -corner $corner $out/reports/7_eco_after.spef }
report_eco_timing 7_eco
