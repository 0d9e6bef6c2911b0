// Kingussie-LIR bench tasks, included inside the bench class

  // Ring requests
  function automatic ring_op_t new_op(input int pipe, input bit write, input int target,
                                      input int address, input logic [127:0] value = '0);
    ring_op_t op;
    op.node = pipe < 0 ? 0 : node_of(pipe);
    op.pipe = pipe;
    op.write = write;
    op.target = target;
    op.address = 16'(address);
    op.value = value;
    op.tag = -1;
    op.exp_status = ST_DONE;
    op.apply = APPLY_AT_RESPONSE;
    op.exp_value = '0;
    if (pipe < 0) op.length = write && target == TGT_PERIOD ? 1 : 0;
    else op.length = write ? pipe_words(target) : 0;
    op.exp_words = 0;
    if (!write) op.exp_words = pipe < 0 ? root_read_words(target) : pipe_words(target);
    op.now_sent = 0;
    op.slot_taken = 0;
    op.first_ring = 0;
    return op;
  endfunction

  function automatic string op_text(input ring_op_t op);
    string access;
    if (op.write) access = "write";
    else access = "read";
    return $sformatf("node %0d %s of target %0d at %0h, tag %0d", op.node, access, op.target,
                     op.address, op.tag);
  endfunction

  function automatic int free_tag();
    for (int t = 0; t < 8; t++) if (!tag_busy[t]) return t;
    return -1;
  endfunction

  function automatic void frame_words(input ring_op_t op, input int gap);
    logic [15:0] header;
    header = {op.node[3:0], 1'b0, op.write, op.target[2:0], op.length[3:0], op.tag[2:0]};
    ring_tx_q.push_back({1'b1, header});
    ring_tx_q.push_back({1'b1, op.address});
    for (int i = 0; i < op.length; i++) ring_tx_q.push_back({1'b1, op.value[16*i +: 16]});
    for (int i = 0; i < gap; i++) ring_tx_q.push_back(17'h0);
  endfunction

  // Idle words owed after a frame: the gap, then one per word of the response and its end
  function automatic int gap_after(input ring_op_t op);
    return 1 + 1 + op.exp_words + 1;
  endfunction

  task automatic ring_send(inout ring_op_t op, input int gap = -1);
    if (op.tag < 0) op.tag = free_tag();
    if (op.tag < 0) begin
      fail("bench: no free ring tag");
      return;
    end
    if (tag_busy[op.tag]) fail($sformatf("bench: tag %0d reused while busy", op.tag));
    tag_busy[op.tag] = 1;
    resp_seen[op.tag] = 0;
    op.now_sent = slot_now(cycle + 1);
    op.first_ring = ring_cycle + 1 + ring_tx_q.size();
    tag_op[op.tag] = op;
    frame_words(op, gap < 0 ? gap_after(op) : gap);
  endtask

  // Edge times, counted from the latest edge of each clock
  function automatic realtime clk_edge_ns(input int unsigned index);
    return clk_rise_ns + (real'(index) - real'(clk_edges)) * period_ns;
  endfunction

  function automatic realtime ring_edge_ns(input int unsigned index);
    return ring_rise_ns + (real'(index) - real'(ring_edges)) * RING_PERIOD_NS;
  endfunction

  // Last clk edge at or before a time
  function automatic int unsigned clk_edge_at(input realtime at_ns);
    return clk_edges + $rtoi((at_ns - clk_rise_ns) / period_ns);
  endfunction

  // First clk edge that sampled rst_n high after the latest core reset
  function automatic realtime reset_release_ns();
    return clk_edge_ns(first_accept_cycle - RST_DELAY);
  endfunction

  // Estimate the ring edge on which the addressed node takes a frame. Its closing idle word
  // passes an input and an output register in each node ahead, then the node's own input
  // register. The node raises the request on this edge or later.
  function automatic int unsigned launch_edge(input ring_op_t op);
    return op.first_ring + 2 + op.length + 2 * op.node + 1;
  endfunction

  function automatic real launch_after_reset_ns(input ring_op_t op);
    return ring_edge_ns(launch_edge(op)) - reset_release_ns();
  endfunction

  function automatic bit launched_in_window(input ring_op_t op);
    return launch_after_reset_ns(op) <= RESET_WINDOW_RINGS * RING_PERIOD_NS;
  endfunction

  // Wait until a request sent now launches after the not-ready window of the latest core reset
  task automatic wait_reset_window();
    wait_core_live();
    while ($realtime <= reset_release_ns() + RESET_WINDOW_RINGS * RING_PERIOD_NS) next_ring();
  endtask

  task automatic ring_wait_sent();
    while (ring_tx_q.size() > 0) next_ring();
  endtask

  task automatic ring_wait(input int tag, output ring_resp_t resp, input int limit = 3000);
    int waited;
    waited = 0;
    while (!resp_seen[tag] && waited < limit) begin
      next_ring();
      waited++;
    end
    if (!resp_seen[tag]) begin
      fail($sformatf("no response to the %s within %0d ring cycles", op_text(tag_op[tag]), limit));
      resp.header = 'x;
      resp.status = -1;
      resp.length = 0;
      resp.value = '0;
      tag_busy[tag] = 0;
      return;
    end
    resp = resp_of[tag];
    tag_busy[tag] = 0;
    resp_seen[tag] = 0;
    check_response(tag_op[tag], resp);
  endtask

  // Drop a tag whose answer the ring will never deliver
  function automatic void ring_forget(input int tag);
    tag_busy[tag] = 0;
    resp_seen[tag] = 0;
  endfunction

  function automatic bit bucket_has_rate(input ring_op_t op);
    logic [63:0] cfg;
    if (op.target == TGT_CTOKEN) cfg = model[op.pipe].child_cfg[op.address[7:0]];
    else cfg = model[op.pipe].parent_cfg[op.address[5:0]];
    return cfg[53:30] != 0;
  endfunction

  function automatic void check_response(input ring_op_t op, input ring_resp_t resp);
    logic [127:0] expected;
    logic [127:0] mask;
    string what;
    what = op_text(op);
    if (resp.header[10] !== op.write) fail($sformatf("%s: response write bit is %b", what, resp.header[10]));
    if (op.exp_status >= 0 && resp.status != op.exp_status) begin
      fail($sformatf("%s: status %0d, expected %0d", what, resp.status, op.exp_status));
      return;
    end
    if (resp.status != ST_DONE) begin
      if (resp.length != 0) fail($sformatf("%s: status %0d with %0d data words", what, resp.status, resp.length));
      return;
    end
    if (resp.length != (op.write ? 0 : op.exp_words))
      fail($sformatf("%s: response has %0d data words, expected %0d", what, resp.length,
                     op.write ? 0 : op.exp_words));
    if (op.apply == APPLY_AT_RESPONSE) begin
      if (op.pipe >= 0 && (op.target == TGT_CTOKEN || op.target == TGT_PTOKEN) &&
          slot_now(cycle) != op.now_sent && (!op.write || bucket_has_rate(op)))
        fail($sformatf("bench: token operation %s crossed a tick", what));
      if (op.pipe < 0) root_op_model(op, expected);
      else pipe_op_model(op.pipe, op, op.now_sent, expected);
      if (!op.write) begin
        mask = op.exp_words >= 8 ? '1 : (128'h1 << (16 * op.exp_words)) - 1;
        if ((resp.value & mask) !== (expected & mask))
          fail($sformatf("%s: read %h, expected %h", what, resp.value & mask, expected & mask));
      end
    end else if (op.apply == APPLY_PLACED) begin
      if (!op.slot_taken) begin
        fail($sformatf("%s: answered before its slot was given", what));
      end else if (!op.write) begin
        mask = op.exp_words >= 8 ? '1 : (128'h1 << (16 * op.exp_words)) - 1;
        if ((resp.value & mask) !== (op.exp_value & mask))
          fail($sformatf("%s: read %h, expected %h", what, resp.value & mask, op.exp_value & mask));
      end
    end
  endfunction

  // Send one request and wait for its answer
  task automatic ring_do(inout ring_op_t op, output ring_resp_t resp);
    ring_send(op);
    ring_wait(op.tag, resp);
  endtask

  task automatic ring_simple(input ring_op_t op);
    ring_resp_t resp;
    ring_do(op, resp);
  endtask

  // Several requests to distinct nodes in flight together
  task automatic ring_batch(inout ring_op_t ops[$]);
    ring_resp_t resp;
    ring_op_t round[$];
    ring_op_t rest[$];
    bit used[16];
    while (ops.size() > 0) begin
      round.delete();
      rest.delete();
      for (int i = 0; i < 16; i++) used[i] = 0;
      foreach (ops[i]) begin
        if (!used[ops[i].node] && round.size() < 8) begin
          used[ops[i].node] = 1;
          round.push_back(ops[i]);
        end else begin
          rest.push_back(ops[i]);
        end
      end
      ops = rest;
      foreach (round[i]) ring_send(round[i]);
      foreach (round[i]) ring_wait(round[i].tag, resp);
    end
  endtask

  function automatic void make_bad(inout ring_op_t op);
    op.exp_status = ST_BAD;
    op.apply = APPLY_NEVER;
    op.exp_words = 0;
  endfunction

  // Fill the slot queue so that the next pushed slot lands in a given cycle
  task automatic align_to(input int pipe, input int unsigned target, input bit filler);
    int unsigned slot_cycle;
    slot_cycle = cycle + 1 + stim_q[pipe].size();
    if (slot_cycle > target) fail($sformatf("bench: cycle %0d already passed", target));
    while (slot_cycle < target) begin
      if (filler) push_filler(pipe);
      else push_idle(pipe);
      slot_cycle++;
    end
  endtask

  // Queue idle ring words so that the next frame starts in a given ring cycle
  task automatic ring_align(input int unsigned target);
    int unsigned word_cycle;
    word_cycle = ring_cycle + 1 + ring_tx_q.size();
    if (word_cycle > target) fail($sformatf("bench: ring cycle %0d already passed", target));
    while (word_cycle < target) begin
      ring_tx_q.push_back(17'h0);
      word_cycle++;
    end
  endtask

  // Cycles from the next one until the next tick
  function automatic int cycles_to_tick();
    int phase;
    if (!IS_TOP) return auto_tick_period > 0 ? auto_tick_period - 1 - auto_tick_phase : 1 << 30;
    phase = int'((cycle + 1 - time_base_cycle) % tick_period);
    return tick_period - 1 - phase;
  endfunction

  // Wait until no tick falls in the next span of cycles
  task automatic wait_tick_margin(input int span);
    int period;
    period = IS_TOP ? tick_period : auto_tick_period;
    if (IS_TOP && !time_known) fail("bench: time base not known");
    if (period > 0 && span >= period) begin
      fail($sformatf("bench: no span of %0d cycles between ticks %0d cycles apart", span, period));
      return;
    end
    while (cycles_to_tick() < span) next_cycle();
  endtask

  // Table setup
  task automatic init_pipes(input int first, input int last);
    ring_op_t ops[$];
    for (int table_index = 0; table_index < 4; table_index++) begin
      for (int p = first; p <= last; p++) ops.push_back(new_op(p, 1, TGT_CLEAR, table_index));
      ring_batch(ops);
    end
    note($sformatf("init: tables of pipes %0d to %0d cleared", first, last));
  endtask

  // Waiting on the drivers' cycle counts; named events can wake a waiter twice in this simulator
  task automatic next_cycle();
    int unsigned seen;
    seen = cycles_done;
    wait (cycles_done != seen);
  endtask

  task automatic next_ring();
    int unsigned seen;
    seen = rings_done;
    wait (rings_done != seen);
  endtask

  // A simulator fault reads a variable that a loop with waits updates as its value before
  // the loop, unless a wait follows the loop, so counters are read after this
  task automatic settle();
    next_cycle();
  endtask

  task automatic wait_cycles(input int count);
    for (int i = 0; i < count; i++) next_cycle();
  endtask

  task automatic wait_ring(input int count);
    for (int i = 0; i < count; i++) next_ring();
  endtask

  function automatic bit traffic_pending();
    for (int p = 0; p < NP; p++)
      if (stim_q[p].size() > 0 || expect_q[p].size() > 0 || fill_mode[p] != FILL_NONE) return 1;
    return 0;
  endfunction

  task automatic drain(input int limit = 100000);
    int waited;
    for (int p = 0; p < NP; p++) fill_mode[p] = FILL_NONE;
    waited = 0;
    while (traffic_pending() && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (traffic_pending()) fail("traffic did not drain");
    wait_cycles(2);
  endtask

  task automatic wait_stim(input int pipe);
    while (stim_q[pipe].size() > 0) next_cycle();
  endtask

  task automatic report_checked(input string step);
    note($sformatf("%s: %0d results checked", step, checked));
    checked = 0;
  endtask

  // Bench start
  task automatic bench_setup();
    period_ns = 1.2;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.2;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $timeformat(-9, 1, " ns", 12);
    rng = new(longint'(seed) * 64'h1000_0001 + 17);
    errors = 0;
    checked = 0;
    checked_total = 0;
    max_latency = 0;
    results_in_window = 0;
    window_first = '1;
    window_last = 0;
    clk_edges = 0;
    cycles_done = 0;
    rings_done = 0;
    ring_edges = 0;
    cycle = 0;
    ring_cycle = 0;
    rst_req = 1;
    rst_n = 0;
    core_live = 0;
    check_en = 0;
    check_en_cycle = 2 + RST_DELAY;
    reset_assert_cycle = 1;
    first_accept_cycle = '1;
    time_base_cycle = '1;
    time_offset = 0;
    counter_clear_due = 0;
    counter_clear_cycle = 0;
    tick_count = 0;
    auto_tick_period = 0;
    auto_tick_phase = 0;
    tick_period = 833;
    time_known = 1;
    ring_rst_req = 1;
    ring_rst_n = 0;
    ring_live = 0;
    ring_mon_en = 0;
    ring_reset_assert = 1;
    ring_first_accept = '1;
    ring_frames_out = 0;
    model_cross_check = 0;
    ring_tx_q.delete();
    ring_rx_words.delete();
    placed_ops.delete();
    pass_expect.delete();
    passed_frames = 0;
    for (int i = 0; i < 24; i++) begin
      counter_packets[i] = 0;
      counter_bytes[i] = 0;
    end
    for (int t = 0; t < 8; t++) begin
      tag_busy[t] = 0;
      resp_seen[t] = 0;
    end
    for (int p = 0; p < NP; p++) begin
      model[p] = new($sformatf("pipe%0d", p));
      stim_q[p].delete();
      expect_q[p].delete();
      pool_keys[p].delete();
      fill_mode[p] = FILL_NONE;
      line_phase[p] = 0;
      miss_percent[p] = 0;
      fill_length[p] = LENGTH_RANDOM;
      fill_rotate[p] = 0;
      handle_next[p] = p << 17;
    end
    desc_valid = '0;
    desc_data = '0;
    time_tick = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    $display("bench %s: test %s, clk period %0.3f ns, ring period %0.1f ns", BENCH_NAME, test_name,
             period_ns, RING_PERIOD_NS);
  endtask

  // Release both resets from power-up
  task automatic power_up();
    wait_cycles(12);
    rst_req = 0;
    wait_ring(2);
    ring_rst_req = 0;
    while (!core_live || !ring_live) next_cycle();
    wait_ring(2);
    note("reset: core and ring out of reset");
  endtask

  // Core reset pulse of a number of cycles
  task automatic core_reset(input int low_cycles, input bit quiet = 0);
    rst_req = 1;
    wait_cycles(low_cycles);
    rst_req = 0;
    next_cycle();
    if (!quiet)
      note($sformatf("reset: rst_n low in cycles %0d to %0d, first descriptor taken in cycle %0d",
                     reset_assert_cycle, cycle - 1, first_accept_cycle));
  endtask

  task automatic ring_reset(input int low_cycles);
    ring_rst_req = 1;
    wait_ring(low_cycles);
    ring_rst_req = 0;
    next_ring();
  endtask

  task automatic bench_finish();
    drain();
    wait_ring(20);
    for (int t = 0; t < 8; t++)
      if (tag_busy[t]) fail($sformatf("tag %0d still waits for a response at the end", t));
    if (ring_rx_words.size() > 0) fail("a ring frame is still being received at the end");
    for (int p = 0; p < NP; p++)
      if (model[p].errors > 0) fail($sformatf("bench model of pipe %0d reported errors", p));
    note($sformatf("end: %0d results checked in all, %0d ring frames seen, largest latency %0d",
                   checked_total, ring_frames_out, max_latency));
    if (errors == 0 && checked_total > 0) $display("BENCH PASS");
    else if (errors == 0) $display("BENCH FAIL (no result was checked)");
    else $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    $display("MISMATCH watchdog: test %s still running after %0.0f ns", test_name, limit_ns);
    $display("BENCH FAIL (watchdog)");
    $finish;
  endtask
