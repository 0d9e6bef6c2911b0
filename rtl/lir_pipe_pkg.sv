// Pipe formats and helpers

package lir_pipe_pkg;

  // Encode colors
  localparam logic [1:0] GREEN = 2'd0;
  localparam logic [1:0] YELLOW = 2'd1;
  localparam logic [1:0] RED = 2'd2;

  // Number control targets
  localparam logic [2:0] TARGET_TABLE0 = 3'd0;
  localparam logic [2:0] TARGET_TABLE1 = 3'd1;
  localparam logic [2:0] TARGET_CHILD_CONFIG = 3'd2;
  localparam logic [2:0] TARGET_PARENT_CONFIG = 3'd3;
  localparam logic [2:0] TARGET_CHILD_TOKEN = 3'd4;
  localparam logic [2:0] TARGET_PARENT_TOKEN = 3'd5;
  localparam logic [2:0] TARGET_DEFAULT = 3'd6;
  localparam logic [2:0] TARGET_CLEAR = 3'd7;

  typedef struct packed {
    logic [29:0] key;
    logic [13:0] length;
    logic [1:0]  color;
    logic [28:0] reserved;
    logic [20:0] handle;
  } descriptor_t;

  typedef struct packed {
    logic [12:0] lif;
    logic [11:0] vrf;
    logic [1:0]  color;
    logic        drop;
    logic        hit;
    logic [13:0] length;
    logic [20:0] handle;
  } result_t;

  typedef struct packed {
    logic        valid;
    logic [29:0] key;
    logic [12:0] lif;
    logic [11:0] vrf;
    logic [7:0]  child;
  } hash_entry_t;

  typedef struct packed {
    logic        discard;
    logic [12:0] lif;
    logic [11:0] vrf;
    logic [7:0]  child;
  } port_default_t;

  typedef struct packed {
    logic [11:0] committed_rate;
    logic [11:0] peak_rate;
    logic [11:0] committed_burst;
    logic [11:0] peak_burst;
  } policer_t;

  typedef struct packed {
    logic        enable;
    logic        aware;
    logic        drop_red;
    logic        parent;
    logic [5:0]  parent_index;
    policer_t    policer;
    logic [5:0]  reserved;
  } child_config_t;

  typedef struct packed {
    logic [9:0]  unused;
    policer_t    policer;
    logic [5:0]  reserved;
  } parent_config_t;

  typedef struct packed {
    logic [23:0] committed;
    logic [23:0] peak;
    logic [3:0]  zero;
    logic [11:0] stamp;
  } token_t;

  // Decode a burst code
  function automatic logic [22:0] burst_bytes(input logic [11:0] code);
    return {15'd0, code[11:4]} << code[3:0];
  endfunction

endpackage
