// ============================================================================
// sb_tb_reset.sv : active-low reset counted in its own clock
// ============================================================================

`timescale 1ns/1ps

module sb_tb_reset #(
  parameter realtime SKEW = 0.1
) (
  input  logic clk,
  output logic rst_n
);

  initial rst_n = 1'b0;

  function automatic void hold();
    rst_n = 1'b0;
  endfunction

  // Released just after the given number of rising edges have seen it low.
  // The zero delay keeps a caller that waits for an edge of another clock at
  // this time from hiding that edge in the simulator.
  task automatic release_after(int cycles);
    repeat (cycles) @(posedge clk);
    #(SKEW) rst_n = 1'b1;
    #0;
  endtask

  task automatic pulse(int cycles);
    rst_n = 1'b0;
    release_after(cycles);
  endtask

endmodule
