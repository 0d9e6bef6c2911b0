// Hash entry compare and port default

module lir_lookup
  import lir_pipe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [29:0]       key,
  input  hash_entry_t [3:0] entries,
  input  logic              default_write,
  input  port_default_t     default_data,
  output port_default_t     default_value,
  output logic              hit,
  output logic              discard,
  output logic [12:0]       lif,
  output logic [11:0]       vrf,
  output logic [7:0]        child
);

  logic [3:0] match;

  // Hold the port default
  always_ff @(posedge clk)
    if (!rst_n)
      default_value <= '0;
    else if (default_write)
      default_value <= default_data;

  // Compare the four entries
  for (genvar entry = 0; entry < 4; entry++) begin : g_compare
    assign match[entry] = entries[entry].valid && entries[entry].key == key;
  end

  // Take the first match, else the default
  always_comb begin
    hit = 1'b1;
    discard = 1'b0;
    if (match[0])
      {lif, vrf, child} = {entries[0].lif, entries[0].vrf, entries[0].child};
    else if (match[1])
      {lif, vrf, child} = {entries[1].lif, entries[1].vrf, entries[1].child};
    else if (match[2])
      {lif, vrf, child} = {entries[2].lif, entries[2].vrf, entries[2].child};
    else if (match[3])
      {lif, vrf, child} = {entries[3].lif, entries[3].vrf, entries[3].child};
    else begin
      hit = 1'b0;
      discard = default_value.discard;
      {lif, vrf, child} = {default_value.lif, default_value.vrf, default_value.child};
    end
  end

endmodule
