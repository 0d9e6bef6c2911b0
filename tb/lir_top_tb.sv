// Kingussie-LIR top testbench

`timescale 1ns / 1ps

module lir_top_tb;
  localparam int NP = 8;
  localparam int LAT = 13;
  localparam int HOP0 = 1;
  localparam bit IS_TOP = 1;
  localparam int RST_DELAY = 3;
  localparam int SCAN_W = 54;
  localparam string BENCH_NAME = "lir_top_tb";
  localparam int COUNTER_CYCLES = 110000;

  `include "lir_tb_core.svh"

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

  // Scenarios as class methods, which the simulator compiles once instead of at every call
  class lir_bench;
    `include "lir_tb_tasks.svh"
    `include "lir_tb_tests.svh"

  // Root checks
  task automatic read_counters(input string step);
    ring_op_t op;
    for (int pair = 0; pair < 24; pair++) begin
      op = new_op(-1, 0, TGT_COUNTER, pair);
      ring_simple(op);
    end
    note($sformatf("%s: 24 counter pairs match the scoreboard", step));
  endtask

  // Counter read while traffic runs, bounded by the results seen before and after
  task automatic read_counter_bounded(input int pair);
    ring_op_t op;
    ring_resp_t resp;
    longint unsigned packets_before, bytes_before;
    op = new_op(-1, 0, TGT_COUNTER, pair);
    op.apply = APPLY_NEVER;
    packets_before = counter_packets[pair];
    bytes_before = counter_bytes[pair];
    ring_do(op, resp);
    if (resp.value[31:0] < packets_before || resp.value[31:0] > counter_packets[pair] ||
        resp.value[79:32] < bytes_before || resp.value[79:32] > counter_bytes[pair])
      fail($sformatf("counter pair %0d read %0d packets, %0d bytes; expected %0d to %0d packets, %0d to %0d bytes",
                     pair, resp.value[31:0], resp.value[79:32], packets_before, counter_packets[pair],
                     bytes_before, counter_bytes[pair]));
  endtask

  task automatic test_root();
    ring_op_t op;
    ring_resp_t resp;

    // Identity and tick period
    ring_simple(new_op(-1, 0, TGT_IDENTITY, 0));
    ring_simple(new_op(-1, 0, TGT_PERIOD, 0));

    // Bad requests at the root
    op = new_op(-1, 1, TGT_IDENTITY, 0, 128'h1234);
    op.length = 4;
    make_bad(op);
    ring_do(op, resp);
    op = new_op(-1, 1, TGT_COUNTER, 5, 128'h1);
    op.length = 5;
    make_bad(op);
    ring_do(op, resp);
    for (int target = 3; target < 8; target++) begin
      op = new_op(-1, 0, target, 0);
      make_bad(op);
      ring_do(op, resp);
    end
    op = new_op(-1, 0, TGT_PERIOD, 0);
    op.length = 1;
    make_bad(op);
    ring_do(op, resp);
    op = new_op(-1, 1, TGT_PERIOD, 0, 128'd100);
    op.length = 2;
    make_bad(op);
    ring_do(op, resp);
    ring_simple(new_op(-1, 0, TGT_PERIOD, 0));
    note("root: identity, period and bad requests answered");
  endtask

  // Tick period writes change the time base, so they end a run or precede a core reset
  task automatic test_period();
    ring_simple(new_op(-1, 1, TGT_PERIOD, 0, 128'd5));
    ring_simple(new_op(-1, 0, TGT_PERIOD, 0));
    ring_simple(new_op(-1, 1, TGT_PERIOD, 16'hA00, 128'd1000));
    ring_simple(new_op(-1, 0, TGT_PERIOD, 0));
    ring_simple(new_op(-1, 1, TGT_PERIOD, 0, 128'd16));
    ring_simple(new_op(-1, 0, TGT_PERIOD, 0));
    core_reset(3);
    wait_reset_window();
    ring_simple(new_op(-1, 0, TGT_PERIOD, 0));
    note("root: tick period written below 16, read back, restored by a core reset");
  endtask

  // Frames for nodes past the last and responses pass through every node
  task automatic test_passing();
    ring_frame_t frame;
    logic [15:0] header;
    header = {4'd12, 1'b0, 1'b0, 3'd1, 4'd1, 3'd6};
    frame.length = 3;
    frame.words[0] = {4'd3, header[11:0]};
    frame.words[1] = 16'h0055;
    frame.words[2] = 16'hC0DE;
    pass_expect.push_back(frame);
    ring_tx_q.push_back({1'b1, header});
    ring_tx_q.push_back({1'b1, frame.words[1]});
    ring_tx_q.push_back({1'b1, frame.words[2]});
    ring_tx_q.push_back(17'h0);
    frame.length = 2;
    frame.words[0] = {4'd0, 1'b1, 1'b1, 3'd1, 4'd1, 3'd2};
    frame.words[1] = 16'h7E57;
    pass_expect.push_back(frame);
    ring_tx_q.push_back({1'b1, frame.words[0]});
    ring_tx_q.push_back({1'b1, frame.words[1]});
    ring_tx_q.push_back(17'h0);
    ring_wait_sent();
    wait_ring(60);
    if (pass_expect.size() != 0) fail("a passing frame did not leave the ring as expected");
    pass_expect.delete();
    note($sformatf("ring: %0d frames passed through all nodes", passed_frames));
  endtask

  // Steady window with all eight pipes fed every cycle
  task automatic test_workload();
    realtime traffic_from;
    realtime traffic_to;
    real mdps;
    int unsigned start;
    std_setup(0, 7);
    for (int p = 0; p < NP; p++) begin
      miss_percent[p] = 8;
      fill_mode[p] = FILL_LOAD;
    end
    traffic_from = $realtime;
    wait_cycles(400);
    report_checked("workload: warm-up at 72% load");
    for (int p = 0; p < NP; p++) fill_mode[p] = FILL_FULL;
    start = cycle + 1;
    window_first = start + LAT;
    window_last = start + 1499 + LAT;
    wait_cycles(1500);
    for (int p = 0; p < NP; p++) fill_mode[p] = FILL_LINE;
    wait_cycles(700);
    drain();
    traffic_to = $realtime;
    report_checked("workload: full rate and line rate on eight pipes");
    mdps = results_in_window * 1000.0 / ((window_last - window_first + 1) * period_ns);
    note($sformatf("workload: %0d results in a window of %0d cycles", results_in_window,
                   window_last - window_first + 1));
    $display("FIGURE throughput_mdps %0.1f", mdps);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE power_from_ns %0.1f", traffic_from);
    $display("FIGURE power_to_ns %0.1f", traffic_to);
    read_counters("workload");
  endtask

  // Several requests to different nodes in flight at once
  task automatic test_multi();
    ring_op_t ops[$];
    ring_resp_t resp;
    logic [127:0] word;
    word = {rng.next(), rng.next(), rng.next(), rng.next()};
    ops.push_back(new_op(-1, 0, TGT_IDENTITY, 0));
    ops.push_back(new_op(0, 1, TGT_HASH0, 17, word));
    ops.push_back(new_op(1, 0, TGT_CHILD, 3));
    ops.push_back(new_op(2, 1, TGT_CLEAR, 3));
    ops.push_back(new_op(3, 0, TGT_DEFAULT, 0));
    ops.push_back(new_op(4, 1, TGT_PARENT, 9, {64'h0, word[127:64]}));
    ops.push_back(new_op(6, 1, TGT_HASH1, 200, ~word));
    ops.push_back(new_op(7, 0, TGT_HASH0, 17));
    foreach (ops[i]) ring_send(ops[i]);
    foreach (ops[i]) ring_wait(ops[i].tag, resp);
    note("multi: eight requests to eight nodes answered by tag");

    // Descending nodes with single idle words between frames
    ops.delete();
    ops.push_back(new_op(7, 0, TGT_HASH1, 200));
    ops.push_back(new_op(6, 0, TGT_HASH1, 200));
    ops.push_back(new_op(5, 1, TGT_CHILD, 8, {64'h0, word[63:0]}));
    ops.push_back(new_op(4, 0, TGT_PARENT, 9));
    ops.push_back(new_op(2, 0, TGT_PARENT, 5));
    ops.push_back(new_op(1, 0, TGT_HASH0, 17));
    ops.push_back(new_op(0, 0, TGT_HASH0, 17));
    ops.push_back(new_op(-1, 0, TGT_PERIOD, 0));
    foreach (ops[i]) ring_send(ops[i], 1);
    foreach (ops[i]) ring_wait(ops[i].tag, resp);
    note("multi: eight requests in descending node order with single gaps answered by tag");
  endtask

  // Control writes to every table at line rate while descriptors run
  task automatic test_ctrl_rate();
    ring_op_t ops[$];
    logic [29:0] new_keys[NQ][4];
    int address;

    std_setup(0, 7);
    for (int p = 0; p < NP; p++) fill_mode[p] = FILL_LINE;
    wait_cycles(200);

    // Entries, policers and defaults that the running traffic does not use
    for (int p = 0; p < NP; p++) begin
      for (int t = 0; t < 2; t++) begin
        address = free_address(p, t);
        for (int position = 0; position < 2; position++) begin
          new_keys[p][2 * t + position] = key_for(t, address);
          plan_entry(p, t, new_keys[p][2 * t + position], position,
                     make_entry(1, new_keys[p][2 * t + position], 7000 + 4 * p + 2 * t + position,
                                900 + p, 100 + position));
        end
      end
      ops.push_back(new_op(p, 1, TGT_CHILD, 100,
        {64'h0, make_child(1, 1, 1, 1, 20, 0, 0, burst(200, 3), burst(250, 3))}));
      ops.push_back(new_op(p, 1, TGT_CHILD, 101,
        {64'h0, make_child(1, 0, 0, 0, 0, 0, 0, burst(100, 2), burst(200, 2))}));
      ops.push_back(new_op(p, 1, TGT_PARENT, 20, {64'h0, make_parent(0, 0, burst(150, 3), burst(150, 4))}));
      ops.push_back(new_op(p, 1, TGT_DEFAULT, 0, {94'h0, make_default(p % 2, 9000 + p, 950 + p, 101)}));
    end
    plan_flush(ops);
    ops.push_back(new_op(-1, 0, TGT_COUNTER, 0));
    ops[ops.size() - 1].apply = APPLY_NEVER;
    ring_batch(ops);
    for (int pair = 0; pair < 24; pair += 5) read_counter_bounded(pair);
    note("ctrl rate: tables written at line rate");

    // Token state of the new buckets
    for (int p = 0; p < NP; p++) begin
      ops.push_back(new_op(p, 1, TGT_CTOKEN, 100, {64'h0, 24'd1000, 24'd1500, 16'h0}));
      ops.push_back(new_op(p, 1, TGT_PTOKEN, 20, {64'h0, 24'd900, 24'd2000, 16'h0}));
    end
    ring_batch(ops);
    report_checked("ctrl rate: descriptors while tables were written");

    // Traffic on the new entries, misses on the new defaults
    for (int p = 0; p < NP; p++) begin
      for (int k = 0; k < 4; k++) pool_keys[p].push_back(new_keys[p][k]);
      miss_percent[p] = 10;
    end
    wait_cycles(600);
    drain();
    report_checked("ctrl rate: descriptors on the written entries");
    for (int p = 0; p < NP; p++) readback_pipe(p, 100, 101);
    read_counters("ctrl rate");
  endtask

  // Frames streamed with single idle words, idle words owed paid after each burst
  task automatic test_stream();
    ring_op_t ops[$];
    ring_op_t op;
    ring_resp_t resp;
    int addresses[NQ][$];
    int owed;
    int sent;
    int reads;
    int burst_count;
    int pipe;
    int free_nodes;
    int node_busy[16];

    // Misses on every pipe while the frames pass
    for (int p = 0; p < NP; p++) fill_mode[p] = FILL_LOAD;

    // Words for pipe 0 to read back
    for (int i = 0; i < 6; i++) begin
      op = new_op(0, 1, TGT_HASH0, 10 * i + 3, {rng.next(), rng.next(), rng.next(), rng.next()});
      ops.push_back(op);
    end
    ring_batch(ops);

    owed = 0;
    sent = 0;
    reads = 0;
    burst_count = 0;
    for (int i = 0; i < 16; i++) node_busy[i] = 0;
    while (sent < 64) begin
      // Collect answers
      for (int t = 0; t < 8; t++)
        if (tag_busy[t] && resp_seen[t]) begin
          node_busy[tag_op[t].node] = 0;
          ring_wait(t, resp);
        end
      free_nodes = 0;
      for (int p = 1; p < NP; p++) if (!node_busy[node_of(p)]) free_nodes++;
      if (free_nodes < 4 || ring_tx_q.size() > 0) begin
        next_ring();
        continue;
      end

      // One burst: a read of pipe 0 now and then, writes to the free pipes, single idle words
      for (int k = 0; k < NP && sent < 64; k++) begin
        pipe = (burst_count + k) % NP;
        if (node_busy[node_of(pipe)] || free_tag() < 0) continue;
        if (pipe == 0) begin
          if (burst_count % 3 != 0) continue;
          op = new_op(0, 0, TGT_HASH0, 10 * rng.range(0, 5) + 3);
          reads++;
        end else begin
          op = new_op(pipe, 1, rng.range(0, 1), rng.range(0, 255),
                      {rng.next(), rng.next(), rng.next(), rng.next()});
          addresses[pipe].push_back(int'(op.address));
        end
        ring_send(op, 1);
        node_busy[op.node] = 1;
        owed += gap_after(op) - 1;
        sent++;
      end

      // Idle words owed for the answers of the burst
      for (int i = 0; i < owed; i++) ring_tx_q.push_back(17'h0);
      owed = 0;
      burst_count++;
    end
    for (int i = 0; i < owed; i++) ring_tx_q.push_back(17'h0);
    for (int t = 0; t < 8; t++) if (tag_busy[t]) ring_wait(t, resp);
    settle();
    note($sformatf("stream: %0d frames (%0d reads of pipe 0) in %0d bursts answered", sent, reads,
                   burst_count));

    // Every written word landed
    ops.delete();
    for (int p = 1; p < NP; p++)
      foreach (addresses[p][i]) ops.push_back(new_op(p, 0, TGT_HASH0, addresses[p][i]));
    for (int p = 1; p < NP; p++)
      foreach (addresses[p][i]) ops.push_back(new_op(p, 0, TGT_HASH1, addresses[p][i]));
    if (ops.size() < 2 * (sent - reads)) fail("stream: fewer words to read back than were written");
    note($sformatf("stream: reading back %0d words", ops.size()));
    ring_batch(ops);
    note("stream: every written word read back");
    drain();
    report_checked("stream: misses while frames passed");
  endtask

  // Policers configured only after a full refresh round find full buckets
  task automatic test_refresh_round();
    ring_op_t ops[$];
    ring_op_t period_op;
    logic [29:0] keys[NQ][8];
    int cbs[8];
    int address;

    // Half the children enabled and never used before the round
    for (int c = 0; c < 8; c++) cbs[c] = 100 + 20 * c;
    for (int p = 0; p < NP; p++)
      for (int c = 0; c < 4; c++)
        ops.push_back(new_op(p, 1, TGT_CHILD, c,
          {64'h0, make_child(1, 0, 0, c == 3, 0, 0, 0, burst(cbs[c], 3), burst(cbs[c], 4))}));
    ring_batch(ops);
    period_op = new_op(-1, 1, TGT_PERIOD, 0, 128'd16);
    ring_simple(period_op);
    note("refresh: tick period 16 written, waiting 1,300 ticks with idle slots");
    wait_cycles(1300 * 16 + 600);
    ring_simple(new_op(-1, 0, TGT_PERIOD, 0));

    // The other children and the parents now
    for (int p = 0; p < NP; p++) begin
      for (int c = 4; c < 8; c++)
        ops.push_back(new_op(p, 1, TGT_CHILD, c,
          {64'h0, make_child(1, 0, 0, c >= 6, c - 6, 0, 0, burst(cbs[c], 3), burst(cbs[c], 4))}));
      ops.push_back(new_op(p, 1, TGT_PARENT, 0, {64'h0, make_parent(0, 0, burst(250, 4), burst(250, 5))}));
      ops.push_back(new_op(p, 1, TGT_PARENT, 1, {64'h0, make_parent(0, 0, burst(240, 4), burst(240, 5))}));
      for (int w = 0; w < 4; w++) begin
        address = free_address(p, w % 2);
        for (int position = 0; position < 2; position++) begin
          keys[p][2 * w + position] = key_for(w % 2, address);
          plan_entry(p, w % 2, keys[p][2 * w + position], position,
                     make_entry(1, keys[p][2 * w + position], 50 + 2 * w + position, p, 2 * w + position));
        end
      end
    end
    plan_flush(ops);
    ring_batch(ops);

    // First packet takes the whole committed burst, the next ones show what is left
    for (int p = 0; p < NP; p++) begin
      for (int c = 0; c < 8; c++) push_desc(p, next_handle_desc(p, keys[p][c], cbs[c] << 3, GREEN));
      for (int c = 0; c < 8; c++) push_desc(p, next_handle_desc(p, keys[p][c], 1, GREEN));
      for (int c = 0; c < 8; c++) push_desc(p, next_handle_desc(p, keys[p][c], cbs[c] << 3, GREEN));
    end
    drain();
    report_checked("refresh: first packets after a full refresh round find full buckets");
  endtask

  // Buckets idle across the stamp wrap at a tick period of 16
  task automatic test_wrap();
    ring_op_t ops[$];
    logic [29:0] keys[NQ][2];
    longint unsigned old_now;
    int pipes[2];
    pipes = '{0, 6};
    foreach (pipes[i]) begin
      ops.push_back(new_op(pipes[i], 1, TGT_CHILD, 30,
        {64'h0, make_child(1, 0, 0, 0, 0, 10, 20, burst(125, 4), burst(250, 4))}));
      ops.push_back(new_op(pipes[i], 1, TGT_CHILD, 31, {64'h0, make_child(0, 0, 0, 1, 9, 0, 0, 0, 0)}));
      ops.push_back(new_op(pipes[i], 1, TGT_PARENT, 9,
        {64'h0, make_parent(10, 20, burst(125, 4), burst(250, 4))}));
      for (int k = 0; k < 2; k++) begin
        keys[pipes[i]][k] = fresh_key(pipes[i]);
        plan_entry(pipes[i], k, keys[pipes[i]][k], k, make_entry(1, keys[pipes[i]][k], 60 + k, 6, 30 + k));
      end
    end
    plan_flush(ops);
    ring_batch(ops);

    // Tick period 16. The write lands somewhere in its round trip, so the bench restarts its
    // time base at the answer, a few ticks off, and checks only results that such an error
    // cannot change: buckets emptied at once, then refilled to the brim by thousands of ticks.
    wait_tick_margin(700);
    old_now = slot_now(cycle + 1);
    ring_simple(new_op(-1, 1, TGT_PERIOD, 0, 128'd16));
    time_offset = old_now;
    time_base_cycle = cycle + 1;
    tick_period = 16;
    for (int p = 0; p < NP; p++) model[p].time_known = 1;

    // Empty both buckets
    foreach (pipes[i])
      for (int k = 0; k < 2; k++)
        for (int n = 0; n < 6; n++) push_desc(pipes[i], next_handle_desc(pipes[i], keys[pipes[i]][k], 1000, GREEN));
    drain();
    report_checked("wrap: buckets emptied at a tick period of 16");

    // Idle across the wrap with refresh running, then a conforming burst
    wait_cycles((4096 + 120) * 16);
    foreach (pipes[i])
      for (int k = 0; k < 2; k++)
        for (int n = 0; n < 4; n++) push_desc(pipes[i], next_handle_desc(pipes[i], keys[pipes[i]][k], 1000, GREEN));
    drain();
    report_checked("wrap: buckets idle across the stamp wrap");

    // Exact time base again
    core_reset(3);
    wait_reset_window();
    ring_simple(new_op(-1, 0, TGT_PERIOD, 0));
  endtask

  // First packet on every bucket after a core reset
  task automatic test_reset_state();
    ring_op_t ops[$];
    std_setup(0, 7);
    for (int p = 0; p < NP; p++) begin
      fill_mode[p] = FILL_LOAD;
      fill_length[p] = 1500;
    end
    wait_cycles(600);
    drain();
    report_checked("reset state: buckets drained by traffic");
    core_reset(5);
    wait_core_live();
    for (int p = 0; p < NP; p++) begin
      foreach (pool_keys[p][i]) push_desc(p, next_handle_desc(p, pool_keys[p][i], 1400, GREEN));
      foreach (pool_keys[p][i]) push_desc(p, next_handle_desc(p, pool_keys[p][i], 700, YELLOW));
    end
    drain();
    report_checked("reset state: first packets after a core reset find full buckets");
    wait_reset_window();
    wait_tick_margin(700);
    for (int p = 0; p < 4; p++) ops.push_back(new_op(p, 0, TGT_CTOKEN, p));
    ring_batch(ops);
    read_counters("reset state");
  endtask

  // Read the root targets in turn, then two back to back
  task automatic test_root_reads(input int first_pair);
    ring_op_t first, second;
    ring_resp_t resp;
    for (int pair = first_pair; pair < 24; pair += 3) begin
      ring_simple(new_op(-1, 0, TGT_PERIOD, 0));
      ring_simple(new_op(-1, 0, TGT_COUNTER, pair));
      ring_simple(new_op(-1, 0, TGT_IDENTITY, 0));
    end

    // Send a second request while the root holds the first
    first = new_op(-1, 0, TGT_COUNTER, first_pair);
    second = new_op(-1, 0, TGT_COUNTER, first_pair + 1);
    second.exp_status = ST_BUSY;
    ring_send(first, 1);
    ring_send(second);
    ring_wait(second.tag, resp);
    ring_wait(first.tag, resp);
    second.exp_status = ST_DONE;
    second.tag = -1;
    ring_simple(second);
    note("root: targets read in turn, a request behind another answered busy, retry done");
  endtask

  // Drive every counter pair past 32,768 packets and 2^29 bytes
  task automatic test_counters();
    ring_op_t ops[$];
    int unsigned start;

    // Pass the ingress color through child 0 for every miss
    for (int p = 0; p < NP; p++) begin
      ops.push_back(new_op(p, 1, TGT_CHILD, 0, {64'h0, make_child(0, 1, p % 2, 0, 0, 0, 0, 0, 0)}));
      ops.push_back(new_op(p, 1, TGT_DEFAULT, 0, {94'h0, make_default(p % 2, 8100 + p, 4100 + p, 0)}));
      pool_keys[p].delete();
      miss_percent[p] = 100;
    end
    ring_batch(ops);
    note($sformatf("counters: %0d cycles of traffic with rotated colors and long packets",
                   COUNTER_CYCLES));
    start = cycle;
    for (int p = 0; p < NP; p++) begin
      fill_mode[p] = FILL_FULL;
      fill_rotate[p] = 1;
      fill_length[p] = LENGTH_LONG;
    end

    // Read pairs while the counters run
    while (cycle - start < COUNTER_CYCLES) begin
      wait_cycles(COUNTER_CYCLES / 8);
      read_counter_bounded(int'((cycle / 7) % 24));
    end
    drain();
    report_checked("counters: traffic on eight pipes");
    for (int pair = 0; pair < 24; pair++)
      if (counter_packets[pair] < 32768 || counter_bytes[pair] < 1 << 29)
        fail($sformatf("bench: counter pair %0d reached only %0d packets, %0d bytes", pair,
                       counter_packets[pair], counter_bytes[pair]));
    read_counters("counters");
    test_root_reads(1);
  endtask

  task automatic run();
    int kinds[$];
    bench_setup();
    fork
      watchdog(test_name == "core_reset" ? 1.9e6 : 400.0e3);
    join_none
    tests_setup();
    power_up();
    init_pipes(0, 7);
    case (test_name)
      "workload": test_workload();
      "lookup": begin
        test_root();
        test_passing();
        test_lookup(0);
        test_lookup(5);
        std_setup(1, 7);
        for (int p = 1; p < NP; p++) begin
          fill_mode[p] = FILL_LOAD;
          miss_percent[p] = 20;
        end
        wait_cycles(300);
        drain();
        report_checked("lookup: standard entries on pipes 1 to 7");
        test_bad_requests(3);
        test_targets(7);
        test_clears(7);
        read_counters("lookup");
        test_period();
      end
      "forward": begin
        std_setup(2, 2);
        test_forward(2, 0);
        test_meter_rates();
      end
      "reset_state": begin
        test_reset_state();
        test_counters();
      end
      "ring_multi": begin
        std_setup(0, 7);
        test_multi();
        test_busy(1);
        test_busy(6);
      end
      "ring_reset": begin
        std_setup(0, 7);
        test_ring_reset_frame(5);
        test_ring_reset_op(3);
      end
      "core_reset": begin
        kinds = '{WINDOW_DEFAULT, WINDOW_CLEAR, WINDOW_PERIOD};
        test_reset_window(kinds, 1);
        core_reset(3);
        wait_reset_window();
        std_setup(0, 7);
        setup_probe(2, probe_child);
        test_core_reset_traffic(0, 7, 6);
        test_core_reset_op(2, 4);
        test_core_reset_op(2, 1);
        test_core_reset_sweep(2);
        test_request_in_reset(2);
        read_counters("core reset");
      end
      "wrap": test_wrap();
      "ctrl_rate": test_ctrl_rate();
      "ring_stream": test_stream();
      "refresh_round": test_refresh_round();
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
