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

  // Run the core half of the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      op_start <= 1'b0;
    end else begin
      op_start <= accept;
      if (!request_seen)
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
