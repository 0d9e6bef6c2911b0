# Floorplan helpers shared by both levels

proc um_to_dbu {value} { return [ord::microns_to_dbu $value] }
proc dbu_to_um {value} { return [ord::dbu_to_microns $value] }
proc um_to_nm {value} { return [expr {round($value * 1000)}] }

proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-9)) * $step}]
}

# Smallest integer at or above value that leaves residue modulo modulus
proc next_congruent {value residue modulus} {
  return [expr {$value + (($residue - $value) % $modulus + $modulus) % $modulus}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} { return $site }
  }
  error "no site $name"
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Keep every nth preferred-direction track free: rebuild the grid without track 0, n, 2n...
proc reserve_tracks {layers every} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "no track grid on $name" }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set kept_x {}
    set kept_y {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} { lappend kept_x [$grid getGridPatternX $i] }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} { lappend kept_y [$grid getGridPatternY $i] }
    set patterns [expr {$horizontal ? $kept_y : $kept_x}]
    if {[llength $patterns] != 1} { error "$name has [llength $patterns] preferred track patterns, expected one" }
    lassign [lindex $patterns 0] origin count step
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    set reserved_step [expr {$step * $every}]
    for {set k 1} {$k < $every} {incr k} {
      set first [expr {$origin + $k * $step}]
      set lines [expr {($count - $k + $every - 1) / $every}]
      if {$horizontal} {
        $grid addGridPatternY $first $lines $reserved_step
      } else {
        $grid addGridPatternX $first $lines $reserved_step
      }
    }
    foreach pattern [expr {$horizontal ? $kept_x : $kept_y}] {
      lassign $pattern other_origin other_count other_step
      if {$horizontal} {
        $grid addGridPatternX $other_origin $other_count $other_step
      } else {
        $grid addGridPatternY $other_origin $other_count $other_step
      }
    }
    puts [format "%s: every %dth track from %.3f um reserved (pitch %.3f um)" \
      $name $every [dbu_to_um $origin] [dbu_to_um $reserved_step]]
  }
}

# Map each role to its one instance, by master and a pattern on the instance path
proc find_macro_roles {roles} {
  set block [ord::get_db_block]
  set found {}
  set taken {}
  foreach {role rule} $roles {
    lassign $rule master_name pattern
    set matches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      if {[regexp -nocase -- $pattern [$inst getName]]} { lappend matches $inst }
    }
    if {[llength $matches] != 1} {
      set names [lmap inst $matches {$inst getName}]
      error "macro role $role ($master_name, /$pattern/) matches [llength $matches] instances: $names"
    }
    set inst [lindex $matches 0]
    if {[lsearch -exact $taken $inst] >= 0} { error "macro [$inst getName] matches two roles" }
    lappend taken $inst
    dict set found $role $inst
    puts "Macro $role: [$inst getName]"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $taken $inst] < 0} {
      error "macro [$inst getName] ([[$inst getMaster] getName]) has no role"
    }
  }
  return $found
}

proc macro_width {inst} { return [dbu_to_um [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [dbu_to_um [[$inst getMaster] getHeight]] }

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

proc macro_right {inst} { return [lindex [macro_box $inst] 2] }

# Kit macros have their pins on the master's west edge
proc pins_face_east {inst} { return [expr {[$inst getOrient] in {MY R180}}] }

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  lassign [macro_box $inst] x0 y0
  if {abs($x0 - $x) > 0.0005 || abs($y0 - $y) > 0.0005} {
    error "[$inst getName] landed at $x0 $y0, not $x $y"
  }
}

# Track positions of a layer across its preferred direction, in um
proc track_positions {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
    for {set k 0} {$k < $lines} {incr k} { lappend positions [expr {$origin + $k * $step}] }
  }
  return [lmap position [lsort -integer -unique $positions] {dbu_to_um $position}]
}

