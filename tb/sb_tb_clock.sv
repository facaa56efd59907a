// ============================================================================
// sb_tb_clock.sv : stoppable clock with a programmable period
// ============================================================================

`timescale 1ns/1ps

module sb_tb_clock #(
  parameter realtime PERIOD = 10.0
) (
  output logic clk
);

  realtime period  = PERIOD;
  bit      running = 1;

  initial clk = 1'b0;

  // A stop takes effect at the end of the current cycle, so the clock rests low.
  always begin
    if (!running)
      wait (running);
    #(period / 2.0) clk = 1'b1;
    #(period / 2.0) clk = 1'b0;
  end

  function automatic void set_period(realtime value);
    period = value;
  endfunction

  function automatic void stop();
    running = 0;
  endfunction

  function automatic void start();
    running = 1;
  endfunction

endmodule
