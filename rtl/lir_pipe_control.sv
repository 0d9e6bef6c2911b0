// Pipe control operations

module lir_pipe_control
  import lir_pipe_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Node core side
  input  logic           op_start,
  input  logic           op_write,
  input  logic [2:0]     op_target,
  input  logic [3:0]     op_length,
  /* verilator lint_off UNUSEDSIGNAL */
  // Address bits above a resource's size are ignored
  input  logic [15:0]    op_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           op_done,
  output logic [1:0]     done_status,
  output logic [3:0]     done_length,
  output logic [127:0]   done_data,

  // Slot request to P1
  output logic           request,
  output logic [7:0]     request_index,
  output logic           request_last,
  input  logic           request_taken,

  // Resource selected by the operation
  output logic           select_table0,
  output logic           select_table1,
  output logic           select_default,
  output logic           select_child_config,
  output logic           select_parent_config,
  output logic           select_child_token,
  output logic           select_parent_token,

  // Control slot held in stage register Pk
  input  logic           control_p2,
  input  logic           control_p3,
  input  logic           control_p5,
  input  logic           control_p7,
  input  logic           control_p8,
  input  logic           control_p10,
  input  logic           last_p10,

  // Read data at each resource's stage
  input  logic [127:0]   table0_word,
  input  logic [127:0]   table1_word,
  input  port_default_t  default_value,
  input  logic [63:0]    child_config_word,
  input  logic [63:0]    parent_config_word,
  input  token_t         child_token_word,
  input  token_t         parent_token_word
);

  logic         clear;
  logic [3:0]   words;
  logic         accepted;
  logic         pending;
  logic [7:0]   clear_index;
  logic [7:0]   clear_last;
  logic         capture;
  logic         response_clk;
  logic [127:0] capture_word;

  // Decode the resource; a clear names its table in address bits 1:0
  assign clear = op_target == TARGET_CLEAR;
  assign select_table0 = op_target == TARGET_TABLE0 || clear && op_address[1:0] == 2'd0;
  assign select_table1 = op_target == TARGET_TABLE1 || clear && op_address[1:0] == 2'd1;
  assign select_child_config = op_target == TARGET_CHILD_CONFIG || clear && op_address[1:0] == 2'd2;
  assign select_parent_config = op_target == TARGET_PARENT_CONFIG || clear && op_address[1:0] == 2'd3;
  assign select_child_token = op_target == TARGET_CHILD_TOKEN;
  assign select_parent_token = op_target == TARGET_PARENT_TOKEN;
  assign select_default = op_target == TARGET_DEFAULT;

  // Check the target table; a write carries the value, a read carries no data
  always_comb begin
    case (op_target)
      TARGET_TABLE0,
      TARGET_TABLE1:        words = 4'd8;
      TARGET_DEFAULT:       words = 4'd3;
      TARGET_CLEAR:         words = 4'd0;
      default:              words = 4'd4;
    endcase
  end

  assign accepted = op_write ? op_length == words : op_length == 4'd0 && !clear;

  // Issue one slot, or one slot per word for a clear
  assign clear_last = select_parent_config ? 8'd63 : 8'd255;
  assign request = pending;
  assign request_index = clear ? clear_index : op_address[7:0];
  assign request_last = !clear || clear_index == clear_last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pending <= 1'b0;
      clear_index <= 8'd0;
      op_done <= 1'b0;
    end else begin
      if (op_start) begin
        pending <= accepted;
        clear_index <= 8'd0;
      end else if (request_taken) begin
        if (request_last)
          pending <= 1'b0;
        else
          clear_index <= clear_index + 8'd1;
      end
      op_done <= op_start && !accepted || control_p10 && last_p10;
    end

  // Latch the answer; a bad request returns no data
  always_ff @(posedge clk)
    if (op_start) begin
      done_status <= accepted ? 2'd0 : 2'd3;
      done_length <= accepted && !op_write ? words : 4'd0;
    end

  // Capture read data where the resource is read
  assign capture = !op_write && (control_p2 && (select_table0 || select_table1)
                                 || control_p3 && select_default
                                 || control_p5 && select_child_config
                                 || control_p7 && select_parent_config
                                 || control_p8 && select_child_token
                                 || control_p10 && select_parent_token);

  always_comb begin
    if (control_p2)
      capture_word = select_table0 ? table0_word : table1_word;
    else if (control_p3)
      capture_word = {94'd0, default_value};
    else if (control_p5)
      capture_word = {64'd0, child_config_word};
    else if (control_p7)
      capture_word = {64'd0, parent_config_word};
    else if (control_p8)
      capture_word = {64'd0, child_token_word};
    else
      capture_word = {64'd0, parent_token_word};
  end

  lir_clock_gate u_gate_response (
    .clk,
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk)
    done_data <= capture_word;

endmodule
