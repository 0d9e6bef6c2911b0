// Kingussie-LIR pipe testbench

`timescale 1ns / 1ps

module lir_pipe_tb;
  localparam int NP = 1;
  localparam int LAT = 11;
  localparam int HOP0 = 0;
  localparam bit IS_TOP = 0;
  localparam int RST_DELAY = 0;
  localparam int SCAN_W = 6;
  localparam string BENCH_NAME = "lir_pipe_tb";

  `include "lir_tb_core.svh"

  lir_pipe dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid[0]),
    .desc_data      (desc_data),
    .res_valid      (res_valid[0]),
    .res_data       (res_data),
    .time_tick      (time_tick),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Model vectors
  localparam int RING_LINES = 1 << 14;
  localparam int STIM_LINES = 1 << 17;
  localparam int EXPECT_LINES = 1 << 15;

  logic [19:0] ring_vec[RING_LINES];
  logic [99:0] stim_vec[STIM_LINES];
  logic [63:0] expect_vec[EXPECT_LINES];

  // Scenarios as class methods, which the simulator compiles once instead of at every call
  class lir_bench;
    `include "lir_tb_tasks.svh"
    `include "lir_tb_tests.svh"

  // Send the ring frames of a scenario, one at a time
  task automatic vector_ring(input string name, input int lines);
    ring_op_t op;
    ring_resp_t resp;
    logic [15:0] words[$];
    int frames;
    frames = 0;
    for (int i = 1; i <= lines + 1; i++) begin
      if (i <= lines && ring_vec[i][16]) begin
        words.push_back(ring_vec[i][15:0]);
      end else if (words.size() > 0) begin
        op = new_op(0, words[0][10], int'(words[0][9:7]), words.size() > 1 ? int'(words[1]) : 0);
        op.node = int'(words[0][15:12]);
        op.length = int'(words[0][6:3]);
        op.tag = int'(words[0][2:0]);
        op.value = '0;
        for (int w = 2; w < words.size() && w < 10; w++) op.value[16*(w-2) +: 16] = words[w];
        if (words.size() != 2 + op.length || op.node != 0)
          fail($sformatf("%s: ring frame %0d is not a request for this node", name, frames));
        tag_busy[op.tag] = 1;
        resp_seen[op.tag] = 0;
        op.now_sent = slot_now(cycle + 1);
        tag_op[op.tag] = op;
        foreach (words[w]) ring_tx_q.push_back({1'b1, words[w]});
        for (int g = 0; g < gap_after(op); g++) ring_tx_q.push_back(17'h0);
        ring_wait(op.tag, resp);
        words.delete();
        frames++;
      end
    end
    settle();
    note($sformatf("vectors %s: %0d ring frames answered", name, frames));
  endtask

  task automatic run_case(input string dir, input string name);
    int ring_lines, stim_lines, expect_lines, valid_lines;
    int expect_index;
    slot_t slot;

    for (int i = 0; i < RING_LINES; i++) ring_vec[i] = '1;
    for (int i = 0; i < STIM_LINES; i++) stim_vec[i] = '1;
    for (int i = 0; i < EXPECT_LINES; i++) expect_vec[i] = '1;
    $readmemh({dir, "/", name, ".ring.hex"}, ring_vec);
    $readmemh({dir, "/", name, ".stim.hex"}, stim_vec);
    $readmemh({dir, "/", name, ".expect.hex"}, expect_vec);
    ring_lines = int'(ring_vec[0]);
    stim_lines = int'(stim_vec[0]);
    expect_lines = int'(expect_vec[0]);

    // Check the files before using them
    if (ring_vec[0] == '1 || ring_lines >= RING_LINES || ring_vec[ring_lines] == '1 ||
        stim_vec[0] == '1 || stim_lines >= STIM_LINES || stim_vec[stim_lines] == '1 ||
        expect_vec[0] == '1 || expect_lines >= EXPECT_LINES) begin
      fail($sformatf("vectors %s: missing or truncated file in %s", name, dir));
      return;
    end
    valid_lines = 0;
    for (int i = 1; i <= stim_lines; i++) begin
      if (stim_vec[i][99:98] != 0) fail($sformatf("vectors %s: bad stimulus line %0d", name, i));
      if (stim_vec[i][96]) valid_lines++;
    end
    if (valid_lines != expect_lines)
      fail($sformatf("vectors %s: %0d descriptors but %0d results", name, valid_lines, expect_lines));

    // Fresh pipe for every scenario
    core_reset(4);
    wait_reset_window();
    vector_ring(name, ring_lines);

    // Stimulus one line a cycle
    expect_index = 1;
    for (int i = 1; i <= stim_lines; i++) begin
      slot = idle_slot();
      slot.tick = stim_vec[i][97];
      if (stim_vec[i][96]) begin
        slot.kind = SLOT_FILE;
        slot.desc = stim_vec[i][95:0];
        slot.expect_result = expect_vec[expect_index];
        expect_index++;
      end
      stim_q[0].push_back(slot);
    end
    drain(STIM_LINES + 1000);
    report_checked($sformatf("vectors %s: results checked against the model's vectors", name));
  endtask

  task automatic test_vectors();
    string dir;
    string list;
    string name;
    string names[$];
    if (!$value$plusargs("case_dir=%s", dir)) dir = "tests/cases";
    if (!$value$plusargs("cases=%s", list))
      list = "pipe_lookup,pipe_discard,pipe_police,pipe_wrap";
    model_cross_check = 1;
    names.delete();
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    if (names.size() == 0) fail("vectors: no scenario named");
    foreach (names[i]) run_case(dir, names[i]);
  endtask

  // Steady full-rate window for throughput, then line rate
  task automatic test_workload();
    realtime traffic_from;
    realtime traffic_to;
    int unsigned start;
    real mdps;
    std_setup(0, 0);
    auto_tick_period = 833;
    miss_percent[0] = 8;
    fill_mode[0] = FILL_LOAD;
    traffic_from = $realtime;
    wait_cycles(600);
    report_checked("workload: warm-up at 72% load");

    // Full rate; the window holds fewer than four ticks, so refresh can wait
    fill_mode[0] = FILL_FULL;
    start = cycle + 1;
    window_first = start + LAT;
    window_last = start + 2399 + LAT;
    wait_cycles(2400);
    fill_mode[0] = FILL_LINE;
    wait_cycles(1500);
    fill_mode[0] = FILL_LOAD;
    wait_cycles(1000);
    drain();
    traffic_to = $realtime;
    report_checked("workload: full rate, line rate and 72% load");
    mdps = results_in_window * 1000.0 / ((window_last - window_first + 1) * period_ns);
    note($sformatf("workload: %0d results in a window of %0d cycles", results_in_window,
                   window_last - window_first + 1));
    $display("FIGURE throughput_mdps %0.1f", mdps);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE power_from_ns %0.1f", traffic_from);
    $display("FIGURE power_to_ns %0.1f", traffic_to);
    note($sformatf("workload: colors green %0d, yellow %0d, red %0d", model[0].color_count[0],
                   model[0].color_count[1], model[0].color_count[2]));
  endtask

  // Buckets idle across the stamp wrap with refresh running
  task automatic test_wrap();
    ring_op_t ops[$];
    logic [29:0] keys[8];
    int children[8];

    ops.push_back(new_op(0, 1, TGT_CHILD, 30,
      {64'h0, make_child(1, 0, 0, 0, 0, 10, 20, burst(125, 4), burst(250, 4))}));
    ops.push_back(new_op(0, 1, TGT_CHILD, 31, {64'h0, make_child(0, 0, 0, 1, 9, 0, 0, 0, 0)}));
    ops.push_back(new_op(0, 1, TGT_CHILD, 32,
      {64'h0, make_child(1, 1, 1, 1, 10, 10, 20, burst(125, 4), burst(250, 4))}));
    ops.push_back(new_op(0, 1, TGT_CHILD, 33,
      {64'h0, make_child(1, 0, 0, 0, 0, 10, 20, burst(125, 4), burst(250, 4))}));
    ops.push_back(new_op(0, 1, TGT_CHILD, 34,
      {64'h0, make_child(1, 0, 0, 0, 0, 10, 20, burst(125, 4), burst(250, 4))}));
    ops.push_back(new_op(0, 1, TGT_CHILD, 35,
      {64'h0, make_child(1, 0, 0, 0, 0, 1, 1, burst(250, 4), burst(250, 4))}));
    ops.push_back(new_op(0, 1, TGT_PARENT, 9, {64'h0, make_parent(10, 20, burst(125, 4), burst(250, 4))}));
    ops.push_back(new_op(0, 1, TGT_PARENT, 10, {64'h0, make_parent(10, 20, burst(125, 4), burst(250, 4))}));
    children = '{30, 31, 32, 33, 34, 35, 30, 30};
    for (int i = 0; i < 6; i++) begin
      keys[i] = fresh_key(0);
      plan_entry(0, i % 2, keys[i], i / 2 % 2, make_entry(1, keys[i], 4000 + i, 40 + i, children[i]));
    end
    plan_flush(ops);
    foreach (ops[i]) ring_simple(ops[i]);
    ring_simple(new_op(0, 1, TGT_CTOKEN, 34, {64'h0, 24'd0, 24'd0, 16'h0}));

    // Empty the buckets
    auto_tick_period = 16;
    for (int i = 0; i < 6; i++) begin
      if (i == 3 || i == 4) continue;
      for (int n = 0; n < 6; n++) push_desc(0, next_handle_desc(0, keys[i], i == 5 ? 1500 : 1000, GREEN));
      push_idle(0, 3);
    end
    drain();
    report_checked("wrap: buckets emptied");

    // Past the clamp but short of the wrap
    while (tick_count < 3000) next_cycle();
    push_desc(0, next_handle_desc(0, keys[5], 2500, GREEN));
    push_desc(0, next_handle_desc(0, keys[5], 400, GREEN));
    drain();
    report_checked("wrap: bucket idle for 3,000 ticks refilled past the clamp");

    // Across the wrap
    while (tick_count < 4096 + 100) next_cycle();
    for (int i = 0; i < 5; i++) begin
      for (int n = 0; n < 4; n++) push_desc(0, next_handle_desc(0, keys[i], 1000, n == 3 ? YELLOW : GREEN));
      push_idle(0, 1);
    end
    drain();
    report_checked("wrap: buckets idle across the stamp wrap, written at time 0 and never written");

    // First packet on each bucket after a core reset
    core_reset(3);
    wait_core_live();
    for (int i = 0; i < 6; i++) push_desc(0, next_handle_desc(0, keys[i], 2000, GREEN));
    for (int i = 0; i < 6; i++) push_desc(0, next_handle_desc(0, keys[i], 1000, GREEN));
    drain();
    report_checked("wrap: first packets after a core reset find full buckets");
  endtask

  // Frames for other nodes pass through
  task automatic test_passing();
    ring_frame_t frame;
    logic [15:0] header;
    ring_op_t op;
    ring_resp_t resp;

    // Request for a later node, hop decremented
    header = {4'd3, 1'b0, 1'b1, 3'd2, 4'd2, 3'd5};
    frame.length = 4;
    frame.words[0] = {4'd2, header[11:0]};
    frame.words[1] = 16'h0042;
    frame.words[2] = 16'hBEEF;
    frame.words[3] = 16'h1234;
    pass_expect.push_back(frame);
    ring_tx_q.push_back({1'b1, header});
    for (int i = 1; i < 4; i++) ring_tx_q.push_back({1'b1, frame.words[i]});
    ring_tx_q.push_back(17'h0);

    // Response of an earlier node, unchanged
    frame.length = 5;
    frame.words[0] = {4'd0, 1'b1, 1'b0, 3'd0, 4'd4, 3'd3};
    for (int i = 1; i < 5; i++) frame.words[i] = 16'(rng.next());
    pass_expect.push_back(frame);
    for (int i = 0; i < 5; i++) ring_tx_q.push_back({1'b1, frame.words[i]});
    ring_tx_q.push_back(17'h0);
    ring_wait_sent();
    wait_ring(40);
    if (pass_expect.size() != 0) fail("a passing frame did not leave the node unchanged");
    pass_expect.delete();

    // Frames that arrive while the node answers wait in its pass buffer, extra idle words drain it
    op = new_op(0, 0, TGT_HASH0, 5);
    ring_send(op, 1);
    for (int f = 0; f < 4; f++) begin
      frame.length = 10;
      header = {4'd1, 1'b0, 1'b1, 3'd0, 4'd8, 3'(f)};
      frame.words[0] = {4'd0, header[11:0]};
      ring_tx_q.push_back({1'b1, header});
      for (int i = 1; i < 10; i++) begin
        frame.words[i] = 16'(rng.next());
        ring_tx_q.push_back({1'b1, frame.words[i]});
      end
      pass_expect.push_back(frame);
      for (int i = 0; i <= f % 3; i++) ring_tx_q.push_back(17'h0);
    end
    for (int i = 0; i < 30; i++) ring_tx_q.push_back(17'h0);
    ring_wait(op.tag, resp);
    ring_wait_sent();
    wait_ring(40);
    if (pass_expect.size() != 0) fail("a frame passing during a response was lost or changed");
    pass_expect.delete();
    settle();
    note($sformatf("ring: %0d frames passed through", passed_frames));
  endtask

  task automatic run();
    int kinds[$];
    bench_setup();
    fork
      watchdog(test_name == "resets" ? 2.1e6 : 600.0e3);
    join_none
    tests_setup();
    power_up();
    init_pipes(0, 0);
    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "forward": begin
        std_setup(0, 0);
        test_forward(0, 1);
        test_meter_rates();
      end
      "wrap": test_wrap();
      "resets": begin
        std_setup(0, 0);
        setup_probe(0, probe_child);
        auto_tick_period = 400;
        test_core_reset_traffic(0, 0, 6);
        test_core_reset_op(0, 4);
        test_core_reset_op(0, 1);
        test_core_reset_sweep(0);
        test_request_in_reset(0);
        test_ring_reset_frame(0);
        test_ring_reset_op(0);
        kinds = '{WINDOW_DEFAULT, WINDOW_CLEAR, WINDOW_TOKEN};
        test_reset_window(kinds, 0);
      end
      "ring": begin
        std_setup(0, 0);
        test_passing();
        test_bad_requests(0);
        test_targets(0);
        test_busy(0);
        test_clears(0);
      end
      "lookup": begin
        test_lookup(0);
        readback_pipe(0, 40, 44);
        core_reset(3);
        wait_reset_window();
        test_every_bucket(0);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench_finish();
  endtask
  endclass

  initial begin
    lir_bench bench;
    bench = new();
    bench.run();
  end

endmodule
