# Clock tree and repair

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
source flow/scripts/reports.tcl
open_checkpoint $out/4_place.odb
read_constraints flow
set_parasitics
apply_padding
set block [ord::get_db_block]

# Find the timing pin of an instance pin
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Insert a named buffer ahead of some loads. insert_buffer appends a number to the names it is
# given, so rename the buffer and its net afterwards.
proc buffer_loads {iterms cell name location} {
  set pins [lmap iterm $iterms {sta_pin $iterm}]
  set net_arg [expr {[llength $pins] > 1 ? [list -net [[[lindex $iterms 0] getNet] getName]] : {}}]
  set buffer [sta::sta_to_db_inst [insert_buffer {*}$net_arg -load_pins $pins -buffer_cell $cell \
    -buffer_name $name -net_name $name -location $location]]
  $buffer rename ${name}_buffer
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] rename $name }
  }
  return $buffer
}

# Find the input of a cell
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "[$inst getName] has no input"
}

# Read a location in um
proc location_of {inst} {
  return [lmap value [$inst getLocation] {dbu_to_um $value}]
}

# Tell tree cells from sinks
proc is_tree_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

# Collect the sinks below a tree pin
proc tree_sinks {iterm} {
  set sinks {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set inst [$current getInst]
    if {[[$inst getMaster] isBlock] || ![is_tree_cell $inst]} {
      lappend sinks $current
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { lappend pending $load }
      }
    }
  }
  return $sinks
}

