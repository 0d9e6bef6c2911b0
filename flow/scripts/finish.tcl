# Fill, final checks and views

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
source flow/scripts/reports.tcl
open_checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "$out/7_eco.odb"}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# Collect a net's wires and via pads on one layer
proc wire_boxes {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set center_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set center_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          lappend boxes [list [expr {$center_x + [$box xMin]}] [expr {$center_y + [$box yMin]}] \
            [expr {$center_x + [$box xMax]}] [expr {$center_y + [$box yMax]}]]
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Count and print a failed check
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Rename each instance that shares its name with a net. The SPEF reader takes such a net's
# internal nodes (NAME:6) for pins of the instance and drops the net's parasitics.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] eq "NULL"} continue
  $inst rename [$inst getName]_cell
  incr renamed
}
puts "Names: $renamed instances renamed apart from their nets"

# Fill the rows in both flavors, which the filler needs beside cells of each
set fillers {}
foreach flavor $vt_flavors {
  set tag [string map {VT {}} $flavor]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}

# Check that the rows are full
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reach [$box xMin]
  set row_spans [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $row_spans] {
    lassign $span low high
    if {$high <= [$box xMin] || $low >= [$box xMax]} continue
    if {$low > $reach} {
      incr gaps
      if {$gaps <= 5} { puts [format "  gap in %s at %.3f um" [$row getName] [dbu_to_um $reach]] }
    }
    set reach [expr {max($reach, $high)}]
  }
  if {$reach < [$box xMax]} {
    incr gaps
    if {$gaps <= 5} { puts [format "  gap in %s at %.3f um" [$row getName] [dbu_to_um $reach]] }
  }
}
if {$gaps} { fail "$gaps gaps in the rows after fill" } else { puts "Rows: [llength [$block getRows]] rows filled" }

# Check the reserved tracks
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  lassign [block_tracks $block $tech $layer_name [um_to_dbu [dict get $track_pitch $layer_name]] \
    [um_to_dbu [dict get $track_offset $layer_name]]] kept reserved
  set reserved [lsort -integer [dict keys $reserved]]
  set hits 0
  set checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach box [wire_boxes $net $layer] {
      incr checked
      lassign $box x0 y0 x1 y1
      if {!$horizontal} { lassign [list $y0 $y1 $x0 $x1] x0 x1 y0 y1 }
      set first [lsearch -integer -sorted -bisect $reserved [expr {$y1 + $half_width - 1}]]
      if {$first >= 0 && [lindex $reserved $first] > $y0 - $half_width} {
        incr hits
        if {$hits <= 5} {
          puts [format "  %s on %s from %.3f to %.3f um covers the reserved track at %.3f um" [$net getName] \
            $layer_name [dbu_to_um $y0] [dbu_to_um $y1] [dbu_to_um [lindex $reserved $first]]]
        }
      }
    }
  }
  if {$hits} {
    fail "$hits $layer_name wire shapes on reserved tracks"
  } else {
    puts "Reserved tracks: $checked $layer_name wire shapes, none on the [llength $reserved] reserved tracks"
  }
}

# Report clock wiring by layer, above the leaves and at them
lassign [split $clock_trunk_layers -] trunk_bottom trunk_top
set wiring_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend wiring_layers [$layer getName] }
  if {[$layer getName] eq $trunk_top} break
}
set trunk_layers [lrange $wiring_layers [lsearch $wiring_layers $trunk_bottom] end]
set totals {}
set longest_low 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set kind trunk
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set kind leaf
      break
    }
  }
  dict incr totals "$kind nets"
  foreach name $wiring_layers {
    foreach box [wire_boxes $net [$tech findLayer $name]] {
      lassign $box x0 y0 x1 y1
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      dict set totals "$kind $name" [expr {[dict exists $totals "$kind $name"] ? \
        [dict get $totals "$kind $name"] + $length : $length}]
      if {$kind eq "trunk" && $name ni $trunk_layers} { set longest_low [expr {max($longest_low, $length)}] }
    }
  }
}
foreach kind {trunk leaf} {
  set line "Clock $kind: [dict get $totals "$kind nets"] nets, wiring"
  foreach name $wiring_layers {
    set length [expr {[dict exists $totals "$kind $name"] ? [dict get $totals "$kind $name"] : 0}]
    append line [format " %s %.1f um" $name [dbu_to_um $length]]
  }
  puts $line
}
puts [format "Clock trunk: longest piece below %s %.3f um" $trunk_bottom [dbu_to_um $longest_low]]

# Check supplies and antennas
if {[catch {check_supplies} message]} { fail $message }
utl::teeStringBegin
check_antennas -report_file $out/reports/8_final_antennas.rpt
set log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $log -> antenna_nets]} {
  fail "check_antennas printed no count"
} elseif {$antenna_nets > 0} {
  fail "$antenna_nets nets break the antenna rules"
}
if {$failures} { error "$failures final checks failed" }

# Write the views
file mkdir $out/final
write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v

# Write the technology file for the GDS. KLayout looks for its LEF files from the DEF's
# folder and drops the vias with only a warning if it misses them, so name them in full.
set handle [open $platform_dir/KLayout/asap7.lyt]
set text [read $handle]
close $handle
set lefs ""
foreach lef [concat [list $tech_lef] [cell_lefs] [macro_lefs]] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>.*</lef-files>} $text $lefs text]} { error "no lef-files entry in asap7.lyt" }
set handle [open $out/final/$design.lyt w]
puts -nonewline $handle $text
close $handle

# Time the extracted layout, one parasitics read per corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final/$design.spef
foreach corner {ss ff} { read_spef -corner $corner $out/final/$design.spef }
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "8_final at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_stage_timing 8_final