# Spread pins evenly from low to high along one die edge, in the order given, each on a
# free track of the next layer in turn (vertical layers on the south and north edges,
# horizontal ones on the west and east)
proc spread_pins {pins side layers low high} {
  set die [[ord::get_db_block] getDieArea]
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {dbu_to_um $value}]
  set count [llength $pins]
  set pitch [expr {($high - $low) / $count}]
  set tracks {}
  set used {}
  foreach layer $layers {
    dict set tracks $layer [track_positions $layer]
    dict set used $layer {}
  }
  set i 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set width [dbu_to_um [$tech_layer getWidth]]
    set length [snap_up [expr {max(4 * $width, [$tech_layer getArea] / $width)}] 0.002]
    set target [expr {$low + ($i + 0.5) * $pitch}]
    set positions [dict get $tracks $layer]
    set below [lsearch -sorted -real -bisect $positions $target]
    set best ""
    for {set step 0} {$step < 8 && $best eq ""} {incr step} {
      foreach index [list [expr {$below - $step}] [expr {$below + 1 + $step}]] {
        set position [lindex $positions $index]
        if {$position eq "" || [dict exists [dict get $used $layer] $position]} continue
        if {$best eq "" || abs($position - $target) < abs($best - $target)} { set best $position }
      }
    }
    if {$best eq "" || abs($best - $target) > $pitch} {
      error [format "pin %s finds no free %s track near %.3f um" $pin $layer $target]
    }
    set layer_used [dict get $used $layer]
    dict set layer_used $best 1
    dict set used $layer $layer_used
    lassign $die_box dx0 dy0 dx1 dy1
    switch $side {
      bottom { set location [list $best [expr {$dy0 + $length / 2}]]; set size [list $width $length] }
      top    { set location [list $best [expr {$dy1 - $length / 2}]]; set size [list $width $length] }
      left   { set location [list [expr {$dx0 + $length / 2}] $best]; set size [list $length $width] }
      right  { set location [list [expr {$dx1 - $length / 2}] $best]; set size [list $length $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    incr i
  }
}

proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend missing [$bterm getName] }
  }
  if {[llength $missing]} { error "[llength $missing] pins not placed: [lrange $missing 0 9]" }
}

