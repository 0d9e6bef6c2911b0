// Kingussie-LIR pipe partition

module lir_pipe
  import lir_pipe_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        desc_valid,
  input  logic [95:0] desc_data,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        time_tick,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched by the flow
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out
);

  // Node core side
  logic           op_start;
  logic           op_write;
  logic [2:0]     op_target;
  logic [3:0]     op_length;
  logic [15:0]    op_address;
  logic [127:0]   op_data;
  logic           op_done;
  logic [1:0]     done_status;
  logic [3:0]     done_length;
  logic [127:0]   done_data;

  // Operation decode
  logic           control_request;
  logic [7:0]     control_index;
  logic           control_last;
  logic           control_taken;
  logic           select_table0;
  logic           select_table1;
  logic           select_default;
  logic           select_child_config;
  logic           select_parent_config;
  logic           select_child_token;
  logic           select_parent_token;

  // P1
  logic           p1_valid;
  logic           p1_descriptor;
  logic           p1_control;
  logic           p1_refresh;
  logic           p1_upper;
  logic           p1_last;
  logic [11:0]    p1_now;
  logic [29:0]    p1_key;
  logic [13:0]    p1_length;
  logic [1:0]     p1_color;
  logic [20:0]    p1_handle;
  logic [7:0]     p1_index;

  // P2
  logic [7:0]     hash0;
  logic [7:0]     hash1;
  logic           table0_enable;
  logic           table1_enable;
  logic [127:0]   table0_word;
  logic [127:0]   table1_word;
  logic           p2_clk;
  logic           p2_valid;
  logic           p2_descriptor;
  logic           p2_control;
  logic           p2_refresh;
  logic           p2_upper;
  logic           p2_last;
  logic [11:0]    p2_now;
  logic [29:0]    p2_key;
  logic [13:0]    p2_length;
  logic [1:0]     p2_color;
  logic [20:0]    p2_handle;
  logic [7:0]     p2_index;

  // P3
  logic           p3_clk;
  logic           p3_valid;
  logic           p3_descriptor;
  logic           p3_control;
  logic           p3_refresh;
  logic           p3_upper;
  logic           p3_last;
  logic [11:0]    p3_now;
  logic [29:0]    p3_key;
  logic [13:0]    p3_length;
  logic [1:0]     p3_color;
  logic [20:0]    p3_handle;
  logic [7:0]     p3_index;
  hash_entry_t [3:0] p3_entries;

  // P4
  port_default_t  default_value;
  logic           lookup_hit;
  logic           lookup_discard;
  logic [12:0]    lookup_lif;
  logic [11:0]    lookup_vrf;
  logic [7:0]     lookup_child;
  logic           p4_clk;
  logic           p4_valid;
  logic           p4_descriptor;
  logic           p4_control;
  logic           p4_refresh;
  logic           p4_upper;
  logic           p4_last;
  logic [11:0]    p4_now;
  logic [13:0]    p4_length;
  logic [1:0]     p4_color;
  logic [20:0]    p4_handle;
  logic [7:0]     p4_index;
  logic [12:0]    p4_lif;
  logic [11:0]    p4_vrf;
  logic           p4_hit;
  logic           p4_discard;

  // P5
  logic           child_read;
  child_config_t  child_config;
  logic           p5_clk;
  logic           p5_valid;
  logic           p5_descriptor;
  logic           p5_control;
  logic           p5_refresh;
  logic           p5_upper;
  logic           p5_last;
  logic [11:0]    p5_now;
  logic [13:0]    p5_length;
  logic [1:0]     p5_color;
  logic [20:0]    p5_handle;
  logic [7:0]     p5_index;
  logic [12:0]    p5_lif;
  logic [11:0]    p5_vrf;
  logic           p5_hit;
  logic           p5_discard;

  // P6
  logic           p6_clk;
  logic           p6_valid;
  logic           p6_descriptor;
  logic           p6_control;
  logic           p6_refresh;
  logic           p6_upper;
  logic           p6_last;
  logic [11:0]    p6_now;
  logic [13:0]    p6_length;
  logic [1:0]     p6_color;
  logic [20:0]    p6_handle;
  logic [7:0]     p6_index;
  logic [12:0]    p6_lif;
  logic [11:0]    p6_vrf;
  logic           p6_hit;
  logic           p6_discard;
  logic           p6_enable;
  logic           p6_aware;
  logic           p6_drop_red;
  logic           p6_parent;
  logic [5:0]     p6_parent_index;

  // P7
  logic [1:0]     child_color_in;
  logic           parent_read;
  logic [5:0]     parent_index;
  parent_config_t parent_config;
  logic           p7_clk;
  logic           p7_valid;
  logic           p7_descriptor;
  logic           p7_control;
  logic           p7_refresh;
  logic           p7_last;
  logic [11:0]    p7_now;
  logic [13:0]    p7_length;
  logic [20:0]    p7_handle;
  logic [7:0]     p7_index;
  logic [12:0]    p7_lif;
  logic [11:0]    p7_vrf;
  logic           p7_hit;
  logic           p7_discard;
  logic           p7_drop_red;
  logic           p7_parent;
  logic [5:0]     p7_parent_index;

  // P8
  logic           p8_clk;
  logic           p8_valid;
  logic           p8_descriptor;
  logic           p8_control;
  logic           p8_refresh;
  logic           p8_last;
  logic [11:0]    p8_now;
  logic [13:0]    p8_length;
  logic [20:0]    p8_handle;
  logic [12:0]    p8_lif;
  logic [11:0]    p8_vrf;
  logic           p8_hit;
  logic           p8_discard;
  logic           p8_drop_red;
  logic           p8_parent;
  logic [5:0]     p8_parent_index;

  // P9
  logic [1:0]     child_color;
  token_t         child_token_word;
  logic           p9_clk;
  logic           p9_valid;
  logic           p9_descriptor;
  logic           p9_control;
  logic           p9_last;
  logic [11:0]    p9_now;
  logic [13:0]    p9_length;
  logic [20:0]    p9_handle;
  logic [12:0]    p9_lif;
  logic [11:0]    p9_vrf;
  logic           p9_hit;
  logic           p9_discard;
  logic           p9_drop_red;
  logic           p9_parent;
  logic [5:0]     p9_parent_index;
  logic [1:0]     p9_child_color;

  // P10
  logic           p10_clk;
  logic           p10_valid;
  logic           p10_descriptor;
  logic           p10_control;
  logic           p10_last;
  logic [13:0]    p10_length;
  logic [20:0]    p10_handle;
  logic [12:0]    p10_lif;
  logic [11:0]    p10_vrf;
  logic           p10_hit;
  logic           p10_discard;
  logic           p10_drop_red;
  logic           p10_parent;
  logic [1:0]     p10_child_color;

  // P11
  logic [1:0]     parent_color;
  token_t         parent_token_word;
  logic [1:0]     final_color;
  result_t        result;
  logic           result_clk;

  // Tie scan out low until the flow stitches the chains
  assign scan_out = 6'd0;

  // Connect the ring node
  lir_ring_node u_node (
    .ring_clk,
    .ring_rst_n,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .clk,
    .rst_n,
    .op_start,
    .op_write,
    .op_target,
    .op_length,
    .op_address,
    .op_data,
    .op_done,
    .done_status,
    .done_length,
    .done_data,
    .test_mode
  );

  // Run control operations
  lir_pipe_control u_control (
    .clk,
    .rst_n,
    .scan_en,
    .op_start,
    .op_write,
    .op_target,
    .op_length,
    .op_address,
    .op_done,
    .done_status,
    .done_length,
    .done_data,
    .request(control_request),
    .request_index(control_index),
    .request_last(control_last),
    .request_taken(control_taken),
    .select_table0,
    .select_table1,
    .select_default,
    .select_child_config,
    .select_parent_config,
    .select_child_token,
    .select_parent_token,
    .control_p2(p2_valid && p2_control),
    .control_p3(p3_valid && p3_control),
    .control_p5(p5_valid && p5_control),
    .control_p7(p7_valid && p7_control),
    .control_p8(p8_valid && p8_control),
    .control_p10(p10_valid && p10_control),
    .last_p10(p10_last),
    .table0_word,
    .table1_word,
    .default_value,
    .child_config_word(child_config),
    .parent_config_word(parent_config),
    .child_token_word,
    .parent_token_word
  );

  // Load descriptor, control and refresh slots (P1)
  lir_pipe_input u_input (
    .clk,
    .rst_n,
    .scan_en,
    .desc_valid,
    .desc_data,
    .time_tick,
    .control_request,
    .control_index,
    .control_last,
    .control_taken,
    .p1_valid,
    .p1_descriptor,
    .p1_control,
    .p1_refresh,
    .p1_upper,
    .p1_last,
    .p1_now,
    .p1_key,
    .p1_length,
    .p1_color,
    .p1_handle,
    .p1_index
  );

  // Hash the key and access both tables (P2). Write data comes straight
  // from the node, which holds op_data for the whole operation and zeroes it
  // beyond op_length, so a clear writes zero words.
  lir_hash #(
    .POLYNOMIAL(8'h07),
    .INITIAL(8'h00)
  ) u_hash0 (
    .key(p1_key),
    .hash(hash0)
  );

  lir_hash #(
    .POLYNOMIAL(8'h2F),
    .INITIAL(8'hFF)
  ) u_hash1 (
    .key(p1_key),
    .hash(hash1)
  );

  assign table0_enable = p1_valid && (p1_descriptor || p1_control && select_table0);
  assign table1_enable = p1_valid && (p1_descriptor || p1_control && select_table1);

  lir_ram_sp #(
    .WORDS(256),
    .BITS(128)
  ) u_table0 (
    .clk,
    .enable(table0_enable),
    .write(p1_control && op_write),
    .address(p1_descriptor ? hash0 : p1_index),
    .write_data(op_data),
    .read_data(table0_word)
  );

  lir_ram_sp #(
    .WORDS(256),
    .BITS(128)
  ) u_table1 (
    .clk,
    .enable(table1_enable),
    .write(p1_control && op_write),
    .address(p1_descriptor ? hash1 : p1_index),
    .write_data(op_data),
    .read_data(table1_word)
  );

  lir_clock_gate u_gate_p2 (
    .clk,
    .enable(p1_valid),
    .test_enable(scan_en),
    .gated_clk(p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_descriptor <= p1_descriptor;
    p2_control <= p1_control;
    p2_refresh <= p1_refresh;
    p2_upper <= p1_upper;
    p2_last <= p1_last;
    p2_now <= p1_now;
    p2_key <= p1_key;
    p2_length <= p1_length;
    p2_color <= p1_color;
    p2_handle <= p1_handle;
    p2_index <= p1_index;
  end

  // Register both table words (P3)
  lir_clock_gate u_gate_p3 (
    .clk,
    .enable(p2_valid),
    .test_enable(scan_en),
    .gated_clk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_descriptor <= p2_descriptor;
    p3_control <= p2_control;
    p3_refresh <= p2_refresh;
    p3_upper <= p2_upper;
    p3_last <= p2_last;
    p3_now <= p2_now;
    p3_key <= p2_key;
    p3_length <= p2_length;
    p3_color <= p2_color;
    p3_handle <= p2_handle;
    p3_index <= p2_index;
    p3_entries <= {table1_word, table0_word};
  end

  // Compare the entries, else take the port default (P4)
  lir_lookup u_lookup (
    .clk,
    .rst_n,
    .key(p3_key),
    .entries(p3_entries),
    .default_write(p3_valid && p3_control && select_default && op_write),
    .default_data(op_data[33:0]),
    .default_value,
    .hit(lookup_hit),
    .discard(lookup_discard),
    .lif(lookup_lif),
    .vrf(lookup_vrf),
    .child(lookup_child)
  );

  lir_clock_gate u_gate_p4 (
    .clk,
    .enable(p3_valid),
    .test_enable(scan_en),
    .gated_clk(p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_descriptor <= p3_descriptor;
    p4_control <= p3_control;
    p4_refresh <= p3_refresh;
    p4_upper <= p3_upper;
    p4_last <= p3_last;
    p4_now <= p3_now;
    p4_length <= p3_length;
    p4_color <= p3_color;
    p4_handle <= p3_handle;
    p4_index <= p3_descriptor ? lookup_child : p3_index;
    p4_lif <= lookup_lif;
    p4_vrf <= lookup_vrf;
    p4_hit <= lookup_hit;
    p4_discard <= lookup_discard;
  end

  // Address the child configuration and token (P5)
  assign child_read = p4_valid
                      && (p4_descriptor || p4_refresh && !p4_upper || p4_control && select_child_token);

  lir_ram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_child_config (
    .clk,
    .enable(child_read || p4_valid && p4_control && select_child_config),
    .write(p4_control && select_child_config && op_write),
    .address(p4_index),
    .write_data(op_data[63:0]),
    .read_data(child_config)
  );

  lir_clock_gate u_gate_p5 (
    .clk,
    .enable(p4_valid),
    .test_enable(scan_en),
    .gated_clk(p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    p5_descriptor <= p4_descriptor;
    p5_control <= p4_control;
    p5_refresh <= p4_refresh;
    p5_upper <= p4_upper;
    p5_last <= p4_last;
    p5_now <= p4_now;
    p5_length <= p4_length;
    p5_color <= p4_color;
    p5_handle <= p4_handle;
    p5_index <= p4_index;
    p5_lif <= p4_lif;
    p5_vrf <= p4_vrf;
    p5_hit <= p4_hit;
    p5_discard <= p4_discard;
  end

  // Register the child configuration flags (P6)
  lir_clock_gate u_gate_p6 (
    .clk,
    .enable(p5_valid),
    .test_enable(scan_en),
    .gated_clk(p6_clk)
  );

  always_ff @(posedge p6_clk) begin
    p6_descriptor <= p5_descriptor;
    p6_control <= p5_control;
    p6_refresh <= p5_refresh;
    p6_upper <= p5_upper;
    p6_last <= p5_last;
    p6_now <= p5_now;
    p6_length <= p5_length;
    p6_color <= p5_color;
    p6_handle <= p5_handle;
    p6_index <= p5_index;
    p6_lif <= p5_lif;
    p6_vrf <= p5_vrf;
    p6_hit <= p5_hit;
    p6_discard <= p5_discard;
    p6_enable <= child_config.enable;
    p6_aware <= child_config.aware;
    p6_drop_red <= child_config.drop_red;
    p6_parent <= child_config.parent;
    p6_parent_index <= child_config.parent_index;
  end

  // Address the parent configuration and token (P7)
  assign parent_index = p6_descriptor ? p6_parent_index : p6_index[5:0];
  assign parent_read = p6_valid
                       && (p6_descriptor && p6_parent || p6_refresh && p6_upper || p6_control && select_parent_token);

  lir_ram_1r1w #(
    .WORDS(64),
    .BITS(64)
  ) u_parent_config (
    .clk,
    .read_enable(parent_read || p6_valid && p6_control && select_parent_config && !op_write),
    .read_address(parent_index),
    .read_data(parent_config),
    .write_enable(p6_valid && p6_control && select_parent_config && op_write),
    .write_address(p6_index[5:0]),
    .write_data(op_data[63:0])
  );

  // Meter the child bucket from P5 to P9; an ingress color of 3 is red
  assign child_color_in = p6_aware ? {p6_color[1], p6_color[0] && !p6_color[1]} : GREEN;

  lir_meter #(
    .BUCKETS(256)
  ) u_child_meter (
    .clk,
    .rst_n,
    .scan_en,
    .read_valid(child_read),
    .read_index(p4_index),
    .capture_index(p5_index),
    .capture_now(p5_now),
    .capture_policer(child_config.policer),
    .refill_index(p6_index),
    .refill_now(p6_now),
    .refill_update(p6_descriptor),
    .refill_refresh(p6_refresh),
    .refill_load(p6_control && op_write),
    .refill_enable(p6_enable),
    .refill_length(p6_length),
    .refill_color(child_color_in),
    .mark_index(p7_index),
    .mark_now(p7_now),
    .load_committed(op_data[63:40]),
    .load_peak(op_data[39:16]),
    .color(child_color),
    .token_word(child_token_word)
  );

  lir_clock_gate u_gate_p7 (
    .clk,
    .enable(p6_valid),
    .test_enable(scan_en),
    .gated_clk(p7_clk)
  );

  always_ff @(posedge p7_clk) begin
    p7_descriptor <= p6_descriptor;
    p7_control <= p6_control;
    p7_refresh <= p6_refresh;
    p7_last <= p6_last;
    p7_now <= p6_now;
    p7_length <= p6_length;
    p7_handle <= p6_handle;
    p7_index <= p6_index;
    p7_lif <= p6_lif;
    p7_vrf <= p6_vrf;
    p7_hit <= p6_hit;
    p7_discard <= p6_discard;
    p7_drop_red <= p6_drop_red;
    p7_parent <= p6_parent;
    p7_parent_index <= parent_index;
  end

  // Carry the slot past the parent configuration read (P8)
  lir_clock_gate u_gate_p8 (
    .clk,
    .enable(p7_valid),
    .test_enable(scan_en),
    .gated_clk(p8_clk)
  );

  always_ff @(posedge p8_clk) begin
    p8_descriptor <= p7_descriptor;
    p8_control <= p7_control;
    p8_refresh <= p7_refresh;
    p8_last <= p7_last;
    p8_now <= p7_now;
    p8_length <= p7_length;
    p8_handle <= p7_handle;
    p8_lif <= p7_lif;
    p8_vrf <= p7_vrf;
    p8_hit <= p7_hit;
    p8_discard <= p7_discard;
    p8_drop_red <= p7_drop_red;
    p8_parent <= p7_parent;
    p8_parent_index <= p7_parent_index;
  end

  // Meter the parent bucket from P7 to P11; only slots that use one enter
  lir_meter #(
    .BUCKETS(64)
  ) u_parent_meter (
    .clk,
    .rst_n,
    .scan_en,
    .read_valid(parent_read),
    .read_index(parent_index),
    .capture_index(p7_parent_index),
    .capture_now(p7_now),
    .capture_policer(parent_config.policer),
    .refill_index(p8_parent_index),
    .refill_now(p8_now),
    .refill_update(p8_descriptor),
    .refill_refresh(p8_refresh),
    .refill_load(p8_control && op_write),
    .refill_enable(1'b1),
    .refill_length(p8_length),
    .refill_color(child_color),
    .mark_index(p9_parent_index),
    .mark_now(p9_now),
    .load_committed(op_data[63:40]),
    .load_peak(op_data[39:16]),
    .color(parent_color),
    .token_word(parent_token_word)
  );

  // Carry the slot to the result (P9, P10)
  lir_clock_gate u_gate_p9 (
    .clk,
    .enable(p8_valid),
    .test_enable(scan_en),
    .gated_clk(p9_clk)
  );

  always_ff @(posedge p9_clk) begin
    p9_descriptor <= p8_descriptor;
    p9_control <= p8_control;
    p9_last <= p8_last;
    p9_now <= p8_now;
    p9_length <= p8_length;
    p9_handle <= p8_handle;
    p9_lif <= p8_lif;
    p9_vrf <= p8_vrf;
    p9_hit <= p8_hit;
    p9_discard <= p8_discard;
    p9_drop_red <= p8_drop_red;
    p9_parent <= p8_parent;
    p9_parent_index <= p8_parent_index;
    p9_child_color <= child_color;
  end

  lir_clock_gate u_gate_p10 (
    .clk,
    .enable(p9_valid),
    .test_enable(scan_en),
    .gated_clk(p10_clk)
  );

  always_ff @(posedge p10_clk) begin
    p10_descriptor <= p9_descriptor;
    p10_control <= p9_control;
    p10_last <= p9_last;
    p10_length <= p9_length;
    p10_handle <= p9_handle;
    p10_lif <= p9_lif;
    p10_vrf <= p9_vrf;
    p10_hit <= p9_hit;
    p10_discard <= p9_discard;
    p10_drop_red <= p9_drop_red;
    p10_parent <= p9_parent;
    p10_child_color <= p9_child_color;
  end

  // Format the result (P11)
  assign final_color = p10_parent ? parent_color : p10_child_color;

  lir_clock_gate u_gate_result (
    .clk,
    .enable(p10_valid && p10_descriptor),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_comb begin
    result.lif = p10_lif;
    result.vrf = p10_vrf;
    result.color = final_color;
    result.drop = p10_discard || final_color == RED && p10_drop_red;
    result.hit = p10_hit;
    result.length = p10_length;
    result.handle = p10_handle;
  end

  always_ff @(posedge result_clk)
    res_data <= result;

  // Advance the slot valids; a core reset empties the pipeline
  always_ff @(posedge clk)
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      p7_valid <= 1'b0;
      p8_valid <= 1'b0;
      p9_valid <= 1'b0;
      p10_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
      p8_valid <= p7_valid;
      p9_valid <= p8_valid;
      p10_valid <= p9_valid;
      res_valid <= p10_valid && p10_descriptor;
    end

endmodule
