// ============================================================================
// sb_tb_clock.sv : stoppable clock with a programmable period
// ============================================================================

`timescale 1ns/1ps

module sb_tb_clock #(
  parameter realtime PERIOD     = 10.0,
  parameter string   PERIOD_ARG = ""
) (
  output logic clk
);

  realtime period  = PERIOD;
  bit      running = 1;
  int      rises   = 0;
  int      falls   = 0;

  // A stop takes effect at the end of the current cycle, so the clock rests low.
  // The low phase is rounded to the picosecond and the high phase takes the
  // rest, so that the period stays exact at the 1 ps precision.
  initial begin
    real value;
    if (PERIOD_ARG != "" && $value$plusargs({PERIOD_ARG, "=%f"}, value))
      period = value;
    clk = 1'b0;
    forever begin
      realtime low;
      if (!running)
        wait (running);
      low = $floor(period * 500.0 + 0.5) / 1000.0;
      #(low);
      rises++;
      clk = 1'b1;
      #(period - low);
      falls++;
      clk = 1'b0;
    end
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
