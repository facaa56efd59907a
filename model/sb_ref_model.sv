// ============================================================================
// sb_ref_model.sv : answer predictor and port checker of guanaco_sb
// ============================================================================

`timescale 1ns/1ps

module sb_ref_model
  import sb_pkg::*;
  import sb_ref_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         emu_clk,
  input  logic         rst_emu_n,
  input  logic         cfg_clk,
  input  logic         rst_cfg_n,

  input  logic         emu_req_valid,
  input  logic         emu_req_ready,
  input  logic         emu_req_write,
  input  logic [31:0]  emu_req_line,
  input  logic [7:0]   emu_req_source,
  input  logic [127:0] emu_req_data,
  input  logic         emu_req_last,
  input  logic         emu_rsp_valid,
  input  logic [127:0] emu_rsp_data,
  input  logic         emu_rsp_last,
  input  logic         emu_rsp_error,

  input  logic         host_req_valid,
  input  logic         host_req_ready,
  input  logic [63:0]  host_req_data,
  input  logic         host_req_last,
  input  logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  input  logic [5:0]   host_rsp_tag,
  input  logic         host_rsp_last,
  input  logic         host_rsp_error,
  input  logic         host_inv_valid,
  input  logic         host_inv_ready,
  input  logic [31:0]  host_inv_line,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata
);

  // ---------------------------------------------------------------- timing rules
  // A reset reaches the logic through a synchronizer, so outputs are not judged
  // in the first edges after it falls. The margins below the allowances are
  // places where the ports cannot show the order of two events, and either
  // outcome is accepted there.
  localparam int      CORE_RESET_LAG      = 5;
  localparam int      EMU_RESET_LAG       = 4;
  localparam int      CORE_START_LIMIT    = 64;
  localparam int      EMU_START_LIMIT     = 16;
  localparam int      INV_WAIT_LIMIT      = 64;
  // The replay window closes a count of core cycles after t+2T, inside the
  // port allowance of 10 and 30 ns: a line taken up to 20 core cycles after
  // t+2T reaches its slot, and one taken more than 26 cycles after it cannot.
  localparam int      DATA_ALLOWANCE      = 20;
  localparam int      ERROR_ALLOWANCE     = 26;
  localparam realtime SLOT_MARGIN         = 20.0;
  // Times sit on the 1 ps grid, and half of that absorbs the rounding of
  // sums of periods in comparisons of event times.
  localparam realtime TIME_SLACK          = 0.0005;
  localparam realtime READ_MATCH_AGE      = 5000.0;
  localparam realtime PARITY_WINDOW       = 500.0;
  localparam realtime CONFIG_SETTLE       = 300.0;
  localparam realtime CONFIG_RETAKE       = 400.0;
  localparam realtime COUNTER_LOOKBACK    = 250.0;
  localparam realtime COUNTER_LOOKAHEAD   = 100.0;
  localparam realtime KILL_LOOKBACK       = 500.0;
  localparam realtime RESERVE_LOOKBACK    = 100.0;

  // ---------------------------------------------------------------- register port
  sb_ref_registers u_registers (
    .cfg_clk   (cfg_clk),
    .rst_cfg_n (rst_cfg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ---------------------------------------------------------------- records
  version_t versions     [logic [31:0]][$];
  write_t   writes       [$];
  read_t    reads        [$];
  fetch_t   fetches      [$];
  int       line_writes  [logic [31:0]][$];
  int       line_fetches [logic [31:0]][$];
  realtime  line_kills   [logic [31:0]][$];
  int       open_reads   [$];
  int       pending_answers [$];
  int       tag_fetch    [64];

  realtime  core_reset_falls [$];
  realtime  core_reset_rises [$];
  realtime  emu_reset_falls  [$];
  realtime  parity_flip_at = NEVER;

  // tag parity flag of STATUS bit 2, as changes that land somewhere in
  // [early, late], in order of early
  typedef struct {
    bit      value;
    realtime early;
    realtime late;
  } flag_change_t;

  flag_change_t parity_flag [$];
  int           parity_clear_open = -1;
  int           parity_set_index  = -1;
  int           parity_exact [2];
  int           parity_open;
  int           parity_zero_before_flip;
  int           parity_one_after_error;
  int           parity_zero_after_clear;

  int       request_order;
  int       version_serial;
  int       write_cursor;
  int       lost_certain_open;

  // ---------------------------------------------------------------- summary counts
  int reads_accepted;
  int writes_accepted;
  int data_answers;
  int error_answers;
  int reads_without_host_read;
  int reads_never_answered;
  int demand_reads_sent;
  int prefetch_reads_sent;
  int host_writes_sent;
  int host_responses;
  int host_error_responses;
  int invalidates_taken;
  int prefetch_outstanding;
  int source_covered [256];

  // ---------------------------------------------------------------- counter histories
  typedef enum int {
    COUNT_MISSES,
    COUNT_PF_ISSUED,
    COUNT_HOST_ERRORS,
    COUNT_ERR_ANSWERS,
    COUNT_HITS_LOW,
    COUNT_PF_USED_LOW,
    COUNT_NO_HOST,
    COUNT_LOST,
    COUNT_KINDS
  } count_kind_t;

  count_event_t   counts [COUNT_KINDS][$];
  counter_check_t counter_checks  [$];

  // ---------------------------------------------------------------- figures
  bit      emu_measuring;
  int      emu_measured_lines;
  longint  emu_measure_first;
  longint  emu_measure_last;
  bit      emu_strict_rate;
  int      host_measure_target;
  int      host_measured_lines;
  longint  host_measure_first;
  longint  host_measure_last;

  // ---------------------------------------------------------------- domain state
  phase_t  core_phase = PHASE_TRANSITION;
  phase_t  emu_phase  = PHASE_TRANSITION;
  bit      core_previous_rst_n = 1'b1;
  bit      emu_previous_rst_n  = 1'b1;
  int      core_low_edges;
  int      core_high_edges;
  int      emu_low_edges;
  int      emu_high_edges;
  longint  core_edges;
  longint  emu_edges;
  realtime emu_edge_times [256];
  realtime core_edge_time  = 0.0;
  realtime core_period     = 1.0;
  realtime core_ready_time = NEVER;
  realtime emu_ready_time  = NEVER;
  realtime core_rise_time  = 0.0;
  realtime core_fall_async = 0.0;
  realtime core_rise_async = 0.0;
  realtime emu_rise_time   = 0.0;
  bit      inv_ready_seen;
  int      inv_wait;

  // emulator request parser
  int      collecting_write = -1;
  longint  write_first_edge;
  longint  ready_low_until  = -1;

  // host request parser
  bit          req_holding;
  logic [63:0] req_held_data;
  logic        req_held_last;
  realtime     req_offer_time;
  realtime     last_req_stall = -1.0e9;
  int          host_write_index = -1;
  int          host_write_beats;
  int          host_skip_beats;
  logic [511:0] host_write_data;

  // host response parser
  bit          rsp_in_progress;
  logic [5:0]  rsp_tag;
  bit          rsp_error;

  initial begin
    int flip_ns;
    foreach (tag_fetch[i])
      tag_fetch[i] = -1;
    if ($value$plusargs("tag_flip_at_ns=%d", flip_ns))
      parity_flip_at = realtime'(flip_ns);
    if (parity_flip_at != NEVER) begin
      parity_flag.push_back('{1'b1, parity_flip_at, NEVER});
      parity_set_index = 0;
    end
    clear_counter_histories(0.0);
  end

  always @(negedge rst_core_n) core_fall_async = $realtime;
  always @(posedge rst_core_n) core_rise_async = $realtime;

  // ==========================================================================
  // Host memory
  // ==========================================================================

  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] h;
    h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h;
  endfunction

  function automatic logic [511:0] pattern(logic [31:0] line, int serial);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = mix(line, 32'(serial), 32'(w));
    return data;
  endfunction

  function automatic void ensure_line(logic [31:0] line);
    version_t first;
    if (versions.exists(line))
      return;
    first.data        = pattern(line, 0);
    first.kind        = VERSION_INITIAL;
    first.write_index = -1;
    first.applied     = 0.0;
    first.inv_taken   = 0.0;
    versions[line].push_back(first);
  endfunction

  function automatic logic [511:0] host_line(logic [31:0] line);
    ensure_line(line);
    return versions[line][versions[line].size() - 1].data;
  endfunction

  // Another agent writes the line in host memory; its invalidate follows.
  function automatic void agent_write(logic [31:0] line);
    version_t next;
    ensure_line(line);
    version_serial++;
    next.data        = pattern(line, version_serial);
    next.kind        = VERSION_AGENT;
    next.write_index = -1;
    next.applied     = $realtime;
    next.inv_taken   = NEVER;
    versions[line].push_back(next);
  endfunction

  function automatic void apply_emulator_write(int index);
    version_t next;
    logic [31:0] line = writes[index].line;
    ensure_line(line);
    next.data        = writes[index].data;
    next.kind        = VERSION_EMULATOR;
    next.write_index = index;
    next.applied     = $realtime;
    next.inv_taken   = 0.0;
    versions[line].push_back(next);
    writes[index].version = versions[line].size() - 1;
    writes[index].state   = WRITE_SENT;
  endfunction

  // ==========================================================================
  // Line history queries
  // ==========================================================================

  function automatic bit killed_between(logic [31:0] line, realtime from, realtime to);
    if (line_kills.exists(line))
      for (int i = 0; i < line_kills[line].size(); i++)
        if (line_kills[line][i] > from && line_kills[line][i] < to)
          return 1;
    foreach (core_reset_falls[i])
      if (core_reset_falls[i] > from && core_reset_falls[i] < to)
        return 1;
    return 0;
  endfunction

  // A tag parity error may poison any prefetch in flight near the flip.
  function automatic bit parity_between(realtime from, realtime to);
    return parity_flip_at != NEVER && parity_flip_at < to && parity_flip_at + PARITY_WINDOW > from;
  endfunction

  // A clean fill that nothing has invalidated since may still be cached.
  // Evictions are not modelled, so this over-approximates the cache.
  function automatic bit maybe_cached(logic [31:0] line, realtime at);
    if (!line_fetches.exists(line))
      return 0;
    for (int i = 0; i < line_fetches[line].size(); i++) begin
      fetch_t fill = fetches[line_fetches[line][i]];
      if (!fill.error && !fill.dropped && fill.done <= at && !killed_between(line, fill.offered, at))
        return 1;
    end
    return 0;
  endfunction

  // Versions that a read may return.
  function automatic bit data_allowed(int index, logic [511:0] data);
    read_t   request = reads[index];
    logic [31:0] line = request.line;
    int      floor   = 0;
    int      ceiling;
    bit      optional_valid = 0;
    logic [511:0] optional_data;

    ensure_line(line);
    ceiling = versions[line].size() - 1;

    if (line_writes.exists(line)) begin
      for (int i = line_writes[line].size() - 1; i >= 0; i--) begin
        write_t earlier = writes[line_writes[line][i]];
        if (earlier.order > request.order || earlier.state == WRITE_LOST)
          continue;
        if (earlier.state == WRITE_SENT) begin
          floor = earlier.version;
          break;
        end
        if (!earlier.lossable)
          return data == earlier.data;
        if (!optional_valid) begin
          optional_valid = 1;
          optional_data  = earlier.data;
        end
      end
    end

    for (int v = 0; v < versions[line].size(); v++)
      if (versions[line][v].kind == VERSION_AGENT && versions[line][v].inv_taken < request.accepted && v > floor)
        floor = v;

    for (int v = 0; v < versions[line].size(); v++)
      if (versions[line][v].kind == VERSION_EMULATOR &&
          writes[versions[line][v].write_index].order > request.order) begin
        ceiling = v - 1;
        break;
      end

    for (int v = floor; v <= ceiling; v++)
      if (versions[line][v].data == data)
        return 1;
    return optional_valid && optional_data == data;
  endfunction

  // ==========================================================================
  // Counter histories
  // ==========================================================================

  function automatic void clear_counter_histories(realtime at);
    for (int kind = 0; kind < COUNT_KINDS; kind++) begin
      counts[kind].delete();
      counts[kind].push_back('{at, 0, 0});
    end
  endfunction

  function automatic void add_count(count_kind_t kind, realtime at, int definite, int possible);
    count_event_t last = counts[kind][counts[kind].size() - 1];
    counts[kind].push_back('{at, last.definite + definite, last.possible + possible});
  endfunction

  function automatic count_event_t count_at(count_kind_t kind, realtime at);
    count_event_t result = counts[kind][0];
    for (int i = 0; i < counts[kind].size(); i++)
      if (counts[kind][i].when <= at)
        result = counts[kind][i];
    return result;
  endfunction

  // ==========================================================================
  // Emulator domain
  // ==========================================================================

  logic         e_rst_n;
  logic         e_req_valid;
  logic         e_req_ready;
  logic         e_req_write;
  logic [31:0]  e_req_line;
  logic [7:0]   e_req_source;
  logic [127:0] e_req_data;
  logic         e_req_last;
  logic         e_rsp_valid;
  logic [127:0] e_rsp_data;
  logic         e_rsp_last;
  logic         e_rsp_error;

  always @(negedge emu_clk) begin
    e_rst_n      = rst_emu_n;
    e_req_valid  = emu_req_valid;
    e_req_ready  = emu_req_ready;
    e_req_write  = emu_req_write;
    e_req_line   = emu_req_line;
    e_req_source = emu_req_source;
    e_req_data   = emu_req_data;
    e_req_last   = emu_req_last;
    e_rsp_valid  = emu_rsp_valid;
    e_rsp_data   = emu_rsp_data;
    e_rsp_last   = emu_rsp_last;
    e_rsp_error  = emu_rsp_error;
  end

  always @(posedge emu_clk) emu_edge();

  function automatic realtime emu_time(longint edge_number);
    return emu_edge_times[edge_number % 256];
  endfunction

  function automatic void emu_reset_fall();
    emu_reset_falls.push_back($realtime);
    if (core_phase != PHASE_RUN && lost_certain_open > 0)
      add_count(COUNT_LOST, $realtime, -lost_certain_open, lost_certain_open);
    lost_certain_open = 0;
    foreach (pending_answers[i]) begin
      reads_never_answered++;
      add_count(COUNT_ERR_ANSWERS, $realtime, 0, 1);
      add_count(COUNT_NO_HOST, $realtime, 0, 1);
    end
    pending_answers.delete();
    if (collecting_write >= 0)
      writes[collecting_write].state = WRITE_LOST;
    collecting_write = -1;
    ready_low_until  = -1;
    foreach (writes[i])
      if (writes[i].state == WRITE_QUEUED) begin
        writes[i].lossable = 1;
        add_count(COUNT_LOST, $realtime, 0, 1);
      end
    foreach (reads[i])
      if (reads[i].accepted > $realtime - 1000.0)
        add_count(COUNT_LOST, $realtime, 0, 1);
  endfunction

  function automatic void emu_edge();
    realtime now = $realtime;
    emu_edges++;
    emu_edge_times[emu_edges % 256] = now;

    if (!e_rst_n) begin
      if (emu_previous_rst_n) begin
        emu_low_edges = 0;
        emu_reset_fall();
      end
      emu_low_edges++;
      emu_phase = emu_low_edges <= EMU_RESET_LAG ? PHASE_TRANSITION : PHASE_RESET;
    end else if (!emu_previous_rst_n) begin
      emu_phase      = PHASE_START;
      emu_high_edges = 0;
      emu_rise_time  = now;
    end
    emu_previous_rst_n = e_rst_n;

    if (emu_phase == PHASE_TRANSITION) begin
      if (!e_rst_n)
        note_transition_read(now);
      return;
    end

    check_answer_beat();

    if (emu_phase == PHASE_RESET) begin
      check_count++;
      if (e_req_ready !== 1'b0)
        mismatch("emu_req_ready is not 0 while the emulation domain is in reset");
      return;
    end

    if (emu_phase == PHASE_START) begin
      emu_high_edges++;
      if (e_req_ready === 1'b1) begin
        emu_phase      = PHASE_RUN;
        emu_ready_time = now;
      end else if (emu_high_edges == EMU_START_LIMIT + 1 && core_phase == PHASE_RUN && core_ready_time < emu_rise_time) begin
        check_count++;
        mismatch($sformatf("emu_req_ready did not rise within %0d cycles of rst_emu_n rising", EMU_START_LIMIT));
      end
    end

    if (emu_phase == PHASE_RUN)
      check_request_beat(now);
  endfunction

  function automatic void check_answer_beat();
    int index    = -1;
    int position = 0;
    int beat     = 0;
    foreach (pending_answers[i]) begin
      longint offset = emu_edges - reads[pending_answers[i]].accept_edge - 4;
      if (offset >= 0 && offset <= 3) begin
        index    = pending_answers[i];
        position = i;
        beat     = int'(offset);
      end
    end

    check_count++;
    if (index < 0) begin
      if (e_rsp_valid !== 1'b0 || e_rsp_last !== 1'b0 || e_rsp_error !== 1'b0 || e_rsp_data !== '0)
        mismatch($sformatf("answer outputs active outside an answer (valid %b last %b error %b data %h)",
                           e_rsp_valid, e_rsp_last, e_rsp_error, e_rsp_data));
      return;
    end

    if (e_rsp_valid !== 1'b1)
      mismatch($sformatf("emu_rsp_valid is %b on beat %0d of the answer to the read of line %h", e_rsp_valid, beat, reads[index].line));
    if (e_rsp_last !== (beat == 3))
      mismatch($sformatf("emu_rsp_last is %b on beat %0d", e_rsp_last, beat));
    if (beat == 0)
      reads[index].answer_error = e_rsp_error;
    else if (e_rsp_error !== reads[index].answer_error)
      mismatch($sformatf("emu_rsp_error changes within an answer (beat %0d)", beat));
    if (e_rsp_error === 1'b1 && e_rsp_data !== '0)
      mismatch($sformatf("error answer carries data %h on beat %0d", e_rsp_data, beat));
    reads[index].answer[128*beat +: 128] = e_rsp_data;

    if (beat == 3) begin
      judge_read(index);
      pending_answers.delete(position);
    end
  endfunction

  // The link may still take a read in the first edges after rst_emu_n falls,
  // before its synchronizer has passed the reset on. Such a read is never
  // answered, but it may already have reached the core and its host read
  // must then match it.
  function automatic void note_transition_read(realtime now);
    read_t entry;
    if (e_req_valid !== 1'b1 || e_req_ready !== 1'b1 || e_req_write !== 1'b0)
      return;
    entry.order        = request_order++;
    entry.line         = e_req_line;
    entry.source       = e_req_source;
    entry.accepted     = now;
    entry.accept_edge  = emu_edges;
    entry.header_seen  = 0;
    entry.open         = 1;
    entry.answer       = '0;
    entry.answer_error = 0;
    entry.judged       = 0;
    reads.push_back(entry);
    open_reads.push_back(reads.size() - 1);
    add_count(COUNT_LOST, now, 0, 1);
    add_count(COUNT_ERR_ANSWERS, now, 0, 1);
    add_count(COUNT_NO_HOST, now, 0, 1);
    reads_accepted++;
    reads_never_answered++;
  endfunction

  function automatic void check_request_beat(realtime now);
    if (collecting_write >= 0) begin
      if (e_req_valid === 1'b1 && !emu_core_disturbed(now)) begin
        check_count++;
        if (e_req_ready !== 1'b1)
          mismatch("emu_req_ready is low for a later beat of a write");
      end
    end else if (emu_edges <= ready_low_until) begin
      check_count++;
      if (e_req_ready !== 1'b0)
        mismatch("emu_req_ready is high within four cycles of the previous request");
    end else if (emu_strict_rate && e_req_valid === 1'b1 && e_req_ready !== 1'b1) begin
      check_count++;
      mismatch("request not taken at the first cycle allowed under a steady load");
    end

    if (e_req_valid !== 1'b1 || e_req_ready !== 1'b1)
      return;

    if (collecting_write >= 0) begin
      int beat = writes[collecting_write].beats;
      writes[collecting_write].data[128*beat +: 128] = e_req_data;
      writes[collecting_write].beats++;
      if (writes[collecting_write].beats == 4) begin
        writes[collecting_write].state = WRITE_QUEUED;
        if (emu_core_disturbed(now))
          writes[collecting_write].lossable = 1;
        ready_low_until  = write_first_edge + 3;
        collecting_write = -1;
      end
      return;
    end

    note_emu_measure();
    if (core_phase != PHASE_RUN)
      add_count(COUNT_LOST, now, 0, 1);
    if (e_req_write) begin
      write_t entry;
      entry.order    = request_order++;
      entry.line     = e_req_line;
      entry.source   = e_req_source;
      entry.data     = '0;
      entry.data[127:0] = e_req_data;
      entry.beats    = 1;
      entry.accepted = now;
      entry.state    = WRITE_COLLECTING;
      entry.version  = -1;
      entry.lossable = core_phase != PHASE_RUN || now < core_ready_time + 5.0 * emu_period() + 50.0;
      writes.push_back(entry);
      collecting_write = writes.size() - 1;
      write_first_edge = emu_edges;
      line_writes[e_req_line].push_back(collecting_write);
      line_kills[e_req_line].push_back(now);
      writes_accepted++;
    end else begin
      read_t entry;
      if (e_req_last !== 1'b1)
        mismatch("bench: a read offered without emu_req_last");
      entry.order        = request_order++;
      entry.line         = e_req_line;
      entry.source       = e_req_source;
      entry.accepted     = now;
      entry.accept_edge  = emu_edges;
      entry.header_seen  = 0;
      entry.open         = 1;
      entry.answer       = '0;
      entry.answer_error = 0;
      entry.judged       = 0;
      reads.push_back(entry);
      pending_answers.push_back(reads.size() - 1);
      open_reads.push_back(reads.size() - 1);
      while (open_reads.size() > 0 && reads[open_reads[0]].accepted < now - READ_MATCH_AGE)
        void'(open_reads.pop_front());
      ready_low_until = emu_edges + 3;
      reads_accepted++;
    end
  endfunction

  function automatic realtime emu_period();
    realtime period = emu_time(emu_edges) - emu_time(emu_edges - 1);
    return period > 0.0 ? period : 40.0;
  endfunction

  // A core reset near the write may stop the queue behind it.
  function automatic bit emu_core_disturbed(realtime now);
    return core_phase != PHASE_RUN || now < core_ready_time + 500.0;
  endfunction

  function automatic void note_emu_measure();
    if (!emu_measuring)
      return;
    if (emu_measured_lines == 0)
      emu_measure_first = emu_edges;
    emu_measure_last = emu_edges;
    emu_measured_lines++;
  endfunction

  // ==========================================================================
  // Answer judgement
  // ==========================================================================

  // Any fetch of the line still in flight when the read arrived may carry it.
  // Data is due when every such fetch, or the cache alone, delivers in time;
  // an error is due when none can. Between the two either answer passes.
  function automatic void judge_read(int index);
    read_t   request        = reads[index];
    realtime now            = $realtime;
    realtime deadline_data  = emu_time(request.accept_edge + 2) + core_cycles(DATA_ALLOWANCE);
    realtime deadline_error = emu_time(request.accept_edge + 2) + core_cycles(ERROR_ALLOWANCE);
    realtime load_time      = emu_time(request.accept_edge + 3);
    realtime period         = emu_time(request.accept_edge + 1) - emu_time(request.accept_edge);
    bit      reset_required = 0;
    bit      reset_free     = 0;
    bit      any_fetch      = 0;
    bit      all_good       = 1;
    bit      all_bad        = 1;
    bit      only_prefetch  = 1;
    bit      maybe;
    bit      data_required;
    bit      error_required;

    foreach (core_reset_falls[i]) begin
      realtime fall = core_reset_falls[i];
      realtime rise = i < core_reset_rises.size() ? core_reset_rises[i] : NEVER;
      if (fall >= request.accepted && fall <= load_time - SLOT_MARGIN)
        reset_required = 1;
      else if (fall > load_time - SLOT_MARGIN && fall <= now)
        reset_free = 1;
      else if (fall < request.accepted && (rise == NEVER || request.accepted <= rise + core_cycles(CORE_START_LIMIT) + 5.0 * period + 20.0))
        reset_free = 1;
    end

    maybe = maybe_cached(request.line, request.accepted);
    if (line_fetches.exists(request.line)) begin
      for (int i = 0; i < line_fetches[request.line].size(); i++) begin
        fetch_t fill = fetches[line_fetches[request.line][i]];
        bit good;
        bit bad;
        if (fill.done <= request.accepted)
          continue;
        if (killed_between(request.line, fill.offered, request.accepted))
          continue;
        good = !fill.error && fill.done <= deadline_data + TIME_SLACK;
        bad  = fill.error || fill.done > deadline_error + TIME_SLACK;
        any_fetch = 1;
        all_good &= good;
        all_bad  &= bad;
        only_prefetch &= fill.prefetch;
      end
    end

    data_required  = !reset_required && !reset_free && (any_fetch ? all_good : maybe);
    error_required = reset_required || (!reset_free && !maybe && (!any_fetch || all_bad));

    reads[index].judged = 1;
    check_count++;
    if (request.answer_error) begin
      error_answers++;
      add_count(COUNT_ERR_ANSWERS, request.accepted, (reset_required || reset_free) ? 0 : 1, (reset_required || reset_free) ? 1 : 0);
      if (data_required)
        mismatch($sformatf("read of line %h (source %h, accepted %0.1f ns) answered with error where data is due",
                           request.line, request.source, request.accepted));
    end else begin
      data_answers++;
      if (error_required)
        mismatch($sformatf("read of line %h (source %h, accepted %0.1f ns) answered with data where an error is due",
                           request.line, request.source, request.accepted));
      else if (!data_allowed(index, request.answer))
        mismatch($sformatf("read of line %h (source %h, accepted %0.1f ns) returned data %h..., not a version it may see",
                           request.line, request.source, request.accepted, request.answer[63:0]));
    end

    if (!request.header_seen && !request.answer_error)
      source_covered[request.source]++;

    if (!request.header_seen) begin
      reads_without_host_read++;
      add_count(COUNT_NO_HOST, request.accepted, 1, 0);
      if (!request.answer_error && !any_fetch && !reset_free)
        add_count(COUNT_HITS_LOW, request.accepted, 1, 0);
      if (!request.answer_error && any_fetch && only_prefetch && !reset_free)
        add_count(COUNT_PF_USED_LOW, request.accepted, 1, 0);
    end
  endfunction

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic         c_rst_n;
  logic         c_req_valid;
  logic         c_req_ready;
  logic [63:0]  c_req_data;
  logic         c_req_last;
  logic         c_rsp_valid;
  logic         c_rsp_ready;
  logic [5:0]   c_rsp_tag;
  logic         c_rsp_last;
  logic         c_rsp_error;
  logic         c_inv_valid;
  logic         c_inv_ready;
  logic [31:0]  c_inv_line;

  always @(negedge core_clk) begin
    c_rst_n     = rst_core_n;
    c_req_valid = host_req_valid;
    c_req_ready = host_req_ready;
    c_req_data  = host_req_data;
    c_req_last  = host_req_last;
    c_rsp_valid = host_rsp_valid;
    c_rsp_ready = host_rsp_ready;
    c_rsp_tag   = host_rsp_tag;
    c_rsp_last  = host_rsp_last;
    c_rsp_error = host_rsp_error;
    c_inv_valid = host_inv_valid;
    c_inv_ready = host_inv_ready;
    c_inv_line  = host_inv_line;
  end

  always @(posedge core_clk) core_edge();

  function automatic realtime core_cycles(int count);
    return real'(count) * core_period;
  endfunction

  // Writes queued behind a busy write buffer are still in the request queue
  // when the core reset falls, so LOST must count all but the one that may
  // be in the buffer. The count is exact only while the emulation domain is
  // out of reset.
  function automatic int lost_for_certain();
    int queued = 0;
    foreach (writes[i])
      if (writes[i].state == WRITE_QUEUED)
        queued++;
    return (emu_phase == PHASE_RUN && queued > 1) ? queued - 1 : 0;
  endfunction

  function automatic void core_reset_fall();
    realtime now = $realtime;
    int      certain = lost_for_certain();
    core_reset_falls.push_back(core_fall_async <= now ? core_fall_async : now);
    foreach (tag_fetch[i])
      if (tag_fetch[i] >= 0) begin
        fetches[tag_fetch[i]].dropped = 1;
        tag_fetch[i] = -1;
      end
    prefetch_outstanding = 0;
    if (host_write_index >= 0)
      writes[host_write_index].state = WRITE_QUEUED;
    host_write_index = -1;
    host_skip_beats  = 0;
    req_holding      = 0;
    rsp_in_progress  = 0;
    foreach (open_reads[i])
      reads[open_reads[i]].open = 0;
    open_reads.delete();
    clear_counter_histories(now);
    foreach (writes[i])
      if (writes[i].state == WRITE_QUEUED || writes[i].state == WRITE_COLLECTING) begin
        writes[i].lossable = 1;
        add_count(COUNT_LOST, now, 0, 1);
      end
    foreach (reads[i])
      if (reads[i].accepted > now - 1000.0)
        add_count(COUNT_LOST, now, 0, 1);
    add_count(COUNT_LOST, now, certain, -certain);
    lost_certain_open = certain;
    core_ready_time = NEVER;
    parity_clear_begin(core_reset_falls[core_reset_falls.size() - 1]);
  endfunction

  function automatic void core_edge();
    realtime now = $realtime;
    if (core_edges > 0)
      core_period = $floor((now - core_edge_time) * 1000.0 + 0.5) / 1000.0;
    core_edge_time = now;
    core_edges++;

    if (!c_rst_n) begin
      if (core_previous_rst_n) begin
        core_low_edges = 0;
        core_reset_fall();
      end
      core_low_edges++;
      core_phase = core_low_edges <= CORE_RESET_LAG ? PHASE_TRANSITION : PHASE_RESET;
      if (core_low_edges == CORE_RESET_LAG + 1)
        parity_clear_end(now);
    end else if (!core_previous_rst_n) begin
      parity_clear_end(now);
      core_phase      = PHASE_START;
      core_high_edges = 0;
      core_rise_time  = now;
      inv_ready_seen  = 0;
      core_reset_rises.push_back(core_rise_async <= now ? core_rise_async : now);
    end
    core_previous_rst_n = c_rst_n;

    run_counter_checks(now);

    if (core_phase == PHASE_TRANSITION)
      return;

    if (core_phase == PHASE_RESET) begin
      check_count++;
      if (c_rsp_ready !== 1'b0 || c_inv_ready !== 1'b0 || c_req_valid !== 1'b0)
        mismatch($sformatf("host port active in core reset (rsp_ready %b inv_ready %b req_valid %b)",
                           c_rsp_ready, c_inv_ready, c_req_valid));
      return;
    end

    if (core_phase == PHASE_START) begin
      core_high_edges++;
      if (c_inv_ready === 1'b1)
        inv_ready_seen = 1;
      if (c_rsp_ready === 1'b1) begin
        core_phase        = PHASE_RUN;
        core_ready_time   = now;
        lost_certain_open = 0;
      end else if (core_high_edges == CORE_START_LIMIT + 1) begin
        check_count++;
        mismatch($sformatf("host_rsp_ready did not rise within %0d cycles of rst_core_n rising", CORE_START_LIMIT));
      end
    end else begin
      check_count++;
      if (c_rsp_ready !== 1'b1)
        mismatch("host_rsp_ready fell outside reset");
      if (!inv_ready_seen) begin
        if (c_inv_ready === 1'b1)
          inv_ready_seen = 1;
        else if (now > core_rise_time + core_cycles(CORE_START_LIMIT) + core_cycles(1) / 2.0) begin
          inv_ready_seen = 1;
          mismatch($sformatf("host_inv_ready did not rise within %0d cycles of rst_core_n rising", CORE_START_LIMIT));
        end
      end
    end

    check_host_request(now);
    check_host_response(now);
    check_invalidate(now);
  endfunction

  // ---------------------------------------------------------------- host requests
  function automatic void check_host_request(realtime now);
    if (req_holding) begin
      check_count++;
      if (c_req_valid !== 1'b1 || c_req_data !== req_held_data || c_req_last !== req_held_last)
        mismatch($sformatf("host request beat %h changed or withdrawn before it was taken", req_held_data));
    end
    if (c_req_valid === 1'b1 && !req_holding)
      req_offer_time = now;
    if (c_req_valid === 1'b1 && c_req_ready !== 1'b1)
      last_req_stall = now;

    if (c_req_valid === 1'b1 && c_req_ready === 1'b1) begin
      req_holding = 0;
      take_host_beat(now);
    end else begin
      req_holding   = c_req_valid === 1'b1;
      req_held_data = c_req_data;
      req_held_last = c_req_last;
    end
  endfunction

  function automatic void take_host_beat(realtime now);
    logic [1:0]  opcode = c_req_data[HDR_OP_HI:HDR_OP_LO];
    logic [5:0]  tag    = c_req_data[HDR_TAG_HI:HDR_TAG_LO];
    bit          prefetch = c_req_data[HDR_PREFETCH];
    logic [7:0]  source = c_req_data[HDR_SOURCE_HI:HDR_SOURCE_LO];
    logic [31:0] line   = c_req_data[HDR_LINE_HI:HDR_LINE_LO];

    check_count++;
    if (host_skip_beats > 0) begin
      host_skip_beats--;
      return;
    end
    if (host_write_index >= 0) begin
      host_write_data[64*host_write_beats +: 64] = c_req_data;
      host_write_beats++;
      if (c_req_last !== (host_write_beats == 8))
        mismatch($sformatf("host_req_last is %b on write data beat %0d", c_req_last, host_write_beats));
      if (host_write_beats == 8) begin
        if (host_write_data !== writes[host_write_index].data)
          mismatch($sformatf("host write of line %h carries data %h..., expected %h...",
                             writes[host_write_index].line, host_write_data[63:0], writes[host_write_index].data[63:0]));
        apply_emulator_write(host_write_index);
        host_writes_sent++;
        host_write_index = -1;
      end
      return;
    end

    if (c_req_data[54:48] !== 7'd0 || c_req_data[39:32] !== 8'd0)
      mismatch($sformatf("host header %h has reserved bits set", c_req_data));

    if (opcode == HOST_OP_WRITE) begin
      if (c_req_last !== 1'b0 || tag !== 6'd0 || prefetch !== 1'b0)
        mismatch($sformatf("host write header %h has last, tag or prefetch set", c_req_data));
      match_host_write(line, source, now);
      return;
    end

    if (opcode != HOST_OP_READ) begin
      mismatch($sformatf("host header %h has opcode %b", c_req_data, opcode));
      return;
    end

    if (c_req_last !== 1'b1)
      mismatch($sformatf("host read header %h without host_req_last", c_req_data));
    if (tag_fetch[tag] >= 0)
      mismatch($sformatf("host tag %0d reused while its response is owed", tag));
    if (prefetch && source !== 8'd0)
      mismatch($sformatf("prefetch header %h carries a source", c_req_data));

    if (prefetch)
      check_prefetch_header(line);
    else
      check_demand_header(line, source);

    begin
      fetch_t entry;
      entry.line     = line;
      entry.prefetch = prefetch;
      entry.offered  = req_offer_time;
      entry.done     = NEVER;
      entry.error    = 0;
      entry.dropped  = 0;
      fetches.push_back(entry);
      tag_fetch[tag] = fetches.size() - 1;
      line_fetches[line].push_back(fetches.size() - 1);
    end
    if (prefetch) begin
      prefetch_outstanding++;
      prefetch_reads_sent++;
      add_count(COUNT_PF_ISSUED, req_offer_time, 1, 0);
    end else begin
      demand_reads_sent++;
      add_count(COUNT_MISSES, req_offer_time, 1, 0);
    end
  endfunction

  function automatic void match_host_write(logic [31:0] line, logic [7:0] source, realtime now);
    for (int i = write_cursor; i < writes.size(); i++) begin
      if (writes[i].state == WRITE_SENT || writes[i].state == WRITE_LOST)
        continue;
      if (writes[i].state == WRITE_QUEUED && writes[i].line == line && writes[i].source == source) begin
        host_write_index = i;
        host_write_beats = 0;
        writes[i].state  = WRITE_SENDING;
        while (write_cursor < writes.size() &&
               (writes[write_cursor].state == WRITE_SENT || writes[write_cursor].state == WRITE_LOST))
          write_cursor++;
        return;
      end
      if (writes[i].state == WRITE_QUEUED && writes[i].lossable) begin
        writes[i].state = WRITE_LOST;
        continue;
      end
      break;
    end
    mismatch($sformatf("host write of line %h source %h is not the next emulator write", line, source));
    host_skip_beats = 8;
  endfunction

  function automatic void check_demand_header(logic [31:0] line, logic [7:0] source);
    int match = -1;
    foreach (open_reads[i]) begin
      read_t candidate = reads[open_reads[i]];
      if (candidate.open && candidate.line == line && candidate.source == source && candidate.accepted < req_offer_time) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      mismatch($sformatf("demand read of line %h source %h matches no emulator read", line, source));
      return;
    end

    begin
      int index = open_reads[match];
      read_t request = reads[index];
      open_reads.delete(match);
      reads[index].open        = 0;
      reads[index].header_seen = 1;

      if (line_writes.exists(line))
        for (int i = 0; i < line_writes[line].size(); i++) begin
          write_t earlier = writes[line_writes[line][i]];
          if (earlier.order < request.order && earlier.state != WRITE_SENT && earlier.state != WRITE_LOST && !earlier.lossable)
            mismatch($sformatf("demand read of line %h leaves ahead of an earlier emulator write of the line", line));
        end

      // The read was looked up HEADER_AFTER_L0 cycles before its header at
      // the latest, so a fetch of the line whose last beat came after that
      // was still in flight at the lookup and the read had to attach to it.
      if (line_fetches.exists(line))
        for (int i = 0; i < line_fetches[line].size(); i++) begin
          fetch_t other = fetches[line_fetches[line][i]];
          if (!other.dropped && other.offered < req_offer_time &&
              other.done > req_offer_time - core_cycles(HEADER_AFTER_L0) + TIME_SLACK &&
              !killed_between(line, other.offered - KILL_LOOKBACK, req_offer_time) &&
              !parity_between(other.offered, req_offer_time))
            mismatch($sformatf("demand read of line %h sent while a %0s read of the line was in flight%0s",
                               line, other.prefetch ? "prefetch" : "demand",
                               other.done == NEVER ? "" : $sformatf(" (its last beat at %0.1f ns)", other.done)));
        end
    end
  endfunction

  function automatic void check_prefetch_header(logic [31:0] line);
    realtime off_since = u_registers.prefetch_off_since();
    int      limit;
    if (off_since != NEVER && req_offer_time > off_since + CONFIG_SETTLE &&
        req_offer_time > core_rise_time + CONFIG_RETAKE && last_req_stall < off_since)
      mismatch($sformatf("prefetch of line %h issued while prefetch is disabled", line));

    limit = u_registers.cap_limit_since(req_offer_time - 2000.0);
    if (req_offer_time < core_rise_time + CONFIG_RETAKE && limit < int'(PF_TAG_CAP_DEFAULT))
      limit = int'(PF_TAG_CAP_DEFAULT);
    if (prefetch_outstanding + 1 > limit)
      mismatch($sformatf("prefetch reads hold %0d tags, over the cap of %0d", prefetch_outstanding + 1, limit));

    // Demand reads whose headers left well before this one took their tags
    // before the prefetch was issued, unless the channel stalled meanwhile.
    if (last_req_stall < req_offer_time - RESERVE_LOOKBACK && core_rise_time < req_offer_time - RESERVE_LOOKBACK) begin
      int held = prefetch_outstanding + 1;
      foreach (tag_fetch[i])
        if (tag_fetch[i] >= 0 && !fetches[tag_fetch[i]].prefetch &&
            fetches[tag_fetch[i]].offered < req_offer_time - RESERVE_LOOKBACK)
          held++;
      check_count++;
      if (held > int'(NUM_HOST_TAGS - DEMAND_RESERVED_TAGS))
        mismatch($sformatf("prefetch of line %h leaves %0d host tags free, fewer than the %0d kept for demand reads",
                           line, int'(NUM_HOST_TAGS) - held, int'(DEMAND_RESERVED_TAGS)));
    end
  endfunction

  // ---------------------------------------------------------------- host responses
  function automatic void check_host_response(realtime now);
    if (c_rsp_valid !== 1'b1 || c_rsp_ready !== 1'b1)
      return;
    if (!rsp_in_progress) begin
      rsp_in_progress = 1;
      rsp_tag         = c_rsp_tag;
      rsp_error       = c_rsp_error;
      if (tag_fetch[c_rsp_tag] < 0)
        mismatch($sformatf("bench: response for tag %0d that is not owed", c_rsp_tag));
      if (host_measure_target > 0 && host_measured_lines == 0)
        host_measure_first = core_edges;
      return;
    end
    rsp_in_progress = 0;
    rsp_error |= c_rsp_error;
    if (c_rsp_tag != rsp_tag || c_rsp_last !== 1'b1)
      mismatch("bench: response beats do not pair");
    if (tag_fetch[rsp_tag] >= 0) begin
      int index = tag_fetch[rsp_tag];
      fetches[index].done  = now;
      fetches[index].error = rsp_error;
      if (fetches[index].prefetch)
        prefetch_outstanding--;
      tag_fetch[rsp_tag] = -1;
    end
    host_responses++;
    if (rsp_error) begin
      host_error_responses++;
      add_count(COUNT_HOST_ERRORS, now, 1, 0);
    end
    if (host_measure_target > 0 && host_measured_lines < host_measure_target) begin
      host_measured_lines++;
      host_measure_last = core_edges;
    end
  endfunction

  // ---------------------------------------------------------------- invalidates
  function automatic void check_invalidate(realtime now);
    if (c_inv_valid === 1'b1 && c_inv_ready !== 1'b1 && core_phase == PHASE_RUN) begin
      inv_wait++;
      if (inv_wait == INV_WAIT_LIMIT)
        mismatch($sformatf("host invalidate of line %h waited %0d cycles", c_inv_line, INV_WAIT_LIMIT));
    end else begin
      inv_wait = 0;
    end
    if (c_inv_valid !== 1'b1 || c_inv_ready !== 1'b1)
      return;
    invalidates_taken++;
    ensure_line(c_inv_line);
    for (int v = 0; v < versions[c_inv_line].size(); v++)
      if (versions[c_inv_line][v].kind == VERSION_AGENT && versions[c_inv_line][v].inv_taken == NEVER)
        versions[c_inv_line][v].inv_taken = now;
    line_kills[c_inv_line].push_back(now);
  endfunction

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  function automatic void run_counter_checks(realtime now);
    while (u_registers.status_reads.size() > 0) begin
      counter_check_t entry;
      entry.address = u_registers.status_reads[0].address;
      entry.value   = u_registers.status_reads[0].value;
      entry.acked   = u_registers.status_reads[0].acked;
      entry.sampled = u_registers.status_reads[0].sampled;
      entry.due     = entry.acked + COUNTER_LOOKAHEAD + 200.0 + 9.0 * emu_period();
      void'(u_registers.status_reads.pop_front());
      counter_checks.push_back(entry);
    end
    while (counter_checks.size() > 0 && counter_checks[0].due <= now) begin
      judge_counter(counter_checks[0]);
      void'(counter_checks.pop_front());
    end
  endfunction

  function automatic bit reset_near(realtime from, realtime to);
    foreach (core_reset_falls[i])
      if (core_reset_falls[i] >= from && core_reset_falls[i] <= to)
        return 1;
    if (core_phase != PHASE_RUN)
      return 1;
    return 0;
  endfunction

  function automatic void judge_counter(counter_check_t entry);
    realtime      low_time  = entry.acked - COUNTER_LOOKBACK;
    realtime      high_time = entry.acked + COUNTER_LOOKAHEAD;
    count_event_t low;
    count_event_t high;
    int           value = int'(entry.value);
    bit           stalled = last_req_stall > entry.acked - 1000.0;
    string        name;

    if (entry.address == REG_STATUS) begin
      judge_status(entry);
      return;
    end
    if (reset_near(entry.acked - 1000.0, entry.due))
      return;

    case (entry.address)
      REG_HITS: begin
        name = "HITS";
        low  = count_at(COUNT_HITS_LOW, low_time);
        high = count_at(COUNT_NO_HOST, high_time);
      end
      REG_MISSES: begin
        name = "MISSES";
        low  = count_at(COUNT_MISSES, low_time);
        high = count_at(COUNT_MISSES, high_time);
      end
      REG_ERR_ANSWERS: begin
        name = "ERR_ANSWERS";
        low  = count_at(COUNT_ERR_ANSWERS, low_time);
        high = count_at(COUNT_ERR_ANSWERS, entry.acked + 5.0 * emu_period() + COUNTER_LOOKAHEAD);
      end
      REG_PF_ISSUED: begin
        name = "PF_ISSUED";
        low  = count_at(COUNT_PF_ISSUED, low_time);
        high = count_at(COUNT_PF_ISSUED, high_time);
      end
      REG_PF_USED: begin
        name = "PF_USED";
        low  = count_at(COUNT_PF_USED_LOW, low_time);
        high = count_at(COUNT_NO_HOST, high_time);
      end
      REG_LOST: begin
        name = "LOST";
        low  = count_at(COUNT_LOST, low_time);
        high = count_at(COUNT_LOST, high_time);
      end
      default: begin
        name = "HOST_ERRORS";
        low  = count_at(COUNT_HOST_ERRORS, low_time);
        high = count_at(COUNT_HOST_ERRORS, high_time);
      end
    endcase

    check_count++;
    if (value < low.definite)
      mismatch($sformatf("%s reads %0d, below the %0d seen at the ports", name, value, low.definite));
    if (!(stalled && (entry.address == REG_MISSES || entry.address == REG_PF_ISSUED)) &&
        value > high.definite + high.possible)
      mismatch($sformatf("%s reads %0d, above the %0d possible at the ports", name, value, high.definite + high.possible));
  endfunction

  // ---------------------------------------------------------------- tag parity flag
  // The core reset clears the flag at its sixth edge at the latest: the
  // stages of the reset synchronizer, the retiming register, the clock gate
  // latch and the clear edge.
  function automatic void parity_clear_begin(realtime fall);
    int index = parity_flag.size();
    while (index > 0 && parity_flag[index - 1].early > fall)
      index--;
    parity_flag.insert(index, '{1'b0, fall, NEVER});
    if (parity_set_index >= index)
      parity_set_index++;
    parity_clear_open = index;
  endfunction

  function automatic void parity_clear_end(realtime at);
    if (parity_clear_open >= 0 && parity_flag[parity_clear_open].late == NEVER)
      parity_flag[parity_clear_open].late = at;
    parity_clear_open = -1;
  endfunction

  // The bench bounds the time of the first parity error from its own run.
  function automatic void parity_error_by(realtime at);
    if (parity_set_index >= 0 && at < parity_flag[parity_set_index].late)
      parity_flag[parity_set_index].late = at;
  endfunction

  // Flag value that a synchronizer edge at the given time takes. A change at
  // the time of the edge is not taken.
  function automatic void parity_flag_at(realtime at, output bit known, output bit value);
    known = 0;
    value = 0;
    foreach (parity_flag[i]) begin
      if (parity_flag[i].early >= at - TIME_SLACK)
        break;
      known = parity_flag[i].late < at - TIME_SLACK;
      value = parity_flag[i].value;
    end
  endfunction

  function automatic void judge_tag_parity(counter_check_t entry);
    bit known;
    bit value;
    if (entry.sampled == NEVER)
      return;
    parity_flag_at(entry.sampled, known, value);
    check_count++;
    if (!known) begin
      parity_open++;
      return;
    end
    parity_exact[value]++;
    if (value && parity_set_index >= 0)
      parity_one_after_error++;
    else if (parity_set_index >= 0 && entry.sampled < parity_flag[parity_set_index].early)
      parity_zero_before_flip++;
    else if (parity_set_index >= 0)
      parity_zero_after_clear++;
    if (entry.value[2] !== value)
      mismatch($sformatf("STATUS bit 2 reads %b, expected %b: the read completed at %0.3f ns, its synchronizer edge was at %0.3f ns",
                         entry.value[2], value, entry.acked, entry.sampled));
  endfunction

  function automatic void judge_status(counter_check_t entry);
    bit core_settled_ready = core_phase == PHASE_RUN && core_ready_time < entry.acked - 500.0;
    bit core_settled_reset = core_phase == PHASE_RESET && core_reset_falls[core_reset_falls.size() - 1] < entry.acked - 500.0;
    bit emu_settled_ready  = emu_phase == PHASE_RUN && emu_ready_time < entry.acked - 1000.0 && core_settled_ready &&
                             core_ready_time < entry.acked - 1000.0;
    bit emu_settled_reset  = emu_phase == PHASE_RESET && emu_reset_falls[emu_reset_falls.size() - 1] < entry.acked - 500.0;
    check_count++;
    if (entry.value[31:3] !== '0)
      mismatch($sformatf("STATUS reads 0x%08h with unused bits set", entry.value));
    judge_tag_parity(entry);
    if ((core_settled_ready && entry.value[0] !== 1'b1) || (core_settled_reset && entry.value[0] !== 1'b0))
      mismatch($sformatf("STATUS bit 0 reads %b against the core domain state", entry.value[0]));
    if ((emu_settled_ready && entry.value[1] !== 1'b1) || (emu_settled_reset && entry.value[1] !== 1'b0))
      mismatch($sformatf("STATUS bit 1 reads %b against the emulation link state", entry.value[1]));
  endfunction

  // ==========================================================================
  // Bench interface
  // ==========================================================================

  function automatic bit idle();
    foreach (tag_fetch[i])
      if (tag_fetch[i] >= 0)
        return 0;
    foreach (writes[i])
      if ((writes[i].state == WRITE_QUEUED || writes[i].state == WRITE_SENDING || writes[i].state == WRITE_COLLECTING) &&
          !writes[i].lossable)
        return 0;
    return pending_answers.size() == 0 && !req_holding && counter_checks.size() == 0 &&
           u_registers.status_reads.size() == 0;
  endfunction

  function automatic int demand_fetches(logic [31:0] line);
    int count = 0;
    if (line_fetches.exists(line))
      for (int i = 0; i < line_fetches[line].size(); i++)
        if (!fetches[line_fetches[line][i]].prefetch)
          count++;
    return count;
  endfunction

  function automatic realtime last_demand_offer(logic [31:0] line);
    realtime offered = NEVER;
    if (line_fetches.exists(line))
      for (int i = 0; i < line_fetches[line].size(); i++)
        if (!fetches[line_fetches[line][i]].prefetch)
          offered = fetches[line_fetches[line][i]].offered;
    return offered;
  endfunction

  // Answer of the latest judged read of the line: 1 error, 0 data, -1 none.
  function automatic int last_answer(logic [31:0] line);
    for (int i = reads.size() - 1; i >= 0; i--)
      if (reads[i].line == line && reads[i].judged)
        return reads[i].answer_error;
    return -1;
  endfunction

  function automatic realtime accepted_after(logic [31:0] line, realtime from);
    foreach (reads[i])
      if (reads[i].line == line && reads[i].accepted > from)
        return reads[i].accepted;
    return NEVER;
  endfunction

  // Edge of the first last beat of a fetch of the line taken after the given time
  function automatic realtime fill_done_after(logic [31:0] line, realtime from);
    realtime done = NEVER;
    if (line_fetches.exists(line))
      for (int i = 0; i < line_fetches[line].size(); i++)
        if (fetches[line_fetches[line][i]].done > from && fetches[line_fetches[line][i]].done < done)
          done = fetches[line_fetches[line][i]].done;
    return done;
  endfunction

  function automatic realtime write_accepted_after(logic [31:0] line, realtime from);
    foreach (writes[i])
      if (writes[i].line == line && writes[i].accepted > from)
        return writes[i].accepted;
    return NEVER;
  endfunction

  function automatic realtime prefetch_after(logic [31:0] line, realtime from);
    if (line_fetches.exists(line))
      for (int i = 0; i < line_fetches[line].size(); i++)
        if (fetches[line_fetches[line][i]].prefetch && fetches[line_fetches[line][i]].offered > from)
          return fetches[line_fetches[line][i]].offered;
    return NEVER;
  endfunction

  function automatic int demand_outstanding();
    int count = 0;
    foreach (tag_fetch[i])
      if (tag_fetch[i] >= 0 && !fetches[tag_fetch[i]].prefetch)
        count++;
    return count;
  endfunction

  function automatic int owed_responses();
    int owed = 0;
    foreach (tag_fetch[i])
      if (tag_fetch[i] >= 0)
        owed++;
    return owed;
  endfunction

  function automatic void start_emu_measure(bit strict);
    emu_measuring      = 1;
    emu_strict_rate    = strict;
    emu_measured_lines = 0;
  endfunction

  function automatic void stop_emu_measure();
    emu_measuring   = 0;
    emu_strict_rate = 0;
  endfunction

  function automatic real emu_cycles_per_line();
    if (emu_measured_lines < 2)
      return 0.0;
    return real'(emu_measure_last - emu_measure_first) / real'(emu_measured_lines - 1);
  endfunction

  function automatic void start_host_measure(int lines);
    host_measure_target = lines;
    host_measured_lines = 0;
  endfunction

  function automatic bit host_measure_done();
    return host_measure_target > 0 && host_measured_lines >= host_measure_target;
  endfunction

  function automatic real host_cycles_per_line();
    if (host_measured_lines == 0)
      return 0.0;
    return real'(host_measure_last - host_measure_first + 1) / real'(host_measured_lines);
  endfunction

  // Final sweep: every write that no reset could lose reached the host.
  function automatic void final_checks();
    foreach (writes[i]) begin
      check_count++;
      if ((writes[i].state == WRITE_QUEUED || writes[i].state == WRITE_SENDING) && !writes[i].lossable)
        mismatch($sformatf("emulator write of line %h never reached the host", writes[i].line));
    end
  endfunction

  function automatic void report();
    $display("SUMMARY reads %0d (answered with data %0d, with error %0d, never answered %0d, without a host read %0d)",
             reads_accepted, data_answers, error_answers, reads_never_answered, reads_without_host_read);
    $display("SUMMARY writes %0d (reached the host %0d), invalidates %0d",
             writes_accepted, host_writes_sent, invalidates_taken);
    $display("SUMMARY host reads %0d demand, %0d prefetch, responses %0d (with error %0d)",
             demand_reads_sent, prefetch_reads_sent, host_responses, host_error_responses);
    $display("SUMMARY register accesses %0d reads, %0d writes", u_registers.reads, u_registers.writes);
    $display("SUMMARY STATUS bit 2: %0d reads at 0, %0d at 1, %0d inside the lag",
             parity_exact[0], parity_exact[1], parity_open);
    $display("SUMMARY checks %0d, mismatches %0d", check_count, error_count);
  endfunction

endmodule
