// ============================================================================
// sb_req_fifo.sv : request queue from emulation to core clock
// ============================================================================

module sb_req_fifo
  import sb_pkg::*;
(
  input  logic                      wr_clk,
  input  logic                      wr_rst_n,
  input  logic                      wr_rst_async_n,
  input  logic                      rd_clk,
  input  logic                      rd_rst_n,
  input  logic                      scan_en,

  input  logic                      wr_side_ready,
  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [REQ_WORD_BITS-1:0]  wr_word,

  input  logic                      rd_side_ready,
  output logic                      rd_valid,
  input  logic                      rd_ready,
  output logic [REQ_WORD_BITS-1:0]  rd_word,
  output logic [2:0]                lost_count
);

  localparam int DEPTH     = 4;
  localparam int ADDR_BITS = 2;
  localparam int PTR_BITS  = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic                wr_rst_q;
  logic                rd_rst_q;
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic                wr_open;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic                rd_open;

  always_ff @(posedge wr_clk) begin
    wr_rst_q <= wr_rst_n;
  end

  always_ff @(posedge rd_clk) begin
    rd_rst_q <= rd_rst_n;
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic                rd_open_at_wr;
  logic [1:0]          rd_open_history;
  logic                reader_live;
  logic [PTR_BITS-1:0] wr_fill;
  logic                push;

  sb_sync #(
    .WIDTH (PTR_BITS)
  ) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  sb_sync #(
    .WIDTH (1)
  ) u_rd_open_sync (
    .clk (wr_clk),
    .d   (rd_open),
    .q   (rd_open_at_wr)
  );

  // The read pointer is used only while the reader is open and two cycles
  // after its flag rose. A fill above three, seen only while the reader
  // jumps forward, also holds the writer for that cycle.
  assign reader_live = rd_open_at_wr && &rd_open_history;
  assign wr_fill     = wr_bin - from_gray(rd_gray_at_wr);
  assign wr_ready    = wr_rst_q && wr_open && reader_live && !wr_fill[ADDR_BITS];
  assign push        = wr_valid && wr_ready;

  // The writer opens once the reader has caught up with its pointer.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_q) begin
      wr_open         <= 1'b0;
      rd_open_history <= '0;
    end else begin
      wr_open         <= wr_side_ready && (wr_open || (reader_live && rd_gray_at_wr == wr_gray));
      rd_open_history <= {rd_open_history[0], rd_open_at_wr};
    end
  end

  // The pointer is zeroed only once the open flag is already low, so a
  // running reader sees the flag fall before the pointer moves.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_q && !wr_open) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // ==========================================================================
  // Queue words
  // ==========================================================================

  logic [DEPTH-1:0][REQ_WORD_BITS-1:0] words;
  logic [DEPTH-1:0]                    word_clk;

  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    sb_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push && wr_bin[ADDR_BITS-1:0] == index),
      .test_enable (scan_en),
      .gclk        (word_clk[index])
    );

    logic [REQ_WORD_BITS-1:0] word;

    always_ff @(posedge word_clk[index]) begin
      word <= wr_word;
    end

    assign words[index] = word;
  end

  assign rd_word = words[rd_bin[ADDR_BITS-1:0]];

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic                wr_open_at_rd;
  logic [1:0]          wr_open_history;
  logic                writer_live;
  logic                writer_was_live;
  logic                wr_rst_at_rd_n;
  logic                writer_unknown;
  logic                rd_aligned;
  logic                follow;
  logic [PTR_BITS-1:0] rd_fill;
  logic                pop;

  sb_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  sb_sync #(
    .WIDTH (1)
  ) u_wr_open_sync (
    .clk (rd_clk),
    .d   (wr_open),
    .q   (wr_open_at_rd)
  );

  sb_sync #(
    .WIDTH (1)
  ) u_wr_rst_sync (
    .clk (rd_clk),
    .d   (wr_rst_async_n),
    .q   (wr_rst_at_rd_n)
  );

  // A reader that leaves reset while rst_emu_n is low cannot trust the
  // writer's flag or pointer, which emu_clk may not yet have cleared. It
  // treats the writer as closed until rst_emu_n has risen.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_q) begin
      writer_unknown <= !wr_rst_at_rd_n;
    end else if (wr_rst_at_rd_n) begin
      writer_unknown <= 1'b0;
    end
  end

  assign writer_live = wr_open_at_rd && &wr_open_history && !writer_unknown;
  assign rd_fill     = from_gray(wr_gray_at_rd) - rd_bin;
  assign rd_valid    = rd_rst_q && rd_open && writer_live && rd_fill != '0;
  assign pop         = rd_valid && rd_ready;

  // The read pointer follows the write pointer while the writer is closed,
  // and jumps to it once when the reader leaves reset with the writer open.
  assign follow = rd_rst_q && (!wr_open_at_rd || !rd_aligned || writer_unknown);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_q) begin
      rd_aligned      <= 1'b0;
      rd_open         <= 1'b0;
      writer_was_live <= 1'b0;
      wr_open_history <= '0;
      lost_count      <= '0;
    end else begin
      rd_open         <= rd_side_ready && rd_aligned;
      wr_open_history <= {wr_open_history[0], wr_open_at_rd};
      lost_count      <= '0;
      if (follow) begin
        rd_aligned      <= 1'b1;
        writer_was_live <= 1'b0;
        if (!writer_unknown && (writer_was_live || (wr_open_at_rd && !rd_aligned))) begin
          lost_count <= rd_fill;
        end
      end else if (writer_live) begin
        writer_was_live <= 1'b1;
      end
    end
  end

  // The read pointer keeps its value through reset, so the words still
  // queued can be counted as lost when the reader catches up.
  always_ff @(posedge rd_clk) begin
    if (follow) begin
      rd_bin  <= from_gray(wr_gray_at_rd);
      rd_gray <= wr_gray_at_rd;
    end else if (pop) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // the synchronized write pointer never runs more than the depth ahead
  assert property (@(posedge rd_clk) disable iff (!rd_rst_q) rd_valid |-> rd_fill <= PTR_BITS'(DEPTH));

  // The Gray pointers are not guarded by reset, because the clear of the
  // write pointer and the jumps of the read pointer happen in and around
  // reset. Each moves one bit an edge except where noted.

  // write pointer: a push, or the clear one edge or more after the flag fell
  wr_gray_steps : assert property (@(posedge wr_clk)
    $countones(wr_gray ^ $past(wr_gray)) <= 1 || (wr_gray == '0 && !$past(wr_open) && !wr_open));

  // the flag never falls at a push edge
  push_keeps_open : assert property (@(posedge wr_clk) push |=> wr_open);

  // A read pointer jump lands on the synchronized write pointer. With the
  // writer's flag seen high it is at most the depth ahead.
  rd_gray_steps : assert property (@(posedge rd_clk)
    $countones(rd_gray ^ $past(rd_gray)) <= 1
    || ($past(follow) && rd_gray == $past(wr_gray_at_rd)
        && ($past(!wr_open_at_rd || writer_unknown) || $past(rd_fill) <= PTR_BITS'(DEPTH))));

endmodule