# Macros lie in the core, on the grid, in a legal orientation, clear of each other's halos,
# and each pin edge faces a strip that is inside the core and free of macros
proc check_macros {macros core_box} {
  global macro_halo pin_edge_keepout
  lassign $core_box cx0 cy0 cx1 cy1
  set errors {}
  set boxes {}
  dict for {role inst} $macros {
    set name [$inst getName]
    lassign [macro_box $inst] x0 y0 x1 y1
    if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6} {
      lappend errors "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend errors "$name has orientation [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend errors "$name is not fixed" }
    if {[pins_face_east $inst]} {
      set strip [list $x1 $y0 [expr {$x1 + $pin_edge_keepout}] $y1]
    } else {
      set strip [list [expr {$x0 - $pin_edge_keepout}] $y0 $x0 $y1]
    }
    if {[lindex $strip 0] < $cx0 - 1e-6 || [lindex $strip 2] > $cx1 + 1e-6} {
      lappend errors "$name has its pins against the core edge"
    }
    lappend boxes [list $name [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
      [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]] $strip]
  }
  foreach a $boxes {
    foreach b $boxes {
      lassign $a name_a halo_a strip_a
      lassign $b name_b halo_b strip_b
      if {$name_a eq $name_b} continue
      if {[boxes_overlap $halo_a $halo_b]} { lappend errors "$name_a and $name_b overlap within their halos" }
      if {[boxes_overlap $strip_a $halo_b]} { lappend errors "$name_a faces $name_b with no gap for its pins" }
    }
  }
  if {[llength $errors]} {
    foreach line [lsort -unique $errors] { puts "  $line" }
    error "illegal macro placement: [llength [lsort -unique $errors]] problems"
  }
  puts "Macros: [dict size $macros] placed legally"
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Partitions lie in the core, in their row's orientation, apart by at most the channel,
# with each pin edge facing the spine
proc check_partitions {placed core_box} {
  global max_channel
  lassign $core_box cx0 cy0 cx1 cy1
  set middle [expr {($cy0 + $cy1) / 2}]
  set errors {}
  set boxes {}
  dict for {name inst} $placed {
    lassign [macro_box $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { lappend errors "$name lies outside the core" }
    if {$orient eq "R0" && $y0 < $middle} { lappend errors "$name is R0 but south of the spine" }
    if {$orient eq "MX" && $y1 > $middle} { lappend errors "$name is MX but north of the spine" }
    if {$orient ni {R0 MX}} { lappend errors "$name has orientation $orient" }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  foreach a $boxes {
    lassign $a name_a ax0 ay0 ax1 ay1
    set nearest inf
    foreach b $boxes {
      lassign $b name_b bx0 by0 bx1 by1
      if {$name_a eq $name_b} continue
      if {[boxes_overlap [lrange $a 1 4] [lrange $b 1 4]]} { lappend errors "$name_a overlaps $name_b" }
      if {$ay0 == $by0 && $bx0 >= $ax1} { set nearest [expr {min($nearest, $bx0 - $ax1)}] }
    }
    if {$nearest ne "inf" && $nearest > $max_channel + 1e-6} {
      lappend errors [format "%s has a channel of %.3f um to its east neighbour" $name_a $nearest]
    }
  }
  if {[llength $errors]} {
    foreach line $errors { puts "  $line" }
    error "illegal partition placement: [llength $errors] problems"
  }
  puts "Partitions: [dict size $placed] placed legally"
}

# Preferred-direction tracks of a layer in one block: {kept reserved} positions in dbu
proc block_tracks {block tech layer_name pitch offset} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
    for {set k 0} {$k < $lines} {incr k} { dict set kept [expr {$origin + $k * $step}] 1 }
  }
  set die [$block getDieArea]
  set extent [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set reserved {}
  for {set position $offset} {$position < $extent} {incr position $pitch} {
    if {![dict exists $kept $position]} { dict set reserved $position 1 }
  }
  return [list $kept $reserved]
}

# On the merged geometry, every partition's reserved M6 track lies on a reserved track of
# the top and every track it keeps on a kept one, in R0 and in MX alike
proc check_reserved_tracks {placed partition_odb} {
  global track_pitch track_offset
  set tech [[ord::get_db] getTech]
  set pitch [um_to_dbu [dict get $track_pitch M6]]
  set offset [um_to_dbu [dict get $track_offset M6]]
  lassign [block_tracks [ord::get_db_block] $tech M6 $pitch $offset] top_kept top_reserved

  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $partition_odb
  set partition [[$partition_db getChip] getBlock]
  lassign [block_tracks $partition [$partition_db getTech] M6 $pitch $offset] kept reserved
  set height [[$partition getDieArea] dy]
  if {![dict size $reserved]} { error "$partition_odb reserves no M6 track" }

  set errors 0
  set checked 0
  dict for {name inst} $placed {
    set origin [[$inst getBBox] yMin]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach {positions wanted} [list [dict keys $reserved] reserved [dict keys $kept] kept] {
      foreach y $positions {
        set top_y [expr {$mirrored ? $origin + $height - $y : $origin + $y}]
        set match [expr {$wanted eq "reserved" ? [dict exists $top_reserved $top_y] : [dict exists $top_kept $top_y]}]
        incr checked
        if {!$match} {
          incr errors
          if {$errors <= 5} {
            puts [format "  %s: %s M6 track at %.3f um lands on no %s top track" \
              $name $wanted [dbu_to_um $top_y] $wanted]
          }
        }
      }
    }
  }
  odb::dbDatabase_destroy $partition_db
  if {$errors} { error "reserved M6 tracks misaligned: $errors of $checked partition tracks" }
  puts "Reserved tracks: $checked partition M6 tracks land on the top's, [dict size $reserved] reserved in each"
}
