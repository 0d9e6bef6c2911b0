// Time base

module lir_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        period_write,
  input  logic [15:0] period_value,
  output logic [15:0] tick_period,
  output logic        time_tick
);

  localparam logic [15:0] PERIOD_AFTER_RESET = 16'd833;
  localparam logic [15:0] PERIOD_MINIMUM = 16'd16;

  logic [15:0] cycle_count;
  logic        tick_now;

  assign tick_now = cycle_count == tick_period - 16'd1;

  // Count cycles and tick once a period
  // time_tick is high in the cycle after the tick is generated.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_period <= PERIOD_AFTER_RESET;
      cycle_count <= '0;
      time_tick <= 1'b0;
    end else begin
      time_tick <= tick_now;
      if (period_write) begin
        tick_period <= period_value < PERIOD_MINIMUM ? PERIOD_MINIMUM : period_value;
        cycle_count <= '0;
      end else if (tick_now) begin
        cycle_count <= '0;
      end else begin
        cycle_count <= cycle_count + 16'd1;
      end
    end
  end

endmodule
