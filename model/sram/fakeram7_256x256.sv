// ============================================================================
// fakeram7_256x256.sv : simulation model of the fakeram7_256x256 macro
// ============================================================================

module fakeram7_256x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  logic [255:0] mem [256];

  // An unknown control corrupts the whole array, and read data is unknown
  // after any cycle that is not a read, so no user can rely on it.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ($isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= 'x;
      foreach (mem[i]) begin
        mem[i] <= 'x;
      end
    end else if (we_in) begin
      rd_out       <= 'x;
      mem[addr_in] <= wd_in;
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
