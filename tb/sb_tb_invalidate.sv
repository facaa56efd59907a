// ============================================================================
// sb_tb_invalidate.sv : other agents' writes announced as host invalidates
// ============================================================================

`timescale 1ns/1ps

module sb_tb_invalidate #(
  parameter realtime SKEW = 0.1
) (
  input  logic        core_clk,
  output logic        host_inv_valid,
  input  logic        host_inv_ready,
  output logic [31:0] host_inv_line
);

  typedef struct {
    logic [31:0] line;
    realtime     start;
  } request_t;

  request_t requests[$];

  int      gap_max = 4;
  int      taken;

  logic    sampled_ready;
  bit      busy;
  int      wait_cycles;

  always @(negedge core_clk) sampled_ready = host_inv_ready;

  initial begin
    host_inv_valid = 1'b0;
    host_inv_line  = $urandom;
  end

  // The agent updates host memory first, then offers the invalidate.
  always @(posedge core_clk) begin
    bit      done;
    realtime now;
    done = host_inv_valid === 1'b1 && sampled_ready === 1'b1;
    now  = $realtime;
    #(SKEW);

    if (done) begin
      taken++;
      busy            = 0;
      host_inv_valid  = 1'b0;
      host_inv_line   = $urandom;
      wait_cycles     = gap_max > 0 ? $urandom_range(gap_max, 0) : 0;
    end

    if (!busy) begin
      if (wait_cycles > 0)
        wait_cycles--;
      else if (requests.size() > 0 && requests[0].start <= now + SKEW) begin
        request_t next;
        next = requests.pop_front();
        guanaco_sb_tb.u_model.agent_write(next.line);
        host_inv_valid = 1'b1;
        host_inv_line  = next.line;
        busy           = 1;
      end
    end
  end

  function automatic void invalidate(logic [31:0] line);
    requests.push_back('{line, 0.0});
  endfunction

  // Offered right after the edge before the given time, so it may be taken at that edge.
  function automatic void invalidate_at(logic [31:0] line, realtime edge_time);
    requests.push_back('{line, edge_time - guanaco_sb_tb.cycles(1)});
  endfunction

  function automatic bit quiet();
    return requests.size() == 0 && !busy;
  endfunction

endmodule
