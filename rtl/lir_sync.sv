// Two-flop synchronizer

module lir_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Resample twice in the destination clock
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
