// ============================================================================
// sb_replay.sv : replay scheduler and answer slots
// ============================================================================

module sb_replay
  import sb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      core_ready,

  // ---------------------------------------------------------------- emulator link
  input  logic [EMU_COUNT_BITS-1:0] emu_count_gray,
  input  logic                      link_ready,
  output logic                      link_ready_core,
  output logic                      core_ack,

  // ---------------------------------------------------------------- demand reads from L2
  input  logic                      push_valid,
  input  logic [HOST_TAG_BITS-1:0]  push_tag,
  input  logic [SEQ_BITS-1:0]       push_seq,
  input  logic [EMU_COUNT_BITS-1:0] push_load_count,
  output logic [2:0]                queue_count,
  output logic [NUM_HOST_TAGS-1:0]  tag_referenced,

  // ---------------------------------------------------------------- lines by tag
  input  logic [NUM_HOST_TAGS-1:0]  line_ready,
  input  logic [NUM_HOST_TAGS-1:0]  line_error,
  output logic                      read_request,
  output logic [HOST_TAG_BITS-1:0]  read_tag,
  input  logic                      read_grant,
  input  logic [LINE_BITS-1:0]      read_line,

  // ---------------------------------------------------------------- answer slots
  output logic [LINE_BITS-1:0]      slot0_data,
  output logic [STAMP_BITS-1:0]     slot0_stamp,
  output logic                      slot0_error,
  output logic [LINE_BITS-1:0]      slot1_data,
  output logic [STAMP_BITS-1:0]     slot1_stamp,
  output logic                      slot1_error,

  output logic                      st_err_answer
);

  localparam logic [EMU_COUNT_BITS-1:0] EDGE_BEFORE_LOAD = '1;
  localparam logic [EMU_COUNT_BITS-1:0] EARLIEST_SEEN    = EMU_COUNT_BITS'(-4);

  logic                             rst_q;
  logic [EMU_COUNT_BITS-1:0]        count_gray;
  logic [EMU_COUNT_BITS-1:0]        count_binary;
  logic [EMU_COUNT_BITS-1:0]        count_seen;
  logic [4:0]                       since_change;
  logic                             ready_delay_1;
  logic                             ready_delay_2;
  logic                             count_usable;

  logic [REPLAY_DEPTH-1:0][HOST_TAG_BITS-1:0]  entry_tag;
  logic [REPLAY_DEPTH-1:0][SEQ_BITS-1:0]       entry_seq;
  logic [REPLAY_DEPTH-1:0][EMU_COUNT_BITS-1:0] entry_load;
  logic [1:0]                       head;
  logic [1:0]                       tail;
  logic [REPLAY_DEPTH-1:0]          entry_valid;

  logic                             head_valid;
  logic [HOST_TAG_BITS-1:0]         head_tag;
  logic [SEQ_BITS-1:0]              head_seq;
  logic [EMU_COUNT_BITS-1:0]        head_load;
  logic [EMU_COUNT_BITS-1:0]        distance;
  logic                             window_open;
  logic                             window_last;
  logic                             data_go;
  logic                             error_go;
  logic                             skip;
  logic                             retire;

  logic [2:0]                       read_wait;
  logic                             load_valid;
  logic                             load_slot;
  logic [SEQ_BITS-1:0]              load_seq;
  logic [EMU_COUNT_BITS-1:0]        load_count;

  logic [1:0]                       stamp_valid;
  logic [1:0][SEQ_BITS-1:0]         stamp_seq;
  logic [1:0]                       stamp_error;
  logic [1:0][EMU_COUNT_BITS-1:0]   stamp_clear_at;

  // ---------------------------------------------------------------- reset retiming
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------- emulation count
  sb_sync #(
    .WIDTH (EMU_COUNT_BITS)
  ) u_count_sync (
    .clk (clk),
    .d   (emu_count_gray),
    .q   (count_gray)
  );

  sb_sync #(
    .WIDTH (1)
  ) u_link_sync (
    .clk (clk),
    .d   (link_ready),
    .q   (link_ready_core)
  );

  always_comb begin
    count_binary[EMU_COUNT_BITS-1] = count_gray[EMU_COUNT_BITS-1];
    for (int bit_index = EMU_COUNT_BITS - 2; bit_index >= 0; bit_index--)
      count_binary[bit_index] = count_binary[bit_index+1] ^ count_gray[bit_index];
  end

  // The count is ignored while the link is not ready and for two cycles
  // after, since its synchronizer may still hold a value from before; the
  // acknowledgement rises at the end of those two cycles.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count_seen    <= '0;
      since_change  <= '0;
      ready_delay_1 <= 1'b0;
      ready_delay_2 <= 1'b0;
      core_ack      <= 1'b0;
    end else begin
      count_seen    <= count_binary;
      ready_delay_1 <= link_ready_core;
      ready_delay_2 <= ready_delay_1;
      core_ack      <= core_ready & link_ready_core & ready_delay_1;
      if (count_binary != count_seen)
        since_change <= '0;
      else if (since_change != '1)
        since_change <= since_change + 5'd1;
    end
  end

  assign count_usable = link_ready_core & ready_delay_1 & ready_delay_2;

  // ---------------------------------------------------------------- read queue
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_tag[tail]  <= push_tag;
      entry_seq[tail]  <= push_seq;
      entry_load[tail] <= push_load_count;
    end
  end

  // Reads from before an emulation reset are dropped here; their tags are
  // then released when their lines arrive.
  always_ff @(posedge clk) begin
    if (!rst_q || !link_ready_core) begin
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
    end else begin
      head        <= head + 2'(retire);
      tail        <= tail + 2'(push_valid);
      queue_count <= queue_count + 3'(push_valid) - 3'(retire);
    end
  end

  // The tags held by the queue are registered from the next queue state,
  // since they steer the reorder buffer port of the fill in the same cycle.
  logic [REPLAY_DEPTH-1:0]       entry_valid_next;
  logic [NUM_HOST_TAGS-1:0]      referenced_next;

  always_comb begin
    referenced_next = '0;
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      entry_valid_next[slot] = rst_q && link_ready_core
                               && ((push_valid && tail == 2'(slot))
                                   || (entry_valid[slot] && !(retire && head == 2'(slot))));
      if (entry_valid_next[slot])
        referenced_next[(push_valid && tail == 2'(slot)) ? push_tag : entry_tag[slot]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    entry_valid    <= entry_valid_next;
    tag_referenced <= referenced_next;
  end

  // ---------------------------------------------------------------- window of the oldest read
  // A slot write may start until REPLAY_WINDOW cycles after the count shows
  // the edge before the load edge. A read that reaches this point with its
  // window already closed gets no slot write, and the link answers it with
  // error.
  assign head_valid  = queue_count != 0 && link_ready_core;
  assign head_tag    = entry_tag[head];
  assign head_seq    = entry_seq[head];
  assign head_load   = entry_load[head];
  assign distance    = count_seen - head_load;
  assign window_open = count_usable && (distance >= EARLIEST_SEEN)
                       && (distance != EDGE_BEFORE_LOAD || since_change < 5'(REPLAY_WINDOW));
  assign window_last = distance == EDGE_BEFORE_LOAD && since_change == 5'(REPLAY_WINDOW - 1);

  assign read_request = head_valid & window_open & line_ready[head_tag];
  assign read_tag     = head_tag;
  assign data_go      = read_request & read_grant;
  assign error_go     = head_valid & window_open & ~data_go & (line_error[head_tag] | window_last);
  assign skip         = head_valid & ~window_open;
  assign retire       = data_go | error_go | skip;

  // ---------------------------------------------------------------- reorder buffer wait
  // The replay read loses the port only to hit writes, at most one in four
  // cycles, and to fills, at most one in two, so it waits three cycles at most.
  always_ff @(posedge clk) begin
    if (!rst_q || retire || !read_request)
      read_wait <= '0;
    else
      read_wait <= read_wait + 3'd1;
  end

  // ---------------------------------------------------------------- slot loads
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= data_go;
    end
  end

  always_ff @(posedge clk) begin
    if (data_go) begin
      load_slot  <= head_seq[0];
      load_seq   <= head_seq;
      load_count <= head_load;
    end
  end

  // Unlike the other gates, a reset does not open the slot gates: the link
  // samples the slots on its own clock, and a slot keeps its data until the
  // next load so that only its stamp changes under a core reset.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                 slot_clk;
    logic [LINE_BITS-1:0] data;

    sb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load_valid && load_slot == 1'(slot)),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= read_line;
    end

    if (slot == 0) begin : g_out
      assign slot0_data = data;
    end else begin : g_out
      assign slot1_data = data;
    end
  end

  // ---------------------------------------------------------------- stamps
  // A stamp is cleared one emulation cycle after its load edge, so a read
  // that never gets a slot write always finds an invalid stamp.
  logic [1:0] stamp_load;
  logic [1:0] stamp_fail;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      stamp_load[slot] = link_ready_core && load_valid && load_slot == 1'(slot);
      stamp_fail[slot] = link_ready_core && !stamp_load[slot] && error_go && head_seq[0] == 1'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stamp_valid <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!link_ready_core) begin
          stamp_valid[slot] <= 1'b0;
        end else if (stamp_load[slot] || stamp_fail[slot]) begin
          stamp_valid[slot] <= 1'b1;
        end else if (stamp_valid[slot] && count_usable && count_seen == stamp_clear_at[slot]) begin
          stamp_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // The sequence number and error flag count only behind the valid bit, so
  // a core reset leaves them alone and changes one bit that the link reads.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (rst_q && stamp_load[slot]) begin
        stamp_seq[slot]      <= load_seq;
        stamp_error[slot]    <= 1'b0;
        stamp_clear_at[slot] <= load_count + EMU_COUNT_BITS'(1);
      end else if (rst_q && stamp_fail[slot]) begin
        stamp_seq[slot]      <= head_seq;
        stamp_error[slot]    <= 1'b1;
        stamp_clear_at[slot] <= head_load + EMU_COUNT_BITS'(1);
      end
    end
  end

  assign slot0_stamp = {stamp_valid[0], stamp_seq[0]};
  assign slot0_error = stamp_error[0];
  assign slot1_stamp = {stamp_valid[1], stamp_seq[1]};
  assign slot1_error = stamp_error[1];

  always_ff @(posedge clk) begin
    if (!rst_q)
      st_err_answer <= 1'b0;
    else
      st_err_answer <= error_go | skip;
  end

  // ---------------------------------------------------------------- checks
  logic [EMU_COUNT_BITS-1:0] load_distance;
  assign load_distance = count_seen - load_count;

  slot_load_in_window : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    load_valid && link_ready_core |->
      load_distance >= EARLIEST_SEEN
      && (load_distance != EDGE_BEFORE_LOAD || since_change <= 5'(REPLAY_WINDOW)));

  slot_error_in_window : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    error_go |->
      distance >= EARLIEST_SEEN
      && (distance != EDGE_BEFORE_LOAD || since_change < 5'(REPLAY_WINDOW)));

  one_stamp_write : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    !(load_valid && error_go && load_slot == head_seq[0]));

  read_wait_bound : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    read_wait <= 3'd3);

  queue_room : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    push_valid |-> queue_count < 3'(REPLAY_DEPTH) || retire);

endmodule
