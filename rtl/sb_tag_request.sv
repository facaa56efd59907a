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

  typedef struct packed {
    logic                      write;
    logic                      prefetch;
    logic [HOST_TAG_BITS-1:0]  tag;
    logic [SOURCE_BITS-1:0]    source;
    logic [LINE_ADDR_BITS-1:0] line;
  } host_request_t;

  host_request_t [QUEUE_DEPTH-1:0] demand_entry;
  host_request_t [QUEUE_DEPTH-1:0] prefetch_entry;
  logic [1:0]                 demand_head;
  logic [1:0]                 demand_tail;
  logic [1:0]                 prefetch_head;
  logic [1:0]                 prefetch_tail;
  logic [LINE_BITS-1:0]       write_buffer;
  logic                       write_clk;
  logic [3:0]                 write_beats_left;
  logic                       beat_held;
  logic [QUEUE_DEPTH-1:0]     prefetch_moved;
  logic [QUEUE_DEPTH-1:0]     prefetch_queued;
  logic [QUEUE_DEPTH-1:0]     promote_slot;
  logic                       marker_push;
  logic                       push;
  host_request_t                   push_entry;

  host_request_t                   demand_front;
  host_request_t                   prefetch_front;
  logic                       take;
  logic                       send_data;
  logic                       send_demand;
  logic                       send_prefetch;
  logic                       skip_prefetch;
  logic                       load_beat;
  logic [HOST_REQ_BITS-1:0]   beat;
  logic                       beat_last;
  host_request_t                   header_source;
  logic                       pop_demand;
  logic                       pop_prefetch;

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
                              && !(take && send_prefetch && prefetch_head == 2'(slot));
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
  assign take          = ~beat_held | host_req_ready;
  assign send_data     = write_beats_left != 0;
  assign send_demand   = ~send_data & (demand_count != 0);
  assign skip_prefetch = ~send_data & (demand_count == 0) & (prefetch_count != 0) & prefetch_moved[prefetch_head];
  assign send_prefetch = ~send_data & (demand_count == 0) & (prefetch_count != 0) & ~skip_prefetch;

  assign header_source = send_demand ? demand_front : prefetch_front;
  assign load_beat     = take & (send_data | send_demand | send_prefetch);
  assign pop_demand    = take & send_demand;
  assign pop_prefetch  = skip_prefetch | (take & send_prefetch);

  always_comb begin
    beat      = '0;
    beat_last = 1'b0;
    if (send_data) begin
      beat      = write_buffer[HOST_REQ_BITS*(WRITE_BEATS - int'(write_beats_left)) +: HOST_REQ_BITS];
      beat_last = write_beats_left == 4'd1;
    end else begin
      beat[HDR_OP_HI:HDR_OP_LO]         = header_source.write ? HOST_OP_WRITE : HOST_OP_READ;
      beat[HDR_TAG_HI:HDR_TAG_LO]       = header_source.write ? '0 : header_source.tag;
      beat[HDR_PREFETCH]                = header_source.prefetch;
      beat[HDR_SOURCE_HI:HDR_SOURCE_LO] = header_source.source;
      beat[HDR_LINE_HI:HDR_LINE_LO]     = header_source.line;
      beat_last                         = ~header_source.write;
    end
  end

  // ---------------------------------------------------------------- output register
  // beat_held is the internal twin of host_req_valid, so the port flop
  // drives the pin alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_valid <= 1'b0;
      beat_held      <= 1'b0;
    end else if (take) begin
      host_req_valid <= send_data | send_demand | send_prefetch;
      beat_held      <= send_data | send_demand | send_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      host_req_data <= beat;
      host_req_last <= beat_last;
    end
  end

  // ---------------------------------------------------------------- pointers and state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_head      <= '0;
      demand_tail      <= '0;
      demand_count     <= '0;
      prefetch_head    <= '0;
      prefetch_tail    <= '0;
      prefetch_count   <= '0;
      write_beats_left <= '0;
      write_busy       <= 1'b0;
      prefetch_moved   <= '0;
    end else begin
      demand_head    <= demand_head + 2'(pop_demand);
      demand_tail    <= demand_tail + 2'(push);
      demand_count   <= demand_count + 3'(push) - 3'(pop_demand);
      prefetch_head  <= prefetch_head + 2'(pop_prefetch);
      prefetch_tail  <= prefetch_tail + 2'(prefetch_push);
      prefetch_count <= prefetch_count + 3'(prefetch_push) - 3'(pop_prefetch);

      if (take && send_data)
        write_beats_left <= write_beats_left - 4'd1;
      else if (take && send_demand && demand_front.write)
        write_beats_left <= 4'(WRITE_BEATS);

      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (prefetch_push && prefetch_tail == 2'(slot))
          prefetch_moved[slot] <= 1'b0;
        else if (promote_slot[slot])
          prefetch_moved[slot] <= 1'b1;
      end

      if (write_load)
        write_busy <= 1'b1;
      else if (take && send_data && write_beats_left == 4'd1)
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

  request_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    host_req_valid && !host_req_ready |=> host_req_valid && $stable(host_req_data) && $stable(host_req_last));

endmodule
