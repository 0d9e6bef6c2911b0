// Register file with one read and one write port

module lir_ram_1r1w #(
  parameter int WORDS = 64,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data
);

  // Pick the macro for the size
  generate
    if (WORDS == 128 && BITS == 64) begin : g_128x64
      fakeregfile_128x64 u_ram (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({BITS{1'b1}})
      );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
      fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({BITS{1'b1}})
      );
    end else begin : g_unsupported
      // Fail elaboration on a size the kit has no macro for
      lir_ram_1r1w_size_not_supported u_ram ();
    end
  endgenerate

endmodule
