// ============================================================================
// sb_tag_alloc.sv : host tags, in-flight table and fill routing
// ============================================================================

module sb_tag_alloc
  import sb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      core_ready,

  // ---------------------------------------------------------------- host
  output logic                      host_req_valid,
  input  logic                      host_req_ready,
  output logic [HOST_REQ_BITS-1:0]  host_req_data,
  output logic                      host_req_last,
  input  logic                      host_rsp_valid,
  output logic                      host_rsp_ready,
  input  logic [HOST_TAG_BITS-1:0]  host_rsp_tag,
  input  logic [HOST_RSP_BITS-1:0]  host_rsp_data,
  input  logic                      host_rsp_last,
  input  logic                      host_rsp_error,

  // ---------------------------------------------------------------- L1 match and L2 result
  input  logic [LINE_ADDR_BITS-1:0] l0_line,
  output logic                      l2_match,
  output logic [HOST_TAG_BITS-1:0]  l2_match_tag,
  output logic                      l2_match_prefetch,

  // ---------------------------------------------------------------- L2 decisions
  input  logic                      l2_read,
  input  logic [LINE_ADDR_BITS-1:0] l2_line,
  input  logic [SOURCE_BITS-1:0]    l2_source,
  input  logic                      alloc_valid,
  input  logic                      alloc_fetch,
  input  logic                      alloc_prefetch,
  input  logic [WAY_BITS-1:0]       alloc_way,
  output logic [HOST_TAG_BITS-1:0]  alloc_tag,
  input  logic                      attach_valid,
  input  logic [HOST_TAG_BITS-1:0]  attach_tag,
  input  logic                      poison_valid,
  input  logic [HOST_TAG_BITS-1:0]  poison_tag,
  input  logic                      parity_valid,
  input  logic [SET_BITS-1:0]       parity_set,
  input  logic [NUM_WAYS-1:0]       parity_ways,
  input  logic                      write_push,

  // ---------------------------------------------------------------- L0 write data and L3 hit
  input  logic                      write_load,
  input  logic [LINE_BITS-1:0]      write_data,
  input  logic                      hit_done,
  input  logic [HOST_TAG_BITS-1:0]  hit_done_tag,

  // ---------------------------------------------------------------- admission
  output logic [6:0]                free_count,
  output logic [6:0]                prefetch_tags,
  output logic [2:0]                demand_count,
  output logic [2:0]                prefetch_count,
  output logic                      write_busy,

  // ---------------------------------------------------------------- fill
  input  logic                      next_ports_free,
  output logic                      fill_drive_next,
  output logic [SET_BITS-1:0]       fill_set_next,
  output logic [WAY_BITS-1:0]       fill_way_next,
  output logic                      fill_install,
  output logic                      fill_release,
  output logic [SET_BITS-1:0]       fill_set,
  output logic [WAY_BITS-1:0]       fill_way,
  output logic [LINE_BITS-1:0]      fill_line,
  output logic                      rob_fill_cycle,
  output logic                      rob_fill_write,
  output logic [HOST_TAG_BITS-1:0]  rob_fill_tag,

  // ---------------------------------------------------------------- replay
  input  logic [NUM_HOST_TAGS-1:0]  tag_referenced,
  output logic [NUM_HOST_TAGS-1:0]  line_ready,
  output logic [NUM_HOST_TAGS-1:0]  line_error,
  output logic                      st_host_error
);

  // ---------------------------------------------------------------- tag table
  logic                                          rst_q;
  logic [NUM_HOST_TAGS-1:0]                      busy;
  logic [NUM_HOST_TAGS-1:0]                      fetch;
  logic [NUM_HOST_TAGS-1:0]                      prefetch;
  logic [NUM_HOST_TAGS-1:0]                      done;
  logic [NUM_HOST_TAGS-1:0]                      error;
  logic [NUM_HOST_TAGS-1:0]                      poisoned;
  logic [NUM_HOST_TAGS-1:0][LINE_ADDR_BITS-1:0]  entry_line;
  logic [NUM_HOST_TAGS-1:0][WAY_BITS-1:0]        entry_way;

  logic [NUM_HOST_TAGS-1:0]                      allocated;
  logic [NUM_HOST_TAGS-1:0]                      filled;
  logic [NUM_HOST_TAGS-1:0]                      hit_written;
  logic [NUM_HOST_TAGS-1:0]                      poison_now;
  logic [NUM_HOST_TAGS-1:0]                      released;
  logic [NUM_HOST_TAGS-1:0]                      busy_next;
  logic                                          tag_free;
  logic [6:0]                                    free_now;
  logic [6:0]                                    prefetch_now;

  logic [LINE_ADDR_BITS-1:0]                     match_line;
  logic [NUM_HOST_TAGS-1:0]                      in_flight;
  logic [NUM_HOST_TAGS-1:0]                      l2_match_vector;

  logic                                          fill_next;
  logic [HOST_TAG_BITS-1:0]                      fill_next_tag;
  logic                                          fill_now;
  logic [HOST_TAG_BITS-1:0]                      fill_tag;
  logic                                          fill_error;

  // ---------------------------------------------------------------- reset retiming
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------- free tag
  // The lowest free tag is found in groups of eight, as a one-hot vector
  // that enables the entry registers directly.
  logic [7:0]               group_free;
  logic [7:0]               group_first;
  logic [NUM_HOST_TAGS-1:0] first_free;

  always_comb begin
    for (int group = 0; group < 8; group++)
      group_free[group] = |(~busy[8*group +: 8]);
    group_first = group_free & ~(group_free - 8'd1);

    for (int group = 0; group < 8; group++) begin
      logic [7:0] free_bits;
      free_bits                = ~busy[8*group +: 8];
      first_free[8*group +: 8] = (free_bits & ~(free_bits - 8'd1)) & {8{group_first[group]}};
    end

    alloc_tag = '0;
    for (int tag = 0; tag < NUM_HOST_TAGS; tag++)
      alloc_tag = alloc_tag | (first_free[tag] ? HOST_TAG_BITS'(tag) : '0);
  end

  assign tag_free = |group_free;

  // ---------------------------------------------------------------- entry address and way
  for (genvar tag = 0; tag < NUM_HOST_TAGS; tag++) begin : g_entry
    logic                      entry_clk;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [WAY_BITS-1:0]       way;

    sb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocated[tag] | ~rst_q),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= l2_line;
      way  <= alloc_way;
    end

    assign entry_line[tag] = line;
    assign entry_way[tag]  = way;
  end

  // ---------------------------------------------------------------- in-flight match
  // A poisoned entry leaves the match, so a read behind a write of its line
  // takes a new tag and its host read follows the write. The L1 line is
  // registered here a second time, so the 64 comparators do not load the
  // copy that feeds the tag compare on the cache hit path.
  assign in_flight = busy & fetch & ~done & ~poisoned;

  always_ff @(posedge clk) begin
    match_line <= l0_line;
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < NUM_HOST_TAGS; tag++)
      l2_match_vector[tag] <= in_flight[tag] && entry_line[tag] == match_line;
  end

  always_comb begin
    l2_match_tag = '0;
    for (int tag = 0; tag < NUM_HOST_TAGS; tag++) begin
      if (l2_match_vector[tag])
        l2_match_tag = HOST_TAG_BITS'(tag);
    end
  end

  assign l2_match          = |l2_match_vector;
  assign l2_match_prefetch = |(l2_match_vector & prefetch);

  // ---------------------------------------------------------------- events
  always_comb begin
    for (int tag = 0; tag < NUM_HOST_TAGS; tag++) begin
      allocated[tag]   = alloc_valid && first_free[tag];
      filled[tag]      = fill_now && fill_tag == HOST_TAG_BITS'(tag);
      hit_written[tag] = hit_done && hit_done_tag == HOST_TAG_BITS'(tag);
      poison_now[tag]  = (poison_valid && poison_tag == HOST_TAG_BITS'(tag) && in_flight[tag])
                         || (parity_valid && busy[tag] && prefetch[tag] && !done[tag]
                             && entry_line[tag][SET_BITS-1:0] == parity_set
                             && parity_ways[entry_way[tag]]);
      released[tag]    = busy[tag] && done[tag] && !tag_referenced[tag];
    end
  end

  // ---------------------------------------------------------------- tag state
  // A tag stays busy while a queued demand read still refers to it, so its
  // reorder buffer entry is not rewritten before the answer slot is loaded.
  assign busy_next = allocated | (busy & ~released);

  // The counts are a cycle old, so the arbiter adds the allocation that is
  // in L3 by then.
  always_comb begin
    free_now     = '0;
    prefetch_now = '0;
    for (int tag = 0; tag < NUM_HOST_TAGS; tag++) begin
      free_now     = free_now + 7'(!busy[tag]);
      prefetch_now = prefetch_now + 7'(busy[tag] && prefetch[tag]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy          <= '0;
      free_count    <= 7'(NUM_HOST_TAGS);
      prefetch_tags <= '0;
    end else begin
      busy          <= busy_next;
      free_count    <= free_now;
      prefetch_tags <= prefetch_now;
    end
  end

  // The flags of a group of tags are clocked only in a cycle with an event
  // on one of its tags, since the 320 bits held a clock edge every cycle
  // and changed in few.
  localparam int TAGS_PER_GATE = 8;

  for (genvar group = 0; group < NUM_HOST_TAGS / TAGS_PER_GATE; group++) begin : g_flags
    localparam int FIRST = group * TAGS_PER_GATE;

    logic flags_clk;

    sb_clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (|(allocated[FIRST +: TAGS_PER_GATE] | filled[FIRST +: TAGS_PER_GATE]
                      | hit_written[FIRST +: TAGS_PER_GATE] | poison_now[FIRST +: TAGS_PER_GATE]) | ~rst_q),
      .test_enable (scan_en),
      .gclk        (flags_clk)
    );

    for (genvar tag = FIRST; tag < FIRST + TAGS_PER_GATE; tag++) begin : g_tag
      always_ff @(posedge flags_clk) begin
        if (allocated[tag]) begin
          fetch[tag]    <= alloc_fetch;
          prefetch[tag] <= alloc_prefetch;
          done[tag]     <= 1'b0;
          error[tag]    <= 1'b0;
          poisoned[tag] <= 1'b0;
        end else begin
          done[tag]     <= done[tag] | filled[tag] | hit_written[tag];
          error[tag]    <= error[tag] | (filled[tag] & fill_error);
          poisoned[tag] <= poisoned[tag] | poison_now[tag];
        end
      end
    end
  end

  assign line_ready = busy & done & ~error;
  assign line_error = busy & done & error;

  // ---------------------------------------------------------------- host requests
  sb_tag_request u_request (
    .clk                  (clk),
    .rst_n                (rst_q),
    .scan_en              (scan_en),
    .host_req_valid       (host_req_valid),
    .host_req_ready       (host_req_ready),
    .host_req_data        (host_req_data),
    .host_req_last        (host_req_last),
    .demand_push          (write_push | (alloc_valid & alloc_fetch & ~alloc_prefetch)),
    .demand_push_write    (write_push),
    .demand_push_prefetch (1'b0),
    .demand_push_tag      (alloc_tag),
    .demand_push_source   (l2_source),
    .demand_push_line     (l2_line),
    .prefetch_push        (alloc_valid & alloc_prefetch),
    .prefetch_push_tag    (alloc_tag),
    .prefetch_push_line   (l2_line),
    .promote              (attach_valid & l2_match_prefetch),
    .promote_tag          (attach_tag),
    .promote_line         (l2_line),
    .write_load           (write_load),
    .write_data           (write_data),
    .write_busy           (write_busy),
    .demand_count         (demand_count),
    .prefetch_count       (prefetch_count)
  );

  // ---------------------------------------------------------------- host responses
  sb_tag_response u_response (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_last   (host_rsp_last),
    .host_rsp_error  (host_rsp_error),
    .next_ports_free (next_ports_free),
    .fill_next       (fill_next),
    .fill_next_tag   (fill_next_tag),
    .fill_now        (fill_now),
    .fill_tag        (fill_tag),
    .fill_error      (fill_error),
    .fill_line       (fill_line)
  );

  // ---------------------------------------------------------------- fill routing
  // The data macros are claimed a cycle ahead for every live prefetch; the
  // way is only made valid if it is still pending and the line came back
  // without error.
  assign fill_drive_next = fill_next & busy[fill_next_tag] & prefetch[fill_next_tag] & ~poisoned[fill_next_tag];
  assign fill_set_next   = entry_line[fill_next_tag][SET_BITS-1:0];
  assign fill_way_next   = entry_way[fill_next_tag];

  assign fill_install    = fill_now & prefetch[fill_tag] & ~poisoned[fill_tag] & ~fill_error;
  assign fill_release    = fill_now & prefetch[fill_tag] & ~poisoned[fill_tag] & fill_error;
  assign fill_set        = entry_line[fill_tag][SET_BITS-1:0];
  assign fill_way        = entry_way[fill_tag];

  // A read in L2 that matched the filling tag is not yet in the replay
  // queue, so the fill writes the reorder buffer for it as well. Only this
  // tag's fill writes that entry, so the write is harmless when L2 drops the
  // read instead.
  logic [NUM_HOST_TAGS-1:0] waiting;

  assign waiting         = tag_referenced | (l2_match_vector & {NUM_HOST_TAGS{l2_read}});

  assign rob_fill_cycle  = fill_now;
  assign rob_fill_write  = fill_now & waiting[fill_tag] & ~fill_error;
  assign rob_fill_tag    = fill_tag;

  always_ff @(posedge clk) begin
    if (!rst_q)
      st_host_error <= 1'b0;
    else
      st_host_error <= fill_now & fill_error;
  end

  // ---------------------------------------------------------------- checks
  allocate_free_tag : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    alloc_valid |-> tag_free && !busy[alloc_tag]);

  response_for_fetch : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    fill_now |-> busy[fill_tag] && fetch[fill_tag] && !done[fill_tag]);

  // A read that matched a tag in L1 waits on it: the fill has not completed
  // before the read's L2 cycle, and the tag stays busy until the replay
  // queue holds the read.
  attach_in_flight : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    attach_valid |-> in_flight[attach_tag]);

  attach_held : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    attach_valid |=> busy[$past(attach_tag)] && tag_referenced[$past(attach_tag)]);

  hit_on_own_tag : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    hit_done |-> busy[hit_done_tag] && !fetch[hit_done_tag]);

  one_match : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    $onehot0(l2_match_vector));

endmodule
