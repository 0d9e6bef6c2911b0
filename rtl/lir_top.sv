// Kingussie-LIR top level

module lir_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [7:0]   desc_valid,
  // Reserved descriptor bits 49:21 are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [767:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   res_valid,
  output logic [511:0] res_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 48 to 53 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [53:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [53:0]  scan_out
);

  logic             core_reset_sync_n;
  logic             ring_reset_sync_n;
  logic             core_reset_n;
  logic             ring_reset_n;
  logic [7:0]       pipe_reset_n;
  logic [7:0]       pipe_ring_reset_n;

  logic [7:0]       west_valid;
  logic [7:0][45:0] west_key;
  logic [7:0][20:0] west_handle;

  logic [7:0]       pipe_res_valid;
  logic [7:0][63:0] pipe_res_data;
  logic [7:0][63:0] east_data;
  logic [7:0][1:0]  east_color;
  logic [7:0][13:0] east_length;

  logic             period_write;
  logic [15:0]      period_value;
  logic [15:0]      tick_period;
  logic             time_tick;
  logic [4:0]       pair_select;
  logic [79:0]      pair_value;

  logic [8:0]       chain_valid;
  logic [8:0][15:0] chain_data;

  // Synchronize the resets
  lir_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .pin_reset_n (rst_n),
    .reset_n     (core_reset_sync_n)
  );

  lir_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .test_mode   (test_mode),
    .pin_reset_n (ring_rst_n),
    .reset_n     (ring_reset_sync_n)
  );

  // Distribute the resets
  // The top's own logic leaves reset one cycle ahead of the partitions, so
  // the first descriptor it accepts reaches P1 once the pipe is running.
  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
    pipe_reset_n <= {8{core_reset_n}};
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_sync_n;
    pipe_ring_reset_n <= {8{ring_reset_n}};
  end

  // Register the descriptors at the west edge
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      west_valid <= '0;
    else
      west_valid <= desc_valid;
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 8; pipe++) begin
      west_key[pipe] <= desc_data[96*pipe+50 +: 46];
      west_handle[pipe] <= desc_data[96*pipe +: 21];
    end
  end

  // Generate the tick
  // A tick generated in cycle c is on time_tick in cycle c + 1, together
  // with a descriptor sampled at the pins in cycle c. A pipe counts the ticks
  // before the cycle it loads a slot, so a descriptor sampled in cycle n
  // sees exactly the ticks generated before cycle n.
  lir_time_base u_time_base (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .period_write (period_write),
    .period_value (period_value),
    .tick_period  (tick_period),
    .time_tick    (time_tick)
  );

  // Root node
  lir_root u_root (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (chain_valid[0]),
    .ring_out_data  (chain_data[0]),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .tick_period    (tick_period),
    .period_write   (period_write),
    .period_value   (period_value),
    .pair_select    (pair_select),
    .pair_value     (pair_value)
  );

  // Pipe partitions
  lir_pipe u_pipe0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (pipe_reset_n[0]),
    .ring_rst_n     (pipe_ring_reset_n[0]),
    .desc_valid     (west_valid[0]),
    .desc_data      ({west_key[0], 29'd0, west_handle[0]}),
    .res_valid      (pipe_res_valid[0]),
    .res_data       (pipe_res_data[0]),
    .time_tick      (time_tick),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_data  (chain_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:0]),
    .scan_out       (scan_out[5:0])
  );

  lir_pipe u_pipe1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (pipe_reset_n[1]),
    .ring_rst_n     (pipe_ring_reset_n[1]),
    .desc_valid     (west_valid[1]),
    .desc_data      ({west_key[1], 29'd0, west_handle[1]}),
    .res_valid      (pipe_res_valid[1]),
    .res_data       (pipe_res_data[1]),
    .time_tick      (time_tick),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_data  (chain_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6])
  );

  lir_pipe u_pipe2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (pipe_reset_n[2]),
    .ring_rst_n     (pipe_ring_reset_n[2]),
    .desc_valid     (west_valid[2]),
    .desc_data      ({west_key[2], 29'd0, west_handle[2]}),
    .res_valid      (pipe_res_valid[2]),
    .res_data       (pipe_res_data[2]),
    .time_tick      (time_tick),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_data  (chain_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12])
  );

  lir_pipe u_pipe3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (pipe_reset_n[3]),
    .ring_rst_n     (pipe_ring_reset_n[3]),
    .desc_valid     (west_valid[3]),
    .desc_data      ({west_key[3], 29'd0, west_handle[3]}),
    .res_valid      (pipe_res_valid[3]),
    .res_data       (pipe_res_data[3]),
    .time_tick      (time_tick),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_data  (chain_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18])
  );

  lir_pipe u_pipe4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (pipe_reset_n[4]),
    .ring_rst_n     (pipe_ring_reset_n[4]),
    .desc_valid     (west_valid[4]),
    .desc_data      ({west_key[4], 29'd0, west_handle[4]}),
    .res_valid      (pipe_res_valid[4]),
    .res_data       (pipe_res_data[4]),
    .time_tick      (time_tick),
    .ring_in_valid  (chain_valid[4]),
    .ring_in_data   (chain_data[4]),
    .ring_out_valid (chain_valid[5]),
    .ring_out_data  (chain_data[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:24]),
    .scan_out       (scan_out[29:24])
  );

  lir_pipe u_pipe5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (pipe_reset_n[5]),
    .ring_rst_n     (pipe_ring_reset_n[5]),
    .desc_valid     (west_valid[5]),
    .desc_data      ({west_key[5], 29'd0, west_handle[5]}),
    .res_valid      (pipe_res_valid[5]),
    .res_data       (pipe_res_data[5]),
    .time_tick      (time_tick),
    .ring_in_valid  (chain_valid[5]),
    .ring_in_data   (chain_data[5]),
    .ring_out_valid (chain_valid[6]),
    .ring_out_data  (chain_data[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:30]),
    .scan_out       (scan_out[35:30])
  );

  lir_pipe u_pipe6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (pipe_reset_n[6]),
    .ring_rst_n     (pipe_ring_reset_n[6]),
    .desc_valid     (west_valid[6]),
    .desc_data      ({west_key[6], 29'd0, west_handle[6]}),
    .res_valid      (pipe_res_valid[6]),
    .res_data       (pipe_res_data[6]),
    .time_tick      (time_tick),
    .ring_in_valid  (chain_valid[6]),
    .ring_in_data   (chain_data[6]),
    .ring_out_valid (chain_valid[7]),
    .ring_out_data  (chain_data[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[41:36]),
    .scan_out       (scan_out[41:36])
  );

  lir_pipe u_pipe7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (pipe_reset_n[7]),
    .ring_rst_n     (pipe_ring_reset_n[7]),
    .desc_valid     (west_valid[7]),
    .desc_data      ({west_key[7], 29'd0, west_handle[7]}),
    .res_valid      (pipe_res_valid[7]),
    .res_data       (pipe_res_data[7]),
    .time_tick      (time_tick),
    .ring_in_valid  (chain_valid[7]),
    .ring_in_data   (chain_data[7]),
    .ring_out_valid (chain_valid[8]),
    .ring_out_data  (chain_data[8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:42]),
    .scan_out       (scan_out[47:42])
  );

  // Tie off the top's own chains
  assign scan_out[53:48] = '0;

  // Register the results at the east edge
  // A valid bit is also cleared by its pipe's reset, which ends one cycle
  // later, so no result from before a short reset pulse gets out.
  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 8; pipe++) begin
      if (!core_reset_n || !pipe_reset_n[pipe])
        res_valid[pipe] <= 1'b0;
      else
        res_valid[pipe] <= pipe_res_valid[pipe];
    end
  end

  always_ff @(posedge clk) begin
    east_data <= pipe_res_data;
  end

  assign res_data = east_data;

  // Count the results
  for (genvar pipe = 0; pipe < 8; pipe++) begin : g_east
    assign east_color[pipe] = east_data[pipe][38:37];
    assign east_length[pipe] = east_data[pipe][34:21];
  end

  lir_counters u_counters (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .result_valid  (res_valid),
    .result_color  (east_color),
    .result_length (east_length),
    .pair_select   (pair_select),
    .pair_value    (pair_value)
  );

  // Register the ring output
  // Cleared by the last pipe's ring reset too, as the result valid bits are.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !pipe_ring_reset_n[7])
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= chain_valid[8];
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= chain_data[8];
  end

endmodule
