// ============================================================================
// sb_reorder.sv : reorder buffer, 64 lines addressed by host tag
// ============================================================================

module sb_reorder
  import sb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     hit_write,
  input  logic [HOST_TAG_BITS-1:0] hit_tag,
  input  logic [LINE_BITS-1:0]     hit_line,

  input  logic                     fill_cycle,
  input  logic                     fill_write,
  input  logic [HOST_TAG_BITS-1:0] fill_tag,
  input  logic [LINE_BITS-1:0]     fill_line,

  input  logic                     read_request,
  input  logic [HOST_TAG_BITS-1:0] read_tag,
  output logic                     read_grant,
  output logic [LINE_BITS-1:0]     read_line
);

  localparam int HALF_BITS = LINE_BITS / 2;

  logic                     macro_ce;
  logic                     macro_we;
  logic [HOST_TAG_BITS-1:0] macro_addr;
  logic [LINE_BITS-1:0]     macro_wdata;

  // ---------------------------------------------------------------- port owner
  // A hit write from the lookup pipeline has a fixed slot, the fill buffer
  // writes only outside it, and the replay read takes any other cycle. The
  // read gives way in every fill cycle, also when the fill skips the reorder
  // buffer, so that the grant does not wait for the fill routing.
  assign read_grant  = read_request & ~hit_write & ~fill_cycle;
  assign macro_we    = hit_write | fill_write;
  assign macro_ce    = macro_we | read_grant;
  assign macro_addr  = hit_write  ? hit_tag  :
                       fill_cycle ? fill_tag : read_tag;
  assign macro_wdata = hit_write ? hit_line : fill_line;

  // ---------------------------------------------------------------- macros
  sb_sram_64x256 u_rob_lo (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata[HALF_BITS-1:0]),
    .rdata (read_line[HALF_BITS-1:0])
  );

  sb_sram_64x256 u_rob_hi (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata[LINE_BITS-1:HALF_BITS]),
    .rdata (read_line[LINE_BITS-1:HALF_BITS])
  );

  // ---------------------------------------------------------------- checks
  one_writer : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(hit_write && fill_cycle) && (!fill_write || fill_cycle));

endmodule
