# SLVT share

# Read the settings and the database, then any broken case
set design $::env(DESIGN)
source flow/$design.tcl
puts "Reading $::env(CHECKPOINT)"
read_db $::env(CHECKPOINT)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]

# Count the level's own standard cells. Fill, decap, taps and ties carry no logic and are
# left out, as are macros and partitions.
set counted 0
set slvt 0
set left_out {}
set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} continue
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
    dict incr left_out $type
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    dict incr by_master [$master getName]
  }
}
set labels {CORE_SPACER "fill and decap" CORE_WELLTAP taps CORE_TIEHIGH "tie-high" CORE_TIELOW "tie-low"}
puts "Left out: [join [lmap {type count} $left_out {format "%s %d" [dict get $labels $type] $count}] {, }]"
if {$counted == 0} { error "no standard cells counted in $::env(CHECKPOINT)" }

# Report the commonest SLVT masters
set ranked [lsort -integer -decreasing -stride 2 -index 1 $by_master]
foreach {name count} [lrange $ranked 0 9] { puts [format "  %6d  %s" $count $name] }

set share [expr {double($slvt) / $counted}]
set message [format "SLVT: %d of %d standard cells, %.2f%%, limit %.0f%%" $slvt $counted \
  [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
if {$share > $slvt_share_limit} {
  puts "FAIL $message"
  error "SLVT share over the limit"
}
puts "pass $message"
puts "SLVT check passed"
