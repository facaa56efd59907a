// ============================================================================
// sb_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module sb_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_meta;
  logic sync_q;

  // The scan flops have no asynchronous clear, so the reset is sampled like
  // any other input. It reaches the domain two edges late and must be held
  // for at least eight cycles of a running clock.
  always_ff @(posedge clk) begin
    sync_meta <= rst_async_n;
    sync_q    <= sync_meta;
  end

  assign rst_n = sync_q | test_mode;

endmodule
