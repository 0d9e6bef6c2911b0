// Single-port SRAM

module lir_ram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  // Pick the macro for the size
  generate
    if (WORDS == 256 && BITS == 128) begin : g_256x128
      fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else begin : g_unsupported
      // Fail elaboration on a size the kit has no macro for
      lir_ram_sp_size_not_supported u_ram ();
    end
  endgenerate

endmodule
