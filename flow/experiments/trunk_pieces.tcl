# Experiment, outside the flow: list each clock trunk piece over 1 um off the trunk layers with
# the pins of its net and the other clock tree pins near it
#   DESIGN=lir_pipe OUT=<build folder> FROM=<database in OUT, no .odb> \
#     openroad -no_init -exit flow/experiments/trunk_pieces.tcl
source flow/scripts/load.tcl
source scripts/checks/layout_rules_common.tcl
open_checkpoint $out/$::env(FROM).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_tree $block [clock_ports $block constraints/$design.sdc]] trunk_nets leaf_nets seen
lassign [off_layer_pieces $tech $trunk_nets $clock_trunk_layers] routed pieces
set near 2.5

# Index every clock tree pin by location
set tree_pins {}
foreach name [dict keys $seen] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend tree_pins [list [$net getName] [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] \
      [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Describe each long piece
set long 0
foreach piece [lsort -real -decreasing -index 0 $pieces] {
  lassign $piece length net_name layer x0 y0 x1 y1
  if {$length <= $dbu} break
  incr long
  puts [format "Piece %.3f um on %s of %s at (%.3f %.3f) (%.3f %.3f)" [expr {double($length) / $dbu}] $layer \
    $net_name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  set reach [expr {round($near * $dbu)}]
  foreach pin $tree_pins {
    lassign $pin pin_net inst master mterm px0 py0 px1 py1
    if {$px0 > $x1 + $reach || $px1 < $x0 - $reach || $py0 > $y1 + $reach || $py1 < $y0 - $reach} continue
    set own [expr {$pin_net eq $net_name ? "own" : "other"}]
    puts [format "  %-5s %s/%s (%s) on %s at (%.3f %.3f) (%.3f %.3f)" $own $inst $mterm $master $pin_net \
      [expr {double($px0) / $dbu}] [expr {double($py0) / $dbu}] [expr {double($px1) / $dbu}] [expr {double($py1) / $dbu}]]
  }
}
puts "Trunk pieces: $long over 1 um on [llength $trunk_nets] trunk nets, $routed routed"
