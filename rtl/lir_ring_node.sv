// Control ring node

module lir_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         clk,
  input  logic         rst_n,
  output logic         op_start,
  output logic         op_write,
  output logic [2:0]   op_target,
  output logic [3:0]   op_length,
  output logic [15:0]  op_address,
  output logic [127:0] op_data,
  input  logic         op_done,
  input  logic [1:0]   done_status,
  input  logic [3:0]   done_length,
  input  logic [127:0] done_data,
  // The node has no test-mode logic. The port is kept so that every
  // instance connects the same pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  typedef enum logic [2:0] {
    FREE,
    LAUNCH,
    REQUEST,
    REPLY,
    SEND
  } node_state_t;

  localparam logic [1:0] STATUS_NOT_READY = 2'd2;

  node_state_t state;

  logic         in_valid;
  logic [15:0]  in_data;
  logic         aligned;
  logic         in_frame;
  logic         frame_pass;
  logic         frame_take;
  logic [4:0]   word_count;

  logic [3:0]   header_hop;
  logic         header_response;
  logic         header_write;
  logic [2:0]   header_tag;
  logic         word_accepted;
  logic         header;
  logic         addressed;
  logic         node_free;
  logic         frame_end;
  logic         frame_taken;
  logic         pass_valid;
  logic [15:0]  pass_data;

  logic         request;
  logic         request_write;
  logic [2:0]   request_target;
  logic [3:0]   request_length;
  logic [2:0]   request_tag;
  logic [15:0]  request_address;
  logic [127:0] request_data;
  logic         busy_seen;
  logic         acknowledge_seen;
  logic         ready_seen;
  logic         not_ready;

  logic [1:0]   reply_status;
  logic [3:0]   reply_length;
  logic [127:0] reply_data;
  logic         reply_start;
  logic [4:0]   send_index;
  logic         send_valid;
  logic [15:0]  send_data;
  logic         send_last;

  logic         sending;
  logic         gap_open;
  logic         buffer_empty;
  logic         buffer_push;
  logic         buffer_pop;
  logic         buffer_head_valid;
  logic [15:0]  buffer_head_data;
  logic         next_valid;
  logic [15:0]  next_data;

  // Register the ring input at the pins
  // The valid bit resets high so that only a sampled idle aligns the node.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      in_valid <= 1'b1;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Classify the input word
  assign header_hop = in_data[15:12];
  assign header_response = in_data[11];
  assign header_write = in_data[10];
  assign header_tag = in_data[2:0];
  assign node_free = state == FREE;
  assign word_accepted = in_valid && aligned;
  assign header = word_accepted && !in_frame;
  assign addressed = header && !header_response && header_hop == 4'd0;
  assign frame_end = in_frame && !in_valid;
  assign frame_taken = frame_end && frame_take && word_count == {1'b0, request_length} + 5'd2;

  // Track frames and count their words
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      if (!in_valid)
        aligned <= 1'b1;
      in_frame <= word_accepted;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      frame_pass <= !addressed;
      frame_take <= addressed && node_free;
      word_count <= 5'd1;
    end else if (word_accepted && word_count != 5'd31) begin
      word_count <= word_count + 5'd1;
    end
  end

  // Form the word to pass on
  always_comb begin
    pass_valid = 1'b0;
    pass_data = in_data;
    if (header) begin
      if (!addressed) begin
        pass_valid = 1'b1;
        if (!header_response)
          pass_data[15:12] = header_hop - 4'd1;
      end else if (!node_free) begin
        pass_valid = 1'b1;
        pass_data = {4'd0, 1'b1, header_write, 3'd1, 4'd0, header_tag};
      end
    end else if (word_accepted) begin
      pass_valid = frame_pass;
    end
  end

  // Capture an addressed request while free
  always_ff @(posedge ring_clk) begin
    if (addressed && node_free) begin
      request_write <= header_write;
      request_target <= in_data[9:7];
      request_length <= in_data[6:3];
      request_tag <= header_tag;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_accepted && in_frame && frame_take && word_count == 5'd1)
      request_address <= in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (addressed && node_free)
      request_data <= '0;
    for (int word = 0; word < 8; word++) begin
      if (word_accepted && in_frame && frame_take && word_count == 5'(word + 2))
        request_data[16*word +: 16] <= in_data;
    end
  end

  // Hand the operation to the core
  lir_ring_crossing u_crossing (
    .ring_clk         (ring_clk),
    .request          (request),
    .request_write    (request_write),
    .request_target   (request_target),
    .request_length   (request_length),
    .request_address  (request_address),
    .request_data     (request_data),
    .busy_seen        (busy_seen),
    .acknowledge_seen (acknowledge_seen),
    .ready_seen       (ready_seen),
    .clk              (clk),
    .rst_n            (rst_n),
    .op_start         (op_start),
    .op_write         (op_write),
    .op_target        (op_target),
    .op_length        (op_length),
    .op_address       (op_address),
    .op_data          (op_data),
    .op_done          (op_done)
  );

  // Step the operation
  assign not_ready = (state == LAUNCH && !ready_seen) || (state == REQUEST && !acknowledge_seen && !ready_seen);
  assign reply_start = state == REPLY && !in_valid && buffer_empty;
  assign send_last = state == SEND && send_index == {1'b0, reply_length} + 5'd1;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= FREE;
      request <= 1'b0;
    end else begin
      case (state)
        FREE: begin
          if (frame_taken)
            state <= LAUNCH;
        end
        LAUNCH: begin
          if (!ready_seen) begin
            state <= REPLY;
          end else if (!busy_seen && !acknowledge_seen) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_seen || !ready_seen) begin
            request <= 1'b0;
            state <= REPLY;
          end
        end
        REPLY: begin
          if (reply_start)
            state <= SEND;
        end
        SEND: begin
          if (send_last)
            state <= FREE;
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  // Load the response, then shift its data words out
  always_ff @(posedge ring_clk) begin
    if (state == REQUEST && acknowledge_seen) begin
      reply_status <= done_status;
      reply_length <= done_length;
      reply_data <= done_data;
    end else if (not_ready) begin
      reply_status <= STATUS_NOT_READY;
      reply_length <= 4'd0;
    end else if (state == SEND && send_index != 5'd0) begin
      reply_data <= reply_data >> 16;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_start)
      send_index <= 5'd0;
    else if (state == SEND)
      send_index <= send_index + 5'd1;
  end

  assign send_valid = send_index <= {1'b0, reply_length};
  assign send_data = send_index == 5'd0 ? {4'd0, 1'b1, request_write, 1'b0, reply_status, reply_length, request_tag} : reply_data[15:0];

  // Queue passing words behind a response
  // Only the first idle after a frame is kept, so extra idles drain the buffer.
  assign sending = state == SEND;
  assign buffer_push = (sending || !buffer_empty) && (pass_valid || !gap_open);
  assign buffer_pop = !sending && !buffer_empty;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      gap_open <= 1'b1;
    else
      gap_open <= !pass_valid;
  end

  lir_ring_buffer #(
    .DEPTH (22)
  ) u_buffer (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .push       (buffer_push),
    .push_word  ({pass_valid, pass_data}),
    .pop        (buffer_pop),
    .empty      (buffer_empty),
    .head_word  ({buffer_head_valid, buffer_head_data})
  );

  // Choose the output word
  always_comb begin
    if (sending) begin
      next_valid = send_valid;
      next_data = send_data;
    end else if (!buffer_empty) begin
      next_valid = buffer_head_valid;
      next_data = buffer_head_data;
    end else begin
      next_valid = pass_valid;
      next_data = pass_data;
    end
  end

  // Register the ring output at the pins
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= next_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_data;
  end

endmodule
