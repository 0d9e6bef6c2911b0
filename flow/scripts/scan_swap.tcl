# Scan flop swap

# Synchronizer stages (lir_sync, lir_reset_sync) stay plain flops and join no chain
set scan_exempt {_sync\.(first_stage|second_stage|q)_reg$}

# Replace every other DFFHQNxN by SDFHxN of the same flavor, at the same place and under the
# same name. SE goes to the scan_en port. SI takes the flop's own QN until the chains are
# stitched, so that nothing floats; SDFH has only QN, so a stitched chain inverts at every stage.
proc swap_scan_flops {} {
  global scan_exempt
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  if {$scan_en eq "NULL"} { error "scan_en drives no net" }

  set swapped 0
  set exempt 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$old_master getName] -> drive flavor]} continue
    if {[regexp $scan_exempt [$inst getName]]} {
      incr exempt
      continue
    }
    set new_master [$db findMaster SDFHx${drive}_$flavor]
    if {$new_master eq "NULL"} { error "no SDFHx${drive}_$flavor for [$inst getName]" }

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $new_master $name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    set own_output [dict get $nets QN]
    if {$own_output eq "NULL"} {
      set own_output [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $own_output
    }
    [$flop findITerm SI] connect $own_output
    incr swapped
  }
  global_connect
  puts "Scan swap: $swapped flops now SDFH, SE on scan_en, SI on own QN; $exempt synchronizer stages kept"
  return $swapped
}

# Flops that are not scan flops, clock gates and synchronizer stages aside
proc count_plain_flops {} {
  global scan_exempt
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $name] && ![regexp $scan_exempt [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  return $plain
}
