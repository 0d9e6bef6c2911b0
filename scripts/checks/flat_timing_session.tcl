# Flat lir_top session

set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set pipe_netlist $::env(PIPE_NETLIST)
set pipe_spef $::env(PIPE_SPEF)
set case_file [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]

# Nets with loads but without full parasitics allowed in each copy and in the top
set unannotated_limit 10

# Stop the session with its result line
proc stop {message} {
  global check_title
  puts "$check_title: FAIL, $message"
  exit 1
}

# Run a command and return what it printed; any warning stops the session
proc quiet {what command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} { stop "$what: $message" }
  foreach line [split $log \n] {
    if {![regexp {^(Warning|Error)} $line]} continue
    set known 0
    foreach pattern $allowed { if {[regexp $pattern $line]} { set known 1 } }
    if {!$known} { stop "$what: $line" }
  }
  return $log
}

# Check the inputs
foreach file [list $top_netlist $pipe_netlist $pipe_spef constraints/lir_top.sdc constraints/lir_top_flat.sdc] {
  if {![file exists $file]} { stop "missing file $file" }
}
if {$top_spef eq "none"} {
  puts "note: top parasitics not read (TOP_SPEF=none), so the top's own nets have no wire load"
} elseif {![file exists $top_spef]} {
  stop "missing file $top_spef"
}
if {$case_file ne "" && ![file exists $case_file]} { stop "missing file $case_file" }

# Collect the kit libraries of both levels
set flavors {}
set memories {}
foreach level {lir_pipe lir_top} {
  source flow/$level.tcl
  lappend flavors {*}$vt_flavors
  lappend memories {*}$kit_macros
}
set vt_flavors [lsort -unique $flavors]
set kit_macros [lsort -unique $memories]
source flow/scripts/libs.tcl

# Read the kit; its Liberty has output-pin timing groups that OpenSTA ignores
suppress_msg 1212 1140
set kit_corner [string toupper $corner]
puts "Reading the $kit_corner libraries"

# Read each sequential library through a copy whose clock gates' falling clock arc has no
# condition. With that condition on ENA and SE, OpenSTA timed no register behind a gate whose SE
# is held at 1: in shift, 3,828 endpoints of the partition alone were unconstrained.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set liberty_copies [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] flat_timing_[pid]]
file mkdir $liberty_copies
foreach lib [concat [cell_libs $kit_corner] [macro_libs]] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $lib rb]
    if {[string match *.gz $lib]} { zlib push gunzip $handle }
    set text [read $handle]
    close $handle
    set conditions 0
    set lines {}
    foreach line [split $text \n] {
      if {[string trim $line] eq $gate_condition} {
        incr conditions
      } else {
        lappend lines $line
      }
    }
    set text [join $lines \n]
    if {$conditions == 0} { stop "$lib: no clock gate arc with the condition '$gate_condition'" }
    set lib [file join $liberty_copies [file rootname [file tail $lib]]]
    if {![string match *.lib $lib]} { append lib .lib }
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
    puts "Clock gates: $conditions arc conditions removed in a copy of [file tail $lib]"
  }
  quiet "read_liberty" [list read_liberty $lib]
}
file delete -force $liberty_copies

# Link the top over the partition's netlist. Physical-only cells (fill, taps) have no Liberty
# and become empty black boxes; any other missing module stops the session.
puts "Reading $top_netlist and $pipe_netlist"
quiet "read_verilog" [list read_verilog $top_netlist]
quiet "read_verilog" [list read_verilog $pipe_netlist]
set log [quiet "link_design" {link_design lir_top} {{^Warning 198: }}]
foreach {line module} [regexp -all -inline -line {^Warning 198: .*module (\S+) not found} $log] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $module]} { stop "link_design: module $module not found" }
}
set copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == lir_pipe" *] {get_full_name $cell}]]
if {![llength $copies]} { stop "$top_netlist holds no lir_pipe instance" }
puts "Linked lir_top: [sta::network_leaf_instance_count] leaf instances, partition copies $copies"

# Read the parasitics, the top's first. A copy's SPEF read after it joins its side of each
# net through a partition pin to the top's side at that pin; a top SPEF read later would
# replace the partition's side instead.
if {$top_spef ne "none"} {
  puts "Reading $top_spef"
  quiet "read_spef" [list read_spef $top_spef]
}
set spef_copies $copies
if {[info exists ::env(PIPE_COPIES)] && $::env(PIPE_COPIES) ne ""} {
  set spef_copies $::env(PIPE_COPIES)
  puts "note: partition parasitics read only under $spef_copies (PIPE_COPIES)"
}
foreach copy $spef_copies {
  puts "Reading $pipe_spef under $copy"
  quiet "read_spef -path $copy" [list read_spef -path $copy $pipe_spef]
}

# The copy a pin sits in, or top
proc pin_scope {name} {
  global copies
  set first [lindex [split $name /] 0]
  expr {[string first / $name] > 0 && $first in $copies ? $first : "top"}
}

