// ============================================================================
// scan_flush.sv : shift mode flush of all sixteen scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_flush;

  localparam int      CHAINS      = 16;
  localparam int      COMPARED    = 64;
  localparam realtime SCAN_PERIOD = 10.0;

  // ---------------------------------------------------------------- ports
  logic          scan_clk  = 1'b0;
  logic          scan_en   = 1'b1;
  logic          test_mode = 1'b1;
  logic [15:0]   scan_in   = '0;
  logic [15:0]   scan_out;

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

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // The functional clocks rest low, because the clock muxes take scan_clk in
  // this mode, and the other inputs are held at their idle values.
  guanaco_sb u_design (
    .core_clk        (1'b0),
    .rst_core_n      (1'b1),
    .emu_clk         (1'b0),
    .rst_emu_n       (1'b1),
    .cfg_clk         (1'b0),
    .rst_cfg_n       (1'b1),
    .scan_clk        (scan_clk),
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
    .host_req_ready  (1'b0),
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------- flush
  // Each chain takes its own pseudo-random stream, so that swapped chains
  // show too. After edge e, scan_out carries the bit driven before edge
  // e - length, through one inversion for each SDFH on the chain.
  int                length     [CHAINS];
  bit                inverting  [CHAINS];
  int                mismatches [CHAINS];
  int                compared   [CHAINS];
  int                first_bad  [CHAINS];
  logic [31:0]       state      [CHAINS];
  logic [CHAINS-1:0] pattern    [$];

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] ^= state[chain] << 13;
      state[chain] ^= state[chain] >> 17;
      state[chain] ^= state[chain] << 5;
      bits[chain]   = state[chain][0];
    end
    return bits;
  endfunction

  initial begin
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inverting;
    int    rows;
    int    longest;
    int    errors;

    // chain table
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    rows = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverting) == 3) begin
      length[index]    = chain_length;
      inverting[index] = chain_inverting;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "%s lists %0d chains", path, rows);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest           = length[chain] > longest ? length[chain] : longest;
      mismatches[chain] = 0;
      compared[chain]   = 0;
      first_bad[chain]  = -1;
      state[chain]      = 32'h2545_F491 + 32'h9E37_79B9 * (chain + 1);
    end

    // shift
    pattern.push_back(next_bits());
    scan_in = pattern[0];
    for (int edge_count = 1; edge_count <= longest + COMPARED; edge_count++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[edge_count - length[chain]][chain] ^ inverting[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = edge_count;
          end
        end
      end
      pattern.push_back(next_bits());
      scan_in = pattern[edge_count];
    end

    // items
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan   %s %6d of %5d   %s %s",
               padded($sformatf("chain %0d (%0d flops, %s)", chain, length[chain],
                                inverting[chain] ? "inverting" : "not inverting"), 44),
               mismatches[chain], compared[chain], padded("0 mismatches", 14),
               mismatches[chain] == 0 ? "PASS" : "FAIL");
      if (mismatches[chain] != 0) begin
        $display("note: chain %0d first differs after edge %0d", chain, first_bad[chain]);
        errors++;
      end
    end

    // verdict
    if (errors != 0) begin
      $error("%0d chains do not flush", errors);
      $display("scan_flush: FAIL");
    end else begin
      $display("scan_flush: PASS");
    end
    $finish;
  end

endmodule
