// Ring node clock crossing

module lir_ring_crossing (
  input  logic         ring_clk,
  input  logic         request,
  input  logic         request_write,
  input  logic [2:0]   request_target,
  input  logic [3:0]   request_length,
  input  logic [15:0]  request_address,
  input  logic [127:0] request_data,
  output logic         busy_seen,
  output logic         acknowledge_seen,
  output logic         ready_seen,
  input  logic         clk,
  input  logic         rst_n,
  output logic         op_start,
  output logic         op_write,
  output logic [2:0]   op_target,
  output logic [3:0]   op_length,
  output logic [15:0]  op_address,
  output logic [127:0] op_data,
  input  logic         op_done
);

  logic request_seen;
  logic ready;
  logic busy;
  logic acknowledge;
  logic accept;
  logic [5:0] hold_count;
  logic hold_done;

  // After core reset, ready stays low for 64 clk cycles, so that the ring side's
  // synchronized ready has fallen and any request raised on its old value has been
  // answered not ready and dropped before ready can rise (at most 15 clk periods
  // per ring_clk period)
  localparam int unsigned HOLD_CYCLES = 64;

  // Synchronize the request into clk
  lir_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Synchronize the core state into ring_clk
  lir_sync u_busy_sync (
    .clk (ring_clk),
    .d   (busy),
    .q   (busy_seen)
  );

  lir_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  lir_sync u_ready_sync (
    .clk (ring_clk),
    .d   (ready),
    .q   (ready_seen)
  );

  assign accept = request_seen && ready && !busy;

  // Count the ready hold after core reset
  assign hold_done = hold_count == 6'(HOLD_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_count <= '0;
    else if (!hold_done)
      hold_count <= hold_count + 6'd1;
  end

  // Run the core half of the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      op_start <= 1'b0;
    end else begin
      op_start <= accept;
      if (hold_done && !request_seen)
        ready <= 1'b1;
      if (accept)
        busy <= 1'b1;
      if (busy && op_done)
        acknowledge <= 1'b1;
      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // Copy the held fields on accept
  always_ff @(posedge clk) begin
    if (accept) begin
      op_write <= request_write;
      op_target <= request_target;
      op_length <= request_length;
      op_address <= request_address;
      op_data <= request_data;
    end
  end

endmodule
