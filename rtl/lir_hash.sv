// CRC-8 key hash

module lir_hash #(
  parameter logic [7:0] POLYNOMIAL = 8'h07,
  parameter logic [7:0] INITIAL = 8'h00
) (
  input  logic [29:0] key,
  output logic [7:0]  hash
);

  // Shift the key in, most significant bit first
  function automatic logic [7:0] crc(input logic [29:0] value);
    logic [7:0] state;
    state = INITIAL;
    for (int bit_index = 29; bit_index >= 0; bit_index--) begin
      if (state[7] ^ value[bit_index])
        state = {state[6:0], 1'b0} ^ POLYNOMIAL;
      else
        state = {state[6:0], 1'b0};
    end
    return state;
  endfunction

  assign hash = crc(key);

endmodule
