// Kingussie-LIR unknown-state check

`timescale 1ns / 1ps

module x_check;
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [7:0]   desc_valid;
  logic [767:0] desc_data;
  logic [7:0]   res_valid;
  logic [511:0] res_data;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [53:0]  scan_in;
  logic [53:0]  scan_out;

  integer cycles_checked;
  integer unknown_count;
  bit     core_checking;
  bit     ring_checking;
  bit     no_reset;

  lir_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #0.6 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // Control outputs must be known in every cycle once reset has acted
  always @(negedge clk) begin
    bit unknown;
    if (core_checking) begin
      cycles_checked = cycles_checked + 1;
      unknown = $isunknown(res_valid) || $isunknown(scan_out);
      if (ring_checking && $isunknown(ring_out_valid)) unknown = 1;
      if (unknown) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 5)
          $display("x_check: unknown control output at %0t: res_valid=%b ring_out_valid=%b scan_out=%b",
                   $time, res_valid, ring_out_valid, scan_out);
      end
    end
  end

  // Send one ring word a ring cycle
  task automatic ring_word(input bit valid, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  initial begin
    no_reset = $test$plusargs("no_reset");
    cycles_checked = 0;
    unknown_count = 0;
    core_checking = 0;
    ring_checking = 0;
    desc_valid = '0;
    desc_data = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = no_reset;
    ring_rst_n = no_reset;
    if (no_reset) $display("x_check: run without reset, expected to fail");
    else $display("x_check: run with reset");

    // Both resets held for several cycles of their clocks; each has acted after three
    repeat (6) @(negedge clk);
    core_checking = 1;
    repeat (5) @(negedge ring_clk);
    ring_checking = 1;
    repeat (3) @(negedge ring_clk);
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (4) @(negedge ring_clk);

    // Descriptors on every pipe, with clear and read requests for pipe 0 and the root
    fork
      begin
        repeat (300) begin
          @(negedge clk);
          desc_valid = 8'hFF;
          desc_data = {24{$urandom}};
        end
        @(negedge clk);
        desc_valid = '0;
      end
      begin
        ring_word(1, {4'd1, 1'b0, 1'b1, 3'd7, 4'd0, 3'd1});
        ring_word(1, 16'd0);
        repeat (12) ring_word(0, 16'h0);
        ring_word(1, {4'd1, 1'b0, 1'b0, 3'd0, 4'd0, 3'd2});
        ring_word(1, 16'd5);
        repeat (12) ring_word(0, 16'h0);
        ring_word(1, {4'd0, 1'b0, 1'b0, 3'd0, 4'd0, 3'd3});
        ring_word(1, 16'd0);
        repeat (12) ring_word(0, 16'h0);
      end
    join
    repeat (60) @(negedge ring_clk);

    if (unknown_count == 0 && cycles_checked > 800) begin
      $display("x_check: %0d cycles checked, no unknown control output", cycles_checked);
      $display("X CHECK PASS");
      $finish;
    end
    $display("x_check: %0d of %0d cycles with an unknown control output", unknown_count, cycles_checked);
    $display("X CHECK FAIL");
    $fatal(1, "unknown control output after reset");
  end
endmodule
