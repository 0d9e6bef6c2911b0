// Pipe input stage P1

module lir_pipe_input
  import lir_pipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The reserved descriptor bits belong to other blocks
  input  descriptor_t desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        time_tick,

  // Control slot request
  input  logic        control_request,
  input  logic [7:0]  control_index,
  input  logic        control_last,
  output logic        control_taken,

  // P1 register
  output logic        p1_valid,
  output logic        p1_descriptor,
  output logic        p1_control,
  output logic        p1_refresh,
  output logic        p1_upper,
  output logic        p1_last,
  output logic [11:0] p1_now,
  output logic [29:0] p1_key,
  output logic [13:0] p1_length,
  output logic [1:0]  p1_color,
  output logic [20:0] p1_handle,
  output logic [7:0]  p1_index
);

  localparam logic [8:0] LAST_BUCKET = 9'd319;

  logic [11:0] tick_count;
  logic        refresh_due;
  logic        refresh_waiting;
  logic        refresh_taken;
  logic [8:0]  refresh_bucket;
  logic        slot_valid;
  logic        p1_clk;

  // Count ticks
  always_ff @(posedge clk)
    if (!rst_n)
      tick_count <= 12'd0;
    else if (time_tick)
      tick_count <= tick_count + 12'd1;

  // Schedule a refresh every fourth tick, children 0..255 then parents 0..63.
  // A refresh that falls due while one still waits is dropped, and the walk
  // goes on from the waiting bucket.
  assign refresh_due = time_tick && tick_count[1:0] == 2'd3;
  assign control_taken = !desc_valid && control_request;
  assign refresh_taken = !desc_valid && !control_request && refresh_waiting;

  always_ff @(posedge clk)
    if (!rst_n) begin
      refresh_waiting <= 1'b0;
      refresh_bucket <= 9'd0;
    end else begin
      refresh_waiting <= refresh_due || refresh_waiting && !refresh_taken;
      if (refresh_taken)
        refresh_bucket <= refresh_bucket == LAST_BUCKET ? 9'd0 : refresh_bucket + 9'd1;
    end

  // Load P1: a descriptor, else a control slot, else a refresh
  assign slot_valid = desc_valid || control_request || refresh_waiting;

  always_ff @(posedge clk)
    if (!rst_n)
      p1_valid <= 1'b0;
    else
      p1_valid <= slot_valid;

  lir_clock_gate u_gate_p1 (
    .clk,
    .enable(slot_valid),
    .test_enable(scan_en),
    .gated_clk(p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_descriptor <= desc_valid;
    p1_control <= control_taken;
    p1_refresh <= refresh_taken;
    p1_upper <= refresh_bucket[8];
    p1_last <= control_last;
    p1_now <= tick_count;
    p1_key <= desc_data.key;
    p1_length <= desc_data.length;
    p1_color <= desc_data.color;
    p1_handle <= desc_data.handle;
    p1_index <= control_request ? control_index : refresh_bucket[7:0];
  end

endmodule