# Read late rising arrivals by clock and corner
proc clock_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# Average the arrivals at some sinks
proc mean_arrival {iterms clock corner} {
  set sum 0.0
  foreach iterm $iterms {
    set arrivals [clock_arrivals [sta_pin $iterm]]
    if {![dict exists $arrivals $clock $corner]} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no $clock arrival at $corner: $arrivals"
    }
    set sum [expr {$sum + [dict get $arrivals $clock $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Report latency, spread and SRAM offsets
proc report_clock_tree {file} {
  global hard_blocks
  sta::worst_slack_cmd max
  set times {}
  set worst_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fake* $cell] || [dict exists $hard_blocks $cell]} continue
    dict for {clock corners} [clock_arrivals $pin] {
      dict for {corner time} $corners { dict lappend times [list $clock $corner] $time }
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set lines {}
  set means {}
  foreach key [lsort [dict keys $times]] {
    lassign $key clock corner
    set values [lsort -real [dict get $times $key]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    dict set ::clock_spreads "$clock at $corner" [expr {[lindex $values end] - [lindex $values 0]}]
    lappend lines [format "%s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] [lindex $values 0] [lindex $values end] $mean \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  lappend lines [format "Register clock pins: slew at most %.1f ps" $worst_slew]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set pin [sta_pin $iterm]
      set line [format "%s: slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
      dict for {clock corners} [clock_arrivals $pin] {
        dict for {corner time} $corners {
          append line [format ", at %s %.1f ps (%+.1f ps from the mean)" $corner $time \
            [expr {$time - [dict get $means $clock $corner]}]]
        }
      }
      lappend lines $line
    }
  }
  set handle [open $file w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
  foreach corner {ss ff} { report_clock_skew -setup -scenes $corner >> $file }
}

# Report slack at each corner
proc report_corner_slack {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Buffer each SRAM clock pin. A pin loads 25 fF, so it gets a driver of its own, placed just
# outside the pin strip, and the balancing below treats the buffer as a branch.
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set branches {}
set macro_insts [expr {[info exists macro_roles] ? [find_macro_roles $macro_roles] : {}}]
dict for {role inst} $macro_insts {
  lassign [macro_box $inst] x0 y0 x1 y1
  set x [expr {[pins_face_east $inst] ? $x1 + $pin_edge_keepout + 0.5 : $x0 - $pin_edge_keepout - 0.5}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    set box [$iterm getBBox]
    set y [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer [buffer_loads [list $iterm] $sram_clock_buffer ${role}_[[$iterm getMTerm] getName] [list $x $y]]
    dict set branches [$buffer getName] [list clk [input_iterm $buffer]]
  }
}
puts "SRAM clock pins: [dict size $branches] behind their own $sram_clock_buffer"

# Read a hardened block's clock insertion at a corner from its timing model, as the middle of
# its minimum and maximum clock tree paths
proc block_insertion {master pin {corner SS}} {
  global hard_blocks
  set handle [open [dict get $hard_blocks $master]/${master}_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { error "$master: no time unit in its timing model" }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  foreach chunk [lrange [split [string map {"pin(\"" \x01} $text] \x01] 1 end] {
    if {[lindex [split $chunk \"] 0] ne $pin} continue
    set values [regexp -all -inline \
      {timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $chunk]
    if {[llength $values] != 4} { error "$master/$pin has no minimum and maximum clock tree path" }
    return [expr {$scale * ([lindex $values 1] + [lindex $values 3]) / 2}]
  }
  error "$master has no pin $pin in its timing model"
}

# Buffer each clock pin of a hardened block just outside its edge. The balancing below counts
# the block's own insertion into the branch, so that its registers line up with the top's.
set block_clock_buffer BUFx12f_ASAP7_75t_L
set block_pins 0
set branch_offsets {}
set branch_offsets_ff {}
set block_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $hard_blocks [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set x [dbu_to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? \
      [dbu_to_um [$box yMin]] - $partition_halo - 1.0 : [dbu_to_um [$box yMax]] + $partition_halo + 1.0}]
    set pin [[$iterm getMTerm] getName]
    set buffer [buffer_loads [list $iterm] $block_clock_buffer [$inst getName]_$pin [list $x $y]]
    dict set branches [$buffer getName] [list [[$iterm getMTerm] getName] [input_iterm $buffer]]
    dict set branch_offsets [$buffer getName] [block_insertion [[$inst getMaster] getName] $pin]
    dict set branch_offsets_ff [$buffer getName] [block_insertion [[$inst getMaster] getName] $pin FF]
    dict set block_buffers [$buffer getName] [list $x [dbu_to_um $pin_y]]
    incr block_pins
  }
}
if {$block_pins} {
  puts "Block clock pins: $block_pins behind their own $block_clock_buffer"
  dict for {name offset} $branch_offsets { puts [format "  %s: block insertion %.1f ps at ss" $name $offset] }
}

# Split sinks into compact groups
proc bisect_sinks {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set points {}
  foreach iterm $iterms { lappend points [concat [location_of [$iterm getInst]] [list $iterm]] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -real -index [expr {$wide ? 0 : 1}] $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [bisect_sinks [lrange $sorted $half end] $size]]
}

# Split sinks in halves until each group spans at most some distance (um)
proc compact_groups {iterms span} {
  set points {}
  foreach iterm $iterms { lappend points [concat [location_of [$iterm getInst]] [list $iterm]] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || $width + $height <= $span} { return [list $iterms] }
  set sorted [lmap point [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [compact_groups [lrange $sorted $half end] $span]]
}

# Find the middle of some sinks
proc center_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Build each clock's trunk where the level asks for one: from the port down the middle channel
# to the middle of the spine, then an H-tree along the spine to one node below each column of
# partition clock pins. Every horizontal segment has the same length and driver, so the pins
# line up by construction. Each node drives the buffers ahead of its two partition pins and a
# tap for the top's registers nearest that column; the builder grows trees below the taps only.
set tap_nets {}
if {[info exists clock_trunk]} {
  set trunk_buffer [dict get $clock_trunk buffer]
  set tap_buffer [dict get $clock_trunk tap_buffer]
  set entry_x [dict get $clock_trunk entry_x]
  foreach clock_port [dict keys $entry_x] {
    set net [[$block findBTerm $clock_port] getNet]

    # Find the columns and the middle of the spine from the partition pin buffers
    set pin_buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $block_buffers $name]} {
        lappend pin_buffers $iterm
      } else {
        lappend registers $iterm
      }
    }
    if {![llength $pin_buffers]} { error "$clock_port: no partition clock pin found for its trunk" }
    set columns [lsort -real -unique [lmap iterm $pin_buffers {lindex [dict get $block_buffers [[$iterm getInst] getName]] 0}]]
    set pin_ys [lmap iterm $pin_buffers {lindex [dict get $block_buffers [[$iterm getInst] getName]] 1}]
    set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
    if {[llength $columns] != 4} { error "$clock_port: the trunk needs four columns of partition pins, found $columns" }
    set root_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]

    # Give the registers nearest each column a tap
    set column_registers [lrepeat 4 {}]
    foreach iterm $registers {
      set x [lindex [location_of [$iterm getInst]] 0]
      set nearest 0
      foreach index {1 2 3} {
        if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $nearest])} { set nearest $index }
      }
      lset column_registers $nearest [concat [lindex $column_registers $nearest] [list $iterm]]
    }
    set nodes {}
    foreach index {0 1 2 3} {
      set x [lindex $columns $index]
      set loads {}
      foreach iterm $pin_buffers {
        if {[lindex [dict get $block_buffers [[$iterm getInst] getName]] 0] == $x} { lappend loads $iterm }
      }
      set group [lindex $column_registers $index]
      if {[llength $group]} {
        set tap [buffer_loads $group $tap_buffer ${clock_port}_tap_$index [list $x $spine_y]]
        dict set branches [$tap getName] [list $clock_port [input_iterm $tap]]
        lappend tap_nets ${clock_port}_tap_$index
        lappend loads [input_iterm $tap]
      }
      lappend nodes [input_iterm [buffer_loads $loads $trunk_buffer ${clock_port}_trunk_node_$index [list $x $spine_y]]]
    }

    # Join the columns in pairs, with a repeater halfway between the pair and the root
    set halves {}
    foreach {west east} {0 1 2 3} {
      set x [expr {([lindex $columns $west] + [lindex $columns $east]) / 2}]
      set pair [buffer_loads [list [lindex $nodes $west] [lindex $nodes $east]] $trunk_buffer \
        ${clock_port}_trunk_pair_$west [list $x $spine_y]]
      set repeater [buffer_loads [list [input_iterm $pair]] $trunk_buffer ${clock_port}_trunk_half_$west \
        [list [expr {($x + $root_x) / 2}] $spine_y]]
      lappend halves [input_iterm $repeater]
    }
    set root [buffer_loads $halves $trunk_buffer ${clock_port}_trunk_root [list $root_x $spine_y]]

    # Bring the port down the middle channel, with one repeater halfway
    set port_y [dbu_to_um [[$block getDieArea] yMax]]
    set channel_x [dict get $entry_x $clock_port]
    buffer_loads [list [input_iterm $root]] $trunk_buffer ${clock_port}_trunk_entry \
      [list $channel_x [expr {($port_y + $spine_y) / 2}]]
    puts [format "%s trunk: columns %s um, spine at %.2f um, %d registers on %d taps (%s)" $clock_port \
      [join [lmap x $columns {format %.2f $x}] " "] $spine_y [llength $registers] [llength $tap_nets] \
      [join [lmap group $column_registers {llength $group}] " "]]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match *_trunk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
  }
}

# Group the free-running registers. Each group of about 150 gets a root buffer, so that the
# builder grows a subtree under it as deep as those under the clock gates.
set free_root_buffer BUFx12f_ASAP7_75t_L
set free_group_size 150
foreach clock_port [expr {[info exists clock_trunk] ? {} : {clk ring_clk}}] {
  set net [[$block findBTerm $clock_port] getNet]
  set gates {}
  set free {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {![dict exists $branches [$inst getName]]} {
      lappend free $iterm
    }
  }
  if {![llength $gates] && !$block_pins} continue
  set index 0
  foreach group [bisect_sinks $free $free_group_size] {
    set buffer [buffer_loads $group $free_root_buffer ${clock_port}_free_$index [center_of $group]]
    dict set branches [$buffer getName] [list $clock_port [input_iterm $buffer]]
    incr index
  }
  foreach gate $gates {
    dict set branches [$gate getName] [list $clock_port [$gate findITerm CLK]]
  }
  puts "$clock_port: [llength $gates] clock gates, [llength $free] free-running sinks behind $index buffers"
}

# Build one tree per clock. Without -no_insertion_delay the builder moves the clock gates and
# SRAM buffers onto a separate macro tree.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_nets [expr {[llength $tap_nets] ? [list -clk_nets $tap_nets] : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers {*}$tree_nets \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]

# Find the registers that the builder hangs on a net of its upper levels, beside the buffers
# of the level below. Such a register is clocked one or more buffer levels early: at the top,
# east_data_reg[304] sat alone on a level-2 net beside 12 leaf buffers, 27 ps ahead of every
# other register of its clock.
proc upper_level_sinks {} {
  set block [ord::get_db_block]
  set found {}
  set pending [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {[[$inst getMaster] isBlock]} {
        lappend buffers $inst
      } elseif {[is_tree_cell $inst]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] && [llength $buffers]} { lappend found $net $buffers $sinks }
  }
  return $found
}

# Collect the leaf nets of the clock trees, those whose loads hold no tree cell or partition,
# with their drivers' locations, grouped by clock port or, behind a clock gate, by the gate.
# Returns {group of each tree net, leaf nets of each group}.
proc clock_leaf_nets {} {
  set block [ord::get_db_block]
  set groups {}
  set leaves {}
  set pending {}
  foreach port {clk ring_clk} { lappend pending [list [[$block findBTerm $port] getNet] $port] }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net group
    dict set groups [$net getName] $group
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {[[$inst getMaster] isBlock]} {
        set leaf 0
      } elseif {[is_tree_cell $inst]} {
        set leaf 0
        set below [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : $group}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $below]
          }
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL"} {
      dict lappend leaves $group [list $net {*}[location_of [$driver getInst]]]
    }
  }
  return [list $groups $leaves]
}

# Move each such register to the leaf net of its clock, or of its clock gate, whose driver is
# nearest. The nearest buffer below its own net can lead far off: at the top a long-wire
# repeater beside ring_reset_n_reg fed only the leaves of the ring input registers, 70 to 115 um
# north (run release-6), and the register arrived 130 ps after the rest of ring_clk. A register
# with no leaf buffer within a leaf group's span gets a leaf buffer of its own on its net, at
# the depth of its neighbours, since a long leaf net would be split later one level deeper.
set sink_reach 20.0
set moved_sinks 0
set buffered_sinks 0
lassign [clock_leaf_nets] tree_groups leaf_nets
foreach {net buffers sinks} [upper_level_sinks] {
  set group [dict get $tree_groups [$net getName]]
  if {![dict exists $leaf_nets $group]} { error "[$net getName]: no leaf net in the tree of $group" }
  foreach iterm $sinks {
    set name [[$iterm getInst] getName]
    lassign [location_of [$iterm getInst]] x y
    set best {}
    foreach entry [dict get $leaf_nets $group] {
      lassign $entry leaf bx by
      set distance [expr {hypot($bx - $x, $by - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} { set best [list $leaf $distance] }
    }
    lassign $best leaf distance
    if {$distance > $sink_reach} {
      buffer_loads [list $iterm] BUFx8_ASAP7_75t_L clock_sink_$buffered_sinks [list $x $y]
      puts [format "Upper-level sink: %s given a leaf buffer on %s, nearest leaf driver %.1f um away" \
        $name [$net getName] $distance]
      incr buffered_sinks
      continue
    }
    puts [format "Upper-level sink: %s moved from %s to %s, driver %.1f um away" \
      $name [$net getName] [$leaf getName] $distance]
    $iterm disconnect
    $iterm connect $leaf
    incr moved_sinks
  }
}
set left [upper_level_sinks]
if {[llength $left]} {
  error "registers still on upper-level clock nets: [lmap {net buffers sinks} $left {$net getName}]"
}
puts "Upper-level sinks: $moved_sinks moved to leaf nets, $buffered_sinks given a leaf buffer, none left"

# Move each tree buffer that drives only sinks to the middle of them, where the level's
# settings ask for it. The builder leaves some at their branch point, far from their
# registers, and those long leaf nets break the clock slew limit.
if {[info exists cts_leaf_reach]} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set sinks {}
    set dummies {}
    set leaf 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} {
          lappend dummies $load
        } elseif {[is_tree_cell $load] || [[$load getMaster] isBlock]} {
          set leaf 0
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {!$leaf || ![llength $sinks]} continue
    lassign [center_of $sinks] x y
    lassign [location_of $inst] buffer_x buffer_y
    if {hypot($x - $buffer_x, $y - $buffer_y) < $cts_leaf_reach} continue
    foreach cell [concat [list $inst] $dummies] { $cell setLocation [um_to_dbu $x] [um_to_dbu $y] }
    incr moved
  }
  puts "Leaf buffers: $moved moved to the middle of their sinks"

  # Give the registers that are still over the slew limit leaf buffers of their own, one for
  # each group of them that spans at most 20 um; the sink clusters of the builder can span
  # the die
  estimate_parasitics -placement
  set late {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $cts_leaf_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend late [[$iterm getNet] getName] $iterm
  }
  set leaf_span 20.0
  set index 0
  dict for {net iterms} $late {
    foreach group [compact_groups $iterms $leaf_span] {
      buffer_loads $group BUFx8_ASAP7_75t_L clock_leaf_split_$index [center_of $group]
      incr index
    }
  }
  puts "Leaf nets: [dict size $late] split into $index groups for [llength [concat {*}[dict values $late]]] registers over $cts_leaf_slew ps"
}
estimate_parasitics -placement

# Balance the branches. Each pass adds a delay buffer ahead of every branch that is clocked
# over half a buffer delay before the latest undelayed one at the slow corner. That branch
# is found again in each pass, since the delay buffers load the roots above it.
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 20.0
set delay_passes 0
proc balance_branches {} {
  global branches branch_offsets delay_buffer delay_step delay_passes
  set added 0
  set delayed {}
  set ever_delayed {}
  for {set pass 1} {$pass <= 30} {incr pass} {
    sta::worst_slack_cmd max
    set means {}
    dict for {name branch} $branches {
      lassign $branch clock root sinks
      set offset [expr {[dict exists $branch_offsets $name] ? [dict get $branch_offsets $name] : 0.0}]
      dict set means $name [expr {[mean_arrival $sinks $clock ss] + $offset}]
    }
    set targets {}
    dict for {name branch} $branches {
      if {[dict exists $ever_delayed $name]} continue
      set clock [lindex $branch 0]
      set mean [dict get $means $name]
      if {![dict exists $targets $clock] || $mean > [dict get $targets $clock]} { dict set targets $clock $mean }
    }
    if {$pass > 1 && $delay_passes == 1} {
      set gain 0.0
      foreach name $delayed { set gain [expr {$gain + [dict get $means $name] - [dict get $previous $name]}] }
      set delay_step [expr {$gain / [llength $delayed]}]
    }
    incr delay_passes
    set delayed {}
    dict for {name branch} $branches {
      lassign $branch clock root sinks
      if {[dict get $targets $clock] - [dict get $means $name] <= $delay_step / 2} continue
      lappend delayed $name
      dict set ever_delayed $name 1
      set buffer [buffer_loads [list $root] $delay_buffer [regsub -all {\W+} $name _]_delay_$delay_passes \
        [location_of [$root getInst]]]
      dict set branches $name [list $clock [input_iterm $buffer] $sinks]
    }
    incr added [llength $delayed]
    set previous $means
    puts [format "Balance: targets %s ps, branches %.1f to %.1f ps, %d delayed by one more buffer" \
      [join [lmap {clock time} $targets {format "%s %.1f" $clock $time}] ", "] \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
      [llength $delayed]]
    if {![llength $delayed]} break
    estimate_parasitics -placement
  }
  if {[llength $delayed]} { error "clock branches still unbalanced after 30 passes" }
  puts [format "Balance: %d delay buffers added (%s, %.1f ps each at ss)" $added $delay_buffer $delay_step]
}
# Report each branch at the slow and the fast corner, with the block's own insertion added
proc report_branches {} {
  global branches branch_offsets branch_offsets_ff
  sta::worst_slack_cmd max
  set lines {}
  foreach corner {ss ff} {
    set offsets [expr {$corner eq "ss" ? $branch_offsets : $branch_offsets_ff}]
    set times {}
    dict for {name branch} $branches {
      lassign $branch clock root sinks
      set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
      dict lappend times $clock [expr {[mean_arrival $sinks $clock $corner] + $offset}]
    }
    dict for {clock values} $times {
      puts [format "Branches of %s at %s: %d, %.1f to %.1f ps, spread %.1f ps" $clock $corner [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
}

# Mark the tree nets as clock nets, so that the estimates below use the clock layers' wire
# resistance on the trunk and on the nets that insert_buffer and the clock net repair made.
# Balanced on signal wire estimates, the 150 um of such nets to the ring input registers
# came out 40 ps early once marked (run release-7).
proc mark_clock_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach clock_port {clk ring_clk} {
    set pending [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      $net setSigType CLOCK
      incr count
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $count
}
mark_clock_nets

# Give every subtree that no branch covers a branch of its own. The builder can clone a tap
# buffer beside the tap and move far registers onto the clone, out of reach of the tap's
# delay buffers: in run release-7 the 16 ring input registers arrived 100 ps before the rest
# of ring_clk that way.
set covered {}
set branch_roots {}
dict for {name branch} $branches {
  lassign $branch clock root
  dict set branch_roots $root 1
  foreach sink [tree_sinks $root] { dict set covered $sink 1 }
}
proc cover_subtrees {net clock} {
  global branches branch_roots covered
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $branch_roots $iterm]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[[$inst getMaster] isBlock] || ![is_tree_cell $inst]} {
      if {![dict exists $covered $iterm]} { puts "Uncovered sink: [$inst getName] on [$net getName]" }
      continue
    }
    set sinks [tree_sinks $iterm]
    set open [llength [lmap sink $sinks {expr {[dict exists $covered $sink] ? [continue] : $sink}}]]
    if {!$open} continue
    if {$open == [llength $sinks]} {
      dict set branches [$inst getName] [list $clock $iterm]
      puts "Uncovered subtree: [$inst getName] on [$net getName], $open sinks, balanced as a branch"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { cover_subtrees [$output getNet] $clock }
    }
  }
}
foreach clock_port {clk ring_clk} { cover_subtrees [[$block findBTerm $clock_port] getNet] $clock_port }

# Balance before and after legalizing
dict for {name branch} $branches {
  lassign $branch clock root
  dict set branches $name [list $clock $root [tree_sinks $root]]
}
detailed_placement
estimate_parasitics -placement
balance_branches
detailed_placement
estimate_parasitics -placement
balance_branches
report_branches

# Mark the tree nets as clock nets, which global routing keeps on M5 and M6 above the leaves
puts "Clock nets: [mark_clock_nets]"

# Reread the constraints, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_tree $out/reports/5_cts_clock.rpt

# Repair setup and hold
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize. At the top a hold buffer can land over a partition, out of the legalizer's default
# reach (run release-10: two of 1,355), so list what lies over one and search wider, as the ECO
# does
if {[catch {detailed_placement} message]} {
  if {![string match *DPL-0036* $message]} { error $message }
  set partitions [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getType] eq "BLOCK" && ![string match fake* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    foreach partition $partitions {
      set area [$partition getBBox]
      if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        puts [format "Over a partition: %s (%s) at (%.3f, %.3f) um in %s" [$inst getName] [[$inst getMaster] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$partition getName]]
      }
    }
  }
  puts "detailed_placement: $message, legalized with a wide search"
  detailed_placement -max_displacement {2500 500}
}
check_placement -verbose
global_connect

# Check supplies and constraints
check_supplies
check_constraints flow

# Report and save. A level whose own registers spread beyond the 100 ps skew budget of the
# whole hierarchy cannot pass the skew check, so the stage stops.
estimate_parasitics -placement
report_clock_tree $out/reports/5_cts_clock.rpt
set spread_limit 100.0
dict for {key spread} $::clock_spreads {
  if {$spread > $spread_limit} { error [format "%s: registers spread %.1f ps, over %.1f ps" $key $spread $spread_limit] }
}
report_corner_slack 5_cts
report_stage_timing 5_cts
write_db $out/5_cts.odb
