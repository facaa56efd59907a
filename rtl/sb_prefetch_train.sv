// ============================================================================
// sb_prefetch_train.sv : stream training and restart table sequencing
// ============================================================================

module sb_prefetch_train
  import sb_pkg::*;
#(
  parameter  int NUM_STREAMS    = 24,
  localparam int STRIDE_BITS    = 16,
  localparam int RESTART_BITS   = 46,
  localparam int RESTART_INDEX  = 5
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    trn_valid,
  input  logic [SOURCE_BITS-1:0]                  trn_source,
  input  logic [LINE_ADDR_BITS-1:0]               trn_line,

  output logic [NUM_STREAMS-1:0]                  stream_steady,
  output logic [NUM_STREAMS-1:0][STRIDE_BITS-1:0] stream_stride,

  output logic                                    update_valid,
  output logic [NUM_STREAMS-1:0]                  update_select,
  output logic                                    update_reload,
  output logic [LINE_ADDR_BITS-1:0]               update_line,

  output logic                                    restart_ce,
  output logic                                    restart_we,
  output logic [RESTART_INDEX-1:0]                restart_addr,
  output logic [RESTART_BITS-1:0]                 restart_wdata,
  input  logic [RESTART_BITS-1:0]                 restart_rdata,

  output logic                                    init_done
);

  // ---------------------------------------------------------------- constants
  localparam int RUN_BITS    = 8;
  localparam int CONF_BITS   = 2;
  localparam int CHECK_BITS  = 3;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] STATE_INIT      = 2'd0;
  localparam logic [1:0] STATE_TRANSIENT = 2'd1;
  localparam logic [1:0] STATE_STEADY    = 2'd2;

  // restart word: valid, run tag, restart line, confidence, stream check
  localparam int WORD_VALID   = 45;
  localparam int WORD_TAG_HI  = 44;
  localparam int WORD_TAG_LO  = 37;
  localparam int WORD_LINE_HI = 36;
  localparam int WORD_LINE_LO = 5;
  localparam int WORD_CONF_HI = 4;
  localparam int WORD_CONF_LO = 3;
  localparam int WORD_CHK_HI  = 2;
  localparam int WORD_CHK_LO  = 0;

  typedef enum logic [3:0] {
    STEP_MATCH,
    STEP_READ,
    STEP_LOOKUP,
    STEP_FETCH,
    STEP_DECIDE,
    STEP_WRITE,
    STEP_PREDICT,
    STEP_PREDICT_FETCH,
    STEP_APPLY
  } step_t;

  function automatic logic at_most_one(input logic [NUM_STREAMS-1:0] bits);
    return (bits & (bits - 1'b1)) == '0;
  endfunction

  // ---------------------------------------------------------------- signals
  step_t                                      step;
  logic [RESTART_INDEX-1:0]                   sweep_index;

  logic [QUEUE_DEPTH-1:0][SOURCE_BITS-1:0]    queue_source;
  logic [QUEUE_DEPTH-1:0][LINE_ADDR_BITS-1:0] queue_line;
  logic [1:0]                                 queue_head;
  logic [1:0]                                 queue_tail;
  logic [2:0]                                 queue_count;
  logic                                       queue_push;
  logic                                       queue_pop;
  logic [SOURCE_BITS-1:0]                     head_source;
  logic [LINE_ADDR_BITS-1:0]                  head_line;
  logic [SOURCE_BITS-1:0]                     event_source;
  logic [LINE_ADDR_BITS-1:0]                  event_line;
  logic                                       event_clk;

  logic [NUM_STREAMS-1:0]                     entry_valid;
  logic [NUM_STREAMS-1:0][SOURCE_BITS-1:0]    entry_source;
  logic [NUM_STREAMS-1:0][LINE_ADDR_BITS-1:0] entry_last;
  logic [NUM_STREAMS-1:0][STRIDE_BITS-1:0]    entry_stride;
  logic [NUM_STREAMS-1:0][1:0]                entry_state;
  logic [NUM_STREAMS-1:0][RUN_BITS-1:0]       entry_run;
  logic [NUM_STREAMS-1:0]                     entry_pending;
  logic [NUM_STREAMS-1:0]                     entry_used;
  logic [NUM_STREAMS-1:0]                     used_touched;
  logic                                       touch;

  logic [NUM_STREAMS-1:0]                     source_match;
  logic [NUM_STREAMS-1:0]                     victim;
  logic [NUM_STREAMS-1:0]                     select;
  logic                                       allocate;

  logic [LINE_ADDR_BITS-1:0]                  read_last;
  logic [STRIDE_BITS-1:0]                     read_stride;
  logic [1:0]                                 read_state;
  logic [RUN_BITS-1:0]                        read_run;
  logic                                       read_pending;
  logic [LINE_ADDR_BITS-1:0]                  work_last;
  logic [STRIDE_BITS-1:0]                     work_stride;
  logic [1:0]                                 work_state;
  logic [RUN_BITS-1:0]                        work_run;
  logic                                       work_pending;
  logic                                       work_clk;

  logic [LINE_ADDR_BITS-1:0]                  stride_wide;
  logic [LINE_ADDR_BITS-1:0]                  difference;
  logic [STRIDE_BITS-1:0]                     eval_difference;
  logic                                       eval_stride_hit;
  logic                                       eval_repeat;
  logic                                       eval_fits;
  logic [LINE_ADDR_BITS-1:0]                  eval_line_keep;
  logic                                       eval_clk;

  logic [RUN_BITS-1:0]                        key_run;
  logic [CHECK_BITS-1:0]                      source_check;
  logic [RESTART_INDEX-1:0]                   key_index;
  logic                                       rdata_owned;
  logic                                       rdata_predicts;
  logic                                       restart_valid;
  logic                                       restart_owned;
  logic                                       restart_hit;
  logic                                       restart_line_match;
  logic [RUN_BITS-1:0]                        restart_tag;
  logic [LINE_ADDR_BITS-1:0]                  restart_line;
  logic [CONF_BITS-1:0]                       restart_conf;
  logic [CHECK_BITS-1:0]                      restart_check;
  logic                                       restart_predicted;
  logic                                       restart_correct;
  logic                                       restart_word_kept;
  logic                                       fetch_clk;

  logic [LINE_ADDR_BITS-1:0]                  line_new_stride;
  logic [RUN_BITS-1:0]                        run_step;
  logic                                       repeat_skip;
  logic [1:0]                                 decide_state;
  logic [STRIDE_BITS-1:0]                     decide_stride;
  logic [RUN_BITS-1:0]                        decide_run;
  logic                                       decide_reload;
  logic [LINE_ADDR_BITS-1:0]                  decide_line;
  logic                                       decide_restart_write;
  logic                                       decide_take_demand;
  logic [CONF_BITS-1:0]                       decide_conf;

  logic [1:0]                                 result_state;
  logic [STRIDE_BITS-1:0]                     result_stride;
  logic [RUN_BITS-1:0]                        result_run;
  logic                                       result_restart_write;
  logic                                       result_take_demand;
  logic [CONF_BITS-1:0]                       result_conf;
  logic                                       result_clk;

  logic                                       update_pending;
  logic                                       update_clk;

  // ---------------------------------------------------------------- training queue
  // A demand read that finds the queue full is not trained on. Demand reads
  // arrive at most one per four emulation cycles, so only a burst out of the
  // request FIFO can fill it.
  assign queue_push  = trn_valid && queue_count != 3'(QUEUE_DEPTH);
  assign queue_pop   = step == STEP_MATCH && init_done && queue_count != '0;
  assign head_source = queue_source[queue_head];
  assign head_line   = queue_line[queue_head];

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic                      slot_clk;
    logic [SOURCE_BITS-1:0]    source;
    logic [LINE_ADDR_BITS-1:0] line;

    sb_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 2'(slot)),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      source <= trn_source;
      line   <= trn_line;
    end

    assign queue_source[slot] = source;
    assign queue_line[slot]   = line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // ---------------------------------------------------------------- restart table sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= '0;
      init_done   <= 1'b0;
    end else if (!init_done) begin
      sweep_index <= sweep_index + 1'b1;
      init_done   <= sweep_index == '1;
    end
  end

  // ---------------------------------------------------------------- sequence
  // One demand read at a time, nine cycles for a Steady stream: match, read
  // the entry, read the restart table, compare, decide, write, then read the
  // table again for the next run and apply its prediction.
  assign repeat_skip = eval_repeat && !allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_MATCH;
    end else begin
      case (step)
        STEP_MATCH:         step <= queue_pop ? STEP_READ : STEP_MATCH;
        STEP_READ:          step <= STEP_LOOKUP;
        STEP_LOOKUP:        step <= STEP_FETCH;
        STEP_FETCH:         step <= STEP_DECIDE;
        STEP_DECIDE:        step <= repeat_skip ? STEP_MATCH : STEP_WRITE;
        STEP_WRITE:         step <= result_state == STATE_STEADY ? STEP_PREDICT : STEP_MATCH;
        STEP_PREDICT:       step <= STEP_PREDICT_FETCH;
        STEP_PREDICT_FETCH: step <= STEP_APPLY;
        default:            step <= STEP_MATCH;
      endcase
    end
  end

  // ---------------------------------------------------------------- match
  always_comb begin
    for (int e = 0; e < NUM_STREAMS; e++) begin
      source_match[e] = entry_valid[e] && entry_source[e] == head_source;
    end
  end

  // Not recently used: the lowest entry whose used bit is clear. Touching the
  // last clear entry clears all the others. Entries leave only by reset, so
  // while one is free every valid entry is still marked used.
  assign victim       = ~entry_used & (entry_used + 1'b1);
  assign touch        = step == STEP_WRITE || (step == STEP_DECIDE && repeat_skip);
  assign used_touched = entry_used | select;

  sb_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_source <= head_source;
    event_line   <= head_line;
    select       <= |source_match ? source_match : victim;
    allocate     <= ~|source_match;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used <= '0;
    end else if (touch) begin
      entry_used <= &used_touched ? select : used_touched;
    end
  end

  // ---------------------------------------------------------------- read
  always_comb begin
    read_last    = '0;
    read_stride  = '0;
    read_state   = '0;
    read_run     = '0;
    read_pending = 1'b0;
    for (int e = 0; e < NUM_STREAMS; e++) begin
      read_last    |= entry_last[e]   & {LINE_ADDR_BITS{select[e]}};
      read_stride  |= entry_stride[e] & {STRIDE_BITS{select[e]}};
      read_state   |= entry_state[e]  & {2{select[e]}};
      read_run     |= entry_run[e]    & {RUN_BITS{select[e]}};
      read_pending |= entry_pending[e] & select[e];
    end
  end

  sb_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (step == STEP_READ),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_last    <= read_last;
    work_stride  <= read_stride;
    work_state   <= read_state;
    work_run     <= read_run;
    work_pending <= read_pending;
  end

  // ---------------------------------------------------------------- stride compare
  assign stride_wide = {{(LINE_ADDR_BITS - STRIDE_BITS){work_stride[STRIDE_BITS-1]}}, work_stride};
  assign difference  = event_line - work_last;

  sb_clock_gate u_eval_gate (
    .clk         (clk),
    .enable      (step == STEP_LOOKUP),
    .test_enable (scan_en),
    .gclk        (eval_clk)
  );

  always_ff @(posedge eval_clk) begin
    eval_difference <= difference[STRIDE_BITS-1:0];
    eval_stride_hit <= difference == stride_wide;
    eval_repeat     <= difference == '0;
    eval_fits       <= &difference[LINE_ADDR_BITS-1:STRIDE_BITS-1] || ~|difference[LINE_ADDR_BITS-1:STRIDE_BITS-1];
    eval_line_keep  <= event_line + stride_wide;
  end

  // ---------------------------------------------------------------- restart table access
  // The key run is the run before the update while the read is checked and
  // written back, and the run after it for the prediction. The index folds
  // source and run so that, with the run tag and the upper source bits stored
  // as the stream check, a tag hit names exactly one source and run.
  always_ff @(posedge clk) begin
    if (step == STEP_READ) begin
      key_run <= read_run;
    end else if (step == STEP_WRITE) begin
      key_run <= result_run;
    end
  end

  assign source_check = event_source[SOURCE_BITS-1:SOURCE_BITS-CHECK_BITS];
  assign key_index    = event_source[RESTART_INDEX-1:0]
                      ^ {source_check, 2'b00}
                      ^ key_run[RESTART_INDEX-1:0]
                      ^ {2'b00, key_run[RUN_BITS-1:RESTART_INDEX]};

  assign restart_ce   = !init_done
                     || step == STEP_LOOKUP
                     || step == STEP_PREDICT
                     || (step == STEP_WRITE && result_restart_write);
  assign restart_we   = !init_done || step == STEP_WRITE;
  assign restart_addr = init_done ? key_index : sweep_index;

  // Every write other than a new restart line keeps the stored key and line
  // and changes only the confidence.
  always_comb begin
    if (!init_done) begin
      restart_wdata = '0;
    end else if (result_take_demand) begin
      restart_wdata = {1'b1, key_run, event_line, 2'd1, source_check};
    end else begin
      restart_wdata = {1'b1, restart_tag, restart_line, result_conf, restart_check};
    end
  end

  assign rdata_owned    = restart_rdata[WORD_VALID]
                       && restart_rdata[WORD_TAG_HI:WORD_TAG_LO] == key_run
                       && restart_rdata[WORD_CHK_HI:WORD_CHK_LO] == source_check;
  assign rdata_predicts = rdata_owned && restart_rdata[WORD_CONF_HI:WORD_CONF_LO] != '0;

  sb_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (step == STEP_FETCH),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    restart_valid      <= restart_rdata[WORD_VALID];
    restart_owned      <= rdata_owned;
    restart_hit        <= rdata_predicts;
    restart_line_match <= restart_rdata[WORD_LINE_HI:WORD_LINE_LO] == event_line;
    restart_tag        <= restart_rdata[WORD_TAG_HI:WORD_TAG_LO];
    restart_line       <= restart_rdata[WORD_LINE_HI:WORD_LINE_LO];
    restart_conf       <= restart_rdata[WORD_CONF_HI:WORD_CONF_LO];
    restart_check      <= restart_rdata[WORD_CHK_HI:WORD_CHK_LO];
  end

  // ---------------------------------------------------------------- decide
  assign restart_predicted = restart_hit && work_state == STATE_STEADY;
  assign restart_correct   = restart_predicted && restart_line_match;
  assign line_new_stride   = event_line + {{(LINE_ADDR_BITS - STRIDE_BITS){eval_difference[STRIDE_BITS-1]}}, eval_difference};
  assign run_step          = work_run == '1 ? work_run : work_run + 1'b1;

  // A confident entry of another source or run is not replaced by a
  // mispredict, only weakened.
  assign restart_word_kept = restart_valid && !restart_owned && restart_conf > 2'd1;

  always_comb begin
    decide_state         = work_state;
    decide_stride        = work_stride;
    decide_run           = run_step;
    decide_reload        = 1'b1;
    decide_line          = eval_line_keep;
    decide_restart_write = 1'b0;
    decide_take_demand   = 1'b0;
    decide_conf          = restart_conf;

    if (allocate) begin
      decide_state  = STATE_INIT;
      decide_stride = '0;
      decide_run    = '0;
      decide_line   = event_line;
    end else if (work_state != STATE_STEADY) begin
      if (work_state == STATE_TRANSIENT && eval_stride_hit) begin
        decide_state = STATE_STEADY;
      end else begin
        decide_state  = eval_fits ? STATE_TRANSIENT : STATE_INIT;
        decide_stride = eval_difference;
        decide_line   = line_new_stride;
      end
    end else if (restart_correct) begin
      decide_run           = '0;
      decide_reload        = !work_pending;
      decide_restart_write = 1'b1;
      decide_conf          = restart_conf == '1 ? restart_conf : restart_conf + 1'b1;
    end else if (restart_predicted) begin
      decide_restart_write = 1'b1;
      decide_conf          = '0;
      if (eval_stride_hit) begin
        decide_reload = work_pending;
      end else begin
        decide_state  = eval_fits ? STATE_TRANSIENT : STATE_INIT;
        decide_stride = eval_difference;
        decide_run    = '0;
        decide_line   = line_new_stride;
      end
    end else if (eval_stride_hit) begin
      decide_reload = work_pending;
    end else begin
      decide_state         = eval_fits ? STATE_TRANSIENT : STATE_INIT;
      decide_stride        = eval_difference;
      decide_run           = '0;
      decide_line          = line_new_stride;
      decide_restart_write = 1'b1;
      if (restart_word_kept) begin
        decide_conf = restart_conf - 1'b1;
      end else begin
        decide_take_demand = 1'b1;
      end
    end
  end

  sb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (step == STEP_DECIDE),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_state         <= decide_state;
    result_stride        <= decide_stride;
    result_run           <= decide_run;
    result_restart_write <= decide_restart_write;
    result_take_demand   <= decide_take_demand;
    result_conf          <= decide_conf;
  end

  // ---------------------------------------------------------------- stream update
  // The update is registered one step ahead, so that the issue engine sees it
  // straight from flops. A restart prediction rewrites the entry with the same
  // result and the pending bit set, and sends the issue engine to the restart
  // line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= (step == STEP_DECIDE && !repeat_skip)
                   || (step == STEP_PREDICT_FETCH && rdata_predicts);
    end
  end

  sb_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (step == STEP_DECIDE || step == STEP_PREDICT_FETCH),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_pending <= step == STEP_PREDICT_FETCH;
    update_reload  <= step == STEP_PREDICT_FETCH || decide_reload;
    update_line    <= step == STEP_PREDICT_FETCH ? restart_rdata[WORD_LINE_HI:WORD_LINE_LO] : decide_line;
  end

  assign update_select = select;

  for (genvar e = 0; e < NUM_STREAMS; e++) begin : g_entry
    logic                      entry_clk;
    logic                      valid;
    logic [SOURCE_BITS-1:0]    source;
    logic [LINE_ADDR_BITS-1:0] last;
    logic [STRIDE_BITS-1:0]    stride;
    logic [1:0]                state;
    logic [RUN_BITS-1:0]       run;
    logic                      pending;

    sb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((update_valid && select[e]) || !rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      valid   <= rst_n;
      source  <= event_source;
      last    <= event_line;
      stride  <= result_stride;
      state   <= result_state;
      run     <= result_run;
      pending <= update_pending;
    end

    assign entry_valid[e]   = valid;
    assign entry_source[e]  = source;
    assign entry_last[e]    = last;
    assign entry_stride[e]  = stride;
    assign entry_state[e]   = state;
    assign entry_run[e]     = run;
    assign entry_pending[e] = pending;
    assign stream_steady[e] = valid && state == STATE_STEADY;
  end

  assign stream_stride = entry_stride;

  // ---------------------------------------------------------------- checks
  match_unique: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_pop |-> at_most_one(source_match));

  victim_exists: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_pop && ~|source_match |-> victim != '0);

  victim_free_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_pop && ~&entry_valid |-> (victim & entry_valid) == '0);

  update_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_valid |-> select != '0 && at_most_one(select));

  update_in_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_valid |-> step == STEP_WRITE || step == STEP_APPLY);

  queue_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_count <= 3'(QUEUE_DEPTH));

  no_training_in_sweep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !init_done |-> step == STEP_MATCH && !update_valid);

endmodule
