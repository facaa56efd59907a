// ============================================================================
// scan_broken_chain.v : stitched miniature whose chain 5 does not shift
// ============================================================================

// Sixteen chains of two SDFH flops each, clocked as in the block: core
// chains through the core clock mux and one clock gate, emulator chains
// through the emulator clock mux, and a lockup latch on chain 3. The second
// flop of chain 5 has its scan enable tied low, so the chain traces whole
// but captures its functional input in shift mode.

module guanaco_sb (
  core_clk, rst_core_n, emu_clk, rst_emu_n, cfg_clk, rst_cfg_n, scan_clk,
  emu_req_valid, emu_req_ready, emu_req_write, emu_req_line, emu_req_source, emu_req_data, emu_req_last,
  emu_rsp_valid, emu_rsp_data, emu_rsp_last, emu_rsp_error,
  host_req_valid, host_req_ready, host_req_data, host_req_last,
  host_rsp_valid, host_rsp_ready, host_rsp_tag, host_rsp_data, host_rsp_last, host_rsp_error,
  host_inv_valid, host_inv_ready, host_inv_line,
  reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
  scan_en, test_mode, scan_in, scan_out
);

  input          core_clk;
  input          rst_core_n;
  input          emu_clk;
  input          rst_emu_n;
  input          cfg_clk;
  input          rst_cfg_n;
  input          scan_clk;
  input          emu_req_valid;
  output         emu_req_ready;
  input          emu_req_write;
  input  [31:0]  emu_req_line;
  input  [7:0]   emu_req_source;
  input  [127:0] emu_req_data;
  input          emu_req_last;
  output         emu_rsp_valid;
  output [127:0] emu_rsp_data;
  output         emu_rsp_last;
  output         emu_rsp_error;
  output         host_req_valid;
  input          host_req_ready;
  output [63:0]  host_req_data;
  output         host_req_last;
  input          host_rsp_valid;
  output         host_rsp_ready;
  input  [5:0]   host_rsp_tag;
  input  [255:0] host_rsp_data;
  input          host_rsp_last;
  input          host_rsp_error;
  input          host_inv_valid;
  output         host_inv_ready;
  input  [31:0]  host_inv_line;
  input          reg_req;
  input          reg_write;
  input  [7:0]   reg_addr;
  input  [31:0]  reg_wdata;
  output         reg_ack;
  output [31:0]  reg_rdata;
  input          scan_en;
  input          test_mode;
  input  [15:0]  scan_in;
  output [15:0]  scan_out;

  wire test_mode_n;
  wire core_clk_int;
  wire emu_clk_int;
  wire core_gated_clk;
  wire lockup_3;
  wire tie_low;
  wire first_0;
  wire second_0;
  wire first_1;
  wire second_1;
  wire first_2;
  wire second_2;
  wire first_3;
  wire second_3;
  wire first_4;
  wire second_4;
  wire first_5;
  wire second_5;
  wire first_6;
  wire second_6;
  wire first_7;
  wire second_7;
  wire first_8;
  wire second_8;
  wire first_9;
  wire second_9;
  wire first_10;
  wire second_10;
  wire first_11;
  wire second_11;
  wire first_12;
  wire second_12;
  wire first_13;
  wire second_13;
  wire first_14;
  wire second_14;
  wire first_15;
  wire second_15;

  // clock roots and gate
  INVx1_ASAP7_75t_R  u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x2_ASAP7_75t_R u_core_clk_mux (.A1(core_clk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(core_clk_int));
  AO22x2_ASAP7_75t_R u_emu_clk_mux (.A1(emu_clk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(emu_clk_int));
  ICGx1_ASAP7_75t_R  u_core_gate (.CLK(core_clk_int), .ENA(host_inv_valid), .SE(scan_en), .GCLK(core_gated_clk));
  TIELOx1_ASAP7_75t_R u_tie_low (.L(tie_low));

  // core chains
  SDFHx1_ASAP7_75t_R u_first_0 (.CLK(core_gated_clk), .D(host_inv_line[0]), .SE(scan_en), .SI(scan_in[0]), .QN(first_0));
  SDFHx1_ASAP7_75t_R u_second_0 (.CLK(core_clk_int), .D(host_rsp_data[0]), .SE(scan_en), .SI(first_0), .QN(second_0));
  BUFx2_ASAP7_75t_R  u_out_0 (.A(second_0), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_first_1 (.CLK(core_gated_clk), .D(host_inv_line[1]), .SE(scan_en), .SI(scan_in[1]), .QN(first_1));
  SDFHx1_ASAP7_75t_R u_second_1 (.CLK(core_clk_int), .D(host_rsp_data[1]), .SE(scan_en), .SI(first_1), .QN(second_1));
  BUFx2_ASAP7_75t_R  u_out_1 (.A(second_1), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R u_first_2 (.CLK(core_gated_clk), .D(host_inv_line[2]), .SE(scan_en), .SI(scan_in[2]), .QN(first_2));
  SDFHx1_ASAP7_75t_R u_second_2 (.CLK(core_clk_int), .D(host_rsp_data[2]), .SE(scan_en), .SI(first_2), .QN(second_2));
  BUFx2_ASAP7_75t_R  u_out_2 (.A(second_2), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R u_first_3 (.CLK(core_gated_clk), .D(host_inv_line[3]), .SE(scan_en), .SI(scan_in[3]), .QN(first_3));
  DLLx1_ASAP7_75t_R  u_lockup_3 (.CLK(core_gated_clk), .D(first_3), .Q(lockup_3));
  SDFHx1_ASAP7_75t_R u_second_3 (.CLK(core_clk_int), .D(host_rsp_data[3]), .SE(scan_en), .SI(lockup_3), .QN(second_3));
  BUFx2_ASAP7_75t_R  u_out_3 (.A(second_3), .Y(scan_out[3]));
  SDFHx1_ASAP7_75t_R u_first_4 (.CLK(core_gated_clk), .D(host_inv_line[4]), .SE(scan_en), .SI(scan_in[4]), .QN(first_4));
  SDFHx1_ASAP7_75t_R u_second_4 (.CLK(core_clk_int), .D(host_rsp_data[4]), .SE(scan_en), .SI(first_4), .QN(second_4));
  BUFx2_ASAP7_75t_R  u_out_4 (.A(second_4), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_R u_first_5 (.CLK(core_gated_clk), .D(host_inv_line[5]), .SE(scan_en), .SI(scan_in[5]), .QN(first_5));
  SDFHx1_ASAP7_75t_R u_second_5 (.CLK(core_clk_int), .D(host_rsp_data[5]), .SE(tie_low), .SI(first_5), .QN(second_5));
  BUFx2_ASAP7_75t_R  u_out_5 (.A(second_5), .Y(scan_out[5]));
  SDFHx1_ASAP7_75t_R u_first_6 (.CLK(core_gated_clk), .D(host_inv_line[6]), .SE(scan_en), .SI(scan_in[6]), .QN(first_6));
  SDFHx1_ASAP7_75t_R u_second_6 (.CLK(core_clk_int), .D(host_rsp_data[6]), .SE(scan_en), .SI(first_6), .QN(second_6));
  BUFx2_ASAP7_75t_R  u_out_6 (.A(second_6), .Y(scan_out[6]));
  SDFHx1_ASAP7_75t_R u_first_7 (.CLK(core_gated_clk), .D(host_inv_line[7]), .SE(scan_en), .SI(scan_in[7]), .QN(first_7));
  SDFHx1_ASAP7_75t_R u_second_7 (.CLK(core_clk_int), .D(host_rsp_data[7]), .SE(scan_en), .SI(first_7), .QN(second_7));
  BUFx2_ASAP7_75t_R  u_out_7 (.A(second_7), .Y(scan_out[7]));

  // emulator chains
  SDFHx1_ASAP7_75t_R u_first_8 (.CLK(emu_clk_int), .D(emu_req_line[8]), .SE(scan_en), .SI(scan_in[8]), .QN(first_8));
  SDFHx1_ASAP7_75t_R u_second_8 (.CLK(emu_clk_int), .D(emu_req_data[8]), .SE(scan_en), .SI(first_8), .QN(second_8));
  BUFx2_ASAP7_75t_R  u_out_8 (.A(second_8), .Y(scan_out[8]));
  SDFHx1_ASAP7_75t_R u_first_9 (.CLK(emu_clk_int), .D(emu_req_line[9]), .SE(scan_en), .SI(scan_in[9]), .QN(first_9));
  SDFHx1_ASAP7_75t_R u_second_9 (.CLK(emu_clk_int), .D(emu_req_data[9]), .SE(scan_en), .SI(first_9), .QN(second_9));
  BUFx2_ASAP7_75t_R  u_out_9 (.A(second_9), .Y(scan_out[9]));
  SDFHx1_ASAP7_75t_R u_first_10 (.CLK(emu_clk_int), .D(emu_req_line[10]), .SE(scan_en), .SI(scan_in[10]), .QN(first_10));
  SDFHx1_ASAP7_75t_R u_second_10 (.CLK(emu_clk_int), .D(emu_req_data[10]), .SE(scan_en), .SI(first_10), .QN(second_10));
  BUFx2_ASAP7_75t_R  u_out_10 (.A(second_10), .Y(scan_out[10]));
  SDFHx1_ASAP7_75t_R u_first_11 (.CLK(emu_clk_int), .D(emu_req_line[11]), .SE(scan_en), .SI(scan_in[11]), .QN(first_11));
  SDFHx1_ASAP7_75t_R u_second_11 (.CLK(emu_clk_int), .D(emu_req_data[11]), .SE(scan_en), .SI(first_11), .QN(second_11));
  BUFx2_ASAP7_75t_R  u_out_11 (.A(second_11), .Y(scan_out[11]));
  SDFHx1_ASAP7_75t_R u_first_12 (.CLK(emu_clk_int), .D(emu_req_line[12]), .SE(scan_en), .SI(scan_in[12]), .QN(first_12));
  SDFHx1_ASAP7_75t_R u_second_12 (.CLK(emu_clk_int), .D(emu_req_data[12]), .SE(scan_en), .SI(first_12), .QN(second_12));
  BUFx2_ASAP7_75t_R  u_out_12 (.A(second_12), .Y(scan_out[12]));
  SDFHx1_ASAP7_75t_R u_first_13 (.CLK(emu_clk_int), .D(emu_req_line[13]), .SE(scan_en), .SI(scan_in[13]), .QN(first_13));
  SDFHx1_ASAP7_75t_R u_second_13 (.CLK(emu_clk_int), .D(emu_req_data[13]), .SE(scan_en), .SI(first_13), .QN(second_13));
  BUFx2_ASAP7_75t_R  u_out_13 (.A(second_13), .Y(scan_out[13]));
  SDFHx1_ASAP7_75t_R u_first_14 (.CLK(emu_clk_int), .D(emu_req_line[14]), .SE(scan_en), .SI(scan_in[14]), .QN(first_14));
  SDFHx1_ASAP7_75t_R u_second_14 (.CLK(emu_clk_int), .D(emu_req_data[14]), .SE(scan_en), .SI(first_14), .QN(second_14));
  BUFx2_ASAP7_75t_R  u_out_14 (.A(second_14), .Y(scan_out[14]));
  SDFHx1_ASAP7_75t_R u_first_15 (.CLK(emu_clk_int), .D(emu_req_line[15]), .SE(scan_en), .SI(scan_in[15]), .QN(first_15));
  SDFHx1_ASAP7_75t_R u_second_15 (.CLK(emu_clk_int), .D(emu_req_data[15]), .SE(scan_en), .SI(first_15), .QN(second_15));
  BUFx2_ASAP7_75t_R  u_out_15 (.A(second_15), .Y(scan_out[15]));

endmodule
