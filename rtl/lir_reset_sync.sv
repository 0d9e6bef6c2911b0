// Reset synchronizer

module lir_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic pin_reset_n,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Resample the pin with no asynchronous clear
  always_ff @(posedge clk) begin
    first_stage <= pin_reset_n;
    second_stage <= first_stage;
  end

  // Bypass the stages in test mode
  assign reset_n = test_mode ? pin_reset_n : second_stage;

endmodule
