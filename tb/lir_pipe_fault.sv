// Kingussie-LIR pipe with injected faults

module lir_pipe (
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
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);
  string       fault;
  logic        tick_in;
  logic        pipe_valid;
  logic [63:0] pipe_data;
  logic        late_valid;
  logic [63:0] late_data;
  logic        pipe_ring_valid;
  logic [15:0] pipe_ring_data;
  int          results;
  int          ticks;
  int          ring_words;
  int          ring_idle;
  logic        rst_late;
  logic        rst_in;
  logic        ring_rst_in;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    results = 0;
    ticks = 0;
    ring_words = 0;
    ring_idle = 0;
  end

  // The real pipe, renamed by tb/fault_check.sh; +fault= picks the output to spoil
  lir_pipe_real real_pipe (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_in),
    .ring_rst_n     (ring_rst_in),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .res_valid      (pipe_valid),
    .res_data       (pipe_data),
    .time_tick      (tick_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (pipe_ring_valid),
    .ring_out_data  (pipe_ring_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Count events on the pipe's own side
  always @(posedge clk) begin
    if (pipe_valid) results <= results + 1;
    if (time_tick) ticks <= ticks + 1;
    late_valid <= pipe_valid;
    late_data <= pipe_data;
    rst_late <= rst_n;
  end

  always @(posedge ring_clk) begin
    if (pipe_ring_valid) ring_words <= ring_words + 1;
    ring_idle <= pipe_ring_valid ? 0 : ring_idle + 1;
  end

  // Core reset one cycle late, or the ring reset lost
  assign rst_in = fault == "reset_late" ? rst_late : rst_n;
  assign ring_rst_in = fault == "no_ring_reset" ? 1'b1 : ring_rst_n;

  // One tick lost
  assign tick_in = time_tick && !(fault == "tick" && ticks == 3);

  // Results: one lost, one with a flipped color bit, or all one cycle late
  always_comb begin
    res_valid = pipe_valid;
    res_data = pipe_data;
    if (fault == "drop" && results == 100) res_valid = 0;
    if (fault == "flip" && results == 50) res_data[37] = ~pipe_data[37];
    if (fault == "hit" && results == 60) res_data[35] = ~pipe_data[35];
    if (fault == "late") begin
      res_valid = late_valid;
      res_data = late_data;
    end
  end

  // Ring: one word lost, or one data bit flipped
  always_comb begin
    ring_out_valid = pipe_ring_valid;
    ring_out_data = pipe_ring_data;
    if (fault == "ring_drop" && ring_words == 40) ring_out_valid = 0;
    if (fault == "ring_flip" && ring_words == 45) ring_out_data[0] = ~pipe_ring_data[0];
    if (fault == "ring_extra" && ring_words > 20 && ring_idle == 5) begin
      ring_out_valid = 1;
      ring_out_data = 16'h0C07;
    end
  end
endmodule
