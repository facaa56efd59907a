// ============================================================================
// sb_prefetch.sv : stride prefetcher with restart table
// ============================================================================

module sb_prefetch
  import sb_pkg::*;
#(
  parameter  int         NUM_STREAMS  = 24,
  localparam int         STRIDE_BITS  = 16,
  localparam logic [4:0] DISTANCE_MAX = 5'd16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          cfg_pf_enable,
  input  logic [4:0]                    cfg_pf_level,
  input  logic [4:0]                    cfg_pf_distance,
  input  logic [NUM_STREAMS-1:0]        cfg_stream_enable,

  input  logic                          trn_valid,
  input  logic [SOURCE_BITS-1:0]        trn_source,
  input  logic [LINE_ADDR_BITS-1:0]     trn_line,

  output logic                          cand_valid,
  input  logic                          cand_ready,
  output logic [LINE_ADDR_BITS-1:0]     cand_line,
  output logic [4:0]                    cand_stream,

  output logic                          init_done
);

  // ---------------------------------------------------------------- signals
  logic                                    pf_enable;
  logic [4:0]                              pf_level;
  logic [4:0]                              pf_distance;
  logic [NUM_STREAMS-1:0]                  stream_enable;

  logic [NUM_STREAMS-1:0]                  stream_steady;
  logic [NUM_STREAMS-1:0][STRIDE_BITS-1:0] stream_stride;
  logic                                    update_valid;
  logic [NUM_STREAMS-1:0]                  update_select;
  logic                                    update_reload;
  logic [LINE_ADDR_BITS-1:0]               update_line;

  logic                                    restart_ce;
  logic                                    restart_we;
  logic [4:0]                              restart_addr;
  logic [45:0]                             restart_wdata;
  logic [45:0]                             restart_rdata;

  // ---------------------------------------------------------------- configuration
  // Registered here because the register file sits at the far edge of the
  // block. A change reaches the issue engine within three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_enable <= 1'b0;
    end else begin
      pf_enable <= cfg_pf_enable;
    end
  end

  always_ff @(posedge clk) begin
    pf_level      <= cfg_pf_level;
    pf_distance   <= cfg_pf_distance > DISTANCE_MAX ? DISTANCE_MAX : cfg_pf_distance;
    stream_enable <= cfg_stream_enable;
  end

  // ---------------------------------------------------------------- training
  sb_prefetch_train #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_train (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .trn_valid     (trn_valid),
    .trn_source    (trn_source),
    .trn_line      (trn_line),
    .stream_steady (stream_steady),
    .stream_stride (stream_stride),
    .update_valid  (update_valid),
    .update_select (update_select),
    .update_reload (update_reload),
    .update_line   (update_line),
    .restart_ce    (restart_ce),
    .restart_we    (restart_we),
    .restart_addr  (restart_addr),
    .restart_wdata (restart_wdata),
    .restart_rdata (restart_rdata),
    .init_done     (init_done)
  );

  // ---------------------------------------------------------------- restart table
  sb_sram_32x46 u_restart (
    .clk   (clk),
    .ce    (restart_ce),
    .we    (restart_we),
    .addr  (restart_addr),
    .wdata (restart_wdata),
    .rdata (restart_rdata)
  );

  // ---------------------------------------------------------------- issue
  sb_prefetch_issue #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pf_enable     (pf_enable),
    .pf_level      (pf_level),
    .pf_distance   (pf_distance),
    .stream_enable (stream_enable),
    .stream_steady (stream_steady),
    .stream_stride (stream_stride),
    .update_valid  (update_valid),
    .update_select (update_select),
    .update_reload (update_reload),
    .update_line   (update_line),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_line     (cand_line),
    .cand_stream   (cand_stream)
  );

endmodule
