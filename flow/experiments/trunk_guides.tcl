# Experiment, outside the flow: set each piece of clock trunk wiring over 1 um off the trunk
# layers, as the layout rule check finds them, against the net's own route guides (run
# trunk-probe-1). For each piece it prints how much of its length lies outside the net's
# guides on the piece's own layer, how much lies under the net's guides on the trunk layers,
# and whether a pin of the net lies at the piece. Reads a final database, writes nothing:
#   DESIGN=lir_pipe CHECKPOINT=build/lir_pipe/final/lir_pipe.odb \
#     openroad -no_init -exit -threads 1 flow/experiments/trunk_guides.tcl
set design $::env(DESIGN)
source flow/$design.tcl
source flow/scripts/geometry.tcl
source scripts/checks/layout_rules_common.tcl
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [clock_tree $block [clock_ports $block constraints/$design.sdc]] trunk_nets leaf_nets seen
lassign [off_layer_pieces $tech $trunk_nets $clock_trunk_layers] routed found
set trunk_layers [split $clock_trunk_layers -]
set allowance [um_to_dbu 1.0]
set near_pin [um_to_dbu 0.2]

# Length of a piece's long axis that a list of boxes covers
proc covered_length {x0 y0 x1 y1 boxes} {
  set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
  set spans {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 > $x1 || $bx1 < $x0 || $by0 > $y1 || $by1 < $y0} continue
    if {$horizontal} {
      lappend spans [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
    } else {
      lappend spans [list [expr {max($by0, $y0)}] [expr {min($by1, $y1)}]]
    }
  }
  set total 0
  set reached {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$reached eq "" || $low > $reached} {
      incr total [expr {$high - $low}]
      set reached $high
    } elseif {$high > $reached} {
      incr total [expr {$high - $reached}]
      set reached $high
    }
  }
  return $total
}

set count 0
set off_guide 0
set under_trunk 0
set at_pin 0
foreach piece [lsort -integer -decreasing -index 0 $found] {
  lassign $piece length name layer x0 y0 x1 y1
  if {$length <= $allowance} continue
  incr count
  set net [$block findNet $name]
  set own {}
  set trunk {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set guide_layer [[$guide getLayer] getName]
    if {$guide_layer eq $layer} { lappend own $corners }
    if {$guide_layer in $trunk_layers} { lappend trunk $corners }
  }
  if {![llength $own] && ![llength $trunk]} { error "$name has no route guides in [$::env(CHECKPOINT)]" }
  set outside [expr {$length - [covered_length $x0 $y0 $x1 $y1 $own]}]
  set under [covered_length $x0 $y0 $x1 $y1 $trunk]
  if {$outside > [um_to_dbu 0.3]} { incr off_guide }
  if {$under >= $length - [um_to_dbu 0.1]} { incr under_trunk }
  set pin 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$box xMin] <= $x1 + $near_pin && [$box xMax] >= $x0 - $near_pin \
        && [$box yMin] <= $y1 + $near_pin && [$box yMax] >= $y0 - $near_pin} { set pin 1 }
  }
  incr at_pin $pin
  puts [format "%.3f um on %s at (%.3f, %.3f): %.3f um outside its layer's guides, %.3f um under trunk-layer guides, pin %s  %s" \
    [dbu_to_um $length] $layer [dbu_to_um $x0] [dbu_to_um $y0] [dbu_to_um $outside] [dbu_to_um $under] \
    [expr {$pin ? "at the piece" : "none"}] $name]
}
puts "$count pieces over 1 um; $off_guide run over 0.3 um outside the net's guides on their own layer;\
 $under_trunk lie wholly under the net's guides on $clock_trunk_layers; $at_pin lie at a pin of the net"
