// ============================================================================
// sb_lookup.sv : ordered lookup pipeline, arbiter and decisions
// ============================================================================

module sb_lookup
  import sb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ---------------------------------------------------------------- request queue
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [REQ_WORD_BITS-1:0]  req_word,

  // ---------------------------------------------------------------- host invalidate
  input  logic                      host_inv_valid,
  output logic                      host_inv_ready,
  input  logic [LINE_ADDR_BITS-1:0] host_inv_line,

  // ---------------------------------------------------------------- prefetcher
  input  logic                      pf_cand_valid,
  output logic                      pf_cand_ready,
  input  logic [LINE_ADDR_BITS-1:0] pf_cand_line,
  output logic                      trn_valid,
  output logic [SOURCE_BITS-1:0]    trn_source,
  output logic [LINE_ADDR_BITS-1:0] trn_line,
  input  logic                      pf_init_done,

  // ---------------------------------------------------------------- configuration and state
  input  logic                      cfg_pf_enable,
  input  logic [6:0]                cfg_pf_tag_cap,
  output logic                      core_ready,
  input  logic                      link_ready_core,
  input  logic                      core_ack,

  // ---------------------------------------------------------------- line cache
  output logic                      tag_read,
  output logic [SET_BITS-1:0]       tag_read_set,
  output logic                      tag_write_slot,
  input  logic                      tag_write_waiting,
  output logic                      next_data_read,
  output logic [SET_BITS-1:0]       next_data_set,
  output logic [LINE_ADDR_BITS-1:0] l0_line,
  output logic                      l1_data_read,
  output logic [TAG_BITS-1:0]       l1_tag,
  input  logic [NUM_WAYS-1:0]       l2_hit,
  input  logic [NUM_WAYS-1:0]       l2_present,
  input  logic [NUM_WAYS-1:0]       l2_parity_error,
  input  logic                      l2_victim_found,
  output logic                      l2_data_read,
  output logic [LINE_ADDR_BITS-1:0] l2_line,
  output logic [SOURCE_BITS-1:0]    l2_source,
  output logic                      clear_valid,
  output logic [NUM_WAYS-1:0]       clear_ways,
  output logic                      next_ports_free,

  // ---------------------------------------------------------------- tag allocator
  input  logic                      l2_match,
  input  logic [HOST_TAG_BITS-1:0]  l2_match_tag,
  input  logic                      l2_match_prefetch,
  output logic                      alloc_valid,
  output logic                      alloc_fetch,
  output logic                      alloc_prefetch,
  input  logic [HOST_TAG_BITS-1:0]  alloc_tag,
  output logic                      attach_valid,
  output logic                      poison_valid,
  output logic                      parity_valid,
  output logic                      tag_parity_seen,
  output logic                      write_push,
  output logic                      write_load,
  output logic [LINE_BITS-1:0]      write_data,
  output logic                      hit_done,
  output logic [HOST_TAG_BITS-1:0]  hit_done_tag,
  input  logic [6:0]                free_count,
  input  logic [6:0]                prefetch_tags,
  input  logic [2:0]                demand_count,
  input  logic [2:0]                prefetch_count,
  input  logic                      write_busy,

  // ---------------------------------------------------------------- replay
  output logic                      push_valid,
  output logic [HOST_TAG_BITS-1:0]  push_tag,
  output logic [SEQ_BITS-1:0]       push_seq,
  output logic [EMU_COUNT_BITS-1:0] push_load_count,
  input  logic [2:0]                replay_count,

  // ---------------------------------------------------------------- status
  output logic                      st_hit,
  output logic                      st_miss,
  output logic                      st_pf_issued,
  output logic                      st_pf_used
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_TAG_WRITE,
    OP_READ,
    OP_WRITE,
    OP_INVALIDATE,
    OP_PREFETCH
  } op_kind_t;

  typedef struct packed {
    op_kind_t                  kind;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [SOURCE_BITS-1:0]    source;
    logic [SEQ_BITS-1:0]       seq;
    logic [EMU_COUNT_BITS-1:0] load_count;
  } stage_t;

  logic     rst_q;
  stage_t   l0;
  stage_t   l1;
  stage_t   l2;
  logic     l3_hit;
  logic     l3_allocated;
  logic     l3_prefetch;
  stage_t   chosen;

  request_t request;
  stage_t   fifo_op;
  stage_t   invalidate_op;
  stage_t   prefetch_op;

  logic                      invalidate_valid;
  logic                      invalidate_behind;
  logic                      invalidate_open;
  logic [LINE_ADDR_BITS-1:0] invalidate_line;

  logic                      live_read;
  logic                      decide_hit;
  logic                      decide_attach;
  logic                      decide_miss;
  logic                      decide_prefetch;

  // ---------------------------------------------------------------- reset retiming
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------- core ready
  always_ff @(posedge clk) begin
    if (!rst_q)
      core_ready <= 1'b0;
    else
      core_ready <= pf_init_done;
  end

  // ---------------------------------------------------------------- host invalidate buffer
  // host_inv_ready comes from a flop and the line register loads whenever
  // it is high, so the input pins see no logic. invalidate_open is its twin
  // for internal use, so the port flop drives the pin alone.
  logic take_invalidate;
  logic invalidate_accept;
  logic invalidate_next;
  logic fifo_go;

  assign invalidate_accept = host_inv_valid & invalidate_open;
  assign invalidate_next   = (invalidate_valid & ~take_invalidate) | invalidate_accept;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      invalidate_valid <= 1'b0;
      invalidate_open  <= 1'b0;
      host_inv_ready   <= 1'b0;
    end else begin
      invalidate_valid <= invalidate_next;
      invalidate_open  <= core_ready & ~invalidate_next;
      host_inv_ready   <= core_ready & ~invalidate_next;
    end
  end

  // The queue head already visible when an invalidate is taken was accepted
  // before it, so the invalidate lets that one request go first and is
  // ahead of every later one. A queue flush, seen as req_valid low, also
  // ends the wait.
  always_ff @(posedge clk) begin
    if (!rst_q)
      invalidate_behind <= 1'b0;
    else if (invalidate_accept)
      invalidate_behind <= req_valid & ~fifo_go;
    else if (fifo_go || !req_valid)
      invalidate_behind <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (invalidate_open)
      invalidate_line <= host_inv_line;
  end

  // ---------------------------------------------------------------- candidate operations
  assign request = request_t'(req_word);

  always_comb begin
    fifo_op            = '0;
    fifo_op.kind       = request.write ? OP_WRITE : OP_READ;
    fifo_op.line       = request.line;
    fifo_op.source     = request.source;
    fifo_op.seq        = request.seq;
    fifo_op.load_count = request.load_count;

    invalidate_op      = '0;
    invalidate_op.kind = OP_INVALIDATE;
    invalidate_op.line = invalidate_line;

    prefetch_op        = '0;
    prefetch_op.kind   = OP_PREFETCH;
    prefetch_op.line   = pf_cand_line;
  end

  // ---------------------------------------------------------------- set interlock
  // An operation may not enter L0 while an older one of its set sits in L1
  // to L3, because each kind can change a valid, pending or in-flight entry
  // after the younger one has read it. Only a demand read that hit in L2,
  // with no parity error in its set, is known to change nothing.
  logic l2_good_hit;
  logic l2_quiet;

  assign l2_good_hit = l2_hit != '0 && (l2_hit & (l2_hit - 1'b1)) == '0 && (l2_hit & l2_parity_error) == '0;
  assign l2_quiet    = l2.kind == OP_READ && l2_good_hit && l2_parity_error == '0;

  logic [2:0]                busy_stage;
  logic [2:0][SET_BITS-1:0]  busy_set;

  assign busy_stage[0] = l0.kind != OP_NONE && l0.kind != OP_TAG_WRITE;
  assign busy_stage[1] = l1.kind != OP_NONE && l1.kind != OP_TAG_WRITE;
  assign busy_stage[2] = l2.kind != OP_NONE && l2.kind != OP_TAG_WRITE && !l2_quiet;
  assign busy_set[0]   = l0.line[SET_BITS-1:0];
  assign busy_set[1]   = l1.line[SET_BITS-1:0];
  assign busy_set[2]   = l2.line[SET_BITS-1:0];

  function automatic logic set_busy(logic [SET_BITS-1:0] set, logic [2:0] stage_on,
                                    logic [2:0][SET_BITS-1:0] stage_set);
    logic busy;
    busy = 1'b0;
    for (int stage = 0; stage < 3; stage++)
      busy = busy | (stage_on[stage] && stage_set[stage] == set);
    return busy;
  endfunction

  // ---------------------------------------------------------------- resources
  // Demand reads enter at most one in four cycles, so their data macro read
  // in L1 and reorder buffer write in L3 never take two cycles in a row and
  // the fill buffer always finds a free cycle.
  logic       read_in_pipe;
  logic [1:0] demand_in_pipe;
  logic [1:0] prefetch_in_pipe;
  logic [2:0] may_allocate;
  logic [6:0] prefetch_cap;
  logic       read_room;
  logic       write_room;
  logic       prefetch_room;

  assign read_in_pipe     = l0.kind == OP_READ || l1.kind == OP_READ || l2.kind == OP_READ;
  assign demand_in_pipe   = 2'(l0.kind == OP_READ || l0.kind == OP_WRITE)
                          + 2'(l1.kind == OP_READ || l1.kind == OP_WRITE)
                          + 2'(l2.kind == OP_READ || l2.kind == OP_WRITE);
  assign prefetch_in_pipe = 2'(l0.kind == OP_PREFETCH) + 2'(l1.kind == OP_PREFETCH) + 2'(l2.kind == OP_PREFETCH);
  assign may_allocate     = 3'(read_in_pipe) + 3'(prefetch_in_pipe) + 3'(l3_allocated);

  assign prefetch_cap  = cfg_pf_tag_cap > PF_TAG_CAP_MAX ? PF_TAG_CAP_MAX : cfg_pf_tag_cap;

  assign read_room     = !read_in_pipe
                         && free_count > 7'(may_allocate)
                         && replay_count < 3'(REPLAY_DEPTH)
                         && 3'(demand_count) + 3'(demand_in_pipe) < 3'(QUEUE_DEPTH);
  assign write_room    = !write_busy
                         && 3'(demand_count) + 3'(demand_in_pipe) < 3'(QUEUE_DEPTH);
  assign prefetch_room = free_count > 7'(may_allocate) + 7'(DEMAND_RESERVED_TAGS)
                         && prefetch_tags + 7'(prefetch_in_pipe) + 7'(l3_prefetch) < prefetch_cap
                         && 3'(prefetch_count) + 3'(prefetch_in_pipe) < 3'(QUEUE_DEPTH);

  // ---------------------------------------------------------------- arbiter
  // Order: tag write, an invalidate with no older request left at the queue
  // head, the request queue, an invalidate behind the head, a prefetch
  // candidate. A read accepted after an invalidate was taken therefore sees
  // the new line, and a run of invalidates to one set cannot hold the queue.
  logic invalidate_go;
  logic prefetch_go;
  logic fifo_open;
  logic fifo_read_ok;
  logic fifo_write_ok;
  logic invalidate_ok;
  logic prefetch_ok;

  assign fifo_open     = core_ready && core_ack && req_valid;
  assign fifo_read_ok  = fifo_open && !request.write && read_room
                         && !set_busy(request.line[SET_BITS-1:0], busy_stage, busy_set);
  assign fifo_write_ok = fifo_open && request.write && write_room
                         && !set_busy(request.line[SET_BITS-1:0], busy_stage, busy_set);
  assign invalidate_ok = invalidate_valid && !set_busy(invalidate_line[SET_BITS-1:0], busy_stage, busy_set);
  assign prefetch_ok   = core_ready && pf_cand_valid && cfg_pf_enable && prefetch_room
                         && !set_busy(pf_cand_line[SET_BITS-1:0], busy_stage, busy_set);

  always_comb begin
    chosen        = '0;
    invalidate_go = 1'b0;
    fifo_go       = 1'b0;
    prefetch_go   = 1'b0;

    if (tag_write_waiting) begin
      chosen.kind = OP_TAG_WRITE;
    end else if (invalidate_ok && !invalidate_behind) begin
      chosen        = invalidate_op;
      invalidate_go = 1'b1;
    end else if (fifo_read_ok || fifo_write_ok) begin
      chosen  = fifo_op;
      fifo_go = 1'b1;
    end else if (invalidate_ok) begin
      chosen        = invalidate_op;
      invalidate_go = 1'b1;
    end else if (prefetch_ok) begin
      chosen      = prefetch_op;
      prefetch_go = 1'b1;
    end
  end

  assign take_invalidate = invalidate_go;
  assign req_ready       = fifo_go;
  assign pf_cand_ready   = prefetch_go || (core_ready && pf_cand_valid && !cfg_pf_enable);
  assign write_load      = fifo_go && request.write;
  assign write_data      = request.data;

  // ---------------------------------------------------------------- stage registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      l0.kind      <= OP_NONE;
      l1.kind      <= OP_NONE;
      l2.kind      <= OP_NONE;
      l3_hit       <= 1'b0;
      l3_allocated <= 1'b0;
      l3_prefetch  <= 1'b0;
    end else begin
      l0.kind      <= chosen.kind;
      l1.kind      <= l0.kind;
      l2.kind      <= l1.kind;
      l3_hit       <= decide_hit;
      l3_allocated <= alloc_valid;
      l3_prefetch  <= alloc_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    l0.line       <= chosen.line;
    l0.source     <= chosen.source;
    l0.seq        <= chosen.seq;
    l0.load_count <= chosen.load_count;
    l1.line       <= l0.line;
    l1.source     <= l0.source;
    l1.seq        <= l0.seq;
    l1.load_count <= l0.load_count;
    l2.line       <= l1.line;
    l2.source     <= l1.source;
    l2.seq        <= l1.seq;
    l2.load_count <= l1.load_count;
    hit_done_tag  <= alloc_tag;
  end

  // ---------------------------------------------------------------- L0 and L1 drive
  assign tag_read        = l0.kind != OP_NONE && l0.kind != OP_TAG_WRITE;
  assign tag_read_set    = l0.line[SET_BITS-1:0];
  assign tag_write_slot  = l0.kind == OP_TAG_WRITE;
  assign next_data_read  = l0.kind == OP_READ;
  assign next_data_set   = l0.line[SET_BITS-1:0];
  assign l0_line         = l0.line;
  assign l1_data_read    = l1.kind == OP_READ;
  assign l1_tag          = l1.line[LINE_ADDR_BITS-1:SET_BITS];
  assign l2_data_read    = l2.kind == OP_READ;
  assign l2_line         = l2.line;
  assign l2_source       = l2.source;
  assign next_ports_free = l0.kind != OP_READ && l2.kind != OP_READ;

  // ---------------------------------------------------------------- L2 decision
  // Reads that came before an emulation reset are dropped here. A read
  // attaches to the tag matched in L1 even when that fill completes in its
  // L2 cycle; the fill then writes the reorder buffer for it as well.
  assign live_read       = l2.kind == OP_READ && link_ready_core;
  assign decide_hit      = live_read && l2_good_hit;
  assign decide_attach   = live_read && !l2_good_hit && l2_match;
  assign decide_miss     = live_read && !l2_good_hit && !l2_match;
  assign decide_prefetch = l2.kind == OP_PREFETCH && l2_victim_found && !l2_match
                           && !(|(l2_present & ~l2_parity_error));

  assign alloc_valid     = decide_hit || decide_miss || decide_prefetch;
  assign alloc_fetch     = decide_miss || decide_prefetch;
  assign alloc_prefetch  = decide_prefetch;
  assign attach_valid    = decide_attach;
  assign write_push      = l2.kind == OP_WRITE;

  assign clear_valid     = l2.kind != OP_NONE && l2.kind != OP_TAG_WRITE;
  assign clear_ways      = l2_parity_error
                           | ((l2.kind == OP_WRITE || l2.kind == OP_INVALIDATE) ? l2_present : '0);
  assign poison_valid    = (l2.kind == OP_WRITE || l2.kind == OP_INVALIDATE) && l2_match;
  assign parity_valid    = clear_valid && |l2_parity_error;

  assign push_valid      = decide_hit || decide_attach || decide_miss;
  assign push_tag        = decide_attach ? l2_match_tag : alloc_tag;
  assign push_seq        = l2.seq;
  assign push_load_count = l2.load_count;

  // ---------------------------------------------------------------- L3
  assign hit_done = l3_hit;

  // ---------------------------------------------------------------- tag parity flag
  always_ff @(posedge clk) begin
    if (!rst_q)
      tag_parity_seen <= 1'b0;
    else if (parity_valid)
      tag_parity_seen <= 1'b1;
  end

  // ---------------------------------------------------------------- training and status
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      trn_valid    <= 1'b0;
      st_hit       <= 1'b0;
      st_miss      <= 1'b0;
      st_pf_issued <= 1'b0;
      st_pf_used   <= 1'b0;
    end else begin
      trn_valid    <= fifo_go && !request.write;
      st_hit       <= decide_hit;
      st_miss      <= decide_miss;
      st_pf_issued <= decide_prefetch;
      st_pf_used   <= decide_hit || (decide_attach && l2_match_prefetch);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_go) begin
      trn_source <= request.source;
      trn_line   <= request.line;
    end
  end

  // ---------------------------------------------------------------- checks
  read_spacing : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    l0.kind == OP_READ |-> l1.kind != OP_READ && l2.kind != OP_READ);

  // Every demand read passes L0 once, straight from the request queue, and
  // a hit is written into the reorder buffer at L3, four cycles after its
  // L0 register, since the reorder buffer never delays it.
  read_from_queue : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    l0.kind == OP_READ |-> $past(fifo_go && !request.write));

  hit_within_six : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    hit_done |-> $past(fifo_go && !request.write, 4));

  // An invalidate passes the request at the queue head only if that head
  // reached the output after the invalidate was taken.
  invalidate_behind_head : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    take_invalidate && invalidate_behind |-> !(fifo_read_ok || fifo_write_ok));

  // With no older request left at the queue head, a request enters L0 ahead
  // of a waiting invalidate only while the interlock holds the invalidate's
  // set, so never with a line of that set.
  invalidate_not_passed : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    invalidate_valid && !invalidate_behind && fifo_go |->
      request.line[SET_BITS-1:0] != invalidate_line[SET_BITS-1:0]);

endmodule
