// Ring pass buffer

module lir_ring_buffer #(
  parameter int DEPTH = 22
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        push,
  input  logic [16:0] push_word,
  input  logic        pop,
  output logic        empty,
  output logic [16:0] head_word
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [16:0]             storage [0:DEPTH-1];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // Equal pointers mean empty. The node starts a response only with the
  // buffer empty and a response lasts at most 17 cycles, so it never fills.
  assign empty = read_pointer == write_pointer;
  assign head_word = storage[read_pointer];

  // Store the pushed word
  always_ff @(posedge ring_clk) begin
    if (push)
      storage[write_pointer] <= push_word;
  end

  // Advance the pointers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
    end
  end

endmodule
