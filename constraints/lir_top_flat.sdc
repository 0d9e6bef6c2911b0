# lir_top constraints added for flat timing (ps)
# Read after lir_top.sdc when the partitions are read as netlists. The partition's own
# crossing exceptions and SRAM derates then apply under each copy, as they do when the
# partition is signed off alone.

# SRAM derates: 10%, since the macros have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# Crossings between ring_clk and clk inside each partition
foreach copy [lmap cell [get_cells -filter "ref_name == lir_pipe" *] {get_full_name $cell}] {
  set ring_request [get_pins $copy/u_node.request_reg/CLK]
  set core_request_sync [get_pins $copy/u_node.u_crossing.u_request_sync.first_stage_reg/D]
  set core_states [get_pins [list $copy/u_node.u_crossing.busy_reg/CLK $copy/u_node.u_crossing.acknowledge_reg/CLK \
    $copy/u_node.u_crossing.ready_reg/CLK]]
  set ring_state_syncs [get_pins [list $copy/u_node.u_crossing.u_busy_sync.first_stage_reg/D \
    $copy/u_node.u_crossing.u_acknowledge_sync.first_stage_reg/D $copy/u_node.u_crossing.u_ready_sync.first_stage_reg/D]]
  set ring_fields [get_pins [list $copy/u_node.request_write_reg/CLK $copy/u_node.request_target_reg*/CLK \
    $copy/u_node.request_length_reg*/CLK $copy/u_node.request_address_reg*/CLK $copy/u_node.request_data_reg*/CLK]]
  set core_fields [get_pins [list $copy/u_node.u_crossing.op_write_reg/D $copy/u_node.u_crossing.op_target_reg*/D \
    $copy/u_node.u_crossing.op_length_reg*/D $copy/u_node.u_crossing.op_address_reg*/D \
    $copy/u_node.u_crossing.op_data_reg*/D]]
  set core_response [get_pins [list $copy/u_control.done_status_reg*/CLK $copy/u_control.done_length_reg*/CLK \
    $copy/u_control.done_data_reg*/CLK]]
  set ring_response [get_pins [list $copy/u_node.reply_status_reg*/D $copy/u_node.reply_length_reg*/D \
    $copy/u_node.reply_data_reg*/D]]

  # Request into the first stage of its synchronizer, bounded to one core period
  set_max_delay 1200 -ignore_clock_latency -from $ring_request -to $core_request_sync
  set_false_path -hold -from $ring_request -to $core_request_sync

  # Busy, acknowledge and ready into the first stages of their synchronizers
  set_max_delay 1200 -ignore_clock_latency -from $core_states -to $ring_state_syncs
  set_false_path -hold -from $core_states -to $ring_state_syncs

  # Operation fields, held while the request is high
  set_max_delay 1200 -ignore_clock_latency -from $ring_fields -to $core_fields
  set_false_path -hold -from $ring_fields -to $core_fields

  # Response, held until the request falls
  set_max_delay 1200 -ignore_clock_latency -from $core_response -to $ring_response
  set_false_path -hold -from $core_response -to $ring_response
}
