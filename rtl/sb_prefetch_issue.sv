// ============================================================================
// sb_prefetch_issue.sv : stream pick, issue register and write-back
// ============================================================================

module sb_prefetch_issue
  import sb_pkg::*;
#(
  parameter  int NUM_STREAMS = 24,
  localparam int STRIDE_BITS = 16,
  localparam int AHEAD_BITS  = 5,
  localparam int LEVEL_BITS  = 5,
  localparam int STREAM_BITS = 5
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    pf_enable,
  input  logic [LEVEL_BITS-1:0]                   pf_level,
  input  logic [AHEAD_BITS-1:0]                   pf_distance,
  input  logic [NUM_STREAMS-1:0]                  stream_enable,

  input  logic [NUM_STREAMS-1:0]                  stream_steady,
  input  logic [NUM_STREAMS-1:0][STRIDE_BITS-1:0] stream_stride,

  input  logic                                    update_valid,
  input  logic [NUM_STREAMS-1:0]                  update_select,
  input  logic                                    update_reload,
  input  logic [LINE_ADDR_BITS-1:0]               update_line,

  output logic                                    cand_valid,
  input  logic                                    cand_ready,
  output logic [LINE_ADDR_BITS-1:0]               cand_line,
  output logic [STREAM_BITS-1:0]                  cand_stream
);

  function automatic logic at_most_one(input logic [NUM_STREAMS-1:0] bits);
    return (bits & (bits - 1'b1)) == '0;
  endfunction

  function automatic logic [STREAM_BITS-1:0] encode(input logic [NUM_STREAMS-1:0] bits);
    encode = '0;
    for (int e = 0; e < NUM_STREAMS; e++) begin
      encode |= STREAM_BITS'(e) & {STREAM_BITS{bits[e]}};
    end
  endfunction

  // ---------------------------------------------------------------- signals
  logic [NUM_STREAMS-1:0][LINE_ADDR_BITS-1:0] entry_next;
  logic [NUM_STREAMS-1:0][AHEAD_BITS-1:0]     entry_ahead;

  logic [LEVEL_BITS-1:0]                      lfsr;
  logic                                       draw_pass;
  logic [NUM_STREAMS-1:0]                     eligible;
  logic [NUM_STREAMS-1:0]                     above_last;
  logic [2*NUM_STREAMS-1:0]                   pick_field;
  logic [2*NUM_STREAMS-1:0]                   pick_lowest;
  logic [NUM_STREAMS-1:0]                     pick_choice;
  logic [NUM_STREAMS-1:0]                     pick_next;
  logic [NUM_STREAMS-1:0]                     pick;
  logic [STREAM_BITS-1:0]                     last_index;

  logic [NUM_STREAMS-1:0]                     load_select;
  logic                                       keep;
  logic                                       from_writeback;
  logic [LINE_ADDR_BITS-1:0]                  table_next;
  logic [AHEAD_BITS-1:0]                      table_ahead;
  logic [STRIDE_BITS-1:0]                     table_stride;
  logic [LINE_ADDR_BITS-1:0]                  load_next;
  logic [AHEAD_BITS-1:0]                      load_ahead;
  logic                                       load_reload;
  logic                                       load_lower;
  logic [LINE_ADDR_BITS-1:0]                  loaded_next;
  logic [AHEAD_BITS-1:0]                      loaded_ahead;

  logic                                       issue_held;
  logic                                       issue_ok;
  logic [NUM_STREAMS-1:0]                     issue_select;
  logic [STREAM_BITS-1:0]                     issue_index;
  logic [LINE_ADDR_BITS-1:0]                  issue_next;
  logic [AHEAD_BITS-1:0]                      issue_ahead;
  logic [STRIDE_BITS-1:0]                     issue_stride;
  logic [LINE_ADDR_BITS-1:0]                  issue_sum;
  logic                                       accept;
  logic                                       update_kept;
  logic                                       kept_reload;
  logic                                       kept_lower;
  logic                                       advance;
  logic [LINE_ADDR_BITS-1:0]                  held_next;
  logic [LINE_ADDR_BITS-1:0]                  out_next;
  logic [AHEAD_BITS-1:0]                      out_ahead;

  logic                                       writeback_valid;
  logic [NUM_STREAMS-1:0]                     writeback_select;
  logic [LINE_ADDR_BITS-1:0]                  writeback_next;
  logic [AHEAD_BITS-1:0]                      writeback_ahead;

  // ---------------------------------------------------------------- stream issue fields
  // The newest next line and count of a stream sit in the issue register
  // while it holds the stream, then for one cycle in the write-back
  // register, and only then in the entry.
  for (genvar e = 0; e < NUM_STREAMS; e++) begin : g_entry
    logic                      entry_clk;
    logic [LINE_ADDR_BITS-1:0] next;
    logic [AHEAD_BITS-1:0]     ahead;

    sb_clock_gate u_gate (
      .clk         (clk),
      .enable      (writeback_valid && writeback_select[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      next  <= writeback_next;
      ahead <= writeback_ahead;
    end

    assign entry_next[e]  = next;
    assign entry_ahead[e] = ahead;
  end

  // ---------------------------------------------------------------- prefetch level draw
  // Maximal 5-bit LFSR (x^5 + x^3 + 1): the draw never reads 0, so level 0
  // stops issue and level 31 never gates it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 5'd1;
    end else begin
      lfsr <= {lfsr[3:0], lfsr[4] ^ lfsr[2]};
    end
  end

  assign draw_pass = lfsr <= pf_level;

  // ---------------------------------------------------------------- pick
  always_comb begin
    for (int e = 0; e < NUM_STREAMS; e++) begin
      eligible[e]   = stream_steady[e] && stream_enable[e] && pf_enable && entry_ahead[e] < pf_distance;
      above_last[e] = STREAM_BITS'(e) > last_index;
    end
  end

  assign pick_field  = {eligible, eligible & above_last};
  assign pick_lowest = pick_field & (~pick_field + 1'b1);
  assign pick_choice = pick_lowest[NUM_STREAMS-1:0] | pick_lowest[2*NUM_STREAMS-1:NUM_STREAMS];

  // No pick is registered in a cycle in which training writes a stream,
  // because the pick was formed from the state before that write.
  assign pick_next = draw_pass && !update_valid ? pick_choice : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick       <= '0;
      last_index <= '0;
    end else begin
      pick <= pick_next;
      if (pick_next != '0) begin
        last_index <= encode(pick_next);
      end
    end
  end

  // ---------------------------------------------------------------- load
  // A training update takes the issue register for one cycle without
  // issuing, so that it merges with the newest copy of its stream.
  assign load_select    = update_valid ? update_select : pick;
  assign keep           = issue_held && (load_select & issue_select) != '0;
  assign from_writeback = writeback_valid && (load_select & writeback_select) != '0;

  always_comb begin
    table_next   = '0;
    table_ahead  = '0;
    table_stride = '0;
    for (int e = 0; e < NUM_STREAMS; e++) begin
      table_next   |= entry_next[e]    & {LINE_ADDR_BITS{load_select[e]}};
      table_ahead  |= entry_ahead[e]   & {AHEAD_BITS{load_select[e]}};
      table_stride |= stream_stride[e] & {STRIDE_BITS{load_select[e]}};
    end
  end

  assign load_next    = from_writeback ? writeback_next : table_next;
  assign load_ahead   = from_writeback ? writeback_ahead : table_ahead;
  assign load_reload  = update_valid && (update_reload || load_ahead == '0);
  assign load_lower   = update_valid && !load_reload;
  assign loaded_next  = load_reload ? update_line : load_next;
  assign loaded_ahead = load_reload ? '0 : load_ahead - AHEAD_BITS'(load_lower);

  // ---------------------------------------------------------------- issue loop
  // A correctly predicted demand read lowers the count. With nothing issued
  // ahead it moves the next line past the demand instead. A reload wins over
  // an issue in the same cycle, which is then not counted.
  assign accept      = cand_valid && cand_ready;
  assign issue_sum   = issue_next + {{(LINE_ADDR_BITS - STRIDE_BITS){issue_stride[STRIDE_BITS-1]}}, issue_stride};
  assign update_kept = update_valid && keep;
  assign kept_reload = update_kept && (update_reload || issue_ahead == '0);
  assign kept_lower  = update_kept && !kept_reload;
  assign advance     = accept && !kept_reload;
  assign held_next   = kept_reload ? update_line : issue_next;
  assign out_next    = advance ? issue_sum : held_next;

  always_comb begin
    if (kept_reload) begin
      out_ahead = '0;
    end else if (advance && !kept_lower) begin
      out_ahead = issue_ahead + 1'b1;
    end else if (kept_lower && !advance) begin
      out_ahead = issue_ahead - 1'b1;
    end else begin
      out_ahead = issue_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_held      <= 1'b0;
      issue_ok        <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      issue_held      <= load_select != '0;
      issue_ok        <= !update_valid && pick != '0;
      writeback_valid <= issue_held;
    end
  end

  always_ff @(posedge clk) begin
    issue_select     <= load_select;
    issue_index      <= encode(load_select);
    issue_next       <= keep && advance ? issue_sum : (keep ? held_next : loaded_next);
    issue_ahead      <= keep ? out_ahead : loaded_ahead;
    issue_stride     <= keep ? issue_stride : table_stride;
    writeback_select <= issue_select;
    writeback_next   <= out_next;
    writeback_ahead  <= out_ahead;
  end

  // ---------------------------------------------------------------- candidate
  assign cand_valid  = issue_ok && issue_ahead < pf_distance;
  assign cand_line   = issue_next;
  assign cand_stream = issue_index;

  // ---------------------------------------------------------------- checks
  pick_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    at_most_one(pick));

  held_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue_held |-> issue_select != '0 && at_most_one(issue_select));

  issue_within_distance: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    advance |-> out_ahead <= pf_distance);

  lower_not_below_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    kept_lower |-> issue_ahead != '0);

  for (genvar e = 0; e < NUM_STREAMS; e++) begin : g_check
    issue_only_steady: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      issue_ok && issue_select[e] |-> stream_steady[e]);

    issue_stride_current: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      issue_ok && issue_select[e] |-> issue_stride == stream_stride[e]);
  end

endmodule
