# Detailed route

# Where the level sets a trunk window, route the clock trunk, then again its nets that left their
# layers, then every other net with the trunk held, then the whole layout with the trunk
# released, each in a session of its own, because the router keeps the design it read first for
# the rest of its session
if {![info exists ::env(ROUTE_PHASE)]} {
  source flow/$::env(DESIGN).tcl
  if {[info exists clock_trunk_window]} {
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
    foreach phase {trunk repair signal} {
      puts "Detailed route: $phase session"
      exec env ROUTE_PHASE=$phase openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
    }
    puts "Detailed route: clean-up session"
    exec env CLEAN_FROM=7_droute_held CLEAN_TO=7_droute openroad -no_init -exit -threads $threads \
      flow/scripts/route_clean.tcl >@ stdout 2>@ stderr
    exit
  }
  set ::env(ROUTE_PHASE) all
}

source flow/scripts/load.tcl
source flow/scripts/geometry.tcl
source flow/scripts/clock_trunk.tcl

# Count the violations of a trunk session that touch more than one net and the blockages below
# the trunk. A wire of a routed net too close to a blockage alone is left in: the blockages go
# after the session, and the clean-up route judges the whole layout again (run release-10: one M4
# spacing miss of clknet_0_clk_free_2 against a blockage in the repair route).
proc violations_beyond_blockages {counted report} {
  if {$counted == 0} { return 0 }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set listed 0
  set blockage_only 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "bbox = *" $line]} continue
    if {[string match "violation type: *" $line]} {
      incr listed
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      set nets [regexp -all -inline {net:\S+} $sources]
      set rest [string trim [regsub -all {net:\S+|obstruction:} $sources ""]]
      if {[llength $nets] == 1 && $rest eq "" && [string match *obstruction:* $sources]} {
        incr blockage_only
      }
    } else {
      error "unparsed line in $report: $line"
    }
  }
  if {$listed != $counted} {
    error "$report lists $listed violations where the router counted $counted"
  }
  if {$blockage_only > 0} {
    puts "Detailed route: $blockage_only of $counted violations are between one net and the blockages alone"
  }
  return [expr {$counted - $blockage_only}]
}

# Trunk alone
if {$::env(ROUTE_PHASE) eq "trunk"} {
  open_checkpoint $out/6_groute.odb
  if {![grt::have_routes]} { error "$out/6_groute.odb holds no global route" }
  set violations [violations_beyond_blockages [route_trunk_blocked] $out/reports/7_trunk_drc.rpt]
  if {$violations > 0} {
    write_db $out/7_trunk_failed.odb
    error "the clock trunk route leaves $violations violations, listed in $out/reports/7_trunk_drc.rpt"
  }
  write_db $out/7_trunk.odb
  exit
}

# Trunk nets that left their layers, again
if {$::env(ROUTE_PHASE) eq "repair"} {
  open_checkpoint $out/7_trunk.odb
  set violations [violations_beyond_blockages [repair_trunk_pieces] $out/reports/7_trunk_repair_drc.rpt]
  if {$violations > 0} {
    write_db $out/7_trunk_failed.odb
    error "the clock trunk repair route leaves $violations violations, listed in $out/reports/7_trunk_repair_drc.rpt"
  }
  write_db $out/7_trunk_repaired.odb
  exit
}

# Every net at once, on the global route's layers
if {$::env(ROUTE_PHASE) eq "all"} {
  open_checkpoint $out/6_groute.odb
  if {![grt::have_routes]} { error "$out/6_groute.odb holds no global route" }
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  detailed_route -verbose 1 \
    -output_drc $out/reports/7_droute_drc.rpt -drc_report_iter_step 10
  set violations [drt::detailed_route_num_drvs]
  puts "Detailed route: $violations violations"
  if {$violations > 0} {
    write_db $out/7_droute_failed.odb
    error "detailed route leaves $violations violations, listed in $out/reports/7_droute_drc.rpt"
  }
  check_antennas -report_file $out/reports/7_droute_antennas.rpt
  write_db $out/7_droute.odb
  exit
}

# Every other net, on the global route's layers, with the trunk held
open_checkpoint $out/7_trunk_repaired.odb
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
hold_trunk
detailed_route -verbose 1 \
  -output_drc $out/reports/7_droute_drc.rpt -drc_report_iter_step 10

# Stop on any violation
set violations [drt::detailed_route_num_drvs]
puts "Detailed route: $violations violations"
release_trunk
if {$violations > 0} {
  write_db $out/7_droute_failed.odb
  error "detailed route leaves $violations violations, listed in $out/reports/7_droute_drc.rpt"
}

# Save for the clean-up session
write_db $out/7_droute_held.odb
