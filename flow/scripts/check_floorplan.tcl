# Floorplan and scan targets

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
open_checkpoint $::env(CHECKPOINT)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}
read_constraints func

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}
set repeats {}
proc fail {message {kind ""}} {
  global failures repeats
  set message [string map {\\ {}} $message]
  lappend failures $message
  if {$kind ne ""} {
    dict incr repeats $kind
    if {[dict get $repeats $kind] > 5} return
  }
  puts "FAIL $message"
}
proc pass {message} { puts "pass $message" }

# Utilization at the floorplan, padding and taps excluded
if {[info exists core_utilization]} {
  set property [odb::dbDoubleProperty_find $block start_utilization]
  if {$property eq "NULL"} {
    fail "the floorplan recorded no start utilization"
  } else {
    set start [$property getValue]
    set message [format "start utilization %.1f%%, target %.1f%%" [expr {100 * $start}] [expr {100 * $core_utilization}]]
    if {abs($start - $core_utilization) > 0.01} { fail $message } else { pass $message }
  }
} else {
  puts "note: $design has no utilization target"
}

# Macros or partitions: place, orientation, halos and pin edges
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {dbu_to_um $value}]
set keepouts {}
if {[info exists macro_roles]} {
  set expected $hash_orient
  foreach {role orient after} $north_order { dict set expected $role $orient }
  if {[catch {set macros [find_macro_roles $macro_roles]} message]} {
    fail $message
    set macros {}
  }
  dict for {role inst} $macros {
    set orient [$inst getOrient]
    if {$orient ne [dict get $expected $role]} {
      fail "$role [$inst getName] is $orient, planned [dict get $expected $role]"
    }
  }
  if {[catch {check_macros $macros $core_box} message]} { fail $message } else { pass "macro placement" }
  set halo $macro_halo
  dict for {role inst} $macros {
    lassign [macro_box $inst] x0 y0 x1 y1
    set strip [expr {[pins_face_east $inst] ? [list $x1 $y0 [expr {$x1 + $pin_edge_keepout}] $y1] \
      : [list [expr {$x0 - $pin_edge_keepout}] $y0 $x0 $y1]}]
    lappend keepouts $inst $strip
  }
} else {
  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { dict set placed [$inst getName] $inst }
  }
  if {[catch {check_partitions $placed $core_box} message]} { fail $message } else { pass "partition placement" }
  set partition_odb [file dirname [lindex $hard_blocks 1]]/4_place.odb
  if {[catch {check_reserved_tracks $placed $partition_odb} message]} { fail $message } else {
    pass "reserved M6 tracks of every partition on the top's, R0 and MX"
  }
  set halo $partition_halo
  dict for {name inst} $placed {
    lassign [macro_box $inst] x0 y0 x1 y1
    set strip [expr {[$inst getOrient] eq "R0" ? [list $x0 [expr {$y0 - $partition_pin_keepout}] $x1 $y0] \
      : [list $x0 $y1 $x1 [expr {$y1 + $partition_pin_keepout}]]}]
    lappend keepouts $inst $strip
  }
}

# Keep-outs: a blockage over each pin strip, no row within a halo, no cell in either
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu_to_um $value}
}]
set zones {}
foreach {inst strip} $keepouts {
  lassign [macro_box $inst] x0 y0 x1 y1
  set covered 0
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= [lindex $strip 0] + 1e-6 && $by0 <= [lindex $strip 1] + 1e-6 &&
        $bx1 >= [lindex $strip 2] - 1e-6 && $by1 >= [lindex $strip 3] - 1e-6} { set covered 1 }
  }
  if {!$covered} { fail "no keep-out along the pin edge of [$inst getName]" strips }
  set halo_box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  lappend zones [$inst getName] $halo_box $strip
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu_to_um $value}]
    if {[boxes_overlap $row_box $halo_box]} { fail "row [$row getName] runs into the halo of [$inst getName]" rows }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cell_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu_to_um $value}]
  foreach {name halo_box strip} $zones {
    if {[boxes_overlap $cell_box $halo_box] || [boxes_overlap $cell_box $strip]} {
      fail "[$inst getName] sits in the keep-out of $name" cells
    }
  }
}
if {![dict exists $repeats rows] && ![dict exists $repeats cells] && ![dict exists $repeats strips]} {
  pass "keep-outs around [expr {[llength $keepouts] / 2}] blocks"
}

