# Clock trunk routing

# Route the clock trunk again on its own layers. With -clock alone the global router still
# runs some trunk edges below them, and the detailed router follows those guides. Call this
# after the last global route and timing estimate, because the router keeps the net list and
# holds only the trunk routes afterwards. The trunk nets do not see the other nets' usage.
# Where the trunk layers alone overflow, the overflow is reported and left to the detailed
# router rather than stopping the stage.
#
# Hold back part of each trunk layer in this route. Gcells where supply straps and reserved
# tracks take most of a trunk layer's tracks then get no trunk edge, which the detailed router
# would otherwise run below the trunk layers (run pipe-trunk-2: 31 pieces below M5 fell to 23).
# At 0.7 the route did not converge.
set clock_trunk_holdback 0.4

proc route_clock_trunk {} {
  global signal_layers clock_trunk_layers clock_trunk_holdback
  set block [ord::get_db_block]

  # Find the clock nets whose loads are all tree cells
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} { set trunk 0; break }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set trunk 0 }
    }
    if {$trunk} { lappend names [$net getName] }
  }
  if {![llength $names]} { error "no clock trunk net found" }

  # Route them alone. Their pins lie below the lowest layer, so the estimator reports
  # missing pin routes for every one; those messages are held back.
  set start [clock seconds]
  suppress_message EST 26
  set_routing_layers -signal $clock_trunk_layers -clock $clock_trunk_layers
  set trunk_layers [split $clock_trunk_layers -]
  foreach layer $trunk_layers { set_global_routing_layer_adjustment $layer $clock_trunk_holdback }
  set_nets_to_route $names
  utl::teeStringBegin
  global_route -allow_congestion -verbose
  set log [utl::teeStringEnd]
  foreach layer $trunk_layers { set_global_routing_layer_adjustment $layer 0 }
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  unsuppress_message EST 26
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "the clock trunk route printed no congestion total"
  }
  puts "Clock trunk: [llength $names] nets routed on $clock_trunk_layers, $clock_trunk_holdback held back, in [expr {[clock seconds] - $start}] s, overflow $overflow"
}
