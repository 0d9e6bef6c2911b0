# Scan chain stitching

# Scan flops under each clock port, found through the clock nets' buffers, inverters and
# clock gates. A flop behind an odd number of inverters would shift on the other edge, so
# it stops the stage.
proc scan_domains {clocks} {
  set block [ord::get_db_block]
  set domains {}
  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on clock port $clock" }
    set flops {}
    set pending [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $pending]} {
      lassign [lindex $pending 0] net inverted
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
          if {$inverted} { error "[$inst getName] is clocked on the falling edge of $clock" }
          lappend flops $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          lappend pending [list [[$inst findITerm GCLK] getNet] $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] $flip]
            }
          }
        }
      }
    }
    dict set domains $clock $flops
  }
  return $domains
}

# Center of an instance in microns
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Location of a port's first pin shape in microns
proc port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  error "port [$bterm getName] has no pin shape"
}

# Split the flops of one domain into vertical strips of equal count, one a chain, and order
# each strip as a serpentine over bands of rows. The band is as tall as the mean spacing of
# the strip's flops, so that the serpentine's turns and runs are about equally long.
proc order_chains {flops count} {
  set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  set placed {}
  foreach flop $flops {
    lappend placed [list $flop {*}[inst_center $flop]]
  }
  set placed [lsort -real -index 1 $placed]

  set chains {}
  set total [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $placed $first $last]
    if {![llength $strip]} { error "chain $chain of $count would be empty" }

    # Size the bands from the strip's extent
    set xs [lmap entry $strip {lindex $entry 1}]
    set ys [lmap entry $strip {lindex $entry 2}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $row_height)}]
    set spacing [expr {sqrt($width * $height / [llength $strip])}]
    set band [expr {max(1, round($spacing / $row_height)) * $row_height}]
    set bottom [tcl::mathfunc::min {*}$ys]

    # Walk the bands bottom to top, alternating direction (lsort is stable)
    set banded {}
    foreach entry $strip {
      lassign $entry flop x y
      set index [expr {int(floor(($y - $bottom) / $band))}]
      set key [expr {$index % 2 ? -$x : $x}]
      lappend banded [list $flop $index $key]
    }
    set banded [lsort -real -index 2 $banded]
    set banded [lsort -integer -index 1 $banded]
    lappend chains [lmap entry $banded {lindex $entry 0}]
  }
  return $chains
}

# Net that feeds a chain from its scan_in port: the port's own net, or the output of the
# port buffer on it
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "[$bterm getName] has no net" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { return [$output getNet] }
      }
    }
    error "[$bterm getName] already drives [$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $net
}

# Drive a scan_out port from a chain's last QN. The tie-low that the RTL left there is cut
# where it enters the port buffer, or, with no buffer, the port moves to the QN net.
proc drive_scan_output {bterm qn_net} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "[$bterm getName] has no net" }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} { error "[$bterm getName] has no driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    $bterm disconnect
    $bterm connect $qn_net
    return
  }
  if {![regexp {^(BUF|HB)} $master]} {
    error "[$bterm getName] is driven by [$inst getName] ($master), not by a tie cell or buffer"
  }
  if {[llength [$net getITerms]] != 1} { error "[$bterm getName] buffer also drives other pins" }
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  set tie_driver NULL
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} { set tie_driver [[$iterm getInst] getMaster] }
  }
  if {$tie_driver eq "NULL" || ![string match TIE* [$tie_driver getName]]} {
    error "[$bterm getName] is already driven through [$inst getName]"
  }
  $input disconnect
  $input connect $qn_net
}

# Stitch every domain's chains, SI from the previous QN, and write the chain list
proc stitch_scan_chains {chain_plan limit exempt file} {
  set block [ord::get_db_block]

  # Own chains take the last scan ports, below them are the partitions' chains
  set total 0
  foreach {clock count} $chain_plan { incr total $count }
  set ports 0
  while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} { incr ports }
  if {$ports < $total} { error "$total chains planned but only $ports scan_in ports" }
  set port [expr {$ports - $total}]

  set domains [scan_domains [dict keys $chain_plan]]
  set claimed {}
  foreach {clock flops} $domains {
    foreach flop $flops {
      if {[dict exists $claimed [$flop getName]]} {
        error "[$flop getName] is clocked by both [dict get $claimed [$flop getName]] and $clock"
      }
      dict set claimed [$flop getName] $clock
    }
  }
  set loose {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $claimed [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] scan flops on no planned clock, such as [lrange $loose 0 4]"
  }

  set handle [open $file w]
  puts $handle "# chain port clock length"
  set stitched 0
  foreach {clock count} $chain_plan {
    set flops [dict get $domains $clock]
    if {[llength $flops] > $count * $limit} {
      error "$clock has [llength $flops] scan flops, more than $count chains of $limit"
    }
    foreach chain [order_chains $flops $count] {
      set in_bterm [$block findBTerm "scan_in\[$port\]"]
      set out_bterm [$block findBTerm "scan_out\[$port\]"]

      # Start at the end nearer the scan_in pin
      lassign [port_location $in_bterm] port_x port_y
      lassign [inst_center [lindex $chain 0]] head_x head_y
      lassign [inst_center [lindex $chain end]] tail_x tail_y
      if {abs($tail_x - $port_x) + abs($tail_y - $port_y) < abs($head_x - $port_x) + abs($head_y - $port_y)} {
        set chain [lreverse $chain]
      }

      # Link SI to the previous stage
      set previous [scan_input_net $in_bterm]
      set wire 0.0
      set last_x $port_x
      set last_y $port_y
      foreach flop $chain {
        if {[regexp $exempt [$flop getName]]} { error "synchronizer stage [$flop getName] in a chain" }
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        lassign [inst_center $flop] x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
      }
      drive_scan_output $out_bterm $previous
      lassign [port_location $out_bterm] x y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

      puts $handle "$port [$in_bterm getName] $clock [llength $chain]"
      puts [format "Scan chain %d: %s, %d flops, %.0f um from port to port, %s to %s" $port $clock \
        [llength $chain] $wire [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr stitched [llength $chain]
      incr port
    }
  }
  close $handle
  puts "Scan stitch: $stitched flops in $total chains"
  return $stitched
}

# Every scan flop's SE and every clock gate's test enable on the scan_en port, through buffers
proc check_scan_enables {} {
  set block [ord::get_db_block]
  set tree {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      } else {
        dict set tree [$inst getName]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  set loose {}
  set gates 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[string match SDFH* $master]} {
      incr flops
    } else {
      continue
    }
    if {![dict exists $tree [$inst getName]/SE]} { lappend loose [$inst getName] }
  }
  if {[llength $loose]} {
    error "[llength $loose] scan flops or clock gates have SE off scan_en, such as [lrange $loose 0 4]"
  }
  puts "Scan enable: SE of $flops scan flops and $gates clock gates on scan_en"
}
