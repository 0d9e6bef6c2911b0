# Experiment, outside the flow: hold the clock trunk for the route of the other nets, sourced by
# trunk_blocked.tcl, or run alone on the 7_trunk.odb that trunk_blocked.tcl wrote with HOLD=0:
#   DESIGN=lir_pipe OUT=<the copy> openroad -no_init -exit flow/experiments/trunk_hold.tcl
if {![info exists trunk_nets]} {
  source flow/scripts/load.tcl
  source scripts/checks/layout_rules_common.tcl
  open_checkpoint $out/7_trunk.odb
  set block [ord::get_db_block]
  lassign [clock_tree $block [clock_ports $block constraints/$design.sdc]] trunk_nets leaf_nets seen
}

# Hold the trunk for the route of the other nets: mark each trunk net special and copy its
# wiring into special wiring, which the router takes as fixed. The regular wiring stays.
set held 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point getX]
        set y [$point getY]
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net setSpecial
  incr held
}
puts "trunk nets held: $held"
set handle [open $out/held_nets.txt w]
foreach net $trunk_nets { puts $handle [$net getName] }
close $handle
write_db $out/7_trunk.odb
