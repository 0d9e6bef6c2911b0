// Kingussie-LIR testbench package

`timescale 1ns / 1ps

package lir_tb_pkg;

  // Colors
  localparam int GREEN  = 0;
  localparam int YELLOW = 1;
  localparam int RED    = 2;

  // Pipe targets
  localparam int TGT_HASH0   = 0;
  localparam int TGT_HASH1   = 1;
  localparam int TGT_CHILD   = 2;
  localparam int TGT_PARENT  = 3;
  localparam int TGT_CTOKEN  = 4;
  localparam int TGT_PTOKEN  = 5;
  localparam int TGT_DEFAULT = 6;
  localparam int TGT_CLEAR   = 7;

  // Root targets
  localparam int TGT_IDENTITY = 0;
  localparam int TGT_PERIOD   = 1;
  localparam int TGT_COUNTER  = 2;

  // Response status
  localparam int ST_DONE     = 0;
  localparam int ST_BUSY     = 1;
  localparam int ST_NOTREADY = 2;
  localparam int ST_BAD      = 3;

  localparam logic [63:0] IDENTITY = 64'h4B49_4E47_4C49_5201;

  localparam int NBUCKETS = 320;

  // Word counts of the pipe targets
  function automatic int pipe_words(input int target);
    case (target)
      TGT_HASH0, TGT_HASH1: return 8;
      TGT_CHILD, TGT_PARENT, TGT_CTOKEN, TGT_PTOKEN: return 4;
      TGT_DEFAULT: return 3;
      default: return 0;
    endcase
  endfunction

  // Word counts of the root targets
  function automatic int root_read_words(input int target);
    case (target)
      TGT_IDENTITY: return 4;
      TGT_PERIOD:   return 1;
      TGT_COUNTER:  return 5;
      default:      return 0;
    endcase
  endfunction

  // Hash of the 30-bit key
  function automatic logic [7:0] crc8(input logic [29:0] key, input logic [7:0] poly,
                                      input logic [7:0] init);
    logic [7:0] crc;
    logic       feedback;
    crc = init;
    for (int i = 29; i >= 0; i--) begin
      feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ poly;
    end
    return crc;
  endfunction

  function automatic logic [7:0] hash0(input logic [29:0] key);
    return crc8(key, 8'h07, 8'h00);
  endfunction

  function automatic logic [7:0] hash1(input logic [29:0] key);
    return crc8(key, 8'h2F, 8'hFF);
  endfunction

  // Descriptor, result and table formats
  function automatic logic [95:0] make_desc(input logic [29:0] key, input int length,
                                            input int color, input logic [20:0] handle,
                                            input logic [28:0] reserved = '0);
    return {key, length[13:0], color[1:0], reserved, handle};
  endfunction

  function automatic logic [29:0] make_key(input int port, input int tags, input int outer,
                                           input int inner);
    return {port[3:0], tags[1:0], outer[11:0], inner[11:0]};
  endfunction

  function automatic logic [63:0] make_result(input int lif, input int vrf, input int color,
                                              input bit drop, input bit hit, input int length,
                                              input logic [20:0] handle);
    return {lif[12:0], vrf[11:0], color[1:0], drop, hit, length[13:0], handle};
  endfunction

  function automatic logic [63:0] make_entry(input bit valid, input logic [29:0] key,
                                             input int lif, input int vrf, input int child);
    return {valid, key, lif[12:0], vrf[11:0], child[7:0]};
  endfunction

  function automatic logic [33:0] make_default(input bit discard, input int lif, input int vrf,
                                               input int child);
    return {discard, lif[12:0], vrf[11:0], child[7:0]};
  endfunction

  function automatic logic [63:0] make_child(input bit enable, input bit aware, input bit drop_red,
                                             input bit parent, input int parent_index,
                                             input int cir, input int pir, input int cbs_code,
                                             input int pbs_code, input int reserved = 0);
    return {enable, aware, drop_red, parent, parent_index[5:0], cir[11:0], pir[11:0],
            cbs_code[11:0], pbs_code[11:0], reserved[5:0]};
  endfunction

  function automatic logic [63:0] make_parent(input int cir, input int pir, input int cbs_code,
                                              input int pbs_code, input int high = 0,
                                              input int reserved = 0);
    return {high[9:0], cir[11:0], pir[11:0], cbs_code[11:0], pbs_code[11:0], reserved[5:0]};
  endfunction

  function automatic longint unsigned burst_bytes(input logic [11:0] code);
    return longint'(code[11:4]) << code[3:0];
  endfunction

  function automatic string color_name(input int color);
    case (color)
      GREEN:  return "green";
      YELLOW: return "yellow";
      RED:    return "red";
      default: return "bad";
    endcase
  endfunction

  function automatic string result_text(input logic [63:0] r);
    return $sformatf("lif=%0h vrf=%0h %s drop=%0d hit=%0d len=%0d handle=%0h", r[63:51], r[50:39],
                     color_name(int'(r[38:37])), r[36], r[35], r[34:21], r[20:0]);
  endfunction

  // Deterministic generator, independent of $urandom seeding
  class lir_rng;
    longint unsigned state;

    function new(input longint unsigned seed = 64'h9E37_79B9_7F4A_7C15);
      state = seed ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    // Uniform in lo..hi
    function int range(input int lo, input int hi);
      int unsigned span;
      span = hi - lo + 1;
      return lo + int'(next() % span);
    endfunction
  endclass

  // Scoreboard model of one pipe
  class lir_pipe_model;
    string name;
    logic [127:0] hash_word[2][256];
    bit           hash_known[2][256];
    logic [33:0]  default_reg;
    logic [63:0]  child_cfg[256];
    bit           child_known[256];
    logic [63:0]  parent_cfg[64];
    bit           parent_known[64];
    longint unsigned tc[NBUCKETS];
    longint unsigned tp[NBUCKETS];
    longint unsigned stamp[NBUCKETS];
    bit           written[NBUCKETS];
    bit           time_known;
    int           errors;
    int           color_count[3];

    function new(input string name_in);
      name = name_in;
      for (int t = 0; t < 2; t++)
        for (int a = 0; a < 256; a++) begin
          hash_word[t][a] = '0;
          hash_known[t][a] = 0;
        end
      for (int a = 0; a < 256; a++) begin
        child_cfg[a] = '0;
        child_known[a] = 0;
      end
      for (int a = 0; a < 64; a++) begin
        parent_cfg[a] = '0;
        parent_known[a] = 0;
      end
      errors = 0;
      color_count = '{0, 0, 0};
      core_reset();
    endfunction

    // Core reset keeps the memories and clears the registers
    function void core_reset();
      default_reg = '0;
      for (int b = 0; b < NBUCKETS; b++) begin
        written[b] = 0;
        tc[b] = 0;
        tp[b] = 0;
        stamp[b] = 0;
      end
      time_known = 1;
    endfunction

    function void bench_error(input string text);
      errors++;
      $display("MISMATCH bench model %s: %s", name, text);
    endfunction

    // Table operations
    function void clear(input int table_index);
      case (table_index & 3)
        0, 1: for (int a = 0; a < 256; a++) begin
          hash_word[table_index & 1][a] = '0;
          hash_known[table_index & 1][a] = 1;
        end
        2: for (int a = 0; a < 256; a++) begin
          child_cfg[a] = '0;
          child_known[a] = 1;
        end
        default: for (int a = 0; a < 64; a++) begin
          parent_cfg[a] = '0;
          parent_known[a] = 1;
        end
      endcase
    endfunction

    // Bucket state
    function longint unsigned cfg_rate(input logic [63:0] cfg, input bit peak);
      return peak ? longint'(cfg[41:30]) : longint'(cfg[53:42]);
    endfunction

    function logic [63:0] bucket_cfg(input int bucket);
      return bucket < 256 ? child_cfg[bucket] : parent_cfg[bucket - 256];
    endfunction

    function void refill(input int bucket, input longint unsigned now,
                         output longint unsigned new_tc, output longint unsigned new_tp);
      logic [63:0] cfg;
      longint unsigned cbs, pbs, elapsed, cir, pir;
      cfg = bucket_cfg(bucket);
      cbs = burst_bytes(cfg[29:18]);
      pbs = burst_bytes(cfg[17:6]);
      cir = cfg_rate(cfg, 0);
      pir = cfg_rate(cfg, 1);
      if (!written[bucket]) begin
        new_tc = cbs;
        new_tp = pbs;
        return;
      end
      if (!time_known && (cir != 0 || pir != 0))
        bench_error($sformatf("bucket %0d refilled while the time base is not known", bucket));
      elapsed = now >= stamp[bucket] ? now - stamp[bucket] : 0;
      if (now < stamp[bucket]) bench_error($sformatf("bucket %0d time runs backwards", bucket));
      new_tc = tc[bucket] + elapsed * cir;
      new_tp = tp[bucket] + elapsed * pir;
      if (new_tc > cbs) new_tc = cbs;
      if (new_tp > pbs) new_tp = pbs;
    endfunction

    // Meter one bucket and write it back
    function int mark(input int bucket, input int length, input int color_in,
                      input longint unsigned now);
      longint unsigned new_tc, new_tp;
      int color;
      refill(bucket, now, new_tc, new_tp);
      if (color_in == RED || new_tp < length) begin
        color = RED;
      end else if (color_in == YELLOW || new_tc < length) begin
        color = YELLOW;
        new_tp -= length;
      end else begin
        color = GREEN;
        new_tc -= length;
        new_tp -= length;
      end
      tc[bucket] = new_tc;
      tp[bucket] = new_tp;
      stamp[bucket] = now;
      written[bucket] = 1;
      return color;
    endfunction

    function logic [63:0] process(input logic [95:0] desc, input longint unsigned now);
      logic [29:0] key;
      logic [63:0] entry[4];
      logic [127:0] word0, word1;
      logic [7:0] address0, address1;
      logic [63:0] cfg;
      int lif, vrf, child, color, length;
      bit hit, drop;
      key = desc[95:66];
      length = int'(desc[65:52]);
      address0 = hash0(key);
      address1 = hash1(key);
      if (!hash_known[0][address0] || !hash_known[1][address1])
        bench_error($sformatf("lookup of key %h reads an uninitialised hash word", key));
      word0 = hash_word[0][address0];
      word1 = hash_word[1][address1];
      entry[0] = word0[63:0];
      entry[1] = word0[127:64];
      entry[2] = word1[63:0];
      entry[3] = word1[127:64];
      hit = 0;
      lif = int'(default_reg[32:20]);
      vrf = int'(default_reg[19:8]);
      child = int'(default_reg[7:0]);
      for (int i = 0; i < 4; i++) begin
        if (!hit && entry[i][63] && entry[i][62:33] == key) begin
          hit = 1;
          lif = int'(entry[i][32:20]);
          vrf = int'(entry[i][19:8]);
          child = int'(entry[i][7:0]);
        end
      end
      if (!child_known[child])
        bench_error($sformatf("child configuration %0d used before it is initialised", child));
      cfg = child_cfg[child];
      color = cfg[62] ? (desc[51:50] == 2'd3 ? RED : int'(desc[51:50])) : GREEN;
      if (cfg[63]) color = mark(child, length, color, now);
      if (cfg[60]) begin
        if (!parent_known[cfg[59:54]])
          bench_error($sformatf("parent configuration %0d used before it is initialised",
                                cfg[59:54]));
        color = mark(256 + int'(cfg[59:54]), length, color, now);
      end
      drop = (!hit && default_reg[33]) || (color == RED && cfg[61]);
      color_count[color]++;
      return make_result(lif, vrf, color, drop, hit, length, desc[20:0]);
    endfunction

    // Token control operations
    function logic [63:0] token_read(input int bucket, input longint unsigned now);
      longint unsigned new_tc, new_tp;
      refill(bucket, now, new_tc, new_tp);
      return {new_tc[23:0], new_tp[23:0], 4'h0, now[11:0]};
    endfunction

    function void token_write(input int bucket, input logic [63:0] value,
                              input longint unsigned now);
      tc[bucket] = value[63:40];
      tp[bucket] = value[39:16];
      stamp[bucket] = now;
      written[bucket] = 1;
    endfunction
  endclass

endpackage
