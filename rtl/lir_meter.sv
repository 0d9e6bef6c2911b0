// Two-rate three-color meter

module lir_meter
  import lir_pipe_pkg::*;
#(
  parameter int BUCKETS = 256
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Address stage
  input  logic                       read_valid,
  input  logic [$clog2(BUCKETS)-1:0] read_index,

  // Capture stage
  input  logic [$clog2(BUCKETS)-1:0] capture_index,
  input  logic [11:0]                capture_now,
  input  policer_t                   capture_policer,

  // Refill stage
  input  logic [$clog2(BUCKETS)-1:0] refill_index,
  input  logic [11:0]                refill_now,
  input  logic                       refill_update,
  input  logic                       refill_refresh,
  input  logic                       refill_load,
  input  logic                       refill_enable,
  input  logic [13:0]                refill_length,
  input  logic [1:0]                 refill_color,

  // Marking stage
  input  logic [$clog2(BUCKETS)-1:0] mark_index,
  input  logic [11:0]                mark_now,
  input  logic [23:0]                load_committed,
  input  logic [23:0]                load_peak,

  // Write stage
  output logic [1:0]                 color,
  output token_t                     token_word
);

  localparam int INDEX_BITS = $clog2(BUCKETS);
  localparam int BANKS = BUCKETS > 128 ? BUCKETS / 128 : 1;
  localparam int BANK_WORDS = BUCKETS / BANKS;
  localparam int ADDRESS_BITS = $clog2(BANK_WORDS);
  localparam int BANK_BITS = BANKS > 1 ? $clog2(BANKS) : 1;

  // Stage valids
  logic                  capture_valid;
  logic                  refill_valid;
  logic                  mark_valid;
  logic                  write_valid;
  logic                  held_valid;

  // Written bits
  logic [BUCKETS-1:0]    written;
  logic                  read_written;

  // Banks by low index bits
  logic [BANK_BITS-1:0]  read_bank;
  logic [BANK_BITS-1:0]  capture_bank;
  logic [BANK_BITS-1:0]  write_bank;

  // Capture stage
  logic                  capture_clk;
  wire  [64*BANKS-1:0]   bank_words;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 15:12 of a stored token word are zero and are never read
  token_t                ram_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]           source_committed;
  logic [23:0]           source_peak;
  logic [11:0]           source_stamp;
  logic                  source_written;
  logic [11:0]           source_elapsed;
  logic [23:0]           captured_committed;
  logic [23:0]           captured_peak;
  logic [11:0]           captured_elapsed;
  logic                  captured_written;
  policer_t              policer;

  // Refill stage
  logic                  refill_clk;
  logic [22:0]           committed_limit;
  logic [22:0]           peak_limit;
  logic [24:0]           committed_headroom;
  logic [24:0]           peak_headroom;
  logic                  refill_hit;
  logic [11:0]           committed_tick;
  logic [11:0]           peak_tick;
  logic [24:0]           committed_forwarded;
  logic [24:0]           peak_forwarded;
  logic [23:0]           committed_gain;
  logic [23:0]           peak_gain;
  logic [22:0]           committed_grown;
  logic [22:0]           peak_grown;
  logic                  committed_over;
  logic                  peak_over;
  logic                  refill_full;
  logic [22:0]           committed_filled;
  logic [22:0]           peak_filled;
  logic                  forward;
  logic [13:0]           charge;
  logic                  refill_write;
  logic [11:0]           committed_advance;
  logic [11:0]           peak_advance;

  // Marking stage
  logic                  mark_clk;
  logic [22:0]           mark_committed;
  logic [22:0]           mark_peak;
  logic                  mark_forward;
  logic                  mark_write;
  logic                  mark_load;
  logic                  mark_enable;
  logic [1:0]            mark_color;
  logic [11:0]           committed_step;
  logic [11:0]           peak_step;
  logic [24:0]           committed_room;
  logic [24:0]           peak_room;
  logic [14:0]           committed_offset;
  logic [14:0]           peak_offset;
  logic [23:0]           committed_spare;
  logic [23:0]           peak_spare;
  logic [22:0]           committed_cap;
  logic [22:0]           peak_cap;
  logic [23:0]           committed_base;
  logic [23:0]           peak_base;
  logic [23:0]           committed_sum;
  logic [23:0]           peak_sum;
  logic [24:0]           committed_difference;
  logic [24:0]           peak_difference;
  logic                  committed_clamp;
  logic                  peak_clamp;
  logic [23:0]           committed_level;
  logic [23:0]           peak_level;
  logic [24:0]           committed_left;
  logic [24:0]           peak_left;
  logic                  red;
  logic                  yellow;
  logic [23:0]           new_committed;
  logic [23:0]           new_peak;
  logic [1:0]            new_color;

  // Write and held registers
  logic                  held_clk;
  logic [INDEX_BITS-1:0] write_index;
  logic [11:0]           write_stamp;
  logic [23:0]           write_committed;
  logic [23:0]           write_peak;
  logic [INDEX_BITS-1:0] held_index;
  logic [11:0]           held_stamp;
  logic [23:0]           held_committed;
  logic [23:0]           held_peak;

  // Advance the stage valids
  always_ff @(posedge clk)
    if (!rst_n) begin
      capture_valid <= 1'b0;
      refill_valid <= 1'b0;
      mark_valid <= 1'b0;
      write_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      refill_valid <= capture_valid;
      mark_valid <= refill_valid;
      write_valid <= mark_valid && mark_write;
      held_valid <= write_valid;
    end

  // Set written bits as the write commits
  always_ff @(posedge clk)
    if (!rst_n)
      written <= '0;
    else if (write_valid)
      written[write_index] <= 1'b1;

  // Sample the written bit with the RAM read
  always_ff @(posedge clk)
    read_written <= written[read_index];

  // Token banks
  assign read_bank = BANKS > 1 ? read_index[BANK_BITS-1:0] : '0;
  assign capture_bank = BANKS > 1 ? capture_index[BANK_BITS-1:0] : '0;
  assign write_bank = BANKS > 1 ? write_index[BANK_BITS-1:0] : '0;
  assign token_word = {write_committed, write_peak, 4'd0, write_stamp};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [63:0] read_word;

    assign bank_words[64*bank +: 64] = read_word;

    lir_ram_1r1w #(
      .WORDS(BANK_WORDS),
      .BITS(64)
    ) u_tokens (
      .clk,
      .read_enable(read_valid && read_bank == BANK_BITS'(bank)),
      .read_address(read_index[INDEX_BITS-1 -: ADDRESS_BITS]),
      .read_data(read_word),
      .write_enable(write_valid && write_bank == BANK_BITS'(bank)),
      .write_address(write_index[INDEX_BITS-1 -: ADDRESS_BITS]),
      .write_data(token_word)
    );
  end

  // Pick the bank read in the address stage
  always_comb begin
    ram_word = bank_words[63:0];
    for (int candidate = 1; candidate < BANKS; candidate++)
      if (capture_bank == BANK_BITS'(candidate))
        ram_word = bank_words[64*candidate +: 64];
  end

  // Snoop W, then H, then the RAM word
  always_comb begin
    if (write_valid && write_index == capture_index) begin
      source_committed = write_committed;
      source_peak = write_peak;
      source_stamp = write_stamp;
      source_written = 1'b1;
    end else if (held_valid && held_index == capture_index) begin
      source_committed = held_committed;
      source_peak = held_peak;
      source_stamp = held_stamp;
      source_written = 1'b1;
    end else begin
      source_committed = ram_word.committed;
      source_peak = ram_word.peak;
      source_stamp = ram_word.stamp;
      source_written = read_written;
    end
  end

  assign source_elapsed = capture_now - source_stamp;

  lir_clock_gate u_gate_capture (
    .clk,
    .enable(capture_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // Register the captured state, the clamped elapsed time and the policer.
  // The burst decode waits for the next stage, because the macro
  // clock-to-output already takes a fifth of this cycle.
  always_ff @(posedge capture_clk) begin
    captured_committed <= source_committed;
    captured_peak <= source_peak;
    captured_elapsed <= source_elapsed[11] ? 12'd2048 : source_elapsed;
    captured_written <= source_written;
    policer <= capture_policer;
  end

  // Decode the bursts
  assign committed_limit = burst_bytes(policer.committed_burst);
  assign peak_limit = burst_bytes(policer.peak_burst);

  // Refill one tick from W
  assign refill_hit = write_valid && write_index == refill_index;
  assign committed_tick = refill_now != write_stamp ? policer.committed_rate : 12'd0;
  assign peak_tick = refill_now != write_stamp ? policer.peak_rate : 12'd0;
  assign committed_forwarded = {1'b0, write_committed} + {13'd0, committed_tick};
  assign peak_forwarded = {1'b0, write_peak} + {13'd0, peak_tick};

  // Refill by the elapsed time from the captured state. The gain is compared
  // with the room below the burst, so no adder sits in series with the
  // multiplier on the way to the clamp.
  assign committed_gain = {12'd0, captured_elapsed} * {12'd0, policer.committed_rate};
  assign peak_gain = {12'd0, captured_elapsed} * {12'd0, policer.peak_rate};
  assign committed_headroom = {2'd0, committed_limit} - {1'b0, captured_committed};
  assign peak_headroom = {2'd0, peak_limit} - {1'b0, captured_peak};
  assign committed_grown = captured_committed[22:0] + committed_gain[22:0];
  assign peak_grown = captured_peak[22:0] + peak_gain[22:0];
  assign committed_over = committed_headroom[24] || committed_gain > committed_headroom[23:0];
  assign peak_over = peak_headroom[24] || peak_gain > peak_headroom[23:0];

  // Clamp to the bursts; an unwritten bucket reads as full
  assign refill_full = !refill_hit && !captured_written;

  always_comb begin
    if (refill_full) begin
      committed_filled = committed_limit;
      peak_filled = peak_limit;
    end else if (refill_hit) begin
      committed_filled = committed_forwarded > {2'd0, committed_limit} ? committed_limit
                                                                        : committed_forwarded[22:0];
      peak_filled = peak_forwarded > {2'd0, peak_limit} ? peak_limit : peak_forwarded[22:0];
    end else begin
      committed_filled = committed_over ? committed_limit : committed_grown;
      peak_filled = peak_over ? peak_limit : peak_grown;
    end
  end

  // Decide the write-back
  assign forward = mark_valid && mark_write && mark_index == refill_index;
  assign refill_write = refill_load
                        || refill_enable && (refill_update || refill_refresh && (refill_hit || captured_written || forward));

  // Prepare the marking operands around the forwarded value
  assign charge = refill_update ? refill_length : 14'd0;
  assign committed_advance = forward && refill_now != mark_now ? policer.committed_rate : 12'd0;
  assign peak_advance = forward && refill_now != mark_now ? policer.peak_rate : 12'd0;

  lir_clock_gate u_gate_refill (
    .clk,
    .enable(refill_valid),
    .test_enable(scan_en),
    .gated_clk(refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    mark_committed <= committed_filled;
    mark_peak <= peak_filled;
    mark_forward <= forward;
    mark_write <= refill_write;
    mark_load <= refill_load;
    mark_enable <= refill_enable;
    mark_color <= refill_color;
    committed_step <= committed_advance;
    peak_step <= peak_advance;
    committed_room <= {2'd0, committed_limit} - {13'd0, committed_advance};
    peak_room <= {2'd0, peak_limit} - {13'd0, peak_advance};
    committed_offset <= {3'd0, committed_advance} - {1'b0, charge};
    peak_offset <= {3'd0, peak_advance} - {1'b0, charge};
    committed_spare <= {1'b0, committed_limit} - {10'd0, charge};
    peak_spare <= {1'b0, peak_limit} - {10'd0, charge};
    committed_cap <= committed_limit;
    peak_cap <= peak_limit;
  end

  // Take the slot one ahead from W in the same cycle
  assign committed_base = mark_forward ? write_committed : {1'b0, mark_committed};
  assign peak_base = mark_forward ? write_peak : {1'b0, mark_peak};

  // Refill and debit in parallel, then select. The one-cycle loop through W
  // holds one adder or comparator; the operands were prepared a stage early.
  assign committed_sum = committed_base + {12'd0, committed_step};
  assign peak_sum = peak_base + {12'd0, peak_step};
  assign committed_difference = {1'b0, committed_base} + {{10{committed_offset[14]}}, committed_offset};
  assign peak_difference = {1'b0, peak_base} + {{10{peak_offset[14]}}, peak_offset};
  assign committed_clamp = committed_room[24] || committed_base > committed_room[23:0];
  assign peak_clamp = peak_room[24] || peak_base > peak_room[23:0];
  assign committed_level = committed_clamp ? {1'b0, committed_cap} : committed_sum;
  assign peak_level = peak_clamp ? {1'b0, peak_cap} : peak_sum;
  assign committed_left = committed_clamp ? {committed_spare[23], committed_spare}
                                          : committed_difference;
  assign peak_left = peak_clamp ? {peak_spare[23], peak_spare} : peak_difference;

  // Mark color-aware
  assign red = mark_color == RED || peak_left[24];
  assign yellow = !red && (mark_color == YELLOW || committed_left[24]);
  assign new_peak = red ? peak_level : peak_left[23:0];
  assign new_committed = red || yellow ? committed_level : committed_left[23:0];

  always_comb begin
    if (!mark_enable)
      new_color = mark_color;
    else if (red)
      new_color = RED;
    else if (yellow)
      new_color = YELLOW;
    else
      new_color = GREEN;
  end

  lir_clock_gate u_gate_mark (
    .clk,
    .enable(mark_valid),
    .test_enable(scan_en),
    .gated_clk(mark_clk)
  );

  // Load W
  always_ff @(posedge mark_clk) begin
    write_index <= mark_index;
    write_stamp <= mark_now;
    write_committed <= mark_load ? load_committed : new_committed;
    write_peak <= mark_load ? load_peak : new_peak;
    color <= new_color;
  end

  lir_clock_gate u_gate_held (
    .clk,
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  // Load H
  always_ff @(posedge held_clk) begin
    held_index <= write_index;
    held_stamp <= write_stamp;
    held_committed <= write_committed;
    held_peak <= write_peak;
  end

endmodule
