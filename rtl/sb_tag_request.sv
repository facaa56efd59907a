// ============================================================================
// sb_tag_request.sv : host request queues and formatter
// ============================================================================

module sb_tag_request
  import sb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  output logic                      host_req_valid,
  input  logic                      host_req_ready,
  output logic [HOST_REQ_BITS-1:0]  host_req_data,
  output logic                      host_req_last,

  input  logic                      demand_push,
  input  logic                      demand_push_write,
  input  logic                      demand_push_prefetch,
  input  logic [HOST_TAG_BITS-1:0]  demand_push_tag,
  input  logic [SOURCE_BITS-1:0]    demand_push_source,
  input  logic [LINE_ADDR_BITS-1:0] demand_push_line,

  input  logic                      prefetch_push,
  input  logic [HOST_TAG_BITS-1:0]  prefetch_push_tag,
  input  logic [LINE_ADDR_BITS-1:0] prefetch_push_line,

  input  logic                      promote,
  input  logic [HOST_TAG_BITS-1:0]  promote_tag,
  input  logic [LINE_ADDR_BITS-1:0] promote_line,

  input  logic                      write_load,
  input  logic [LINE_BITS-1:0]      write_data,
  output logic                      write_busy,

  output logic [2:0]                demand_count,
  output logic [2:0]                prefetch_count
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WRITE_BEATS = LINE_BITS / HOST_REQ_BITS;
  localparam int BEAT_BITS   = $clog2(WRITE_BEATS);

  typedef struct packed {
    logic                      write;
    logic                      prefetch;
    logic [HOST_TAG_BITS-1:0]  tag;
    logic [SOURCE_BITS-1:0]    source;
    logic [LINE_ADDR_BITS-1:0] line;
  } host_request_t;

  host_request_t [QUEUE_DEPTH-1:0]           demand_entry;
  host_request_t [QUEUE_DEPTH-1:0]           prefetch_entry;
  logic [1:0]                                demand_head;
  logic [1:0]                                demand_tail;
  logic [1:0]                                prefetch_head;
  logic [1:0]                                prefetch_tail;
  logic [WRITE_BEATS-1:0][HOST_REQ_BITS-1:0] write_buffer;
  logic                                      write_clk;
  logic [BEAT_BITS-1:0]                      write_beat;
  logic [QUEUE_DEPTH-1:0]                    prefetch_moved;
  logic [QUEUE_DEPTH-1:0]                    prefetch_queued;
  logic [QUEUE_DEPTH-1:0]                    promote_slot;
  logic                                      marker_push;
  logic                                      push;
  host_request_t                             push_entry;

  host_request_t                             demand_front;
  host_request_t                             prefetch_front;
  logic                                      room;
  logic                                      send_data;
  logic                                      send_demand;
  logic                                      send_prefetch;
  logic                                      skip_prefetch;
  logic                                      push_beat;
  logic [HOST_REQ_BITS-1:0]                  beat;
  logic                                      beat_last;
  host_request_t                             header_source;
  logic                                      pop_demand;
  logic                                      pop_prefetch;

  logic                                      head_valid;
  logic                                      head_free;
  (* keep *) logic [HOST_REQ_BITS-1:0]       refill_data;
  (* keep *) logic                           refill_last;
  logic                                      second_valid;
  logic [HOST_REQ_BITS-1:0]                  second_data;
  logic                                      second_last;
  logic                                      second_clk;

  // ---------------------------------------------------------------- queues
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic     demand_clk;
    logic     prefetch_clk;
    host_request_t demand_stored;
    logic [HOST_TAG_BITS-1:0]  prefetch_tag;
    logic [LINE_ADDR_BITS-1:0] prefetch_line;

    sb_clock_gate u_demand_gate (
      .clk         (clk),
      .enable      ((push && demand_tail == 2'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (demand_clk)
    );

    always_ff @(posedge demand_clk) begin
      demand_stored <= push_entry;
    end

    assign demand_entry[slot] = demand_stored;

    sb_clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      ((prefetch_push && prefetch_tail == 2'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      prefetch_tag  <= prefetch_push_tag;
      prefetch_line <= prefetch_push_line;
    end

    assign prefetch_entry[slot] = '{write: 1'b0, prefetch: 1'b1, tag: prefetch_tag, source: '0, line: prefetch_line};
  end

  assign demand_front   = demand_entry[demand_head];
  assign prefetch_front = prefetch_entry[prefetch_head];

  // ---------------------------------------------------------------- promotion
  // A demand read that attaches to a prefetch read still queued moves that
  // read to the tail of the demand queue, so a later write cannot overtake
  // it. The old entry stays in the prefetch queue marked as moved. A read
  // that leaves the prefetch queue in the cycle of the attach is not moved.
  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      prefetch_queued[slot] = 2'(slot - int'(prefetch_head)) < prefetch_count[1:0] || prefetch_count == 3'(QUEUE_DEPTH);
      promote_slot[slot]    = promote && prefetch_queued[slot] && !prefetch_moved[slot]
                              && prefetch_entry[slot].tag == promote_tag
                              && !(room && send_prefetch && prefetch_head == 2'(slot));
    end
  end

  assign marker_push = |promote_slot;
  assign push        = demand_push | marker_push;

  always_comb begin
    push_entry.write    = demand_push_write;
    push_entry.prefetch = demand_push_prefetch;
    push_entry.tag      = demand_push_tag;
    push_entry.source   = demand_push_source;
    push_entry.line     = demand_push_line;
    if (promote) begin
      push_entry.write    = 1'b0;
      push_entry.prefetch = 1'b1;
      push_entry.tag      = promote_tag;
      push_entry.source   = '0;
      push_entry.line     = promote_line;
    end
  end

  // ---------------------------------------------------------------- write buffer
  sb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_buffer <= write_data;
  end

  // ---------------------------------------------------------------- next beat
  // Write data beats follow their header without a gap. A moved prefetch
  // read is dropped when it reaches the front of its old queue.
  assign room          = ~second_valid;
  assign send_demand   = ~send_data & (demand_count != 0);
  assign skip_prefetch = ~send_data & (demand_count == 0) & (prefetch_count != 0) & prefetch_moved[prefetch_head];
  assign send_prefetch = ~send_data & (demand_count == 0) & (prefetch_count != 0) & ~skip_prefetch;

  assign header_source = send_demand ? demand_front : prefetch_front;
  assign push_beat     = room & (send_data | send_demand | send_prefetch);
  assign pop_demand    = room & send_demand;
  assign pop_prefetch  = skip_prefetch | (room & send_prefetch);

  always_comb begin
    beat      = '0;
    beat_last = 1'b0;
    if (send_data) begin
      beat      = write_buffer[write_beat];
      beat_last = write_beat == BEAT_BITS'(WRITE_BEATS - 1);
    end else begin
      beat[HDR_OP_HI:HDR_OP_LO]         = header_source.write ? HOST_OP_WRITE : HOST_OP_READ;
      beat[HDR_TAG_HI:HDR_TAG_LO]       = header_source.write ? '0 : header_source.tag;
      beat[HDR_PREFETCH]                = header_source.prefetch;
      beat[HDR_SOURCE_HI:HDR_SOURCE_LO] = header_source.source;
      beat[HDR_LINE_HI:HDR_LINE_LO]     = header_source.line;
      beat_last                         = ~header_source.write;
    end
  end

  // ---------------------------------------------------------------- output queue
  // The head register loads whenever it is empty or taken, also with no beat
  // to load, because the payload is free while host_req_valid is low. This
  // leaves host_req_ready one gate before the head enable. Beats enter while
  // the second entry is empty, so the queues above never wait on the host
  // within a cycle. head_valid is the internal twin of host_req_valid, so the
  // port flop drives the pin alone.
  assign head_free = host_req_ready | ~head_valid;

  sb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((push_beat & head_valid) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= beat;
    second_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_valid <= 1'b0;
      head_valid     <= 1'b0;
      second_valid   <= 1'b0;
    end else begin
      host_req_valid <= second_valid | push_beat | ~head_free;
      head_valid     <= second_valid | push_beat | ~head_free;
      second_valid   <= ~head_free & (second_valid | push_beat);
    end
  end

  // The refill multiplexer is kept apart from the enable multiplexer, so
  // that host_req_ready passes a single gate after the enable buffers.
  assign refill_data = second_valid ? second_data : beat;
  assign refill_last = second_valid ? second_last : beat_last;

  always_ff @(posedge clk) begin
    if (head_free) begin
      host_req_data <= refill_data;
      host_req_last <= refill_last;
    end
  end

  // ---------------------------------------------------------------- pointers and state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_head    <= '0;
      demand_tail    <= '0;
      demand_count   <= '0;
      prefetch_head  <= '0;
      prefetch_tail  <= '0;
      prefetch_count <= '0;
      send_data      <= 1'b0;
      write_beat     <= '0;
      write_busy     <= 1'b0;
      prefetch_moved <= '0;
    end else begin
      demand_head    <= demand_head + 2'(pop_demand);
      demand_tail    <= demand_tail + 2'(push);
      demand_count   <= demand_count + 3'(push) - 3'(pop_demand);
      prefetch_head  <= prefetch_head + 2'(pop_prefetch);
      prefetch_tail  <= prefetch_tail + 2'(prefetch_push);
      prefetch_count <= prefetch_count + 3'(prefetch_push) - 3'(pop_prefetch);

      if (push_beat && send_data) begin
        write_beat <= write_beat + 1'b1;
        send_data  <= !beat_last;
      end else if (pop_demand && demand_front.write) begin
        send_data  <= 1'b1;
      end

      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (prefetch_push && prefetch_tail == 2'(slot))
          prefetch_moved[slot] <= 1'b0;
        else if (promote_slot[slot])
          prefetch_moved[slot] <= 1'b1;
      end

      if (write_load)
        write_busy <= 1'b1;
      else if (push_beat && send_data && beat_last)
        write_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- checks
  demand_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> demand_count < 3'(QUEUE_DEPTH) || pop_demand);

  one_push : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(demand_push && promote));

  prefetch_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    prefetch_push |-> prefetch_count < 3'(QUEUE_DEPTH) || pop_prefetch);

  one_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_load |-> !write_busy);

  valid_twin : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    host_req_valid == head_valid);

  second_behind_head : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    second_valid |-> head_valid);

  beat_count_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !send_data |-> write_beat == '0);

  request_contiguous : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    host_req_valid && host_req_ready && !host_req_last |=> host_req_valid);

  request_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    host_req_valid && !host_req_ready |=> host_req_valid && $stable(host_req_data) && $stable(host_req_last));

endmodule
