# lir_pipe constraints (ps, fF)

# Mode: func or shift
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} { error "lir_pipe.sdc: unknown mode $mode" }

# Clocks
set clk_period [expr {$mode eq "shift" ? 10000 : 1200}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates: 5% on cells and nets, 10% on the SRAMs, which have only a typical view
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# Test controls
set test_controls [get_ports {test_mode scan_en}]
set free_test_controls [expr {[info exists ::free_test_controls] && $::free_test_controls}]
if {!$free_test_controls} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  # Scan shift holds test_mode and scan_en high, function holds both low
  set_case_analysis $test_value $test_controls
}

# Drivers and loads at the partition pins; views for the top are written without drivers
set data_inputs [get_ports {desc_valid desc_data* time_tick rst_n ring_in_* ring_rst_n scan_in* test_mode scan_en}]
if {![info exists ::ideal_drivers] || !$::ideal_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core clock interface: the top's own paths to and from these pins take 600 ps, which
# leaves 100 ps of the 700 ps budget for skew and derate
set outside [at_mean_arrival clk]
set core_inputs [get_ports {desc_valid desc_data* time_tick rst_n}]
set core_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$outside -max 700 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 700 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# The flow leaves the test controls switching, so that their trees are built and held
if {$free_test_controls} {
  set_input_delay {*}$outside 0 $test_controls
  # The test controls change only around scan shift at a tenth of the core rate, so their
  # trees get 2000 ps rather than a core cycle; this bound exists in the flow alone
  set_max_delay 2000 -from $test_controls
}

# Ring interface
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 6000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 6000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports: chains 0 to 4 shift on clk, chain 5 on ring_clk
set ring_scan_in [get_ports {scan_in[5]}]
set ring_scan_out [get_ports {scan_out[5]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
if {$mode eq "shift"} {
  set core_scan_budget 4000
  set ring_scan_budget 4000
} else {
  set core_scan_budget 700
  set ring_scan_budget 6000
}
set_input_delay {*}$outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Crossings between ring_clk and clk
set ring_request [get_pins {u_node.request_reg/CLK}]
set core_request_sync [get_pins {u_node.u_crossing.u_request_sync.first_stage_reg/D}]
set core_states [get_pins {u_node.u_crossing.busy_reg/CLK u_node.u_crossing.acknowledge_reg/CLK
                           u_node.u_crossing.ready_reg/CLK}]
set ring_state_syncs [get_pins {u_node.u_crossing.u_busy_sync.first_stage_reg/D
                                u_node.u_crossing.u_acknowledge_sync.first_stage_reg/D
                                u_node.u_crossing.u_ready_sync.first_stage_reg/D}]
set ring_fields [get_pins {u_node.request_write_reg/CLK u_node.request_target_reg*/CLK
                           u_node.request_length_reg*/CLK u_node.request_address_reg*/CLK
                           u_node.request_data_reg*/CLK}]
set core_fields [get_pins {u_node.u_crossing.op_write_reg/D u_node.u_crossing.op_target_reg*/D
                           u_node.u_crossing.op_length_reg*/D u_node.u_crossing.op_address_reg*/D
                           u_node.u_crossing.op_data_reg*/D}]
set core_response [get_pins {u_control.done_status_reg*/CLK u_control.done_length_reg*/CLK
                             u_control.done_data_reg*/CLK}]
set ring_response [get_pins {u_node.reply_status_reg*/D u_node.reply_length_reg*/D u_node.reply_data_reg*/D}]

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
