// ============================================================================
// reset_four_state.sv : control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_four_state;

  localparam realtime CORE_PERIOD  = 1.0;
  localparam realtime EMU_PERIOD   = 40.0;
  localparam realtime CFG_PERIOD   = 20.0;
  localparam int      RESET_CYCLES = 8;
  localparam int      ACT_CYCLES   = 5;
  localparam int      SETTLE_EMU   = 100;

  localparam int CORE   = 0;
  localparam int EMU    = 1;
  localparam int CFG    = 2;
  localparam int PHASES = 4;

  // ---------------------------------------------------------------- clocks and resets
  logic core_clk = 1'b0;
  logic emu_clk  = 1'b0;
  logic cfg_clk  = 1'b0;
  logic rst_core_n;
  logic rst_emu_n;
  logic rst_cfg_n;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(EMU_PERIOD / 2.0)  emu_clk  = ~emu_clk;
  always #(CFG_PERIOD / 2.0)  cfg_clk  = ~cfg_clk;

  // ---------------------------------------------------------------- design
  logic          emu_req_ready;
  logic          emu_rsp_valid;
  logic [127:0]  emu_rsp_data;
  logic          emu_rsp_last;
  logic          emu_rsp_error;
  logic          host_req_valid;
  logic [63:0]   host_req_data;
  logic          host_req_last;
  logic          host_rsp_ready;
  logic          host_inv_ready;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [15:0]   scan_out;

  // Every input but the resets is held idle and known, so that an unknown
  // output can only come from state that no reset cleared.
  guanaco_sb u_design (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .emu_clk         (emu_clk),
    .rst_emu_n       (rst_emu_n),
    .cfg_clk         (cfg_clk),
    .rst_cfg_n       (rst_cfg_n),
    .scan_clk        (1'b0),
    .emu_req_valid   (1'b0),
    .emu_req_ready   (emu_req_ready),
    .emu_req_write   (1'b0),
    .emu_req_line    (32'd0),
    .emu_req_source  (8'd0),
    .emu_req_data    (128'd0),
    .emu_req_last    (1'b0),
    .emu_rsp_valid   (emu_rsp_valid),
    .emu_rsp_data    (emu_rsp_data),
    .emu_rsp_last    (emu_rsp_last),
    .emu_rsp_error   (emu_rsp_error),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (1'b1),
    .host_req_data   (host_req_data),
    .host_req_last   (host_req_last),
    .host_rsp_valid  (1'b0),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (6'd0),
    .host_rsp_data   (256'd0),
    .host_rsp_last   (1'b0),
    .host_rsp_error  (1'b0),
    .host_inv_valid  (1'b0),
    .host_inv_ready  (host_inv_ready),
    .host_inv_line   (32'd0),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------- watch
  // Each control output is sampled at every falling edge of its own clock
  // once its domain has seen a reset act. Samples count against the phase
  // in progress.
  string phase_name [PHASES] = '{"together", "core alone", "emu alone", "cfg alone"};
  int    phase;
  bit    watched [3];
  int    samples [PHASES][9];
  int    unknown [PHASES][9];
  time   first   [PHASES][9];

  string output_name [9] = '{"host_req_valid", "host_req_last", "host_rsp_ready", "host_inv_ready",
                             "emu_req_ready", "emu_rsp_valid", "emu_rsp_last", "emu_rsp_error",
                             "reg_ack"};
  int    domain_of   [9] = '{CORE, CORE, CORE, CORE, EMU, EMU, EMU, EMU, CFG};

  function automatic void sample(int domain, logic [8:0] values);
    if (!watched[domain])
      return;
    for (int index = 0; index < 9; index++) begin
      if (domain_of[index] != domain)
        continue;
      samples[phase][index]++;
      if ($isunknown(values[index])) begin
        if (unknown[phase][index] == 0)
          first[phase][index] = $time;
        unknown[phase][index]++;
      end
    end
  endfunction

  wire [8:0] controls = {reg_ack, emu_rsp_error, emu_rsp_last, emu_rsp_valid, emu_req_ready,
                         host_inv_ready, host_rsp_ready, host_req_last, host_req_valid};

  always @(negedge core_clk) sample(CORE, controls);
  always @(negedge emu_clk)  sample(EMU,  controls);
  always @(negedge cfg_clk)  sample(CFG,  controls);

  // ---------------------------------------------------------------- sequence
  task automatic reset_domain(int domain, ref logic rst_n, input realtime period);
    rst_n = 1'b0;
    #(ACT_CYCLES * period);
    watched[domain] = 1'b1;
    #((RESET_CYCLES - ACT_CYCLES) * period);
    rst_n = 1'b1;
  endtask

  task automatic settle();
    #(SETTLE_EMU * EMU_PERIOD);
  endtask

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  initial begin
    int errors;

    // power-up from unknown state, all resets together
    phase = 0;
    fork
      reset_domain(CORE, rst_core_n, CORE_PERIOD);
      reset_domain(EMU, rst_emu_n, EMU_PERIOD);
      reset_domain(CFG, rst_cfg_n, CFG_PERIOD);
    join
    settle();

    // each reset alone, with the others running
    phase = 1;
    reset_domain(CORE, rst_core_n, CORE_PERIOD);
    settle();

    phase = 2;
    reset_domain(EMU, rst_emu_n, EMU_PERIOD);
    settle();

    phase = 3;
    reset_domain(CFG, rst_cfg_n, CFG_PERIOD);
    settle();

    // items
    errors = 0;
    for (int index_phase = 0; index_phase < PHASES; index_phase++) begin
      for (int index = 0; index < 9; index++) begin
        $display("reset  %s %5d of %5d   %s %s",
                 padded($sformatf("%s %s unknown", phase_name[index_phase], output_name[index]), 44),
                 unknown[index_phase][index], samples[index_phase][index], padded("0 unknown", 14),
                 unknown[index_phase][index] == 0 && samples[index_phase][index] > 0 ? "PASS" : "FAIL");
        if (unknown[index_phase][index] != 0) begin
          $display("note: %s first unknown at %0t", output_name[index], first[index_phase][index]);
          errors++;
        end else if (samples[index_phase][index] == 0) begin
          errors++;
        end
      end
    end

    // verdict
    if (errors != 0) begin
      $error("%0d control outputs unknown after a reset", errors);
      $display("reset_four_state: FAIL");
    end else begin
      $display("reset_four_state: PASS");
    end
    $finish;
  end

endmodule
