// Kingussie-LIR bench core

  import lir_tb_pkg::*;

  // Arrays of queues get at least two elements, to avoid a simulator fault with one
  localparam int NQ = NP < 2 ? 2 : NP;

  // Slot kinds
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_DESC = 1;
  localparam int SLOT_CTRL = 2;
  localparam int SLOT_FILE = 3;

  // Filler modes
  localparam int FILL_NONE = 0;
  localparam int FILL_FULL = 1;
  localparam int FILL_LINE = 2;
  localparam int FILL_LOAD = 3;

  // Filler length modes besides a fixed length
  localparam int LENGTH_RANDOM = -1;
  localparam int LENGTH_LONG   = -2;

  // Model update of a ring operation
  localparam int APPLY_AT_RESPONSE = 0;
  localparam int APPLY_PLACED      = 1;
  localparam int APPLY_NEVER       = 2;

  localparam int MAX_ERRORS = 40;
  localparam real RING_PERIOD_NS = 10.0;

  // Ready hold after a core reset in clk cycles, and the ring cycles after the release in which
  // a node may answer not ready
  localparam int READY_HOLD_CYCLES = 64;
  localparam int RESET_WINDOW_RINGS = 11;

  typedef struct {
    int          kind;
    logic [95:0] desc;
    logic [63:0] expect_result;
    bit          tick;
    int          op;
  } slot_t;

  typedef struct {
    int unsigned in_cycle;
    logic [63:0] data;
  } expect_t;

  typedef struct {
    int           node;
    int           pipe;
    bit           write;
    int           target;
    int           length;
    logic [15:0]  address;
    logic [127:0] value;
    int           tag;
    int           exp_status;
    int           apply;
    logic [127:0] exp_value;
    int           exp_words;
    longint unsigned now_sent;
    bit           slot_taken;
    int unsigned  first_ring;
  } ring_op_t;

  typedef struct {
    int          length;
    logic [15:0] words[12];
  } ring_frame_t;

  typedef struct {
    logic [15:0]  header;
    int           status;
    int           length;
    logic [127:0] value;
  } ring_resp_t;

  // Clocks and pins
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [NP-1:0] desc_valid;
  logic [96*NP-1:0] desc_data;
  logic [NP-1:0] res_valid;
  logic [64*NP-1:0] res_data;
  logic time_tick;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;

  real period_ns;
  string test_name;
  int seed;

  // Bench state
  int unsigned clk_edges;
  int unsigned cycle;
  int unsigned ring_edges;
  int unsigned ring_cycle;
  int unsigned cycles_done;
  int unsigned rings_done;
  realtime clk_rise_ns;
  realtime ring_rise_ns;

  int errors;
  int checked;
  int checked_total;
  int max_latency;
  int unsigned results_in_window;
  int unsigned window_first;
  int unsigned window_last;

  lir_pipe_model model[NQ];
  lir_rng rng;

  slot_t   stim_q[NQ][$];
  expect_t expect_q[NQ][$];
  int      fill_mode[NQ];
  int      line_phase[NQ];
  logic [29:0] pool_keys[NQ][$];
  int      miss_percent[NQ];
  int      fill_length[NQ];
  bit      fill_rotate[NQ];
  int      handle_next[NQ];

  // Core reset and time base
  bit      rst_req;
  bit      core_live;
  bit      check_en;
  int unsigned check_en_cycle;
  bit      model_cross_check;
  int unsigned reset_assert_cycle;
  int unsigned first_accept_cycle;
  int unsigned time_base_cycle;
  longint unsigned time_offset;
  int unsigned counter_clear_cycle;
  bit      counter_clear_due;
  longint unsigned tick_count;
  int      auto_tick_period;
  int      auto_tick_phase;
  int      tick_period;
  bit      time_known;

  // Root model
  longint unsigned counter_packets[24];
  longint unsigned counter_bytes[24];

  // Ring
  logic [16:0] ring_tx_q[$];
  bit      ring_rst_req;
  bit      ring_live;
  bit      ring_mon_en;
  int unsigned ring_reset_assert;
  int unsigned ring_first_accept;
  logic [15:0] ring_rx_words[$];
  ring_op_t tag_op[8];
  bit      tag_busy[8];
  bit      resp_seen[8];
  ring_resp_t resp_of[8];
  int      ring_frames_out;

  ring_op_t placed_ops[$];
  ring_frame_t pass_expect[$];
  int      passed_frames;

  // Error reporting
  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("MISMATCH cycle %0d: %s", cycle, text);
    if (errors == MAX_ERRORS) $display("(further mismatches not printed)");
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // Pipe time of a slot loaded in this cycle
  function automatic longint unsigned slot_now(input int unsigned at_cycle);
    if (IS_TOP) begin
      if (at_cycle < time_base_cycle) return time_offset;
      return time_offset + longint'((at_cycle - time_base_cycle) / tick_period);
    end
    return tick_count;
  endfunction

  function automatic int node_of(input int pipe);
    return HOP0 + pipe;
  endfunction

  // Filler descriptors
  function automatic int random_length();
    int pick;
    pick = rng.range(0, 99);
    if (pick < 40) return 64;
    if (pick < 60) return rng.range(65, 511);
    if (pick < 85) return rng.range(512, 1517);
    if (pick < 95) return 1518;
    return rng.range(1519, 9216);
  endfunction

  function automatic int random_color();
    int pick;
    pick = rng.range(0, 99);
    if (pick < 70) return GREEN;
    if (pick < 88) return YELLOW;
    if (pick < 97) return RED;
    return 3;
  endfunction

  // Mostly the longest length, so that byte counters reach their upper bits
  function automatic int long_length();
    if (rng.range(0, 15) == 0) return rng.range(0, 16383);
    return 16383;
  endfunction

  // Ingress colors in a fixed rotation, a third each, color 3 standing for half the reds
  function automatic int rotated_color(input int pipe);
    case (handle_next[pipe] % 6)
      0, 3: return GREEN;
      1, 4: return YELLOW;
      2: return RED;
      default: return 3;
    endcase
  endfunction

  function automatic logic [29:0] random_key();
    return make_key(rng.range(0, 15), rng.range(0, 2), rng.range(0, 4095), rng.range(0, 4095));
  endfunction

  function automatic logic [95:0] filler_desc(input int pipe);
    logic [29:0] key;
    int length;
    if (pool_keys[pipe].size() == 0 || rng.range(0, 99) < miss_percent[pipe]) key = random_key();
    else key = pool_keys[pipe][rng.range(0, pool_keys[pipe].size() - 1)];
    case (fill_length[pipe])
      LENGTH_RANDOM: length = random_length();
      LENGTH_LONG: length = long_length();
      default: length = fill_length[pipe];
    endcase
    handle_next[pipe]++;
    return make_desc(key, length, fill_rotate[pipe] ? rotated_color(pipe) : random_color(),
                     handle_next[pipe][20:0], {rng.next(), rng.next()} >> 35);
  endfunction

  function automatic logic [95:0] next_handle_desc(input int pipe, input logic [29:0] key,
                                                    input int length, input int color);
    handle_next[pipe]++;
    return make_desc(key, length, color, handle_next[pipe][20:0]);
  endfunction

  // Slot queue
  function automatic slot_t idle_slot();
    slot_t slot;
    slot.kind = SLOT_IDLE;
    slot.desc = '0;
    slot.expect_result = '0;
    slot.tick = 0;
    slot.op = -1;
    return slot;
  endfunction

  function automatic slot_t desc_slot(input logic [95:0] desc);
    slot_t slot;
    slot = idle_slot();
    slot.kind = SLOT_DESC;
    slot.desc = desc;
    return slot;
  endfunction

  function automatic void push_desc(input int pipe, input logic [95:0] desc, input bit tick = 0);
    slot_t slot;
    slot = desc_slot(desc);
    slot.tick = tick;
    stim_q[pipe].push_back(slot);
  endfunction

  function automatic void push_idle(input int pipe, input int count = 1);
    for (int i = 0; i < count; i++) stim_q[pipe].push_back(idle_slot());
  endfunction

  function automatic void push_filler(input int pipe, input int count = 1);
    for (int i = 0; i < count; i++) stim_q[pipe].push_back(desc_slot(filler_desc(pipe)));
  endfunction

  // Control operation that takes this idle slot
  function automatic void push_ctrl(input int pipe, input ring_op_t op);
    slot_t slot;
    slot = idle_slot();
    slot.kind = SLOT_CTRL;
    placed_ops.push_back(op);
    slot.op = placed_ops.size() - 1;
    stim_q[pipe].push_back(slot);
  endfunction

  // Model side of control operations; results go out through arguments, because a simulator
  // fault runs a wide-valued function from the untaken branch of an if
  function automatic void pipe_op_model(input int pipe, input ring_op_t op,
                                        input longint unsigned now, output logic [127:0] value);
    int address;
    value = '0;
    address = int'(op.address[7:0]);
    if (op.write) begin
      case (op.target)
        TGT_HASH0, TGT_HASH1: begin
          model[pipe].hash_word[op.target][address] = op.value;
          model[pipe].hash_known[op.target][address] = 1;
        end
        TGT_CHILD: begin
          model[pipe].child_cfg[address] = op.value[63:0];
          model[pipe].child_known[address] = 1;
        end
        TGT_PARENT: begin
          model[pipe].parent_cfg[address % 64] = op.value[63:0];
          model[pipe].parent_known[address % 64] = 1;
        end
        TGT_CTOKEN: model[pipe].token_write(address, op.value[63:0], now);
        TGT_PTOKEN: model[pipe].token_write(256 + address % 64, op.value[63:0], now);
        TGT_DEFAULT: model[pipe].default_reg = op.value[33:0];
        TGT_CLEAR: model[pipe].clear(int'(op.address[1:0]));
        default: ;
      endcase
    end else begin
      case (op.target)
        TGT_HASH0, TGT_HASH1: value = model[pipe].hash_word[op.target][address];
        TGT_CHILD: value = {64'h0, model[pipe].child_cfg[address]};
        TGT_PARENT: value = {64'h0, model[pipe].parent_cfg[address % 64]};
        TGT_CTOKEN: value = {64'h0, model[pipe].token_read(address, now)};
        TGT_PTOKEN: value = {64'h0, model[pipe].token_read(256 + address % 64, now)};
        TGT_DEFAULT: value = {94'h0, model[pipe].default_reg};
        default: ;
      endcase
    end
  endfunction

  function automatic void root_op_model(input ring_op_t op, output logic [127:0] value);
    int pair;
    value = '0;
    if (op.write && op.target == TGT_PERIOD) begin
      tick_period = op.value[15:0] < 16 ? 16 : int'(op.value[15:0]);
      time_known = 0;
      for (int p = 0; p < NP; p++) model[p].time_known = 0;
    end else if (!op.write) begin
      case (op.target)
        TGT_IDENTITY: value = {64'h0, IDENTITY};
        TGT_PERIOD: value = {112'h0, tick_period[15:0]};
        TGT_COUNTER: begin
          pair = int'(op.address[4:0]);
          value = {48'h0, counter_bytes[pair][47:0], counter_packets[pair][31:0]};
        end
        default: ;
      endcase
    end
  endfunction

  // Slot driver and result checker
  function automatic void check_results(input int unsigned at_cycle);
    expect_t item;
    int latency;
    for (int p = 0; p < NP; p++) begin
      if (!check_en) continue;
      if (res_valid[p] === 1'b1) begin
        if (expect_q[p].size() == 0) begin
          fail($sformatf("pipe %0d: unexpected result %h (%s)", p, res_data[64*p +: 64],
                         result_text(res_data[64*p +: 64])));
        end else begin
          item = expect_q[p].pop_front();
          latency = int'(at_cycle - item.in_cycle);
          if (latency > max_latency) max_latency = latency;
          if (latency != LAT)
            fail($sformatf("pipe %0d: result of the descriptor of cycle %0d after %0d cycles, not %0d",
                           p, item.in_cycle, latency, LAT));
          if (res_data[64*p +: 64] !== item.data) begin
            fail($sformatf("pipe %0d: descriptor of cycle %0d\n    expected %h (%s)\n    seen     %h (%s)",
                           p, item.in_cycle, item.data, result_text(item.data),
                           res_data[64*p +: 64], result_text(res_data[64*p +: 64])));
          end
          checked++;
          checked_total++;
          if (at_cycle >= window_first && at_cycle <= window_last) results_in_window++;
          count_result(p, item.data);
        end
      end else if (res_valid[p] !== 1'b0) begin
        fail($sformatf("pipe %0d: res_valid is %b", p, res_valid[p]));
      end
      while (expect_q[p].size() > 0 && at_cycle > expect_q[p][0].in_cycle + LAT + 2) begin
        item = expect_q[p].pop_front();
        fail($sformatf("pipe %0d: no result for the descriptor of cycle %0d (expected %h, %s)",
                       p, item.in_cycle, item.data, result_text(item.data)));
      end
    end
    if (counter_clear_due && at_cycle >= counter_clear_cycle) begin
      counter_clear_due = 0;
      for (int i = 0; i < 24; i++) begin
        counter_packets[i] = 0;
        counter_bytes[i] = 0;
      end
    end
  endfunction

  function automatic void count_result(input int pipe, input logic [63:0] result);
    int pair;
    pair = 3 * pipe + (result[38:37] > 2 ? 2 : int'(result[38:37]));
    counter_packets[pair] = (counter_packets[pair] + 1) & 64'hFFFF_FFFF;
    counter_bytes[pair] = (counter_bytes[pair] + result[34:21]) & 64'hFFFF_FFFF_FFFF;
  endfunction

  function automatic void core_reset_asserted(input int unsigned at_cycle);
    expect_t keep[$];
    reset_assert_cycle = at_cycle;
    core_live = 0;
    for (int p = 0; p < NP; p++) begin
      keep.delete();
      foreach (expect_q[p][i])
        if (expect_q[p][i].in_cycle + LAT <= at_cycle + RST_DELAY) keep.push_back(expect_q[p][i]);
      expect_q[p] = keep;
      model[p].core_reset();
    end
    counter_clear_due = 1;
    counter_clear_cycle = at_cycle + RST_DELAY;
    tick_period = 833;
    time_known = 1;
    if (!check_en) check_en_cycle = at_cycle + RST_DELAY + 1;
  endfunction

  function automatic void drive_slots(input int unsigned at_cycle);
    slot_t slot;
    bit tick;
    bit accept;
    logic [127:0] value;
    ring_op_t op;

    // Core reset pin
    if (rst_req && rst_n) begin
      rst_n = 0;
      core_reset_asserted(at_cycle);
    end else if (!rst_req && !rst_n) begin
      rst_n = 1;
      first_accept_cycle = at_cycle + RST_DELAY;
      time_base_cycle = first_accept_cycle;
      time_offset = 0;
      tick_count = 0;
      auto_tick_phase = 0;
    end
    if (!check_en && check_en_cycle != 0 && at_cycle >= check_en_cycle) check_en = 1;
    if (rst_n && !core_live && at_cycle >= first_accept_cycle) core_live = 1;
    accept = core_live;

    // Tick for this cycle
    tick = 0;
    if (!IS_TOP && auto_tick_period > 0 && rst_n) begin
      auto_tick_phase++;
      if (auto_tick_phase >= auto_tick_period) begin
        auto_tick_phase = 0;
        tick = 1;
      end
    end

    for (int p = 0; p < NP; p++) begin
      if (stim_q[p].size() > 0) begin
        slot = stim_q[p].pop_front();
      end else begin
        slot = idle_slot();
        line_phase[p] = (line_phase[p] + 1) % 7;
        case (fill_mode[p])
          FILL_FULL: slot = desc_slot(filler_desc(p));
          FILL_LINE: if (line_phase[p] < 5) slot = desc_slot(filler_desc(p));
          FILL_LOAD: if (rng.range(0, 99) < 72) slot = desc_slot(filler_desc(p));
          default: ;
        endcase
      end
      tick |= slot.tick;
      desc_valid[p] = slot.kind == SLOT_DESC || slot.kind == SLOT_FILE;
      desc_data[96*p +: 96] = slot.kind == SLOT_IDLE || slot.kind == SLOT_CTRL
                              ? {rng.next(), rng.next(), rng.next()} : slot.desc;
      if (slot.kind == SLOT_CTRL) begin
        if (!accept) fail("bench: control slot placed while the core is in reset");
        op = placed_ops[slot.op];
        if (IS_TOP && !time_known && (op.target == TGT_CTOKEN || op.target == TGT_PTOKEN))
          fail("bench: token operation placed while the time base is not known");
        pipe_op_model(p, op, slot_now(at_cycle), value);
        tag_op[op.tag].exp_value = value;
        tag_op[op.tag].slot_taken = 1;
        tag_op[op.tag].now_sent = slot_now(at_cycle);
      end else if (desc_valid[p] && accept) begin
        expect_t item;
        item.in_cycle = at_cycle;
        if (slot.kind == SLOT_FILE) item.data = slot.expect_result;
        else item.data = model[p].process(slot.desc, slot_now(at_cycle));
        if (slot.kind == SLOT_FILE && model_cross_check) begin
          logic [63:0] own;
          own = model[p].process(slot.desc, slot_now(at_cycle));
          if (own !== slot.expect_result)
            fail($sformatf("vector result %h (%s) differs from the bench model's %h (%s)",
                           slot.expect_result, result_text(slot.expect_result), own,
                           result_text(own)));
        end
        expect_q[p].push_back(item);
      end
    end
    time_tick = tick;
    if (!IS_TOP && tick && rst_n) tick_count++;
  endfunction

  // Clock generation
  initial begin
    real half;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", half)) half = 1.2;
    half = half / 2.0;
    forever begin
      #(half);
      clk = ~clk;
    end
  end

  // Ring clock, started off the core clock's edges
  initial begin
    ring_clk = 0;
    #(0.37);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    clk_rise_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    ring_rise_ns = $realtime;
  end

  always @(negedge clk) begin
    cycle = clk_edges + 1;
    check_results(cycle);
    drive_slots(cycle);
    cycles_done = cycle;
  end

  // Ring driver and monitor
  always @(negedge ring_clk) begin
    logic [16:0] word;
    ring_cycle = ring_edges + 1;
    ring_monitor(ring_cycle);
    if (ring_rst_req && ring_rst_n) begin
      ring_rst_n = 0;
      ring_reset_assert = ring_cycle;
      ring_live = 0;
    end else if (!ring_rst_req && !ring_rst_n) begin
      ring_rst_n = 1;
      ring_first_accept = ring_cycle + RST_DELAY;
    end
    if (ring_rst_n && !ring_live && ring_cycle >= ring_first_accept) ring_live = 1;
    word = ring_tx_q.size() > 0 ? ring_tx_q.pop_front() : 17'h0;
    ring_in_valid = word[16];
    ring_in_data = word[16] ? word[15:0] : 16'(rng.next());
    rings_done = ring_cycle;
  end

  function automatic void ring_monitor(input int unsigned at_cycle);
    bit in_reset;
    in_reset = ring_reset_assert != 0 && at_cycle > ring_reset_assert + RST_DELAY &&
               (ring_rst_n == 0 || at_cycle <= ring_first_accept);
    if (!ring_mon_en && ring_reset_assert != 0 && at_cycle > ring_reset_assert + RST_DELAY)
      ring_mon_en = 1;
    if (!ring_mon_en) return;
    if (in_reset) begin
      ring_rx_words.delete();
      if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is %b during ring reset", ring_out_valid));
      return;
    end
    if (ring_out_valid === 1'b1) begin
      ring_rx_words.push_back(ring_out_data);
    end else if (ring_out_valid === 1'b0) begin
      if (ring_rx_words.size() > 0) ring_frame_done(at_cycle);
    end else begin
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  endfunction

  function automatic void ring_frame_done(input int unsigned at_cycle);
    logic [15:0] header;
    ring_resp_t resp;
    int tag;
    header = ring_rx_words[0];
    ring_frames_out++;
    if (pass_expect.size() > 0 && frame_matches(pass_expect[0])) begin
      void'(pass_expect.pop_front());
      passed_frames++;
      ring_rx_words.delete();
      return;
    end
    if (!header[11]) begin
      fail($sformatf("request frame %h (%0d words) left the ring", header, ring_rx_words.size()));
      ring_rx_words.delete();
      return;
    end
    resp.header = header;
    resp.status = int'(header[9:7]);
    resp.length = int'(header[6:3]);
    resp.value = '0;
    tag = int'(header[2:0]);
    if (header[15:12] != 0) fail($sformatf("response header %h has a nonzero hop field", header));
    if (ring_rx_words.size() != 1 + resp.length)
      fail($sformatf("response header %h announces %0d data words, frame has %0d", header,
                     resp.length, ring_rx_words.size() - 1));
    for (int i = 1; i < ring_rx_words.size() && i <= 8; i++)
      resp.value[16*(i-1) +: 16] = ring_rx_words[i];
    ring_rx_words.delete();
    if (!tag_busy[tag] || resp_seen[tag]) begin
      fail($sformatf("response %h with tag %0d that no request is waiting for", header, tag));
      return;
    end
    resp_seen[tag] = 1;
    resp_of[tag] = resp;
  endfunction

  function automatic bit frame_matches(input ring_frame_t frame);
    if (frame.length != ring_rx_words.size()) return 0;
    for (int i = 0; i < frame.length; i++) if (frame.words[i] !== ring_rx_words[i]) return 0;
    return 1;
  endfunction
