// ============================================================================
// sb_tag_response.sv : host response assembly and fill buffer
// ============================================================================

module sb_tag_response
  import sb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     core_ready,

  input  logic                     host_rsp_valid,
  output logic                     host_rsp_ready,
  input  logic [HOST_TAG_BITS-1:0] host_rsp_tag,
  input  logic [HOST_RSP_BITS-1:0] host_rsp_data,
  input  logic                     host_rsp_last,
  input  logic                     host_rsp_error,

  input  logic                     next_ports_free,

  output logic                     fill_next,
  output logic [HOST_TAG_BITS-1:0] fill_next_tag,
  output logic                     fill_now,
  output logic [HOST_TAG_BITS-1:0] fill_tag,
  output logic                     fill_error,
  output logic [LINE_BITS-1:0]     fill_line
);

  logic                     accepting;
  logic                     high_beat;
  logic [HOST_RSP_BITS-1:0] low_half;
  logic [HOST_TAG_BITS-1:0] low_tag;
  logic                     low_error;
  logic                     fill_waiting;
  logic                     ports_free;
  logic                     low_clk;
  logic                     fill_clk;

  // ---------------------------------------------------------------- handshake
  // The pins feed the low-half and fill registers through an enable that
  // comes from a flop, so the 650 ps input budget sees one mux only. The
  // ready flag has a twin for internal use, so the port flop drives the pin
  // alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_ready <= 1'b0;
      accepting      <= 1'b0;
      high_beat      <= 1'b0;
    end else begin
      host_rsp_ready <= core_ready;
      accepting      <= core_ready;
      high_beat      <= ~high_beat & host_rsp_valid & accepting;
    end
  end

  // ---------------------------------------------------------------- low half
  sb_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (~high_beat | ~rst_n),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half  <= host_rsp_data;
    low_tag   <= host_rsp_tag;
    low_error <= host_rsp_error;
  end

  // ---------------------------------------------------------------- fill buffer
  sb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (high_beat | ~rst_n),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_line  <= {host_rsp_data, low_half};
    fill_tag   <= low_tag;
    fill_error <= low_error | host_rsp_error;
  end

  // ---------------------------------------------------------------- write slot
  // The buffer is written in its first cycle when neither the data macros
  // nor the reorder buffer are taken by a demand read, else in the next;
  // demand reads enter the pipeline at most one in four cycles, so the
  // second cycle is always free. A response that the host cuts after its
  // first beat, which only a core reset may cause, is not written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_free   <= 1'b0;
      fill_waiting <= 1'b0;
    end else begin
      ports_free   <= next_ports_free;
      fill_waiting <= (high_beat & host_rsp_valid) | (fill_waiting & ~ports_free);
    end
  end

  assign fill_now      = fill_waiting & ports_free;
  assign fill_next     = (high_beat & next_ports_free) | (fill_waiting & ~ports_free);
  assign fill_next_tag = high_beat ? low_tag : fill_tag;

  // ---------------------------------------------------------------- checks
  second_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    high_beat && host_rsp_valid |-> host_rsp_last && host_rsp_tag == low_tag);

  first_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !high_beat && host_rsp_valid && accepting |-> !host_rsp_last);

  fill_in_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_waiting && !ports_free |=> ports_free);

  buffer_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    high_beat && fill_waiting |-> fill_now);

endmodule
