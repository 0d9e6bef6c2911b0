# lir_top constraints (ps, fF)

# Mode: func or shift
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} { error "lir_top.sdc: unknown mode $mode" }

# Clocks
set clk_period [expr {$mode eq "shift" ? 10000 : 1200}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates: 5% on cells and nets; the partitions have views of their own at each corner
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test controls
set test_controls [get_ports {test_mode scan_en}]
set free_test_controls [expr {[info exists ::free_test_controls] && $::free_test_controls}]
if {!$free_test_controls} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  # Scan shift holds test_mode and scan_en high, function holds both low
  set_case_analysis $test_value $test_controls
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Limit the slew at every pin. The partitions' timing models carry no limit on their
# pins, so without this the top's repair leaves the nets into them unrepeated.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Port groups; scan chain 6p + 5 of each pipe and chain 53 shift on ring_clk
set ring_chains {5 11 17 23 29 35 41 47 53}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 54} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_inputs [get_ports [concat desc_valid* desc_data* $core_scan_in]]
set core_outputs [get_ports [concat res_valid* res_data* $core_scan_out]]
set ring_inputs [get_ports [concat ring_in_valid ring_in_data* $ring_scan_in]]
set ring_outputs [get_ports [concat ring_out_valid ring_out_data* $ring_scan_out]]

# Budgets: descriptors come from the adjacent parser, results go to the distant lookup;
# in scan shift every port has 4.0 ns
if {$mode eq "shift"} {
  set core_in 4000
  set core_out 4000
  set ring_in 4000
  set ring_out 4000
} else {
  set core_in 480
  set core_out 540
  set ring_in 4000
  set ring_out 4000
}
set_input_delay {*}$outside -max $core_in $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_out $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max $ring_in $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_out $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# The flow leaves the test controls switching, so that their trees are built and held
if {$free_test_controls} {
  set_input_delay {*}$outside 0 $test_controls
  # The test controls change only around scan shift at a tenth of the core rate, so their
  # trees get 2000 ps rather than a core cycle; this bound exists in the flow alone
  set_max_delay 2000 -from $test_controls
}

# Partition pins on the core clock are timed through the partitions' views at both corners.
# The partitions take inputs 700 ps after the clock and give outputs 700 ps before it; the
# flow reports the top's own share of each such path against 600 ps.

# Asynchronous resets. In function each pin reaches only the first stage of its synchronizer,
# so its delay is zero and its bound counts from the pin; in shift test_mode passes it around
# the synchronizer to the logic, timed from a 4.0 ns input delay like every port.
set core_reset [get_ports rst_n]
set ring_reset [get_ports ring_rst_n]
set core_reset_sync [get_pins {u_core_reset_sync.first_stage_reg/D}]
set ring_reset_sync [get_pins {u_ring_reset_sync.first_stage_reg/D}]
set reset_delay [expr {$mode eq "shift" ? 4000 : 0}]
set reset_bound [expr {$reset_delay + 1200}]
set_input_delay {*}$outside -max $reset_delay $core_reset
set_input_delay {*}$outside -min 0 $core_reset
set_input_delay {*}$ring_outside -max $reset_delay $ring_reset
set_input_delay {*}$ring_outside -min 0 $ring_reset
# Reset pins into the first synchronizer stages, one core period past any input delay
set_max_delay $reset_bound -ignore_clock_latency -from $core_reset -to $core_reset_sync
set_false_path -hold -from $core_reset -to $core_reset_sync
set_max_delay $reset_bound -ignore_clock_latency -from $ring_reset -to $ring_reset_sync
set_false_path -hold -from $ring_reset -to $ring_reset_sync

# Root node crossings between ring_clk and clk
set ring_request [get_pins {u_root.u_node.request_reg/CLK}]
set core_request_sync [get_pins {u_root.u_node.u_crossing.u_request_sync.first_stage_reg/D}]
set core_states [get_pins {u_root.u_node.u_crossing.busy_reg/CLK u_root.u_node.u_crossing.acknowledge_reg/CLK
                           u_root.u_node.u_crossing.ready_reg/CLK}]
set ring_state_syncs [get_pins {u_root.u_node.u_crossing.u_busy_sync.first_stage_reg/D
                                u_root.u_node.u_crossing.u_acknowledge_sync.first_stage_reg/D
                                u_root.u_node.u_crossing.u_ready_sync.first_stage_reg/D}]
set ring_fields [get_pins {u_root.u_node.request_write_reg/CLK u_root.u_node.request_target_reg*/CLK
                           u_root.u_node.request_length_reg*/CLK u_root.u_node.request_address_reg*/CLK
                           u_root.u_node.request_data_reg*/CLK}]
set core_fields [get_pins {u_root.u_node.u_crossing.op_write_reg/D u_root.u_node.u_crossing.op_target_reg*/D
                           u_root.u_node.u_crossing.op_length_reg*/D u_root.u_node.u_crossing.op_address_reg*/D
                           u_root.u_node.u_crossing.op_data_reg*/D}]
set core_response [get_pins {u_root.done_status_reg*/CLK u_root.done_length_reg*/CLK u_root.done_data_reg*/CLK}]
set ring_response [get_pins {u_root.u_node.reply_status_reg*/D u_root.u_node.reply_length_reg*/D
                             u_root.u_node.reply_data_reg*/D}]

# Request into the first stage of its two-flop synchronizer, bounded to one core period
set_max_delay 1200 -ignore_clock_latency -from $ring_request -to $core_request_sync
set_false_path -hold -from $ring_request -to $core_request_sync
# Busy, acknowledge and ready into the first stages of their synchronizers, bounded to one core period
set_max_delay 1200 -ignore_clock_latency -from $core_states -to $ring_state_syncs
set_false_path -hold -from $core_states -to $ring_state_syncs
# Operation fields, held stable while the request is high and copied on accept, at least
# two core cycles after the request rises
set_max_delay 1200 -ignore_clock_latency -from $ring_fields -to $core_fields
set_false_path -hold -from $ring_fields -to $core_fields
# Response, written before the acknowledge rises and held until the request falls, taken by the
# ring side at least two ring cycles after the acknowledge
set_max_delay 1200 -ignore_clock_latency -from $core_response -to $ring_response
set_false_path -hold -from $core_response -to $ring_response
