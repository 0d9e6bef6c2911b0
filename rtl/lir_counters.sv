// Result counters

module lir_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       result_valid,
  input  logic [7:0][1:0]  result_color,
  input  logic [7:0][13:0] result_length,
  input  logic [4:0]       pair_select,
  output logic [79:0]      pair_value
);

  logic [31:0] packet_count [0:23];
  logic [47:0] byte_count [0:23];

  // Count packets and bytes per pipe and color
  for (genvar pipe = 0; pipe < 8; pipe++) begin : g_pipe
    for (genvar color = 0; color < 3; color++) begin : g_color
      logic [31:0] packets;
      logic [47:0] bytes;
      logic        counted;

      assign counted = result_valid[pipe] && result_color[pipe] == 2'(color);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          packets <= '0;
          bytes <= '0;
        end else if (counted) begin
          packets <= packets + 32'd1;
          bytes <= bytes + 48'(result_length[pipe]);
        end
      end

      assign packet_count[3 * pipe + color] = packets;
      assign byte_count[3 * pipe + color] = bytes;
    end
  end

  // Select one pair for the snapshot
  assign pair_value = {byte_count[pair_select], packet_count[pair_select]};

endmodule