# Taps: every cell within 30 um of a tap in its own row
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set far 0
set limit [um_to_dbu 30]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest inf
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] { set nearest [expr {min($nearest, abs($x - $centre))}] }
  }
  if {$nearest > $limit} {
    incr far
    fail "[$inst getName] is more than 30 um from a tap in its row" taps
  }
}
if {$far == 0} { pass "every cell within 30 um of a tap in its row" }

# Pins: edge, band and layer
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side band layers} $pin_rules {
    if {[string match $pattern [string map {\\ {}} $name]]} break
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      switch $side {
        bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set at [expr {($x - [$die xMin]) / [$die dx]}] }
        top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set at [expr {($x - [$die xMin]) / [$die dx]}] }
        left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set at [expr {($y - [$die yMin]) / [$die dy]}] }
        right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set at [expr {($y - [$die yMin]) / [$die dy]}] }
      }
      lassign $band low high
      if {!$on_edge || $at < $low || $at > $high || $layer ni $layers} {
        incr misplaced
        fail [format "pin %s on %s at %.2f of the edge, planned %s %s on %s" $name $layer $at $side $band $layers] pins
      }
    }
  }
}
if {$misplaced == 0} { pass "pin edges, bands and layers" }

# Routing layers: the settings agree with the locked limits, and nothing is drawn above them
set before [llength $failures]
set limits_file signoff/$design.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> locked_top
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> locked_supply
set signal_top [lindex [split $signal_layers -] 1]
if {$signal_top ne $locked_top} { fail "signal layers end on $signal_top, the limits on $locked_top" }
if {$supply_top_layer ne $locked_supply} { fail "supply layers end on $supply_top_layer, the limits on $locked_supply" }
set signal_top_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_top_level [[$tech findLayer $supply_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $supply_top_level} { fail "[$net getName] has a strap on [[$box getTechLayer] getName]"; break }
    }
  }
}
set clock_top [lindex [split $clock_trunk_layers -] 1]
if {[[$tech findLayer $clock_top] getRoutingLevel] > $signal_top_level} {
  fail "clock trunks on $clock_trunk_layers reach above $signal_top"
}
foreach name $reserved_layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  set pitch [um_to_dbu [dict get $track_pitch $name]]
  set offset [um_to_dbu [dict get $track_offset $name]]
  set reserved_pitch [expr {$pitch * $reserved_every}]
  set kept 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
    if {$step != $reserved_pitch || ($origin - $offset) % $reserved_pitch == 0} {
      fail "$name track pattern from $origin every $step uses the reserved tracks"
    }
    incr kept
  }
  if {$kept != $reserved_every - 1} { fail "$name has $kept track patterns, expected [expr {$reserved_every - 1}]" }
}
if {[llength $failures] == $before} {
  pass "routing layers to $signal_top, supplies to $supply_top_layer, reserved tracks on $reserved_layers"
}

# Scan: every flop but the synchronizer stages a scan flop, SE on the scan_en tree, and the
# chains of each clock fit their limit
source flow/scripts/scan_swap.tcl
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { lappend scan_flops $inst } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] &&
      ![regexp $scan_exempt [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} { fail "[llength $plain] flops without scan, such as [lrange $plain 0 4]" }

set tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    } else {
      dict set tree [$inst getName]/[[$iterm getMTerm] getName] 1
    }
  }
}
set loose 0
foreach flop $scan_flops {
  if {![dict exists $tree [$flop getName]/SE]} { incr loose }
}
if {$loose} { fail "$loose scan flops have SE off the scan_en tree" }

foreach {clock chains} $scan_chains {
  set count 0
  foreach register [all_registers -clock $clock -edge_triggered] {
    if {[string match SDF* [get_property $register ref_name]]} { incr count }
  }
  set message "$count scan flops on $clock for $chains chains of at most $scan_chain_limit"
  if {$count > $chains * $scan_chain_limit} { fail $message } else { pass $message }
}
set total_flops [llength $scan_flops]
puts "Scan flops: $total_flops"

dict for {kind count} $repeats {
  if {$count > 5} { puts "FAIL ... [expr {$count - 5}] more of the kind above ($kind)" }
}
if {[llength $failures]} {
  error "floorplan and scan check: [llength $failures] failures"
}
puts "Floorplan and scan check passed"
