# Routed ECO: detailed route of the changed nets

# Route in sessions of their own. The router can stop with DRT-1231, a pin without an access
# point, on a net that the ECO did not touch. It keeps the design it read first for the rest of
# its session, so the session destroys the named nets' wires in the database and exits with
# status 3, and the next session routes them too. A session that ends with violations on
# double-width nets alone does the same for those nets (below). At most four sessions run.
if {![info exists ::env(ECO_ROUTE_ROUND)]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  for {set round 1} {1} {incr round} {
    puts "ECO route: session $round"
    if {![catch {exec env ECO_ROUTE_ROUND=$round openroad -no_init -exit -threads $threads [info script] \
        >@ stdout 2>@ stderr}]} break
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3 || $round == 4} {
      error "ECO route session $round failed: $::errorCode"
    }
  }
  exit
}

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_droute"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
if {![file exists $out/${stage}_placed.odb]} {
  if {[file exists $out/$stage.odb] && [file mtime $out/$stage.odb] >= [file mtime $out/$from.odb]} {
    puts "ECO: nothing to route, $out/$stage.odb is the routed database"
    exit
  }
  error "$out/${stage}_placed.odb is missing: run eco.tcl first"
}
open_checkpoint $out/${stage}_placed.odb
set block [ord::get_db_block]

# Route in detail, from the kept wires
set start [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
utl::teeStringBegin
set failed [catch {detailed_route -verbose 1 -output_drc $out/reports/${stage}_drc.rpt -drc_report_iter_step 10} message]
set log [utl::teeStringEnd]
if {$failed} {
  set access_lines [regexp -all -inline -line {^.*DRT-1231.*$} "$log\n$message"]
  if {![llength $access_lines]} { error "detailed route: $message" }
  set blocked {}
  foreach line $access_lines {
    foreach word [regexp -all -inline {[^\s(),:]+} $line] {
      set word [string trimright $word .]
      set net [$block findNet $word]
      if {$net eq "NULL" && [set iterm [$block findITerm $word]] ne "NULL"} { set net [$iterm getNet] }
      if {$net ne "NULL" && $net ni $blocked} { lappend blocked $net }
    }
  }
  if {![llength $blocked]} { error "detailed route: no net named in [lindex $access_lines 0]" }
  foreach net $blocked {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  write_db $out/${stage}_placed.odb
  puts "ECO: DRT-1231 on [llength $blocked] nets ([lmap net [lrange $blocked 0 4] {$net getName}]) after\
    [expr {[clock seconds] - $start}] s, their wires destroyed for the next session"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
puts "ECO detailed route: $violations violations in [expr {[clock seconds] - $start}] s"

# A double-width net can break the rectangle-only rule where it meets its own vias, which no
# further pass mends (run top-final-21: three Rect Only misses on net11284, a scan output wire
# at double width on M3, from the 7th pass to the 64th). Where every violation lies on such
# nets alone, they lose the rule and their wires, and the next session routes them at the
# default width. Any other violation stops the stage.
if {$violations > 0} {
  set report $out/reports/${stage}_drc.rpt
  if {![file exists $report]} { error "the ECO route leaves $violations violations and wrote no $report" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set listed [regexp -all -line {^violation type:} $text]
  set wide {}
  set other 0
  foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
    set names [lmap word [regexp -all -inline {net:\S+} $line] {string range $word 4 end}]
    set all_wide [expr {[llength $names] > 0}]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} { set all_wide 0 }
    }
    if {!$all_wide} { incr other; continue }
    foreach name $names { if {$name ni $wide} { lappend wide $name } }
  }
  if {$listed != $violations || $listed != [llength [regexp -all -inline -line {^\s*srcs:.*$} $text]]} {
    write_db $out/${stage}_failed.odb
    error "the ECO route counts $violations violations and $report lists $listed: not read"
  }
  if {$other > 0 || ![llength $wide]} {
    write_db $out/${stage}_failed.odb
    error "the ECO route leaves $violations violations, listed in $report"
  }
  foreach name $wide {
    set net [$block findNet $name]
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  write_db $out/${stage}_placed.odb
  puts "ECO: $violations violations on [llength $wide] nets of double width alone ([lrange $wide 0 4]),\
    their rule dropped and their wires destroyed for the next session"
  exit 3
}

# Save before extraction, which drops the router's patches, then time the patched layout
check_antennas -report_file $out/reports/${stage}_antennas.rpt
write_db $out/$stage.odb
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/reports/$stage.spef
foreach corner $corners { read_spef -corner $corner $out/reports/$stage.spef }
report_eco_timing $stage
