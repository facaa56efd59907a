// ============================================================================
// sb_tb_reg_master.sv : register port master with request/acknowledge
// ============================================================================

`timescale 1ns/1ps

module sb_tb_reg_master #(
  parameter realtime SKEW = 1.0
) (
  input  logic        cfg_clk,
  input  logic        rst_cfg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_LIMIT = 100;

  logic        sampled_ack;
  logic [31:0] sampled_rdata;
  int          accesses;
  int          abandoned;

  always @(negedge cfg_clk) begin
    sampled_ack   = reg_ack;
    sampled_rdata = reg_rdata;
  end

  initial begin
    reg_req = 1'b0;
    scramble();
  end

  function automatic void scramble();
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endfunction

  // One access, presented right after a rising edge. The request stays up on
  // return so that a following access can continue it back to back.
  task automatic access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit done);
    int waited = 0;
    done  = 0;
    rdata = '0;
    if (!rst_cfg_n) begin
      abandoned++;
      return;
    end
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? wdata : $urandom;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (sampled_ack === 1'b1) begin
        done  = 1;
        rdata = sampled_rdata;
      end
      #(SKEW);
      #0;
      if (!rst_cfg_n) begin
        finish();
        abandoned++;
        return;
      end
    end while (!done && waited < ACK_LIMIT);
    accesses++;
  endtask

  function automatic void finish();
    reg_req = 1'b0;
    scramble();
  endfunction

  // The zero delays keep a caller that waits for an edge of another clock at
  // this time from hiding that edge in the simulator.
  task automatic align();
    @(posedge cfg_clk);
    #(SKEW);
    #0;
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] rdata);
    bit done;
    align();
    access(0, address, '0, rdata, done);
    finish();
  endtask

  task automatic write(logic [7:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    bit done;
    align();
    access(1, address, wdata, unused, done);
    finish();
  endtask

endmodule