# Sort a driver as dangling (no load), boundary (its net leaves its copy) or internal
proc net_kind {pin} {
  set scope [pin_scope [get_full_name $pin]]
  set loads 0
  set crosses 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other eq $pin} continue
    if {![$other is_leaf] && ![$other is_top_level_port]} continue
    if {[pin_scope [get_full_name $other]] ne $scope} { set crosses 1 }
    if {[$other is_load]} { incr loads }
  }
  $connected finish
  expr {$loads == 0 ? "dangling" : ($crosses ? "boundary" : "internal")}
}

# Count the drivers without full parasitics in each copy and in the top. Drivers without load
# need none. Without the top's SPEF, the top's own nets and the nets through partition pins
# (boundary nets) are counted but not checked.
proc check_annotation {} {
  global copies top_spef unannotated_limit
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  set section ""
  set expected {}
  set listed {}
  set counts {}
  foreach line [split $log \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set expected $section $count
      dict set listed $section 0
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} { stop "report_parasitic_annotation names an unknown pin: $name" }
      dict incr counts [list [pin_scope $name] [net_kind $pin]]
      dict incr listed $section
    } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
      # A load missing from the partly annotated driver above
    } elseif {[string trim $line] ne ""} {
      stop "report_parasitic_annotation: unparsed line '$line'"
    }
  }
  if {[dict size $expected] != 2} { stop "report_parasitic_annotation printed no counts" }
  dict for {section count} $expected {
    if {[dict get $listed $section] != $count} {
      stop "report_parasitic_annotation counts $count $section drivers but lists [dict get $listed $section]"
    }
  }

  set problems {}
  foreach scope [concat $copies top] {
    lassign [lmap kind {internal boundary dangling} {
      expr {[dict exists $counts [list $scope $kind]] ? [dict get $counts [list $scope $kind]] : 0}
    }] internal boundary dangling
    puts [format "Parasitics %-7s %6d internal and %4d boundary nets not fully annotated, %4d drivers without load" \
      $scope $internal $boundary $dangling]
    if {$top_spef eq "none"} {
      if {$scope eq "top"} continue
      set boundary 0
    }
    if {$internal + $boundary > $unannotated_limit} {
      lappend problems "$scope has [expr {$internal + $boundary}] nets without full parasitics, limit $unannotated_limit"
    }
  }
  if {$top_spef eq "none"} {
    puts "note: the top's own nets and the boundary nets are not checked without the top's parasitics"
  }
  foreach problem $problems { puts "FAIL: $problem" }
  if {[llength $problems]} { stop [lindex $problems 0] }
}

check_annotation

# Read the constraints of the mode, and those that the partitions' netlists add. With the tree
# counted as built, the SDC's port delays count from the register nearest the mean clock
# arrival of this layout.
puts "Reading constraints/lir_top.sdc in $mode mode"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# Hide the copies' registers from all_registers while lir_top.sdc is read. The top's sign-off
# takes that mean over the top's own registers, because the partitions are blocks there, and
# the copies' 23,000 registers would move the port references about 16 ps later at SS.
rename ::sta::all_registers ::sta::all_registers_of_design
proc ::sta::all_registers {args} {
  lmap object [all_registers_of_design {*}$args] {
    if {[pin_scope [get_full_name $object]] ne "top"} continue
    set object
  }
}
quiet "constraints/lir_top.sdc ($mode)" {read_sdc constraints/lir_top.sdc}
rename ::sta::all_registers {}
rename ::sta::all_registers_of_design ::sta::all_registers

# Report the port references, and stop if one lies inside a copy
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "Port reference $clock: $pin"
  if {[pin_scope $pin] ne "top"} { stop "port delays of $clock count from $pin, inside a copy" }
}
puts "Reading constraints/lir_top_flat.sdc"
quiet "constraints/lir_top_flat.sdc" {read_sdc constraints/lir_top_flat.sdc}

# Apply the bad case, if any
if {$case_file ne ""} {
  puts "Case: $case_file"
  quiet "$case_file" [list source $case_file]
}
set_propagated_clock [all_clocks]
puts "Clocks: [join [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}] {, }]"

# Every register clock pin must see exactly one clock, clock gates aside
proc register_clock_pins {} {
  set found {}
  set unclocked {}
  set mixed {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    switch [llength $clocks] {
      0 { lappend unclocked [get_full_name $pin] }
      1 { dict lappend found [lindex $clocks 0] $pin }
      default { lappend mixed "[get_full_name $pin] ([join $clocks {, }])" }
    }
  }
  if {[llength $unclocked]} {
    stop "[llength $unclocked] register clock pins see no clock, such as [lrange $unclocked 0 2]"
  }
  if {[llength $mixed]} {
    stop "[llength $mixed] register clock pins see more than one clock, such as [lrange $mixed 0 2]"
  }
  return $found
}
