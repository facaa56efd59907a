// ============================================================================
// sb_emu_link.sv : emulator request capture and fixed-latency answers
// ============================================================================

module sb_emu_link
  import sb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       emu_req_valid,
  output logic                       emu_req_ready,
  input  logic                       emu_req_write,
  input  logic [LINE_ADDR_BITS-1:0]  emu_req_line,
  input  logic [SOURCE_BITS-1:0]     emu_req_source,
  input  logic [EMU_BEAT_BITS-1:0]   emu_req_data,

  output logic                       emu_rsp_valid,
  output logic [EMU_BEAT_BITS-1:0]   emu_rsp_data,
  output logic                       emu_rsp_last,
  output logic                       emu_rsp_error,

  output logic                       fifo_wr_valid,
  input  logic                       fifo_wr_ready,
  output logic [REQ_WORD_BITS-1:0]   fifo_wr_word,

  output logic                       link_ready,
  input  logic                       core_ack,
  output logic [EMU_COUNT_BITS-1:0]  emu_count_gray,

  input  logic [LINE_BITS-1:0]       slot0_data,
  input  logic [STAMP_BITS-1:0]      slot0_stamp,
  input  logic                       slot0_error,
  input  logic [LINE_BITS-1:0]       slot1_data,
  input  logic [STAMP_BITS-1:0]      slot1_stamp,
  input  logic                       slot1_error
);

  localparam int BEATS = LINE_BITS / EMU_BEAT_BITS;

  // ==========================================================================
  // Reset and core acknowledgement
  // ==========================================================================

  logic rst_q;
  logic core_ack_sync;
  logic link_open;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  sb_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // link_ready rises only after the acknowledgement has been seen low, so an
  // acknowledgement left high by a stopped core clock is never taken for the
  // answer to this reset.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      link_ready <= 1'b0;
      link_open  <= 1'b0;
    end else begin
      if (!core_ack_sync) begin
        link_ready <= 1'b1;
      end
      link_open <= link_ready && core_ack_sync;
    end
  end

  // ==========================================================================
  // Emulation cycle count
  // ==========================================================================

  logic [EMU_COUNT_BITS-1:0] count;
  logic [EMU_COUNT_BITS-1:0] count_next;

  assign count_next = count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count          <= '0;
      emu_count_gray <= '0;
    end else if (link_ready) begin
      count          <= count_next;
      emu_count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // ==========================================================================
  // Request acceptance
  // ==========================================================================

  logic [1:0] write_beat;
  logic [1:0] gap;
  logic       in_write;
  logic       start_ready;
  logic       accept;
  logic       read_start;
  logic       write_accept;
  logic       write_end;

  assign in_write    = write_beat != 2'd0;
  assign start_ready = rst_q && link_open && gap == 2'd0;

  // Only a read and the last beat of a write are pushed into the queue, but a
  // write starts only with room, so ready never depends on the payload.
  always_comb begin
    if (in_write) begin
      emu_req_ready = rst_q && (write_beat != 2'd3 || fifo_wr_ready);
      fifo_wr_valid = rst_q && emu_req_valid && write_beat == 2'd3;
    end else begin
      emu_req_ready = start_ready && fifo_wr_ready;
      fifo_wr_valid = start_ready && emu_req_valid && !emu_req_write;
    end
  end

  assign accept       = emu_req_valid && emu_req_ready;
  assign read_start   = accept && !in_write && !emu_req_write;
  assign write_accept = accept && (in_write || emu_req_write);
  assign write_end    = accept && write_beat == 2'd3;

  // one request per four cycles
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      gap        <= '0;
      write_beat <= '0;
    end else begin
      if (accept && !in_write) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 1'b1;
      end
      if (write_accept) begin
        write_beat <= write_beat + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Write line assembly
  // ==========================================================================

  logic [SOURCE_BITS-1:0]                write_source;
  logic [LINE_ADDR_BITS-1:0]             write_line;
  logic [BEATS-2:0][EMU_BEAT_BITS-1:0]   write_data;
  logic [BEATS-2:0]                      beat_enable;
  logic [BEATS-2:0]                      beat_clk;
  logic                                  beat_clear;
  logic [EMU_BEAT_BITS-1:0]              beat_fill;

  // The first three beats wait in registers that are cleared after every
  // write, so a read's word carries zeros without a mask on those bits.
  assign beat_clear = write_end || !rst_q;
  assign beat_fill  = beat_clear ? '0 : emu_req_data;

  for (genvar beat = 0; beat < BEATS - 1; beat++) begin : g_beat
    assign beat_enable[beat] = beat_clear || (write_accept && write_beat == beat);

    sb_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_enable[beat]),
      .test_enable (scan_en),
      .gclk        (beat_clk[beat])
    );

    logic [EMU_BEAT_BITS-1:0] data;

    always_ff @(posedge beat_clk[beat]) begin
      data <= beat_fill;
    end

    assign write_data[beat] = data;
  end

  always_ff @(posedge beat_clk[0]) begin
    write_source <= emu_req_source;
    write_line   <= emu_req_line;
  end

  // ==========================================================================
  // Request word
  // ==========================================================================

  logic [SEQ_BITS-1:0] seq;
  request_t            word;

  // A read is answered at the load edge, three edges after its acceptance,
  // where the count has advanced by four.
  assign word.write      = in_write;
  assign word.source     = in_write ? write_source : emu_req_source;
  assign word.line       = in_write ? write_line : emu_req_line;
  assign word.seq        = seq;
  assign word.load_count = count + EMU_COUNT_BITS'(4);
  assign word.data       = {emu_req_data & {EMU_BEAT_BITS{in_write}}, write_data};

  assign fifo_wr_word = word;

  // ==========================================================================
  // Answer sequencer
  // ==========================================================================

  logic [2:0]            read_age;
  logic                  load;
  logic [STAMP_BITS-1:0] load_stamp;
  logic                  load_error;
  logic                  answer_good;

  assign load = read_age[2];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_age <= '0;
      seq      <= '0;
    end else begin
      read_age <= {read_age[1:0], read_start};
      if (load) begin
        seq <= seq + 1'b1;
      end
    end
  end

  // stamp check at the load edge
  assign load_stamp  = seq[0] ? slot1_stamp : slot0_stamp;
  assign load_error  = seq[0] ? slot1_error : slot0_error;
  assign answer_good = load_stamp == {1'b1, seq} && !load_error;

  // ==========================================================================
  // Answer serializer
  // ==========================================================================

  logic                                answer_slot;
  logic [1:0]                          answer_beat;
  logic                                beat_slot;
  logic [1:0]                          beat_index;
  logic                                beat_good;
  logic [BEATS-1:0][EMU_BEAT_BITS-1:0] beat_line;

  // A slot is rewritten only for the read two sequence numbers later, which
  // is accepted at least two edges after the last beat has been read from
  // the slot, so each beat is read at the edge before it is shown.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      emu_rsp_valid <= 1'b0;
      emu_rsp_last  <= 1'b0;
      emu_rsp_error <= 1'b0;
      answer_slot   <= 1'b0;
      answer_beat   <= '0;
    end else if (load) begin
      emu_rsp_valid <= 1'b1;
      emu_rsp_last  <= 1'b0;
      emu_rsp_error <= !answer_good;
      answer_slot   <= seq[0];
      answer_beat   <= '0;
    end else if (emu_rsp_valid) begin
      emu_rsp_last <= answer_beat == 2'd2;
      answer_beat  <= answer_beat + 1'b1;
      if (answer_beat == 2'd3) begin
        emu_rsp_valid <= 1'b0;
        emu_rsp_error <= 1'b0;
      end
    end
  end

  // A core reset can clear the stamp valid bit at any time against this
  // clock. The first beat is therefore taken whole from the slot, and
  // emu_rsp_error, the one register that samples the stamp, zeros it at the
  // port, so that the flag and the data follow one sampled value.
  logic [EMU_BEAT_BITS-1:0] beat_data;

  assign beat_slot  = load ? seq[0] : answer_slot;
  assign beat_index = load ? 2'd0 : answer_beat + 1'b1;
  assign beat_good  = load || emu_rsp_valid && !emu_rsp_error && answer_beat != 2'd3;
  assign beat_line  = beat_slot ? slot1_data : slot0_data;

  always_ff @(posedge clk) begin
    if (!rst_q || !beat_good) begin
      beat_data <= '0;
    end else begin
      beat_data <= beat_line[beat_index];
    end
  end

  assign emu_rsp_data = beat_data & {EMU_BEAT_BITS{!emu_rsp_error}};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Gray count: one bit an edge, cleared only with the ready flag low
  count_steps : assert property (@(posedge clk)
    $countones(emu_count_gray ^ $past(emu_count_gray)) <= 1 || !link_ready);

  // at most one read between acceptance and load
  assert property (@(posedge clk) disable iff (!rst_q) $onehot0(read_age));

  // a load never cuts into the beats of the previous answer
  assert property (@(posedge clk) disable iff (!rst_q) load |-> !emu_rsp_valid || answer_beat == 2'd3);

  // A slot that already holds this read's answer one edge before the load
  // edge keeps it through the load edge. Only a core reset may clear the
  // stamp in that time, and the data and error flag stay as they were.
  assert property (@(posedge clk) disable iff (!rst_q)
    read_age[1] && load_stamp == {1'b1, seq}
    |=> $stable(load_error) && ($stable(load_stamp) || !load_stamp[SEQ_BITS]));

  assert property (@(posedge clk) disable iff (!rst_q)
    read_age[1] && load_stamp == {1'b1, seq} && !seq[0] |=> $stable(slot0_data));

  assert property (@(posedge clk) disable iff (!rst_q)
    read_age[1] && load_stamp == {1'b1, seq} && seq[0] |=> $stable(slot1_data));

  // the slot being answered keeps its data until its last beat is read
  assert property (@(posedge clk) disable iff (!rst_q)
    emu_rsp_valid && answer_beat != 2'd3 && !answer_slot |-> $stable(slot0_data));

  assert property (@(posedge clk) disable iff (!rst_q)
    emu_rsp_valid && answer_beat != 2'd3 && answer_slot |-> $stable(slot1_data));

endmodule
