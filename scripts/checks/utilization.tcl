# Utilization and channels

# Read the settings and the database, then any broken case
set design $::env(DESIGN)
source flow/$design.tcl
source flow/scripts/geometry.tcl
puts "Reading $::env(CHECKPOINT)"
read_db $::env(CHECKPOINT)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
set failures 0

# Print and count a verdict
proc verdict {rule ok message} {
  global failures
  if {$ok} {
    puts "pass $rule: $message"
  } else {
    incr failures
    puts "FAIL $rule: $message"
  }
}

# Convert a box to um
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu_to_um $value}]
}

# Check the partition's start utilization: the floorplan's own figure, and cells and macros
# over the core recomputed. Taps and fill are physical cells and are left out, as is padding,
# which takes no area of its own.
if {[info exists core_utilization]} {
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set recomputed [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "Cells %d (%.1f um2), macros %d (%.1f um2), core %.3f x %.3f um (%.1f um2)" \
    $cells $cell_area $macros $macro_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $core_area]

  # Allow one point either side of the target, as the floorplan check does
  set tolerance 0.01
  verdict utilization [expr {abs($recomputed - $core_utilization) <= $tolerance}] [format \
    "at start %.2f%% recomputed from cells and macros over the core, target %.0f%% within %.0f point, padding excluded" \
    [expr {100 * $recomputed}] [expr {100 * $core_utilization}] [expr {100 * $tolerance}]]

  # Compare the figure the floorplan recorded
  set property [odb::dbDoubleProperty_find $block start_utilization]
  if {$property eq "NULL"} {
    verdict utilization 0 "the database records no start_utilization"
  } else {
    set recorded [$property getValue]
    set difference [expr {100 * abs($recorded - $recomputed)}]
    if {$difference <= 0.05} {
      verdict utilization 1 [format "%.2f%% recorded by the floorplan, within 0.05 points of the recomputed figure" \
        [expr {100 * $recorded}]]
    } else {
      verdict utilization 0 [format "%.2f%% recorded by the floorplan misses the recomputed figure by %.2f points" \
        [expr {100 * $recorded}] $difference]
    }
  }
}

# Check the channels between partitions in a row, and between each partition's pin edge and
# the nearest spine row in front of it. The spine itself holds the top's logic and is no
# channel.
if {[info exists max_channel]} {
  # Find the partitions
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      dict set boxes [$inst getName] [list [$inst getOrient] {*}[box_um [$inst getBBox]]]
    }
  }
  set expected [llength [concat $north_row $south_row]]
  verdict channels [expr {[dict size $boxes] == $expected}] "[dict size $boxes] partitions placed, $expected planned"

  # Measure the channels of each partition
  set rows [lmap row [$block getRows] {box_um [$row getBBox]}]
  set channels {}
  dict for {name box} $boxes {
    lassign $box orient x0 y0 x1 y1

    # Find the nearest partition to the east that shares part of the height
    set east inf
    set neighbour ""
    dict for {other other_box} $boxes {
      lassign $other_box - ox0 oy0 ox1 oy1
      if {$other eq $name || $oy0 >= $y1 || $oy1 <= $y0 || $ox0 < $x1} continue
      if {$ox0 - $x1 < $east} {
        set east [expr {$ox0 - $x1}]
        set neighbour $other
      }
    }
    if {$neighbour ne ""} { lappend channels [list $east row "$name to $neighbour"] }

    # Find the nearest row facing the pin edge, south for R0 and north for MX
    set spine inf
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$rx1 <= $x0 || $rx0 >= $x1} continue
      if {$orient eq "R0" && $ry1 <= $y0 + 1e-6} { set spine [expr {min($spine, $y0 - $ry1)}] }
      if {$orient eq "MX" && $ry0 >= $y1 - 1e-6} { set spine [expr {min($spine, $ry0 - $y1)}] }
    }
    if {$spine eq "inf"} {
      verdict channels 0 "$name ($orient) has no spine row in front of its pin edge"
    } else {
      lappend channels [list $spine spine "$name to the spine rows"]
    }
  }

  # Count those over the limit and report the widest of each kind
  set channels [lsort -real -decreasing -index 0 $channels]
  set over 0
  foreach channel $channels {
    if {[lindex $channel 0] > $max_channel + 1e-6} { incr over }
  }
  foreach kind {row spine} {
    set group [lsearch -all -inline -exact -index 1 $channels $kind]
    foreach channel [lrange $group 0 2] { puts [format "  %.3f um  %s" [lindex $channel 0] [lindex $channel 2]] }
  }
  if {[llength $channels]} {
    set widest [lindex $channels 0]
    verdict channels [expr {$over == 0}] [format "%d channels, widest %.3f um (%s), %d over %.1f um" \
      [llength $channels] [lindex $widest 0] [lindex $widest 2] $over $max_channel]
  } else {
    verdict channels 0 "no channels found"
  }

  # Report the edge strips, which hold the port registers and are not channels
  if {[dict size $boxes]} {
    lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
    set partition_x0 [tcl::mathfunc::min {*}[lmap box [dict values $boxes] {lindex $box 1}]]
    set partition_y0 [tcl::mathfunc::min {*}[lmap box [dict values $boxes] {lindex $box 2}]]
    set partition_x1 [tcl::mathfunc::max {*}[lmap box [dict values $boxes] {lindex $box 3}]]
    set partition_y1 [tcl::mathfunc::max {*}[lmap box [dict values $boxes] {lindex $box 4}]]
    puts [format "Edge strips to the core: west %.3f um, east %.3f um, south %.3f um, north %.3f um" \
      [expr {$partition_x0 - $cx0}] [expr {$cx1 - $partition_x1}] [expr {$partition_y0 - $cy0}] \
      [expr {$cy1 - $partition_y1}]]
  }
}

if {![info exists core_utilization] && ![info exists max_channel]} {
  error "$design sets neither a utilization target nor a channel limit"
}
if {$failures} { error "utilization and channels: $failures failures" }
puts "Utilization and channels check passed"
