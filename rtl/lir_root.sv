// Root node and registers

module lir_root (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] tick_period,
  output logic        period_write,
  output logic [15:0] period_value,
  output logic [4:0]  pair_select,
  input  logic [79:0] pair_value
);

  localparam logic [63:0] IDENTITY = 64'h4B49_4E47_4C49_5201;
  localparam logic [2:0]  TARGET_IDENTITY = 3'd0;
  localparam logic [2:0]  TARGET_PERIOD = 3'd1;
  localparam logic [2:0]  TARGET_COUNTER_PAIR = 3'd2;
  localparam logic [1:0]  STATUS_DONE = 2'd0;
  localparam logic [1:0]  STATUS_BAD_REQUEST = 2'd3;

  logic         op_start;
  logic         op_write;
  logic [2:0]   op_target;
  logic [3:0]   op_length;
  // Only the pair number and one data word are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  op_address;
  logic [127:0] op_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         op_done;
  logic [1:0]   done_status;
  logic [3:0]   done_length;
  logic [127:0] done_data;
  logic         request_valid;
  logic [127:0] read_value;
  logic [3:0]   read_length;

  lir_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .op_start       (op_start),
    .op_write       (op_write),
    .op_target      (op_target),
    .op_length      (op_length),
    .op_address     (op_address),
    .op_data        (op_data),
    .op_done        (op_done),
    .done_status    (done_status),
    .done_length    (done_length),
    .done_data      (done_data),
    .test_mode      (test_mode)
  );

  // Check the request against the root targets
  // A read request carries no data words.
  always_comb begin
    case (op_target)
      TARGET_IDENTITY: request_valid = !op_write && op_length == 4'd0;
      TARGET_PERIOD: request_valid = op_length == (op_write ? 4'd1 : 4'd0);
      TARGET_COUNTER_PAIR: request_valid = !op_write && op_length == 4'd0;
      default: request_valid = 1'b0;
    endcase
  end

  // Select the value to read
  // Pair addresses 24 to 31 name no counter and read as zero.
  always_comb begin
    case (op_target)
      TARGET_IDENTITY: read_value = {64'd0, IDENTITY};
      TARGET_PERIOD: read_value = {112'd0, tick_period};
      default: read_value = pair_select < 5'd24 ? {48'd0, pair_value} : '0;
    endcase
  end

  // Count the words of a read answer
  always_comb begin
    case (op_target)
      TARGET_IDENTITY: read_length = 4'd4;
      TARGET_PERIOD: read_length = 4'd1;
      default: read_length = 4'd5;
    endcase
  end

  assign pair_select = op_address[4:0];
  assign period_write = op_start && request_valid && op_write;
  assign period_value = op_data[15:0];

  // Answer in the cycle after the start
  always_ff @(posedge clk) begin
    if (!rst_n)
      op_done <= 1'b0;
    else
      op_done <= op_start;
  end

  // Capture the answer and the counter snapshot
  always_ff @(posedge clk) begin
    if (op_start) begin
      done_status <= request_valid ? STATUS_DONE : STATUS_BAD_REQUEST;
      done_length <= request_valid && !op_write ? read_length : 4'd0;
      done_data <= read_value;
    end
  end

endmodule
