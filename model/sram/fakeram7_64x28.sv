// ============================================================================
// fakeram7_64x28.sv : simulation model of the fakeram7_64x28 macro
// ============================================================================

module fakeram7_64x28 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [27:0]    wd_in,
  output logic [27:0]    rd_out
);

  logic [27:0] mem [64];

  // parity test hook
  longint flip_at_ns;
  logic   flip_armed;

  initial begin
    flip_armed = $value$plusargs("tag_flip_at_ns=%d", flip_at_ns);
  end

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
      if (flip_armed && $realtime >= flip_at_ns * 1ns) begin
        rd_out[0] <= ~mem[addr_in][0];
        flip_armed <= 1'b0;
      end
    end
  end

endmodule
