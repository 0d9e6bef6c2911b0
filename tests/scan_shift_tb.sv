// Scan shift bench
`timescale 1ns/10ps

module scan_shift_tb;

  // Read CHAINS, MAX_LENGTH and LENGTHS (16 bits a chain, chain 0 lowest) for the netlist
  `include "chains.svh"

  localparam int PATTERN = 160;
  localparam int CYCLES = MAX_LENGTH + PATTERN;
  localparam int MIN_MATCH = 32;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

`ifdef TOP_LEVEL
  wire [7:0]   res_valid;
  wire [511:0] res_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;

  lir_top dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n,
    .desc_valid(8'd0), .desc_data(768'd0), .res_valid, .res_data,
    .ring_in_valid(1'b0), .ring_in_data(16'd0), .ring_out_valid, .ring_out_data,
    .test_mode, .scan_en, .scan_in, .scan_out
  );
`else
  wire        res_valid;
  wire [63:0] res_data;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;

  lir_pipe dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n,
    .desc_valid(1'b0), .desc_data(96'd0), .res_valid, .res_data, .time_tick(1'b0),
    .ring_in_valid(1'b0), .ring_in_data(16'd0), .ring_out_valid, .ring_out_data,
    .test_mode, .scan_en, .scan_in, .scan_out
  );
`endif

  int length [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;
  int measured;
  bit matched;
  int seed;
  bit inverts;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = LENGTHS[chain*16 +: 16];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("scan_shift_tb: %0d chains, longest %0d, %0d cycles", CHAINS, MAX_LENGTH, CYCLES);

    // Draw the pattern, with a run of 0011 at the head
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        stimulus[cycle][chain] = (cycle < 16) ? cycle[1] : $urandom_range(1);
    end

    // Settle the clock gates' latches with both clocks low
    #20;

    // Shift: sample before each rising edge, then drive the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      observed[cycle] = scan_out;
      scan_in = stimulus[cycle];
      #5 clk = 1; ring_clk = 1;
      #5 clk = 0; ring_clk = 0;
      if (cycle % 250 == 249) $display("scan_shift_tb: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end

    // Each chain returns its input LENGTH cycles later, inverted when LENGTH is odd
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverts = length[chain] % 2;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int cycle = length[chain]; cycle < CYCLES; cycle++) begin
        if (observed[cycle][chain] !== (stimulus[cycle - length[chain]][chain] ^ inverts)) begin
          if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
      end
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d stages, %0d bits compared, pass", chain, length[chain],
                 CYCLES - length[chain]);
      end else begin
        // Search the delay and polarity the chain shows, as 2 * delay + inverted
        measured = 0;
        for (int delay = 1; delay <= CYCLES - MIN_MATCH && measured == 0; delay++) begin
          for (int polarity = 0; polarity < 2 && measured == 0; polarity++) begin
            matched = 1;
            for (int cycle = delay; cycle < CYCLES && matched; cycle++)
              if (observed[cycle][chain] !== (stimulus[cycle - delay][chain] ^ polarity[0])) matched = 0;
            if (matched) measured = 2 * delay + polarity;
          end
        end
        failed_chains++;
        $display("chain %0d: %0d stages, %0d of %0d bits wrong from cycle %0d (seen %b, expected %b), FAIL",
                 chain, length[chain], mismatches[chain], CYCLES - length[chain], first_mismatch[chain],
                 observed[first_mismatch[chain]][chain],
                 stimulus[first_mismatch[chain] - length[chain]][chain] ^ inverts);
        if (measured > 0 && measured % 2)
          $display("chain %0d: output follows the input inverted after %0d cycles", chain, measured / 2);
        else if (measured > 0)
          $display("chain %0d: output follows the input after %0d cycles", chain, measured / 2);
        else
          $display("chain %0d: output follows the input at no delay or polarity", chain);
      end
    end

    if (failed_chains == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
