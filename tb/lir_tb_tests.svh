// Kingussie-LIR bench scenarios shared by the pipe and top benches

  logic [127:0] plan_word[NQ][2][256];
  bit           plan_dirty[NQ][2][256];
  int           fwd_next_child;
  int           fwd_next_parent;
  int           probe_child;
  logic [29:0]  probe_key[NQ];
  logic [29:0]  rate_keys[NQ][4];

  function automatic int burst(input int mantissa, input int shift);
    return (mantissa << 4) | shift;
  endfunction

  function automatic void tests_setup();
    for (int p = 0; p < NQ; p++)
      for (int t = 0; t < 2; t++)
        for (int a = 0; a < 256; a++) begin
          plan_word[p][t][a] = '0;
          plan_dirty[p][t][a] = 0;
        end
    fwd_next_child = 64;
    fwd_next_parent = 2;
    probe_child = 200;
  endfunction

  // Hash word planning, so that several entries of one word go out in one write
  function automatic void plan_entry(input int pipe, input int table_index, input logic [29:0] key,
                                     input int position, input logic [63:0] entry);
    int address;
    address = table_index == 0 ? int'(hash0(key)) : int'(hash1(key));
    if (!plan_dirty[pipe][table_index][address])
      plan_word[pipe][table_index][address] = model[pipe].hash_word[table_index][address];
    plan_dirty[pipe][table_index][address] = 1;
    if (position == 0) plan_word[pipe][table_index][address][63:0] = entry;
    else plan_word[pipe][table_index][address][127:64] = entry;
  endfunction

  function automatic void plan_flush(inout ring_op_t ops[$]);
    for (int p = 0; p < NP; p++)
      for (int t = 0; t < 2; t++)
        for (int a = 0; a < 256; a++)
          if (plan_dirty[p][t][a]) begin
            ops.push_back(new_op(p, 1, t, a, plan_word[p][t][a]));
            plan_dirty[p][t][a] = 0;
          end
  endfunction

  // Random key that hashes to a given word
  function automatic logic [29:0] key_for(input int table_index, input int address);
    logic [29:0] key;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      key = random_key();
      if ((table_index == 0 ? hash0(key) : hash1(key)) == address[7:0]) return key;
    end
    fail("bench: no key found for a hash word");
    return '0;
  endfunction

  // Random key whose words in both tables are free of planned entries
  function automatic logic [29:0] fresh_key(input int pipe);
    logic [29:0] key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = random_key();
      if (model[pipe].hash_word[0][hash0(key)] == 0 && model[pipe].hash_word[1][hash1(key)] == 0 &&
          !plan_dirty[pipe][0][hash0(key)] && !plan_dirty[pipe][1][hash1(key)])
        return key;
    end
    fail("bench: no free key found");
    return '0;
  endfunction

  function automatic int free_address(input int pipe, input int table_index);
    int address;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      address = rng.range(0, 255);
      if (model[pipe].hash_word[table_index][address] == 0 && !plan_dirty[pipe][table_index][address])
        return address;
    end
    fail("bench: no free hash word");
    return 0;
  endfunction

  // Standard policers, entries and default of one pipe
  function automatic void std_config(input int pipe, inout ring_op_t ops[$], input bit discard);
    logic [29:0] key;
    int address;
    int child;
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 0,
      {64'h0, make_child(1, 1, 0, 0, 0, 2000, 3000, burst(156, 8), burst(156, 9))}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 1,
      {64'h0, make_child(1, 0, 1, 0, 0, 500, 1000, burst(125, 6), burst(250, 6))}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 2,
      {64'h0, make_child(1, 1, 0, 1, 0, 3000, 4000, burst(160, 7), burst(240, 7))}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 3,
      {64'h0, make_child(1, 0, 1, 1, 0, 1000, 1500, burst(160, 5), burst(192, 6))}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 4,
      {64'h0, make_child(0, 1, 0, 1, 1, 0, 0, 0, 0)}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 5,
      {64'h0, make_child(0, 0, 0, 0, 0, 0, 0, 0, 0, 21)}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 6,
      {64'h0, make_child(1, 1, 1, 1, 1, 600, 900, burst(188, 4), burst(188, 5))}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 7,
      {64'h0, make_child(1, 0, 0, 0, 0, 4095, 4095, burst(255, 15), burst(255, 15))}));
    ops.push_back(new_op(pipe, 1, TGT_PARENT, 0,
      {64'h0, make_parent(3000, 4000, burst(234, 7), burst(234, 8))}));
    ops.push_back(new_op(pipe, 1, TGT_PARENT, 1,
      {64'h0, make_parent(800, 1600, burst(157, 6), burst(157, 7), 10'h2A5, 6'h15)}));
    ops.push_back(new_op(pipe, 1, TGT_DEFAULT, 0,
      {94'h0, make_default(discard, 8000 + pipe, 4000 + pipe, discard ? 1 : 5)}));

    // Two keys in each of four words of each table
    for (int t = 0; t < 2; t++)
      for (int w = 0; w < 4; w++) begin
        address = free_address(pipe, t);
        for (int position = 0; position < 2; position++) begin
          key = key_for(t, address);
          child = (t * 8 + w * 2 + position) % 8;
          plan_entry(pipe, t, key, position,
                     make_entry(1, key, 100 * pipe + 10 * t + 2 * w + position, 16 * pipe + w, child));
          pool_keys[pipe].push_back(key);
        end
      end
    plan_flush(ops);
  endfunction

  // Configure the standard set on a range of pipes
  task automatic std_setup(input int first, input int last);
    ring_op_t ops[$];
    for (int p = first; p <= last; p++) std_config(p, ops, p % 2);
    ring_batch(ops);
    note($sformatf("setup: policers, entries and defaults of pipes %0d to %0d written", first, last));
  endtask

  // Hits in every entry position, misses and color cases on one pipe
  task automatic test_lookup(input int pipe);
    ring_op_t ops[$];
    logic [29:0] keys[8];
    logic [29:0] near;
    int address0, address1;
    int lengths[4];

    // Policers for the color cases
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 40, {64'h0, make_child(0, 1, 0, 0, 0, 0, 0, 0, 0)}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 41, {64'h0, make_child(0, 0, 1, 0, 0, 0, 0, 0, 0)}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 42,
      {64'h0, make_child(1, 1, 1, 0, 0, 0, 0, burst(200, 2), burst(250, 3))}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 43,
      {64'h0, make_child(1, 1, 0, 1, 7, 0, 0, burst(255, 4), burst(255, 5))}));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 44,
      {64'h0, make_child(0, 1, 1, 1, 7, 0, 0, 0, 0)}));
    ops.push_back(new_op(pipe, 1, TGT_PARENT, 7,
      {64'h0, make_parent(0, 0, burst(100, 3), burst(150, 3))}));
    ring_batch(ops);

    // Four keys in the four positions, two of them sharing words with a shadowed copy
    address0 = free_address(pipe, 0);
    address1 = free_address(pipe, 1);
    keys[0] = key_for(0, address0);
    keys[1] = key_for(0, address0);
    keys[2] = key_for(1, address1);
    keys[3] = key_for(1, address1);
    plan_entry(pipe, 0, keys[0], 0, make_entry(1, keys[0], 1001, 201, 42));
    plan_entry(pipe, 0, keys[1], 1, make_entry(1, keys[1], 1002, 202, 43));
    plan_entry(pipe, 1, keys[2], 0, make_entry(1, keys[2], 1003, 203, 40));
    plan_entry(pipe, 1, keys[3], 1, make_entry(1, keys[3], 1004, 204, 41));

    // Same key in table 0 entry 1 and table 1 entry 0: table 0 wins
    keys[4] = key_for(0, free_address(pipe, 0));
    plan_entry(pipe, 0, keys[4], 1, make_entry(1, keys[4], 1005, 205, 42));
    plan_entry(pipe, 1, keys[4], 0, make_entry(1, keys[4], 1105, 305, 40));

    // Invalid entry in table 0, valid copy in table 1 entry 1
    keys[5] = key_for(0, free_address(pipe, 0));
    plan_entry(pipe, 0, keys[5], 0, make_entry(0, keys[5], 1006, 206, 42));
    plan_entry(pipe, 1, keys[5], 1, make_entry(1, keys[5], 1106, 306, 44));

    // Same key in both entries of one word: entry 0 wins
    keys[6] = key_for(0, free_address(pipe, 0));
    plan_entry(pipe, 0, keys[6], 0, make_entry(1, keys[6], 1007, 207, 41));
    plan_entry(pipe, 0, keys[6], 1, make_entry(1, keys[6], 1107, 307, 40));
    plan_flush(ops);
    ops.push_back(new_op(pipe, 1, TGT_DEFAULT, 0, {94'h0, make_default(0, 7777, 3333, 40)}));
    ring_batch(ops);

    // Hits, each with every ingress color
    for (int k = 0; k < 7; k++)
      for (int color = 0; color < 4; color++)
        push_desc(pipe, next_handle_desc(pipe, keys[k], 64 + 100 * color + k, color));

    // Keys one bit away from a stored key in each field miss
    for (int bit_index = 0; bit_index < 30; bit_index += 3) begin
      near = keys[0] ^ (30'h1 << bit_index);
      push_desc(pipe, next_handle_desc(pipe, near, 100 + bit_index, bit_index % 4));
    end
    for (int i = 0; i < 8; i++) push_desc(pipe, next_handle_desc(pipe, random_key(), 200 + i, i % 4));
    drain();
    report_checked("lookup: hits in four positions and misses");

    // Misses with discard
    ring_simple(new_op(pipe, 1, TGT_DEFAULT, 0, {94'h0, make_default(1, 6543, 2109, 41)}));
    for (int i = 0; i < 8; i++) push_desc(pipe, next_handle_desc(pipe, random_key(), 300 + i, i % 4));
    push_desc(pipe, next_handle_desc(pipe, keys[2], 333, RED));
    drain();
    report_checked("lookup: misses with discard");

    // Drain bucket 42 and the parent of 43 until red
    for (int i = 0; i < 12; i++) begin
      push_desc(pipe, next_handle_desc(pipe, keys[0], 150 + 13 * i, i % 2));
      push_desc(pipe, next_handle_desc(pipe, keys[1], 300 + 29 * i, i % 3 == 2 ? YELLOW : GREEN));
      push_idle(pipe, i % 3);
    end
    drain();
    report_checked("lookup: drop on red and parent marking");
  endtask

  // Read back every table word that a test wrote
  task automatic readback_pipe(input int pipe, input int first_child, input int last_child);
    ring_op_t ops[$];
    for (int t = 0; t < 2; t++)
      for (int a = 0; a < 256; a++)
        if (model[pipe].hash_word[t][a] != 0) ops.push_back(new_op(pipe, 0, t, a));
    for (int c = first_child; c <= last_child; c++) ops.push_back(new_op(pipe, 0, TGT_CHILD, c));
    ops.push_back(new_op(pipe, 0, TGT_DEFAULT, 0));
    ops.push_back(new_op(pipe, 0, TGT_PARENT, 0));
    ops.push_back(new_op(pipe, 0, TGT_PARENT, 1));
    ring_batch(ops);
  endtask

  // Forwarding between two slots on one bucket
  //   kind 0: packet then packet, 1: control token write then packet,
  //   2: packet then control token read
  //   level 0: child bucket, 1: parent bucket, 2: both, 3: parent shared by two children
  function automatic void tick_last(input int pipe);
    stim_q[pipe][stim_q[pipe].size() - 1].tick = 1;
  endfunction

  task automatic forward_case(input int pipe, input int kind, input int level, input int distance,
                              input bit tick_between);
    ring_op_t ops[$];
    ring_op_t op;
    ring_resp_t resp;
    logic [29:0] key_a, key_b;
    int child_a, child_b, parent;
    int unsigned slot_cycle;
    int wait_span;
    logic [63:0] cfg_a, cfg_b;
    string label;
    string writer;
    string bucket_text;

    case (kind)
      0: writer = "packet writer";
      1: writer = "control writer";
      default: writer = "control reader";
    endcase
    case (level)
      0: bucket_text = "child";
      1: bucket_text = "parent";
      2: bucket_text = "child and parent";
      default: bucket_text = "parent of two children";
    endcase
    label = $sformatf("forward: %s, %s, distance %0d", writer, bucket_text, distance);
    if (tick_between) label = {label, ", tick between"};

    // Fresh buckets for this case
    child_a = fwd_next_child;
    fwd_next_child++;
    child_b = child_a;
    if (level == 3) begin
      child_b = fwd_next_child;
      fwd_next_child++;
    end
    parent = 63;
    if (level != 0) begin
      parent = fwd_next_parent;
      fwd_next_parent++;
    end
    case (level)
      0: cfg_a = make_child(1, 0, 0, 0, 0, 100, 100, burst(125, 3), burst(200, 3));
      1: cfg_a = make_child(0, 0, 0, 1, parent, 0, 0, 0, 0);
      2: cfg_a = make_child(1, 1, 0, 1, parent, 100, 100, burst(125, 3), burst(200, 3));
      default: cfg_a = make_child(0, 0, 0, 1, parent, 0, 0, 0, 0);
    endcase
    cfg_b = make_child(0, 1, 0, 1, parent, 0, 0, 0, 0);
    ops.push_back(new_op(pipe, 1, TGT_CHILD, child_a, {64'h0, cfg_a}));
    if (level == 3) ops.push_back(new_op(pipe, 1, TGT_CHILD, child_b, {64'h0, cfg_b}));
    if (level != 0)
      ops.push_back(new_op(pipe, 1, TGT_PARENT, parent,
                           {64'h0, make_parent(100, 100, burst(125, 3), burst(200, 3))}));
    key_a = fresh_key(pipe);
    plan_entry(pipe, 0, key_a, 0, make_entry(1, key_a, 2000 + child_a, 500 + parent, child_a));
    key_b = key_a;
    if (level == 3) begin
      key_b = fresh_key(pipe);
      plan_entry(pipe, 1, key_b, 1, make_entry(1, key_b, 2000 + child_b, 500 + parent, child_b));
    end
    plan_flush(ops);
    foreach (ops[i]) ring_simple(ops[i]);

    // Control operation waits while the pipe is full
    if (kind != 0) begin
      fill_mode[pipe] = FILL_FULL;
      if (kind == 1) begin
        op = new_op(pipe, 1, level == 0 || level == 2 ? TGT_CTOKEN : TGT_PTOKEN,
                    level == 0 || level == 2 ? child_a : parent, {64'h0, 24'd400, 24'd1100, 16'h0});
      end else begin
        op = new_op(pipe, 0, level == 0 || level == 2 ? TGT_CTOKEN : TGT_PTOKEN,
                    level == 0 || level == 2 ? child_a : parent);
      end
      op.apply = APPLY_PLACED;
      ring_send(op);
      ring_wait_sent();
      wait_ring(40);
    end

    // Place the first slot so that a tick falls in it when asked
    wait_span = IS_TOP ? (tick_between ? 0 : 3 * distance + 8) : 0;
    if (IS_TOP) begin
      wait_tick_margin(wait_span);
      slot_cycle = tick_between ? cycle + 1 + cycles_to_tick() : cycle + 1;
    end else begin
      slot_cycle = cycle + 1;
    end
    if (kind != 0) align_to(pipe, slot_cycle, 1);
    else align_to(pipe, slot_cycle, 0);

    // First writer
    if (kind == 1) push_ctrl(pipe, op);
    else push_desc(pipe, next_handle_desc(pipe, key_a, 600, GREEN));
    if (!IS_TOP && tick_between) tick_last(pipe);
    for (int i = 1; i < distance; i++) begin
      if (kind != 0) push_filler(pipe);
      else push_idle(pipe);
    end

    // Second slot on the same bucket, then a third at the same distance
    if (kind == 2) begin
      push_ctrl(pipe, op);
    end else begin
      push_desc(pipe, next_handle_desc(pipe, key_b, 450, GREEN));
      for (int i = 1; i < distance; i++) begin
        if (kind != 0) push_filler(pipe);
        else push_idle(pipe);
      end
      push_desc(pipe, next_handle_desc(pipe, key_a, 500, GREEN));
    end
    push_idle(pipe, 2);
    if (kind != 0) begin
      wait_stim(pipe);
      fill_mode[pipe] = FILL_NONE;
      ring_wait(op.tag, resp);
    end
    drain();
    report_checked(label);
  endtask

  // Two packets on one bucket at each distance
  task automatic test_forward(input int pipe, input bit full);
    int runs;
    runs = 0;
    for (int level = 0; level < 4; level++)
      for (int distance = 1; distance <= 5; distance++)
        for (int tick_between = 0; tick_between < 2; tick_between++) begin
          if (!full && (distance == 5 || level == 3 || tick_between != (distance == 2))) continue;
          forward_case(pipe, 0, level, distance, tick_between);
          runs++;
        end
    settle();
    note($sformatf("forward: %0d packet writer cases done", runs));
    runs = 0;
    for (int level = 0; level < 2; level++)
      for (int distance = 1; distance <= 5; distance++)
        for (int tick_between = 0; tick_between < 2; tick_between++) begin
          if (!full && (distance == 5 || tick_between != (distance == 3))) continue;
          forward_case(pipe, 1, level, distance, tick_between);
          runs++;
          if (full || level == 0) begin
            forward_case(pipe, 2, level, distance, tick_between);
            runs++;
          end
        end
    settle();
    note($sformatf("forward: %0d control writer and reader cases done", runs));
  endtask

  // Two requests to a node whose operation waits under full traffic
  task automatic test_busy(input int pipe);
    ring_op_t first, second;
    ring_resp_t resp;
    logic [29:0] key;
    int address;

    // Traffic keys that hit the word under test
    key = fresh_key(pipe);
    address = int'(hash0(key));
    pool_keys[pipe].push_back(key);
    fill_mode[pipe] = FILL_FULL;
    first = new_op(pipe, 1, TGT_HASH0, address, {64'h0, make_entry(1, key, 4321, 1234, 5)});
    first.apply = APPLY_PLACED;
    second = new_op(pipe, 1, TGT_HASH0, address,
                    {make_entry(1, key ^ 30'h1, 4322, 1235, 5), make_entry(1, key, 4323, 1236, 5)});
    second.apply = APPLY_PLACED;
    second.exp_status = ST_BUSY;
    ring_send(first, 1);
    ring_send(second);
    ring_wait(second.tag, resp);
    note("busy: second request answered busy");

    // Give the waiting operation exactly one slot
    wait_ring(40);
    push_filler(pipe, 2);
    push_ctrl(pipe, first);
    ring_wait(first.tag, resp);
    note("busy: first request done");

    // Retry
    second.exp_status = ST_DONE;
    second.tag = -1;
    ring_send(second);
    ring_wait_sent();
    wait_ring(40);
    push_filler(pipe, 3);
    push_ctrl(pipe, second);
    ring_wait(second.tag, resp);
    wait_cycles(30);
    fill_mode[pipe] = FILL_NONE;
    drain();
    void'(pool_keys[pipe].pop_back());
    report_checked("busy: retry done");
  endtask

  // Bad requests and frames with a wrong word count
  task automatic test_bad_requests(input int pipe);
    ring_op_t op;
    ring_resp_t resp;

    // Read of the write-only clear target
    op = new_op(pipe, 0, TGT_CLEAR, 0);
    make_bad(op);
    ring_do(op, resp);

    // Lengths other than the table's
    op = new_op(pipe, 1, TGT_HASH0, 3, 128'h1234);
    op.length = 4;
    make_bad(op);
    ring_do(op, resp);
    op = new_op(pipe, 0, TGT_CHILD, 3);
    op.length = 1;
    make_bad(op);
    ring_do(op, resp);
    op = new_op(pipe, 1, TGT_CLEAR, 0, 128'h5);
    op.length = 1;
    make_bad(op);
    ring_do(op, resp);
    op = new_op(pipe, 1, TGT_DEFAULT, 0, 128'h5);
    op.length = 4;
    make_bad(op);
    ring_do(op, resp);

    // Word count other than two plus the length is dropped
    op = new_op(pipe, 1, TGT_CHILD, 9, {64'h0, 64'hFFFF_FFFF_FFFF_FFFF});
    op.apply = APPLY_NEVER;
    ring_send(op);
    void'(ring_tx_q.pop_back());
    void'(ring_tx_q.pop_back());
    void'(ring_tx_q.pop_back());
    void'(ring_tx_q.pop_back());
    void'(ring_tx_q.pop_back());
    void'(ring_tx_q.pop_back());
    ring_tx_q.push_back(17'h0);
    ring_tx_q.push_back(17'h0);
    ring_wait_sent();
    wait_ring(60);
    if (resp_seen[op.tag]) fail("a frame one word short was answered");
    ring_forget(op.tag);
    op = new_op(pipe, 1, TGT_CHILD, 9, {64'h0, 64'hFFFF_FFFF_FFFF_FFFF});
    op.apply = APPLY_NEVER;
    op.length = 2;
    ring_send(op);
    for (int i = 0; i < gap_after(op); i++) void'(ring_tx_q.pop_back());
    ring_tx_q.push_back({1'b1, 16'hAAAA});
    ring_tx_q.push_back({1'b1, 16'h5555});
    ring_tx_q.push_back(17'h0);
    ring_tx_q.push_back(17'h0);
    ring_tx_q.push_back(17'h0);
    ring_wait_sent();
    wait_ring(60);
    if (resp_seen[op.tag]) fail("a frame one word long was answered");
    ring_forget(op.tag);
    ring_simple(new_op(pipe, 0, TGT_CHILD, 9));

    // Alternate good and bad requests
    for (int i = 0; i < 4; i++) begin
      ring_simple(new_op(pipe, 0, i % 2 ? TGT_DEFAULT : TGT_CHILD, 9));
      op = new_op(pipe, i % 2, i % 2 ? TGT_PARENT : TGT_HASH1, 9, 128'h77);
      op.length = i % 2 ? 3 : 1;
      make_bad(op);
      ring_do(op, resp);
    end
    ring_simple(new_op(pipe, 0, TGT_HASH0, 9));
    note("ring: bad requests answered, frames of a wrong size dropped");
  endtask

  // Every pipe target written and read, with the address bits above each size
  task automatic test_targets(input int pipe);
    ring_op_t ops[$];
    logic [127:0] word;
    word = {rng.next(), rng.next(), rng.next(), rng.next()};
    ops.push_back(new_op(pipe, 1, TGT_HASH0, 16'hA5C3, word));
    ops.push_back(new_op(pipe, 0, TGT_HASH0, 16'h00C3));
    ops.push_back(new_op(pipe, 1, TGT_HASH1, 16'h0011, ~word));
    ops.push_back(new_op(pipe, 0, TGT_HASH1, 16'hFF11));
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 16'h3377, {64'h0, word[63:0]}));
    ops.push_back(new_op(pipe, 0, TGT_CHILD, 16'h0077));
    ops.push_back(new_op(pipe, 1, TGT_PARENT, 16'h00FF, {64'h0, word[127:64]}));
    ops.push_back(new_op(pipe, 0, TGT_PARENT, 16'h003F));
    ops.push_back(new_op(pipe, 1, TGT_DEFAULT, 16'h1234, {94'h0, word[33:0]}));
    ops.push_back(new_op(pipe, 0, TGT_DEFAULT, 16'h4321));
    foreach (ops[i]) ring_simple(ops[i]);
    ops.delete();

    // Tokens: configure buckets, write, read back refilled
    ops.push_back(new_op(pipe, 1, TGT_CHILD, 16'h0078,
      {64'h0, make_child(1, 0, 0, 1, 62, 7, 9, burst(255, 4), burst(255, 6))}));
    ops.push_back(new_op(pipe, 1, TGT_PARENT, 16'h003E,
      {64'h0, make_parent(11, 13, burst(100, 4), burst(100, 6))}));
    ops.push_back(new_op(pipe, 0, TGT_CTOKEN, 16'h0078));
    ops.push_back(new_op(pipe, 0, TGT_PTOKEN, 16'h003E));
    ops.push_back(new_op(pipe, 1, TGT_CTOKEN, 16'h1078, {64'h0, 24'd1000, 24'd3000, 16'hFFFF}));
    ops.push_back(new_op(pipe, 1, TGT_PTOKEN, 16'h00FE, {64'h0, 24'd600, 24'd700, 16'h0123}));
    ops.push_back(new_op(pipe, 0, TGT_CTOKEN, 16'h0078));
    ops.push_back(new_op(pipe, 0, TGT_PTOKEN, 16'h003E));
    foreach (ops[i]) begin
      if (ops[i].target == TGT_CTOKEN || ops[i].target == TGT_PTOKEN) wait_tick_margin(600);
      ring_simple(ops[i]);
    end
    ops.delete();
    note("ring: every pipe target written and read");
  endtask

  // Each table cleared in turn, parent configuration first, with a word at a low and a high
  // address of all four tables read back after every clear: a clear zeroes every word of the
  // table that its address names and no word of the other three
  task automatic test_clears(input int pipe);
    ring_op_t ops[$];
    logic [127:0] word;
    int targets[4] = '{TGT_HASH0, TGT_HASH1, TGT_CHILD, TGT_PARENT};
    int low[4] = '{16'h05, 16'h06, 16'h07, 16'h01};
    int high[4] = '{16'hC3, 16'hC4, 16'hC5, 16'h3F};
    int order[4] = '{3, 2, 1, 0};
    logic [127:0] mask;
    // Two nonzero words per table: bit 0 set in the low word, bit 1 in the high word
    for (int t = 0; t < 4; t++) begin
      mask = targets[t] == TGT_CHILD || targets[t] == TGT_PARENT ? {64'h0, {64{1'b1}}} : '1;
      word = {rng.next(), rng.next(), rng.next(), rng.next()};
      word[1:0] = 2'b01;
      ring_simple(new_op(pipe, 1, targets[t], low[t], word & mask));
      ring_simple(new_op(pipe, 1, targets[t], high[t], ~word & mask));
    end
    foreach (order[k]) begin
      ring_simple(new_op(pipe, 1, TGT_CLEAR, order[k]));
      for (int t = 0; t < 4; t++) begin
        ring_simple(new_op(pipe, 0, targets[t], low[t]));
        ring_simple(new_op(pipe, 0, targets[t], high[t]));
      end
    end
    note("ring: each table cleared alone, the others kept");
  endtask

  // Policer with zero rates used to see whether a token write ran

  task automatic setup_probe(input int pipe, input int child);
    ring_op_t ops[$];
    ops.push_back(new_op(pipe, 1, TGT_CHILD, child,
      {64'h0, make_child(1, 0, 0, 0, 0, 0, 0, burst(250, 2), burst(250, 3))}));
    probe_key[pipe] = fresh_key(pipe);
    plan_entry(pipe, 1, probe_key[pipe], 0, make_entry(1, probe_key[pipe], 3000 + child, 77, child));
    plan_flush(ops);
    foreach (ops[i]) ring_simple(ops[i]);
  endtask

  // Packets that show whether the probe bucket is full
  task automatic check_probe(input int pipe);
    push_desc(pipe, next_handle_desc(pipe, probe_key[pipe], 1000, GREEN));
    push_desc(pipe, next_handle_desc(pipe, probe_key[pipe], 1, GREEN));
    push_desc(pipe, next_handle_desc(pipe, probe_key[pipe], 1000, GREEN));
    push_desc(pipe, next_handle_desc(pipe, probe_key[pipe], 1, GREEN));
    wait_stim(pipe);
  endtask

  // After a not-ready answer the write never ran; after done it ran before or after the reset
  task automatic check_probe_state(input int pipe, input int status, input int delay);
    ring_op_t op;
    ring_resp_t resp;
    logic [63:0] full_word;
    logic [63:0] written_word;
    op = new_op(pipe, 0, TGT_CTOKEN, probe_child);
    op.apply = APPLY_NEVER;
    wait_reset_window();
    wait_tick_margin(300);
    full_word = {24'(burst_bytes(12'(burst(250, 2)))), 24'(burst_bytes(12'(burst(250, 3)))), 4'h0,
                 slot_now(cycle + 1)[11:0]};
    written_word = {24'd5, 24'd5, 4'h0, slot_now(cycle + 1)[11:0]};
    ring_do(op, resp);
    if (status == ST_NOTREADY && resp.value[63:0] !== full_word)
      fail($sformatf("token write answered not ready by a core reset %0d cycles after its frame ran later: bucket %h",
                     delay, resp.value[63:0]));
    else if (status == ST_DONE && resp.value[63:0] !== full_word && resp.value[63:0] !== written_word)
      fail($sformatf("token write cut by a core reset %0d cycles after its frame left bucket %h", delay,
                     resp.value[63:0]));
    else if (status != ST_DONE && status != ST_NOTREADY)
      fail($sformatf("token write cut by a core reset %0d cycles after its frame answered with status %0d",
                     delay, status));
    if (resp.value[63:0] === written_word)
      model[pipe].token_write(probe_child, {24'd5, 24'd5, 16'h0}, slot_now(cycle));
  endtask

  // Send a request right after a reset and again while it is answered not ready. Not ready is
  // allowed only for a launch inside the window after the reset.
  task automatic request_after_reset(input int pipe, input int child);
    ring_op_t op;
    ring_resp_t resp;
    int attempts;
    bit retry;
    attempts = 0;
    do begin
      op = new_op(pipe, 0, TGT_CHILD, child);
      op.exp_status = -1;
      if (attempts == 0) ring_align(ring_cycle + 1);
      ring_do(op, resp);
      attempts++;
      retry = resp.status == ST_NOTREADY && launched_in_window(op);
      if (resp.status == ST_NOTREADY && !retry)
        fail($sformatf("request after reset launched %0.1f ring cycles after the release answered not ready",
                       launch_after_reset_ns(op) / RING_PERIOD_NS));
      else if (resp.status != ST_DONE && resp.status != ST_NOTREADY)
        fail($sformatf("request after reset answered with status %0d", resp.status));
    end while (retry);
    settle();
    if (resp.status != ST_DONE) fail("request after reset never done");
    note($sformatf("reset: request in the first ring cycle after the reset done after %0d attempt(s), %s",
                   attempts, $sformatf("the last launched %0.1f ring cycles after the release",
                                       launch_after_reset_ns(op) / RING_PERIOD_NS)));
  endtask

  // Wait for the first cycle in which the core accepts descriptors again
  task automatic wait_core_live();
    while (!core_live) next_cycle();
  endtask

  // Core reset in mid-traffic, with a descriptor in the first accepted cycle
  task automatic test_core_reset_traffic(input int first, input int last, input int low_cycles);
    for (int p = first; p <= last; p++) begin
      fill_mode[p] = FILL_FULL;
      miss_percent[p] = 10;
    end
    wait_cycles(150);
    core_reset(low_cycles);
    wait_core_live();
    for (int p = first; p <= last; p++) fill_mode[p] = FILL_LINE;
    request_after_reset(first, 0);
    wait_cycles(100);
    drain();
    for (int p = first; p <= last; p++) miss_percent[p] = 0;
    report_checked($sformatf("reset: core reset of %0d cycles in mid-traffic", low_cycles));
  endtask

  // Core reset while a token write waits under full traffic
  task automatic test_core_reset_op(input int pipe, input int low_cycles);
    ring_op_t op;
    ring_resp_t resp;
    fill_mode[pipe] = FILL_FULL;
    op = new_op(pipe, 1, TGT_CTOKEN, probe_child, {64'h0, 24'd5, 24'd5, 16'h0});
    op.apply = APPLY_NEVER;
    op.exp_status = ST_NOTREADY;
    ring_send(op);
    ring_wait_sent();
    wait_ring(30);
    core_reset(low_cycles);
    wait_core_live();
    fill_mode[pipe] = FILL_LINE;
    push_desc(pipe, next_handle_desc(pipe, probe_key[pipe], 7, GREEN));
    ring_wait(op.tag, resp, 600);
    wait_cycles(300);
    check_probe(pipe);
    request_after_reset(pipe, probe_child);
    drain();
    report_checked($sformatf("reset: core reset of %0d cycle(s) during a waiting operation", low_cycles));
  endtask

  // Core reset at a sweep of times around one operation: never run after the reset
  task automatic test_core_reset_sweep(input int pipe);
    ring_op_t op;
    ring_resp_t resp;
    int done_count;
    int notready_count;
    done_count = 0;
    notready_count = 0;
    for (int delay = 0; delay < 120; delay += 9) begin
      op = new_op(pipe, 1, TGT_CTOKEN, probe_child, {64'h0, 24'd5, 24'd5, 16'h0});
      op.apply = APPLY_NEVER;
      op.exp_status = -1;
      ring_send(op);
      ring_wait_sent();
      wait_cycles(delay);
      core_reset(2);
      wait_core_live();
      ring_wait(op.tag, resp);
      wait_cycles(100);
      check_probe_state(pipe, resp.status, delay);
      if (resp.status == ST_DONE) done_count++;
      if (resp.status == ST_NOTREADY) notready_count++;
      drain();
    end
    settle();
    report_checked($sformatf("reset: sweep of core resets around a token write, %0d done, %0d not ready",
                             done_count, notready_count));
  endtask

  // Request sent while the core is held in reset
  task automatic test_request_in_reset(input int pipe);
    ring_op_t op;
    ring_resp_t resp;
    rst_req = 1;
    wait_cycles(20);
    op = new_op(pipe, 1, TGT_CTOKEN, probe_child, {64'h0, 24'd5, 24'd5, 16'h0});
    op.apply = APPLY_NEVER;
    op.exp_status = ST_NOTREADY;
    ring_do(op, resp);
    wait_cycles(50);
    rst_req = 0;
    wait_core_live();
    wait_cycles(100);
    check_probe(pipe);
    drain();
    report_checked("reset: request during a long core reset answered not ready");
  endtask

  // Ring reset in the middle of a frame while descriptors keep flowing
  task automatic test_ring_reset_frame(input int pipe);
    ring_op_t op;
    ring_op_t check_op;
    ring_resp_t resp;
    int unsigned start;
    logic [29:0] key;
    int address;

    key = pool_keys[pipe][0];
    address = int'(hash0(key));
    fill_mode[pipe] = FILL_LINE;
    wait_cycles(50);

    // Hash write cut after its fourth word
    op = new_op(pipe, 1, TGT_HASH0, address, ~model[pipe].hash_word[0][address]);
    op.apply = APPLY_NEVER;
    op.tag = 6;
    start = ring_cycle + 3;
    ring_align(start);
    ring_send(op);
    while (ring_cycle < start + 1) next_ring();
    ring_rst_req = 1;
    while (ring_cycle < start + 3) next_ring();
    ring_rst_req = 0;
    ring_wait_sent();
    wait_ring(80);
    if (resp_seen[op.tag]) fail("a frame cut by a ring reset was answered");
    ring_forget(op.tag);

    // Frame whose header is the first word after the release
    op = new_op(pipe, 1, TGT_HASH0, address, ~model[pipe].hash_word[0][address]);
    op.apply = APPLY_NEVER;
    op.tag = 5;
    ring_rst_req = 1;
    wait_ring(3);
    ring_rst_req = 0;
    ring_align(ring_cycle + 1 + RST_DELAY);
    ring_send(op);
    ring_wait_sent();
    wait_ring(80);
    if (resp_seen[op.tag]) fail("a frame starting in the first ring cycle after a ring reset was answered");
    ring_forget(op.tag);

    // Next whole frame is served and the word is unchanged
    check_op = new_op(pipe, 0, TGT_HASH0, address);
    check_op.tag = 4;
    ring_do(check_op, resp);
    drain();
    report_checked("ring reset: frames cut or started at the release dropped, table unchanged");
  endtask

  // Ring reset while an operation waits; a request right after the release
  task automatic test_ring_reset_op(input int pipe);
    ring_op_t write_op;
    ring_op_t read_op;
    ring_resp_t resp;
    logic [29:0] key;
    int address;

    // Traffic that hits the word under test
    key = fresh_key(pipe);
    address = int'(hash1(key));
    pool_keys[pipe].push_back(key);
    fill_mode[pipe] = FILL_FULL;
    write_op = new_op(pipe, 1, TGT_HASH1, address, {make_entry(1, key, 5555, 666, 5), 64'h0});
    write_op.apply = APPLY_PLACED;
    write_op.tag = 1;
    ring_send(write_op);
    ring_wait_sent();
    wait_ring(40);

    // Ring reset; the waiting operation's answer is discarded
    ring_reset(2);
    ring_forget(write_op.tag);
    read_op = new_op(pipe, 0, TGT_HASH1, address);
    read_op.apply = APPLY_PLACED;
    read_op.tag = 2;
    ring_align(ring_first_accept + 1);
    ring_send(read_op);
    wait_cycles(400);
    if (resp_seen[read_op.tag]) fail("request answered while the node's core operation still waits");

    // Give the stale write its slot, then the new read its own
    push_filler(pipe, 1);
    push_ctrl(pipe, write_op);
    wait_ring(60);
    push_filler(pipe, 3);
    push_ctrl(pipe, read_op);
    ring_wait(read_op.tag, resp);
    wait_cycles(20);
    fill_mode[pipe] = FILL_NONE;
    drain();
    ring_simple(new_op(pipe, 0, TGT_HASH1, address));
    void'(pool_keys[pipe].pop_back());
    report_checked("ring reset: waiting operation completed silently, new request answered");
  endtask

  // Send operations that wait under full traffic for their slots
  task automatic send_waiting(inout ring_op_t ops[$]);
    foreach (ops[i]) begin
      ops[i].apply = APPLY_PLACED;
      fill_mode[ops[i].pipe] = FILL_FULL;
    end
    foreach (ops[i]) ring_send(ops[i]);
    ring_wait_sent();
    wait_ring(40);
  endtask

  // Wait for the placed slots and their answers
  task automatic finish_waiting(inout ring_op_t ops[$]);
    ring_resp_t resp;
    foreach (ops[i]) wait_stim(ops[i].pipe);
    foreach (ops[i]) ring_wait(ops[i].tag, resp);
    drain();
  endtask

  // Find the first slot free on every pipe
  function automatic int unsigned common_slot(input int lead);
    int unsigned slot;
    slot = cycle + 1 + lead;
    for (int p = 0; p < NP; p++)
      if (cycle + 1 + stim_q[p].size() > slot) slot = cycle + 1 + stim_q[p].size();
    return slot;
  endfunction

  // Find a slot that a tick follows. At the top this is the tick cycle; at a pipe the slot
  // carries the tick.
  function automatic int unsigned tick_slot(input int lead);
    int unsigned slot;
    slot = common_slot(lead);
    if (IS_TOP) slot += tick_period - 1 - (slot - time_base_cycle) % tick_period;
    return slot;
  endfunction

  // Place one control slot on every pipe in the same cycle
  task automatic place_ops(inout ring_op_t ops[$]);
    int unsigned slot;
    send_waiting(ops);
    slot = common_slot(2);
    foreach (ops[i]) begin
      align_to(ops[i].pipe, slot, 1);
      push_ctrl(ops[i].pipe, ops[i]);
    end
    finish_waiting(ops);
  endtask

  // Address a child bucket (0 to 255) or a parent bucket (256 to 319)
  function automatic ring_op_t token_op(input int pipe, input int bucket, input bit write,
                                       input logic [63:0] value = '0);
    if (bucket < 256) return new_op(pipe, write, TGT_CTOKEN, bucket, {64'h0, value});
    return new_op(pipe, write, TGT_PTOKEN, bucket - 256, {64'h0, value});
  endfunction

  // Send three packets on one bucket set of every pipe
  task automatic rate_case(input int set, input int distance, input bit tick_between,
                           input int color);
    int unsigned slot;
    if (IS_TOP && !tick_between) wait_tick_margin(3 * distance + 8);
    slot = tick_between ? tick_slot(1) : common_slot(0);
    for (int p = 0; p < NP; p++) begin
      align_to(p, slot, 0);
      push_desc(p, next_handle_desc(p, rate_keys[p][set], 3000 + 100 * distance, GREEN));
      if (!IS_TOP && tick_between) tick_last(p);
      push_idle(p, distance - 1);
      push_desc(p, next_handle_desc(p, rate_keys[p][set], 5000 + 7 * p, color));
      push_idle(p, distance - 1);
      push_desc(p, next_handle_desc(p, rate_keys[p][set], 700, YELLOW));
    end
    drain();
  endtask

  // Read one bucket of every pipe once the pipes' time has reached a tick count
  task automatic read_at_time(input int bucket, input longint unsigned now);
    ring_op_t ops[$];
    int unsigned slot;
    for (int p = 0; p < NP; p++) ops.push_back(token_op(p, bucket, 0));
    send_waiting(ops);
    slot = common_slot(2);
    if (IS_TOP && slot_now(slot) < now) slot = time_base_cycle + int'(now - time_offset) * tick_period;
    if (slot_now(slot) < now || slot_now(slot) > now + 5)
      fail($sformatf("bench: bucket %0d read at time %0d, planned for %0d", bucket, slot_now(slot), now));
    foreach (ops[i]) begin
      align_to(ops[i].pipe, slot, 1);
      push_ctrl(ops[i].pipe, ops[i]);
    end
    finish_waiting(ops);
  endtask

  // High rates and large bursts on children 240 to 243 and parents 56 to 59
  task automatic test_meter_rates();
    ring_op_t ops[$];
    int length[NQ];
    int address;
    int buckets[4];
    int unsigned slot;
    longint unsigned wrap_time;

    // Write policers and entries on every pipe
    for (int p = 0; p < NP; p++) begin
      length[p] = rng.range(1500, 4000);
      ops.push_back(new_op(p, 1, TGT_CHILD, 240,
        {64'h0, make_child(1, 1, 0, 1, 56, 4095, 4095, 12'hFFF, 12'hFFF)}));
      ops.push_back(new_op(p, 1, TGT_PARENT, 56, {64'h0, make_parent(4095, 4095, 12'hFFF, 12'hFFF)}));
      ops.push_back(new_op(p, 1, TGT_CHILD, 241,
        {64'h0, make_child(1, 1, 0, 1, 57, rng.range(1, 4094), rng.range(1, 4094), 12'hFFF, 12'hFFF)}));
      ops.push_back(new_op(p, 1, TGT_PARENT, 57,
        {64'h0, make_parent(rng.range(1, 4094), rng.range(1, 4094), 12'hFFF, 12'hFFF)}));
      ops.push_back(new_op(p, 1, TGT_CHILD, 242,
        {64'h0, make_child(1, 0, 0, 1, 58, length[p] - 1, length[p] - 1, burst(255, 9 + p % 3),
                           burst(255, 10 - p % 2))}));
      ops.push_back(new_op(p, 1, TGT_PARENT, 58,
        {64'h0, make_parent(length[p] - 1, length[p] - 1, burst(255, 11 - p % 3), burst(255, 9 + p % 3))}));
      ops.push_back(new_op(p, 1, TGT_CHILD, 243,
        {64'h0, make_child(1, 0, 0, 1, 59, 4095, 4095, 12'hFFF, 12'hFFF)}));
      ops.push_back(new_op(p, 1, TGT_PARENT, 59, {64'h0, make_parent(4095, 4095, 12'hFFF, 12'hFFF)}));
      for (int t = 0; t < 2; t++) begin
        address = free_address(p, t);
        for (int position = 0; position < 2; position++) begin
          rate_keys[p][2 * t + position] = key_for(t, address);
          plan_entry(p, t, rate_keys[p][2 * t + position], position,
                     make_entry(1, rate_keys[p][2 * t + position], 6000 + 4 * p + 2 * t + position,
                                300 + p, 240 + 2 * t + position));
        end
      end
    end
    plan_flush(ops);
    ring_batch(ops);

    // Take 8,000 bytes from the full buckets of child 243 and parent 59. Twelve ticks of 4,095
    // later the refill passes the burst by more than 32,768 bytes and wraps 23 bits, so that
    // only the headroom compare clamps it.
    slot = tick_slot(1);
    wrap_time = slot_now(slot) + 12;
    for (int p = 0; p < NP; p++) begin
      align_to(p, slot, 0);
      push_desc(p, next_handle_desc(p, rate_keys[p][3], 8000, GREEN));
      if (!IS_TOP) begin
        tick_last(p);
        for (int i = 1; i < 12; i++) begin
          push_idle(p);
          tick_last(p);
        end
      end
    end
    drain();

    // Write tokens far below the bursts, so that no step is clamped
    buckets = '{240, 256 + 56, 241, 256 + 57};
    foreach (buckets[b]) begin
      ops.delete();
      for (int p = 0; p < NP; p++)
        ops.push_back(token_op(p, buckets[b], 1, {24'(rng.range(300000, 400000)),
                                                  24'(rng.range(500000, 600000)), 16'h0}));
      place_ops(ops);
    end
    read_at_time(243, wrap_time);
    read_at_time(256 + 59, wrap_time);
    report_checked("meter rates: refills past 2^23 clamped to a burst of 0xFFF");

    // Refill to one byte under the burst
    for (int round = 0; round < 2; round++) begin
      ops.delete();
      for (int p = 0; p < NP; p++) ops.push_back(token_op(p, round ? 256 + 58 : 242, 0));
      send_waiting(ops);
      slot = tick_slot(2);
      foreach (ops[i]) begin
        align_to(ops[i].pipe, slot, 1);
        push_desc(ops[i].pipe, next_handle_desc(ops[i].pipe, rate_keys[ops[i].pipe][2],
                                                length[ops[i].pipe], GREEN));
        if (!IS_TOP) tick_last(ops[i].pipe);
        push_filler(ops[i].pipe, 5);
        push_ctrl(ops[i].pipe, ops[i]);
      end
      finish_waiting(ops);
    end
    report_checked("meter rates: refills one byte under large bursts read back");

    // Send close packets across a tick and within one
    for (int set = 0; set < 2; set++)
      for (int distance = 1; distance <= 5; distance++) begin
        rate_case(set, distance, 1, GREEN);
        if (distance == 1) begin
          rate_case(set, distance, 1, YELLOW);
          rate_case(set, distance, 1, RED);
        end
        if (distance <= 3) rate_case(set, distance, 0, GREEN);
      end
    // Read the stepped buckets back
    foreach (buckets[b]) begin
      ops.delete();
      for (int p = 0; p < NP; p++) ops.push_back(token_op(p, buckets[b], 0));
      place_ops(ops);
    end
    report_checked("meter rates: steps of high rates between close packets read back");
    if (!IS_TOP) long_refill(0);
  endtask

  // Place one operation in a pipe kept full
  task automatic place_in_traffic(input int pipe, input ring_op_t op);
    ring_resp_t resp;
    op.apply = APPLY_PLACED;
    ring_send(op);
    ring_wait_sent();
    wait_ring(40);
    push_ctrl(pipe, op);
    ring_wait(op.tag, resp);
  endtask

  // Refill child 240 and parent 56 from nearly empty over 1,500 ticks, which is more than 2^22
  // bytes. Full traffic holds refresh off, so that the read does the whole refill at once.
  task automatic long_refill(input int pipe);
    longint unsigned start;
    fill_mode[pipe] = FILL_FULL;
    auto_tick_period = 16;
    place_in_traffic(pipe, token_op(pipe, 240, 1, {24'd1000, 24'd2000, 16'h0}));
    place_in_traffic(pipe, token_op(pipe, 256 + 56, 1, {24'd3000, 24'd1500, 16'h0}));
    start = slot_now(cycle + 1);
    while (slot_now(cycle + 1) < start + 1500) next_cycle();
    place_in_traffic(pipe, token_op(pipe, 240, 0));
    place_in_traffic(pipe, token_op(pipe, 256 + 56, 0));
    auto_tick_period = 0;
    drain();
    report_checked("meter rates: refills of 1,500 ticks at the highest rates read back");
  endtask

  // Written bit of every child and parent bucket. Child c uses parent c % 64 and all rates
  // are zero, so a bucket that reads full again changes a final color.
  task automatic test_every_bucket(input int pipe);
    ring_op_t ops[$];
    logic [29:0] keys[256];
    int address;
    int lengths[3];
    for (int child = 0; child < 256; child++)
      ops.push_back(new_op(pipe, 1, TGT_CHILD, child,
        {64'h0, make_child(1, 0, child % 2, 1, child % 64, 0, 0, burst(255, 4), burst(188, 3))}));
    for (int parent = 0; parent < 64; parent++)
      ops.push_back(new_op(pipe, 1, TGT_PARENT, parent,
        {64'h0, make_parent(0, 0, burst(150, 3), burst(255, 6))}));
    for (int word = 0; word < 128; word++) begin
      address = free_address(pipe, word % 2);
      for (int position = 0; position < 2; position++) begin
        keys[2 * word + position] = key_for(word % 2, address);
        plan_entry(pipe, word % 2, keys[2 * word + position], position,
                   make_entry(1, keys[2 * word + position], 5000 + 2 * word + position, 70,
                              2 * word + position));
      end
    end
    plan_flush(ops);
    ring_batch(ops);
    note("buckets: 256 children, 64 parents and their entries written");

    // Send a full round, a red round and a parent yellow round
    lengths = '{1000, 1000, 400};
    foreach (lengths[round])
      for (int child = 0; child < 256; child++)
        push_desc(pipe, next_handle_desc(pipe, keys[child], lengths[round], GREEN));
    drain();
    report_checked("buckets: every child and parent bucket written once and read back by packets");
  endtask

  // Reset window sweep
  localparam int WINDOW_DEFAULT = 0;
  localparam int WINDOW_CLEAR   = 1;
  localparam int WINDOW_TOKEN   = 2;
  localparam int WINDOW_PERIOD  = 3;

  string window_kind[4];
  int window_pipe[4];
  int window_cases[4];
  int window_done[4];
  int window_notready[4];
  int window_wrong[4];
  int window_after[4];
  int window_hold[4];
  real window_last_notready[4];
  real window_first_done[4];
  logic [29:0] window_keys[2];

  function automatic ring_op_t window_op(input int kind);
    case (kind)
      WINDOW_DEFAULT:
        return new_op(window_pipe[kind], 1, TGT_DEFAULT, 0, {94'h0, make_default(0, 142, 242, 9)});
      WINDOW_CLEAR:
        return new_op(window_pipe[kind], 1, TGT_CLEAR, 1);
      WINDOW_TOKEN:
        return new_op(window_pipe[kind], 1, TGT_CTOKEN, probe_child, {64'h0, 24'd5, 24'd5, 16'h0});
      default:
        return new_op(-1, 1, TGT_PERIOD, 0, 128'd1234);
    endcase
  endfunction

  // Write one entry in a low and one in a high word of hash table 1
  task automatic window_entries(input int pipe);
    ring_op_t ops[$];
    foreach (window_keys[k])
      plan_entry(pipe, 1, window_keys[k], k, make_entry(1, window_keys[k], 3100 + k, 310 + k, 0));
    plan_flush(ops);
    ring_batch(ops);
  endtask

  // Check the ring transit that the launch estimate relies on
  task automatic check_ring_transit();
    ring_frame_t frame;
    logic [15:0] header;
    int unsigned start;
    int transit;
    header = {4'd12, 1'b0, 1'b0, 3'd1, 4'd0, 3'd0};
    frame.length = 2;
    frame.words[0] = {4'd12 - 4'(HOP0 + NP), header[11:0]};
    frame.words[1] = 16'h0A5A;
    pass_expect.push_back(frame);
    start = ring_cycle + 1 + ring_tx_q.size();
    ring_tx_q.push_back({1'b1, header});
    ring_tx_q.push_back({1'b1, frame.words[1]});
    ring_tx_q.push_back(17'h0);
    while (ring_out_valid !== 1'b1 && ring_cycle < start + 100) next_ring();
    transit = int'(ring_cycle - start);
    if (transit != 2 * (HOP0 + NP) + int'(IS_TOP))
      fail($sformatf("reset window: a passing frame took %0d ring cycles, the launch estimate assumes %0d",
                     transit, 2 * (HOP0 + NP) + int'(IS_TOP)));
    wait_ring(4);
    if (pass_expect.size() != 0) fail("reset window: the passing frame did not leave the ring");
    pass_expect.delete();
    note($sformatf("reset window: a passing frame crossed %0d node(s) in %0d ring cycles", HOP0 + NP, transit));
  endtask

  // Run one reset case. The requests of the given kinds go to different nodes and are timed so
  // that their nodes take them on one ring edge. The reset is asserted an offset of clk cycles
  // from that edge.
  task automatic window_case(input int kinds[$], input int low_cycles, input int offset);
    ring_op_t ops[$];
    ring_op_t op;
    ring_resp_t resp[$];
    ring_resp_t answer;
    logic [127:0] value;
    int unsigned launch;
    int unsigned lead;
    int unsigned start[$];
    int reset_edge;
    int pick;
    bit sent[$];
    bit wrong;
    bit restore;
    int errors_before;
    int kind;
    real after_ns;

    lead = 0;
    foreach (kinds[i]) begin
      op = window_op(kinds[i]);
      op.exp_status = -1;
      op.apply = APPLY_NEVER;
      if (launch_edge(op) > lead) lead = launch_edge(op);
      ops.push_back(op);
    end

    // Pick a launch edge late enough for the first frame and for the reset ahead of it
    launch = ring_cycle + 1 + ring_tx_q.size() + lead;
    reset_edge = int'(clk_edge_at(ring_edge_ns(launch))) + offset;
    while (reset_edge < int'(cycles_done) + 3) begin
      launch++;
      reset_edge = int'(clk_edge_at(ring_edge_ns(launch))) + offset;
    end

    // Send the frames in ring order, each one timed to its node
    foreach (ops[i]) begin
      start.push_back(launch - launch_edge(ops[i]));
      sent.push_back(0);
    end
    foreach (ops[n]) begin
      pick = -1;
      foreach (ops[i]) if (!sent[i] && (pick < 0 || start[i] < start[pick])) pick = i;
      sent[pick] = 1;
      ring_align(start[pick]);
      op = ops[pick];
      ring_send(op, 1);
      ops[pick] = op;
      if (launch_edge(op) != launch) fail("bench: reset window frame not aligned to its launch");
    end

    // Pulse the reset and collect the answers
    while (int'(cycles_done) + 1 < reset_edge) next_cycle();
    core_reset(low_cycles, 1);
    if (int'(reset_assert_cycle) != reset_edge) fail("bench: reset window reset not at its planned edge");
    foreach (ops[i]) begin
      ring_wait(ops[i].tag, answer);
      resp.push_back(answer);
    end

    // Count the answers and apply done operations to the model
    foreach (ops[i]) begin
      kind = kinds[i];
      after_ns = launch_after_reset_ns(ops[i]);
      window_cases[kind]++;
      if (after_ns > RESET_WINDOW_RINGS * RING_PERIOD_NS) window_after[kind]++;
      if (after_ns <= READY_HOLD_CYCLES * period_ns) window_hold[kind]++;
      if (resp[i].status == ST_DONE) begin
        window_done[kind]++;
        if (after_ns <= READY_HOLD_CYCLES * period_ns)
          fail($sformatf("reset window: %s taken %0.1f ring cycles after the release, within the ready hold, was done",
                         window_kind[kind], after_ns / RING_PERIOD_NS));
        if (after_ns < window_first_done[kind]) window_first_done[kind] = after_ns;
        if (ops[i].pipe < 0) root_op_model(ops[i], value);
        else pipe_op_model(ops[i].pipe, ops[i], slot_now(cycle), value);
      end else if (resp[i].status == ST_NOTREADY) begin
        window_notready[kind]++;
        if (after_ns > window_last_notready[kind]) window_last_notready[kind] = after_ns;
        if (after_ns > RESET_WINDOW_RINGS * RING_PERIOD_NS)
          fail($sformatf("reset window: %s launched %0.1f ring cycles after the release answered not ready",
                         window_kind[kind], after_ns / RING_PERIOD_NS));
      end else begin
        fail($sformatf("reset window: %s answered with status %0d", window_kind[kind], resp[i].status));
      end
    end

    // Check each kind's state, by descriptors or by a read once the window is over
    wait_core_live();
    foreach (ops[i]) begin
      kind = kinds[i];
      errors_before = errors;
      case (kind)
        WINDOW_DEFAULT: begin
          push_desc(ops[i].pipe, next_handle_desc(ops[i].pipe, random_key(), 100, GREEN));
          drain();
        end
        WINDOW_CLEAR: begin
          foreach (window_keys[k])
            push_desc(ops[i].pipe, next_handle_desc(ops[i].pipe, window_keys[k], 200, GREEN));
          drain();
        end
        WINDOW_TOKEN: begin
          wait_reset_window();
          ring_simple(new_op(ops[i].pipe, 0, TGT_CTOKEN, probe_child));
        end
        default: begin
          wait_reset_window();
          ring_simple(new_op(-1, 0, TGT_PERIOD, 0));
        end
      endcase
      wrong = errors != errors_before;
      restore = kind == WINDOW_CLEAR && (wrong || resp[i].status == ST_DONE);
      if (wrong) begin
        window_wrong[kind]++;
        fail($sformatf("reset window: %s answered %s after a %0d-cycle reset %0d clk cycles before the launch (%0.1f ring cycles after the release) left a wrong state",
                       window_kind[kind], resp[i].status == ST_DONE ? "done" : "not ready", low_cycles, -offset,
                       launch_after_reset_ns(ops[i]) / RING_PERIOD_NS));
      end

      // Restore the entries that a clear removed
      if (restore) begin
        wait_reset_window();
        window_entries(ops[i].pipe);
      end
    end
  endtask

  // Sweep short core resets across the launch of requests of some kinds, all in each case or
  // one kind at a time
  task automatic test_reset_window(input int kinds[$], input bit together);
    int offsets[$];
    int group[$];
    window_kind = '{"port default write", "hash table clear", "child token write", "tick period write"};
    window_pipe = '{IS_TOP ? 6 : 0, IS_TOP ? 3 : 0, IS_TOP ? 2 : 0, -1};
    foreach (window_kind[i]) begin
      window_cases[i] = 0;
      window_done[i] = 0;
      window_notready[i] = 0;
      window_wrong[i] = 0;
      window_after[i] = 0;
      window_hold[i] = 0;
      window_last_notready[i] = -1.0e9;
      window_first_done[i] = 1.0e9;
    end

    // Set up entries for the clear and a probe bucket for the token write
    foreach (kinds[i]) begin
      if (kinds[i] == WINDOW_CLEAR) begin
        window_keys[0] = key_for(1, 2);
        window_keys[1] = key_for(1, 250);
        window_entries(window_pipe[WINDOW_CLEAR]);
      end
      if (kinds[i] == WINDOW_TOKEN) setup_probe(window_pipe[WINDOW_TOKEN], probe_child);
    end
    check_ring_transit();

    // Sweep the reset from the launch to past the window
    // Steps are one clk cycle near the launch and two across the end of the window.
    for (int round = 0; round < (together ? 1 : kinds.size()); round++) begin
      group.delete();
      if (together) group = kinds;
      else group.push_back(kinds[round]);
      for (int low = 1; low <= 8; low++) begin
        offsets.delete();
        for (int d = -2; d >= -44; d--) offsets.push_back(d);
        for (int d = -48; d > -(low + 70); d -= 4) offsets.push_back(d);
        for (int d = -(low + 70); d >= -(low + 100); d -= 2) offsets.push_back(d);
        for (int d = -(low + 106); d >= -(low + 136); d -= 6) offsets.push_back(d);
        foreach (offsets[i]) window_case(group, low, offsets[i]);
        settle();
        report_checked($sformatf("reset window: %0d resets of %0d cycle(s), %0d to %0d clk cycles before the launch",
                                 offsets.size(), low, -offsets[0], -offsets[offsets.size() - 1]));
      end
    end

    // Report each kind, which must have given both answers
    foreach (kinds[n]) begin
      int kind;
      kind = kinds[n];
      note($sformatf("reset window: %s, %0d cases, %0d done, %0d not ready, %0d wrong states",
                     window_kind[kind], window_cases[kind], window_done[kind], window_notready[kind],
                     window_wrong[kind]));
      note($sformatf("reset window: %s, %0d taken within the ready hold, %0d launched after the window",
                     window_kind[kind], window_hold[kind], window_after[kind]));
      if (window_notready[kind] > 0 && window_done[kind] > 0)
        note($sformatf("reset window: %s, last not ready launched %0.1f, first done %0.1f ring cycles after the release",
                       window_kind[kind], window_last_notready[kind] / RING_PERIOD_NS,
                       window_first_done[kind] / RING_PERIOD_NS));
      if (window_notready[kind] == 0)
        fail($sformatf("reset window: no %s was answered not ready", window_kind[kind]));
      if (window_done[kind] == 0) fail($sformatf("reset window: no %s was done", window_kind[kind]));
    end
  endtask
