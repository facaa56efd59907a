// ============================================================================
// guanaco_sb_tb.sv : self-checking top-level testbench of guanaco_sb
// ============================================================================

`timescale 1ns/1ps

module guanaco_sb_tb;

  import sb_pkg::*;
  import sb_ref_pkg::*;

  // ---------------------------------------------------------------- periods
  localparam realtime EMU_PERIOD = 40.0;
  localparam realtime CFG_PERIOD = 20.0;

  // ---------------------------------------------------------------- sources and regions
  localparam logic [7:0]  RACE_SOURCE   = 8'h7E;
  localparam logic [7:0]  FRESH_SOURCE  = 8'h7F;
  localparam logic [31:0] FRESH_REGION  = 32'h0800_0000;
  localparam logic [31:0] WRITE_REGION  = 32'h0900_0000;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic core_clk;
  logic emu_clk;
  logic cfg_clk;
  logic scan_clk = 1'b0;
  logic rst_core_n;
  logic rst_emu_n;
  logic rst_cfg_n;

  sb_tb_clock #(.PERIOD(1.0),        .PERIOD_ARG("period_ns"))     u_core_clock (.clk(core_clk));
  sb_tb_clock #(.PERIOD(EMU_PERIOD), .PERIOD_ARG("emu_period_ns")) u_emu_clock  (.clk(emu_clk));
  sb_tb_clock #(.PERIOD(CFG_PERIOD))                                u_cfg_clock  (.clk(cfg_clk));

  sb_tb_reset #(.SKEW(0.1)) u_core_reset (.clk(core_clk), .rst_n(rst_core_n));
  sb_tb_reset #(.SKEW(1.0)) u_emu_reset  (.clk(emu_clk),  .rst_n(rst_emu_n));
  sb_tb_reset #(.SKEW(1.0)) u_cfg_reset  (.clk(cfg_clk),  .rst_n(rst_cfg_n));

  logic         emu_req_valid;
  logic         emu_req_ready;
  logic         emu_req_write;
  logic [31:0]  emu_req_line;
  logic [7:0]   emu_req_source;
  logic [127:0] emu_req_data;
  logic         emu_req_last;
  logic         emu_rsp_valid;
  logic [127:0] emu_rsp_data;
  logic         emu_rsp_last;
  logic         emu_rsp_error;
  logic         host_req_valid;
  logic         host_req_ready;
  logic [63:0]  host_req_data;
  logic         host_req_last;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [5:0]   host_rsp_tag;
  logic [255:0] host_rsp_data;
  logic         host_rsp_last;
  logic         host_rsp_error;
  logic         host_inv_valid;
  logic         host_inv_ready;
  logic [31:0]  host_inv_line;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  guanaco_sb dut (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .emu_clk        (emu_clk),
    .rst_emu_n      (rst_emu_n),
    .cfg_clk        (cfg_clk),
    .rst_cfg_n      (rst_cfg_n),
    .scan_clk       (scan_clk),
    .emu_req_valid  (emu_req_valid),
    .emu_req_ready  (emu_req_ready),
    .emu_req_write  (emu_req_write),
    .emu_req_line   (emu_req_line),
    .emu_req_source (emu_req_source),
    .emu_req_data   (emu_req_data),
    .emu_req_last   (emu_req_last),
    .emu_rsp_valid  (emu_rsp_valid),
    .emu_rsp_data   (emu_rsp_data),
    .emu_rsp_last   (emu_rsp_last),
    .emu_rsp_error  (emu_rsp_error),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_req_last  (host_req_last),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error),
    .host_inv_valid (host_inv_valid),
    .host_inv_ready (host_inv_ready),
    .host_inv_line  (host_inv_line),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Drivers and the reference model
  // ==========================================================================

  sb_tb_emu_master u_emu (
    .emu_clk        (emu_clk),
    .rst_emu_n      (rst_emu_n),
    .emu_req_valid  (emu_req_valid),
    .emu_req_ready  (emu_req_ready),
    .emu_req_write  (emu_req_write),
    .emu_req_line   (emu_req_line),
    .emu_req_source (emu_req_source),
    .emu_req_data   (emu_req_data),
    .emu_req_last   (emu_req_last)
  );

  sb_tb_host u_host (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error)
  );

  sb_tb_invalidate u_inv (
    .core_clk       (core_clk),
    .host_inv_valid (host_inv_valid),
    .host_inv_ready (host_inv_ready),
    .host_inv_line  (host_inv_line)
  );

  sb_tb_reg_master u_reg (
    .cfg_clk   (cfg_clk),
    .rst_cfg_n (rst_cfg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  sb_ref_model u_model (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .emu_clk        (emu_clk),
    .rst_emu_n      (rst_emu_n),
    .cfg_clk        (cfg_clk),
    .rst_cfg_n      (rst_cfg_n),
    .emu_req_valid  (emu_req_valid),
    .emu_req_ready  (emu_req_ready),
    .emu_req_write  (emu_req_write),
    .emu_req_line   (emu_req_line),
    .emu_req_source (emu_req_source),
    .emu_req_data   (emu_req_data),
    .emu_req_last   (emu_req_last),
    .emu_rsp_valid  (emu_rsp_valid),
    .emu_rsp_data   (emu_rsp_data),
    .emu_rsp_last   (emu_rsp_last),
    .emu_rsp_error  (emu_rsp_error),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_req_last  (host_req_last),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error),
    .host_inv_valid (host_inv_valid),
    .host_inv_ready (host_inv_ready),
    .host_inv_line  (host_inv_line),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name = "workload";
  realtime time_limit = 200000.0;
  int      seed = 1;

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    @(posedge core_clk);
    $display("NOTE core_clk period %0.3f ns, emu_clk period %0.3f ns", u_core_clock.period, u_emu_clock.period);

    case (test_name)
      "workload":    run_workload();
      "coherence":   run_coherence();
      "host_faults": run_host_faults();
      "reset_core":  run_reset_core();
      "reset_emu":   run_reset_emu();
      "reset_cfg":   run_reset_cfg();
      "reset_sweep": run_reset_sweep();
      "emu_speed":   run_emu_speed();
      "streams":     run_streams();
      "registers":   run_registers();
      "parity":      run_parity();
      "interlock":   run_interlock();
      default:       mismatch($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Every reset port is low from time zero, but from a random start the
  // synchronized resets still show random levels at the first three edges of
  // their clocks, so the design's disable iff cannot hold its assertions off
  // there. They are switched on after the fourth edge of every clock, which
  // is well inside the shortest power-up reset of 8 cycles.
  initial begin
    $assertoff;
    fork
      repeat (4) @(posedge core_clk);
      repeat (4) @(posedge emu_clk);
      repeat (4) @(posedge cfg_clk);
    join
    $asserton;
  end

  // The request queue and the Gray emulation count rely on core_clk running
  // at least three times as fast as emu_clk whenever both run.
  always @(posedge emu_clk) begin
    if (u_core_clock.running && u_emu_clock.running
        && 3.0 * u_core_clock.period > u_emu_clock.period)
      mismatch($sformatf("clock ratio: core_clk period %0.3f ns is over a third of emu_clk period %0.3f ns",
                         u_core_clock.period, u_emu_clock.period));
  end

  // Every edge that a clock generator makes must reach the processes that
  // wait for it. A fall before the first rise is the clock leaving its
  // unknown or random start value, which the generator does not count.
  int core_rises_seen = 0;
  int core_falls_seen = 0;
  int emu_rises_seen  = 0;
  int emu_falls_seen  = 0;

  always @(posedge core_clk) begin
    core_rises_seen++;
    if (core_rises_seen != u_core_clock.rises)
      mismatch($sformatf("bench: %0d rising edges of core_clk made, %0d seen", u_core_clock.rises, core_rises_seen));
  end

  always @(negedge core_clk) begin
    if (u_core_clock.rises > 0) begin
      core_falls_seen++;
      if (core_falls_seen != u_core_clock.falls)
        mismatch($sformatf("bench: %0d falling edges of core_clk made, %0d seen", u_core_clock.falls, core_falls_seen));
    end
  end

  always @(posedge emu_clk) begin
    emu_rises_seen++;
    if (emu_rises_seen != u_emu_clock.rises)
      mismatch($sformatf("bench: %0d rising edges of emu_clk made, %0d seen", u_emu_clock.rises, emu_rises_seen));
  end

  always @(negedge emu_clk) begin
    if (u_emu_clock.rises > 0) begin
      emu_falls_seen++;
      if (emu_falls_seen != u_emu_clock.falls)
        mismatch($sformatf("bench: %0d falling edges of emu_clk made, %0d seen", u_emu_clock.falls, emu_falls_seen));
    end
  end

  // Watchdog and early stop
  initial begin
    forever begin
      #500.0;
      if ($realtime > time_limit) begin
        mismatch($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        end_run();
      end
      if (error_count >= 10)
        end_run();
    end
  end

  function automatic void end_run();
    u_model.report();
    $display("SUMMARY bench: request beats taken %0d (abandoned in reset %0d), responses sent %0d (with error %0d), invalidates %0d",
             u_emu.accepted, u_emu.abandoned, u_host.responses, u_host.errors_sent, u_inv.taken);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic finish_run();
    logic [31:0] hits;
    drain(30000.0);
    u_model.final_checks();
    register_read(REG_HITS, hits);
    $display("SUMMARY HITS register %0d", hits);
    $display("RUN %s ended at %0.1f ns", test_name, $realtime);
    end_run();
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // A process that resumes from a delay at a clock edge and then waits for
  // an edge of that clock can hide the edge from every other process in the
  // simulator, so each delay of the run ends with a zero delay.
  task automatic wait_ns(realtime delay);
    #(delay);
    #0;
  endtask

  // ---------------------------------------------------------------- cycles and edges
  realtime core_edge_seen = 0.0;

  always @(posedge core_clk) core_edge_seen = $realtime;

  function automatic realtime cycles(int count);
    return real'(count) * u_core_clock.period;
  endfunction

  function automatic realtime emu_cycles(int count);
    return real'(count) * u_emu_clock.period;
  endfunction

  localparam int NO_DISTANCE = 1 << 30;

  function automatic int cycles_between(realtime from, realtime to);
    if (from == NEVER || to == NEVER)
      return NO_DISTANCE;
    return int'((to - from) / u_core_clock.period);
  endfunction

  function automatic string distance_text(int distance);
    return distance == NO_DISTANCE ? "no" : $sformatf("%0d", distance);
  endfunction

  function automatic realtime on_grid(realtime at);
    return $floor(at * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic bit same_time(realtime first, realtime second);
    return first - second < 0.0005 && second - first < 0.0005;
  endfunction

  // A core edge at the time of an emulation edge still samples the old value
  // of an emulation flop, so the first core edge after it is the next one.
  function automatic realtime core_edge_after(realtime at);
    real steps = $floor((at - core_edge_seen) / u_core_clock.period + 0.0001) + 1.0;
    return on_grid(core_edge_seen + steps * u_core_clock.period);
  endfunction

  // Time from an emulation edge to the next core edge, in core cycles
  function automatic real edge_phase(realtime at);
    return at == NEVER ? -1.0 : (core_edge_after(at) - at) / u_core_clock.period;
  endfunction

  task automatic wait_emu(int cycles);
    repeat (cycles) @(posedge emu_clk);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    u_reg.read(address, value);
  endtask

  // STATUS in the first cfg_clk cycle after a reset has ended. After a
  // register reset the access starts in the cycle in which it ends.
  task automatic status_after_reset(bit register_reset = 0);
    logic [31:0] value;
    bit          done;
    if (register_reset) begin
      u_reg.access(0, REG_STATUS, '0, value, done);
      u_reg.finish();
    end else begin
      register_read(REG_STATUS, value);
    end
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] value);
    u_reg.write(address, value);
  endtask

  task automatic wait_ready(realtime limit);
    realtime give_up = $realtime + limit;
    while (!(u_model.core_phase == PHASE_RUN && u_model.emu_phase == PHASE_RUN) && $realtime < give_up)
      @(posedge core_clk);
    if ($realtime >= give_up) begin
      mismatch("the block did not come out of reset");
      end_run();
    end
  endtask

  // Every reset is held from time zero for the given cycles of its own clock.
  // The request queue's read pointer starts unknown, so rst_core_n rises only
  // after rst_emu_n has been low for five emulation cycles and before
  // rst_emu_n rises: the core then follows the closed writer without
  // counting, and LOST starts exact.
  localparam int POWER_UP_EMU_CYCLES = 5;

  task automatic bring_up(int core_cycles, int emu_cycles, int cfg_cycles);
    logic [31:0] value;
    if (emu_cycles < POWER_UP_EMU_CYCLES + 2)
      mismatch($sformatf("bench: rst_emu_n held %0d cycles at power-up, too short to release rst_core_n inside it", emu_cycles));
    fork
      begin
        repeat (POWER_UP_EMU_CYCLES) @(posedge emu_clk);
        u_core_reset.release_after(core_cycles);
        check_count++;
        if (rst_emu_n !== 1'b0)
          mismatch("bench: rst_core_n did not rise inside the power-up emulation reset");
      end
      u_emu_reset.release_after(emu_cycles);
      u_cfg_reset.release_after(cfg_cycles);
    join
    wait_ready(5000.0);
    register_read(REG_ID, value);
    register_read(REG_STREAM_EN, value);
  endtask

  // All three resets are released after 8 cycles of their own clocks, so the
  // core leaves reset long before emu_clk has cleared the emulation side. No
  // request has been made, so LOST must read 0.
  task automatic power_up_together();
    logic [31:0] value;
    fork
      u_core_reset.release_after(8);
      u_emu_reset.release_after(8);
      u_cfg_reset.release_after(8);
    join
    wait_ready(5000.0);
    register_read(REG_ID, value);
    register_read(REG_STREAM_EN, value);
    register_read(REG_LOST, value);
    check_count++;
    if (value != 32'd0)
      mismatch($sformatf("LOST reads %0d after a power-up with the resets released together", value));
  endtask

  task automatic drain(realtime limit);
    realtime give_up = $realtime + limit;
    u_host.release_held();
    u_host.pause_until  = 0.0;
    u_host.stall_forced  = 0;
    u_host.stall_until   = 0.0;
    u_host.ready_percent = 100;
    u_emu.wait_quiet(limit);
    while (!(u_model.idle() && u_host.quiet() && u_inv.quiet()) && $realtime < give_up)
      @(posedge core_clk);
    if ($realtime >= give_up)
      mismatch($sformatf("traffic did not drain (%0d responses owed)", u_model.owed_responses()));
    wait_ns(200.0);
  endtask

  // Reads every counter; the model judges them once their window has passed.
  task automatic check_counters();
    logic [31:0] value;
    for (logic [7:0] address = REG_STATUS; address <= REG_HOST_ERRORS; address++)
      register_read(address, value);
    while (u_model.counter_checks.size() > 0 || u_model.u_registers.status_reads.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic set_emu_period(realtime period);
    u_emu_clock.stop();
    wait_ns(emu_cycles(1) + 1.0);
    u_emu_clock.set_period(period);
    u_emu_clock.start();
  endtask

  // The request queued now is taken at the returned edge if the link is ready.
  // A request still queued or in progress would take that edge, so it is let
  // through first, with the three edges after it at which ready is low.
  task automatic plan_edge(output realtime accept_edge);
    realtime seen;
    if (!u_emu.quiet()) begin
      u_emu.wait_quiet(20000.0);
      wait_emu(3);
    end
    @(posedge emu_clk);
    seen = $realtime;
    wait_ns(1.5);
    accept_edge = on_grid(seen + emu_cycles(2));
  endtask

  // A request accepted at the planned edge, else the first one after it
  function automatic realtime read_accepted(logic [31:0] line, realtime planned);
    return u_model.accepted_after(line, planned - emu_cycles(1) / 2.0);
  endfunction

  // ---------------------------------------------------------------- lookup edges
  // A request with nothing ahead of it reaches L0 a fixed number of core
  // cycles after the first core edge behind its accepting edge, since the
  // queue's write pointer passes a two-flop synchronizer. A header leaves
  // HEADER_AFTER_L0 cycles after its L0 edge while the host channel is idle.
  int lookup_cycles = 0;
  int write_cycles  = 0;

  function automatic realtime read_lookup(realtime accept_edge);
    return core_edge_after(accept_edge) + cycles(lookup_cycles);
  endfunction

  function automatic realtime write_lookup(realtime first_beat);
    return core_edge_after(first_beat + emu_cycles(3)) + cycles(write_cycles);
  endfunction

  function automatic realtime header_to_lookup(realtime offered);
    return offered == NEVER ? NEVER : offered - cycles(HEADER_AFTER_L0);
  endfunction

  // ---------------------------------------------------------------- race distances
  // Each distance that a race names must be reached in some case.
  int race_reached [string][int];

  function automatic void race_reach(string race, int distance);
    race_reached[race][distance]++;
  endfunction

  typedef int distance_list_t [$];

  function automatic distance_list_t span(int low, int high, int step);
    distance_list_t distances;
    for (int distance = low; distance <= high; distance += step)
      distances.push_back(distance);
    return distances;
  endfunction

  task automatic race_require(string race, distance_list_t distances);
    string names = "";
    string row   = "";
    foreach (distances[i]) begin
      int count = race_reached.exists(race) && race_reached[race].exists(distances[i]) ? race_reached[race][distances[i]] : 0;
      names = {names, $sformatf(" %0d", distances[i])};
      row   = {row, $sformatf(" %0d", count)};
      check_count++;
      if (count == 0)
        mismatch($sformatf("%s: no case reached %0d cycles", race, distances[i]));
    end
    $display("COVER %s distance%s:%s", race, names, row);
  endtask

  task automatic settle_emu();
    u_emu.wait_quiet(20000.0);
    wait_emu(9);
  endtask

  // ---------------------------------------------------------------- streams
  typedef struct {
    logic [7:0]  source;
    logic [31:0] next;
    int          stride;
  } stream_t;

  stream_t streams[32];

  function automatic void stream_init(int index, logic [7:0] source, logic [31:0] base, int stride);
    streams[index].source = source;
    streams[index].next   = base;
    streams[index].stride = stride;
  endfunction

  function automatic void stream_read(int index);
    u_emu.read(streams[index].next, streams[index].source);
    streams[index].next = streams[index].next + 32'(streams[index].stride);
  endfunction

  function automatic logic [31:0] fresh_line();
    return FRESH_REGION | ($urandom & 32'h00FF_FFFF);
  endfunction

  // ---------------------------------------------------------------- background traffic
  bit traffic_on;

  task automatic traffic_loop(int streams_used);
    while (traffic_on) begin
      if (u_emu.commands.size() < 2) begin
        int choice = $urandom_range(99, 0);
        if (choice < 60)
          stream_read($urandom_range(streams_used - 1, 0));
        else if (choice < 75)
          u_emu.read(fresh_line(), FRESH_SOURCE);
        else if (choice < 90)
          u_emu.write(WRITE_REGION | ($urandom & 32'hFFF), FRESH_SOURCE, u_emu.random_line());
        else
          u_inv.invalidate(streams[$urandom_range(streams_used - 1, 0)].next + 32'($urandom_range(6, 0)));
      end
      @(posedge emu_clk);
    end
  endtask

  task automatic start_traffic(int streams_used);
    traffic_on = 1;
    fork
      traffic_loop(streams_used);
    join_none
  endtask

  function automatic void stop_traffic();
    traffic_on = 0;
  endfunction

  // ---------------------------------------------------------------- phase without error answers
  int phase_errors;

  function automatic void phase_begin();
    phase_errors = u_model.error_answers;
  endfunction

  function automatic void phase_expect_clean(string what);
    check_count++;
    if (u_model.error_answers != phase_errors)
      mismatch($sformatf("%s: %0d reads answered with error", what, u_model.error_answers - phase_errors));
  endfunction

  // ==========================================================================
  // workload
  // ==========================================================================

  localparam int WORKLOAD_STREAMS = 16;
  localparam int TRAIN_ROUNDS     = 5;
  localparam int WORKLOAD_ROUNDS  = 10;
  localparam int BURST_LINES      = 128;

  function automatic void workload_round(int round);
    for (int s = 0; s < WORKLOAD_STREAMS; s++) begin
      stream_read(s);
      if ((round * WORKLOAD_STREAMS + s) % 6 == 5)
        u_emu.write(WRITE_REGION | 32'(round * 64 + s), 8'h10 + 8'(s), u_emu.random_line());
      if ((round * WORKLOAD_STREAMS + s) % 9 == 8)
        u_emu.write(streams[s].next + 32'(4 * streams[s].stride), 8'h10 + 8'(s), u_emu.random_line());
      if ((round * WORKLOAD_STREAMS + s) % 11 == 10)
        u_inv.invalidate(streams[(s + 5) % WORKLOAD_STREAMS].next + 32'd2);
    end
  endfunction

  // Streams train one line ahead; then their distance opens behind a silent
  // host, and the held lines return in one burst while new prefetches follow.
  task automatic run_workload();
    int strides[WORKLOAD_STREAMS] = '{1, 1, 2, 1, -1, 1, 3, 1, 1, 2, 1, -1, 1, 1, 4, 1};
    realtime give_up;
    time_limit = 60000.0;
    bring_up(12, 10, 10);
    register_write(REG_PF_TAG_CAP, 32'd60);
    register_write(REG_PF_DISTANCE, 32'd1);
    wait_ns(200.0);

    u_host.set_demand_latency(8, 30);
    u_host.set_prefetch_latency(2, 6);
    u_emu.set_pace(0, 0);
    for (int s = 0; s < WORKLOAD_STREAMS; s++)
      stream_init(s, 8'h10 + 8'(s), 32'h0010_0000 * (s + 1) + 32'(4 * s), strides[s]);

    for (int round = 0; round < TRAIN_ROUNDS; round++)
      workload_round(round);
    wait_emu(2);
    u_model.start_emu_measure(1);
    while (u_emu.commands.size() > 4)
      @(posedge emu_clk);
    for (int round = TRAIN_ROUNDS; round < WORKLOAD_ROUNDS; round++)
      workload_round(round);

    u_host.hold_prefetch = 1;
    register_write(REG_PF_DISTANCE, 32'd16);
    give_up = $realtime + 1000.0;
    while (u_model.prefetch_outstanding < 56 && $realtime < give_up)
      @(posedge core_clk);
    $display("NOTE burst starts with %0d prefetch reads held, %0d requests taken",
             u_model.prefetch_outstanding, u_emu.accepted);
    u_model.start_host_measure(BURST_LINES);
    u_host.release_held();

    u_emu.wait_quiet(40000.0);
    u_model.stop_emu_measure();
    check_count++;
    if (!u_model.host_measure_done())
      mismatch($sformatf("the host burst held only %0d lines", u_model.host_measured_lines));
    $display("FIGURE host_cycles_per_line %0.3f", u_model.host_cycles_per_line());
    $display("FIGURE emu_cycles_per_line %0.3f", u_model.emu_cycles_per_line());
    $display("NOTE burst of %0d lines, %0d requests measured back to back",
             u_model.host_measured_lines, u_model.emu_measured_lines);
    drain(20000.0);
    check_counters();
  endtask

  // ==========================================================================
  // coherence
  // ==========================================================================

  int race_cases;
  int race_skipped;

  task automatic held_line(output logic [31:0] line, output bit found);
    realtime give_up = $realtime + 3000.0;
    found = 0;
    while (!found && $realtime < give_up) begin
      found = u_host.pick_held(32'h0, 32'hFFFF_FFFF, line);
      if (!found)
        @(posedge core_clk);
    end
    if (!found) begin
      race_skipped++;
      mismatch("no held prefetch line to race against");
    end
  endtask

  // Reads of race lines would train a stream on the race source, so a fresh
  // line after each case breaks its stride.
  function automatic void break_race_stride();
    u_emu.read(fresh_line(), RACE_SOURCE);
  endfunction

  task automatic wait_answered();
    wait_emu(9);
    while (u_model.pending_answers.size() > 0)
      @(posedge emu_clk);
  endtask

  task automatic train_race_streams(int count, logic [7:0] first_source, logic [31:0] base);
    for (int s = 0; s < count; s++)
      stream_init(s, first_source + 8'(s), base + 32'h0001_0000 * s + 32'(16 * s), 1);
    for (int round = 0; round < 4; round++)
      for (int s = 0; s < count; s++)
        stream_read(s);
    settle_emu();
  endtask

  // Emulator write against the fill of an in-flight prefetch of the line,
  // the last beat of the fill placed around the write's L0 edge.
  task automatic race_write_fill(int offset);
    logic [31:0] line;
    bit          found;
    realtime     accept_edge;
    realtime     start;
    int          distance;
    held_line(line, found);
    if (!found)
      return;
    forget_line(line);
    plan_edge(accept_edge);
    start = $realtime;
    u_emu.write(line, RACE_SOURCE, u_emu.random_line());
    u_host.release_line_at(line, write_lookup(accept_edge) + cycles(offset));
    wait_emu(5);
    u_emu.read(line, RACE_SOURCE);
    wait_answered();
    distance = cycles_between(header_to_lookup(write_offer(line)), u_model.fill_done_after(line, start));
    race_reach("write against fill", distance);
    $display("NOTE write against fill at %0d: last beat %s cycles from the write's L0 edge at phase %0.2f", offset,
             distance_text(distance), edge_phase(write_accepted(line, accept_edge) + emu_cycles(3)));
    break_race_stride();
    race_cases++;
  endtask

  // Host invalidate taken at an offset from the last beat of the fill.
  task automatic race_invalidate_fill(int offset);
    logic [31:0] line;
    bit          found;
    realtime     fill_edge;
    int          distance;
    held_line(line, found);
    if (!found)
      return;
    forget_line(line);
    @(posedge core_clk);
    fill_edge = $realtime + cycles(30);
    u_host.release_line_at(line, fill_edge);
    u_inv.invalidate_at(line, fill_edge + cycles(offset));
    wait_ns(60.0);
    distance = cycles_between(u_model.fill_done_after(line, fill_edge - cycles(31)), invalidate_take(line));
    race_reach("invalidate against fill", distance);
    $display("NOTE invalidate against fill at %0d: invalidate taken %s cycles after the last beat", offset, distance_text(distance));
    u_emu.read(line, RACE_SOURCE);
    wait_answered();
    u_emu.read(line, RACE_SOURCE);
    wait_answered();
    break_race_stride();
    race_cases++;
  endtask

  // Fill completing while the read of the line is in the pipeline.
  task automatic race_read_fill(int offset);
    logic [31:0] line;
    bit          found;
    realtime     accept_edge;
    int          demand_reads;
    int          distance;
    int          placed;
    held_line(line, found);
    if (!found)
      return;
    demand_reads = u_model.demand_fetches(line);
    plan_edge(accept_edge);
    u_emu.read(line, RACE_SOURCE);
    u_host.release_line_at(line, core_edge_after(accept_edge) + cycles(offset));
    wait_answered();
    distance = cycles_between(read_lookup(read_accepted(line, accept_edge)),
                              u_model.fill_done_after(line, accept_edge - emu_cycles(2)));
    placed = cycles_between(core_edge_after(read_accepted(line, accept_edge)), u_model.fill_done_after(line, accept_edge - emu_cycles(2)));
    race_reach("read against fill", placed);
    check_count++;
    if (u_model.demand_fetches(line) != demand_reads)
      mismatch($sformatf("a read of line %h racing its prefetch fill by %s cycles from its L0 edge sent a second host read",
                         line, distance_text(distance)));
    $display("NOTE read against fill at %0d: last beat %s cycles after the read's first core edge, %s from its L0 edge, at phase %0.2f",
             offset, distance_text(placed), distance_text(distance), edge_phase(read_accepted(line, accept_edge)));
    break_race_stride();
    race_cases++;
  endtask

  // Write then read of one line with the host request channel stalled.
  task automatic race_write_read_stalled(logic [31:0] line, bit in_flight);
    realtime accept_edge;
    plan_edge(accept_edge);
    u_emu.write(line, RACE_SOURCE, u_emu.random_line());
    u_emu.read(line, RACE_SOURCE);
    u_host.stall_from  = accept_edge + emu_cycles(3) + cycles(2);
    u_host.stall_until = u_host.stall_from + cycles(50);
    if (in_flight)
      u_host.release_line_at(line, accept_edge + emu_cycles(3) + cycles(60) + cycles(1) / 2.0);
    wait_emu(6);
    wait_answered();
    break_race_stride();
    race_cases++;
  endtask

  task automatic race_read_write(logic [31:0] line);
    u_emu.read(line, RACE_SOURCE);
    u_emu.write(line, RACE_SOURCE, u_emu.random_line());
    wait_emu(6);
    wait_answered();
    u_emu.read(line, RACE_SOURCE);
    wait_answered();
    break_race_stride();
    race_cases++;
  endtask

  // A first write behind a stalled host request channel keeps the write
  // buffer busy, so a second write waits at the queue head with a read of its
  // line behind it. Once the channel opens, the read reaches L0 right after
  // the write unless the set interlock holds it, and a read compared before
  // the clear would return the cached line from before the write.
  task automatic race_write_read_queued(logic [31:0] line);
    u_host.stall_forced = 1;
    u_emu.write(fresh_line(), RACE_SOURCE, u_emu.random_line());
    u_emu.write(line, RACE_SOURCE, u_emu.random_line());
    u_emu.read(line, RACE_SOURCE);
    u_emu.wait_quiet(2000.0);
    wait_ns(1.0);
    u_host.stall_forced = 0;
    wait_answered();
    break_race_stride();
    race_cases++;
  endtask

  // Invalidate taken shortly before or after the read is accepted.
  task automatic race_invalidate_read(logic [31:0] line, int offset);
    realtime accept_edge;
    int      placed;
    forget_line(line);
    plan_edge(accept_edge);
    u_inv.invalidate_at(line, core_edge_after(accept_edge) + cycles(offset));
    u_emu.read(line, RACE_SOURCE);
    wait_answered();
    placed = cycles_between(core_edge_after(read_accepted(line, accept_edge)), invalidate_take(line));
    race_reach("invalidate against read", placed);
    $display("NOTE invalidate against read at %0d: invalidate taken %s cycles after the read's first core edge, %s from its L0 edge, at phase %0.2f",
             offset, distance_text(placed), distance_text(cycles_between(read_lookup(read_accepted(line, accept_edge)), invalidate_take(line))),
             edge_phase(read_accepted(line, accept_edge)));
    u_emu.read(line, RACE_SOURCE);
    wait_answered();
    break_race_stride();
    race_cases++;
  endtask

  task automatic cached_line(output logic [31:0] line, output bit found);
    held_line(line, found);
    if (!found)
      return;
    u_host.release_line_at(line, core_edge_after($realtime) + cycles(10));
    wait_ns(40.0);
  endtask

  task automatic run_coherence();
    logic [31:0]    line;
    bit             found;
    int             write_offsets[15] = '{-30, -20, -12, -6, -3, -1, 0, 1, 2, 3, 5, 8, 12, 20, 35};
    distance_list_t write_distances;
    time_limit = 150000.0;
    bring_up(12, 10, 10);
    register_write(REG_PF_TAG_CAP, 32'd60);
    register_write(REG_PF_DISTANCE, 32'd16);
    u_host.hold_prefetch = 1;
    u_host.set_demand_latency(8, 25);
    u_emu.set_pace(0, 0);
    u_inv.gap_max = 0;
    train_race_streams(4, 8'h20, 32'h0200_0000);
    $display("NOTE %0d prefetch reads held for the races", u_host.held_count());
    measure_lookup_delay();
    measure_write_delay();

    foreach (write_offsets[i])
      race_write_fill(write_offsets[i]);
    for (int offset = -8; offset <= 8; offset++)
      race_invalidate_fill(offset);
    for (int offset = -4; offset <= 14; offset += 2)
      race_read_fill(offset);
    foreach (write_offsets[i])
      write_distances.push_back(write_offsets[i]);
    race_require("write against fill", write_distances);
    race_require("invalidate against fill", span(-8, 8, 1));
    race_require("read against fill", span(-4, 14, 2));

    held_line(line, found);
    if (found)
      race_write_read_stalled(line, 1);
    race_write_read_stalled(fresh_line(), 0);
    cached_line(line, found);
    if (found)
      race_write_read_stalled(line, 0);

    race_read_write(fresh_line());
    cached_line(line, found);
    if (found)
      race_read_write(line);

    cached_line(line, found);
    if (found)
      race_write_read_queued(line);

    for (int offset = -6; offset <= 2; offset += 2) begin
      cached_line(line, found);
      if (found)
        race_invalidate_read(line, offset);
      race_invalidate_read(fresh_line(), offset);
    end
    race_require("invalidate against read", span(-6, 2, 2));

    run_murphi_cases();
    run_review_cases();
    $display("NOTE %0d race cases run, %0d could not be set up", race_cases, race_skipped);
    drain(20000.0);
    check_counters();
  endtask

  // Read, write or invalidate, read again: the second read takes a new tag.
  task automatic murphi_poisoned_reread(bit use_invalidate);
    logic [31:0] line = fresh_line();
    int          sent = u_model.host_writes_sent;
    realtime     give_up;
    u_host.hold_lines[line] = 1;
    u_emu.read(line, RACE_SOURCE);
    give_up = $realtime + 1000.0;
    while (!u_host.is_owed(line) && $realtime < give_up)
      @(posedge core_clk);
    if (use_invalidate)
      u_inv.invalidate(line);
    else
      u_emu.write(line, RACE_SOURCE, u_emu.random_line());
    u_emu.read(line, RACE_SOURCE);
    give_up = $realtime + 1000.0;
    while (u_model.host_writes_sent == sent && !use_invalidate && $realtime < give_up)
      @(posedge core_clk);
    wait_ns(20.0);
    u_host.hold_lines.delete(line);
    u_host.release_line_at(line, core_edge_after($realtime) + cycles(4));
    u_host.release_line_at(line, core_edge_after($realtime) + cycles(8));
    break_race_stride();
    settle_emu();
    race_cases++;
  endtask

  // A read attaches to a prefetch whose header is still queued, then a write follows.
  task automatic murphi_queued_prefetch();
    logic [31:0] line;
    u_host.release_held();
    u_host.set_prefetch_latency(8, 20);
    stream_init(4, 8'h24, 32'h0280_0000, 1);
    for (int i = 0; i < 4; i++)
      stream_read(4);
    settle_emu();
    wait_ns(600.0);
    u_host.stall_forced = 1;
    line = streams[4].next + 32'd16;
    stream_read(4);
    wait_emu(6);
    u_emu.read(line, RACE_SOURCE);
    u_emu.write(line, RACE_SOURCE, u_emu.random_line());
    u_emu.wait_quiet(2000.0);
    wait_emu(2);
    u_host.stall_forced = 0;
    u_emu.read(line, RACE_SOURCE);
    break_race_stride();
    settle_emu();
    $display("NOTE queued prefetch case: prefetch header of line %h %s", line,
             line inside {u_host.prefetch_lines} ? "seen" : "not seen");
    race_cases++;
  endtask

  // Invalidate offered a few cycles after the prefetch header.
  task automatic murphi_invalidate_after_issue(int offset);
    logic [31:0] line;
    int          headers = u_host.prefetch_headers;
    realtime     give_up = $realtime + 1500.0;
    realtime     issued;
    stream_read(4);
    while (u_host.prefetch_headers == headers && $realtime < give_up)
      @(posedge core_clk);
    if (u_host.prefetch_headers == headers) begin
      race_skipped++;
      mismatch("no prefetch header to race an invalidate against");
      return;
    end
    line   = u_host.prefetch_lines[u_host.prefetch_lines.size() - 1];
    issued = u_host.last_prefetch_time;
    forget_line(line);
    u_inv.invalidate_at(line, issued + cycles(offset));
    wait_ns(200.0);
    race_reach("invalidate after prefetch issue", cycles_between(issued, invalidate_take(line)));
    $display("NOTE invalidate after prefetch issue at %0d: invalidate taken %s cycles after the header", offset,
             distance_text(cycles_between(issued, invalidate_take(line))));
    u_emu.read(line, RACE_SOURCE);
    break_race_stride();
    settle_emu();
    race_cases++;
  endtask

  // More demand misses than free tags behind a silent host.
  task automatic murphi_tag_exhaustion();
    register_write(REG_PF_TAG_CAP, 32'd127);
    u_host.hold_prefetch = 1;
    for (int s = 0; s < 4; s++)
      stream_init(8 + s, 8'h28 + 8'(s), 32'h02C0_0000 + 32'h0001_0000 * s, 1);
    for (int round = 0; round < 4; round++)
      for (int s = 0; s < 4; s++)
        stream_read(8 + s);
    settle_emu();
    wait_ns(1000.0);
    $display("NOTE tag exhaustion case with %0d prefetch reads held", u_host.held_count());
    u_host.hold_demand = 1;
    for (int i = 0; i < 8; i++)
      u_emu.read(fresh_line(), RACE_SOURCE);
    wait_ns(600.0);
    u_host.release_held();
    break_race_stride();
    settle_emu();
    race_cases++;
  endtask

  task automatic run_murphi_cases();
    murphi_poisoned_reread(0);
    murphi_poisoned_reread(1);
    murphi_queued_prefetch();
    u_host.set_prefetch_latency(6, 6);
    for (int offset = 2; offset <= 14; offset++)
      murphi_invalidate_after_issue(offset);
    race_require("invalidate after prefetch issue", span(2, 14, 1));
    u_host.set_prefetch_latency(8, 60);
    murphi_tag_exhaustion();
  endtask

  // ---------------------------------------------------------------- second review cases
  // A miss's header leaves HEADER_AFTER_L0 cycles after its L0 edge, which
  // places the lookup of a read relative to its accepting edge.
  task automatic measure_lookup_delay();
    logic [31:0] line = fresh_line();
    realtime     accept_edge;
    realtime     accepted;
    realtime     lookup;
    realtime     give_up;
    plan_edge(accept_edge);
    u_emu.read(line, RACE_SOURCE);
    give_up = $realtime + 1000.0;
    while (u_model.last_demand_offer(line) == NEVER && $realtime < give_up)
      @(posedge core_clk);
    accepted      = read_accepted(line, accept_edge);
    lookup        = header_to_lookup(u_model.last_demand_offer(line));
    lookup_cycles = cycles_between(core_edge_after(accepted), lookup);
    check_count++;
    if (accepted == NEVER || lookup == NEVER || lookup < accepted || lookup - accepted > cycles(20))
      mismatch($sformatf("a miss accepted at %0.1f ns left at %0.1f ns", accepted, u_model.last_demand_offer(line)));
    $display("NOTE a read reaches L0 %0d cycles after the first core edge behind its accepting edge (%0.3f ns after it)",
             lookup_cycles, lookup - accepted);
    wait_answered();
  endtask

  function automatic string answer_name(int answer);
    return answer < 0 ? "none" : (answer == 1 ? "error" : "data");
  endfunction

  // AR-1: a cached line read during a run of invalidates to other lines of its set.
  task automatic review_invalidate_run();
    logic [31:0] line;
    bit          found;
    int          fetched;
    realtime     give_up;
    cached_line(line, found);
    if (!found)
      return;
    fetched = u_model.demand_fetches(line);
    for (int k = 1; k <= 200; k++)
      u_inv.invalidate(line + 32'(64 * k));
    repeat (100) @(posedge core_clk);
    u_emu.read(line, RACE_SOURCE);
    wait_answered();
    check_count++;
    if (u_model.last_answer(line) != 0 || u_model.demand_fetches(line) != fetched)
      mismatch($sformatf("AR-1: the read of cached line %h among 200 invalidates of its set was answered with %s after %0d host reads",
                         line, answer_name(u_model.last_answer(line)), u_model.demand_fetches(line) - fetched));
    $display("NOTE AR-1: read of a cached line among invalidates of its set answered with %s, %0d invalidates taken by then",
             answer_name(u_model.last_answer(line)), u_inv.taken);
    give_up = $realtime + 5000.0;
    while (!u_inv.quiet() && $realtime < give_up)
      @(posedge core_clk);
    break_race_stride();
    race_cases++;
  endtask

  // L0 edge of a read: from its header when it sent one after the given
  // time, else from its accepting edge.
  function automatic realtime read_lookup_seen(logic [31:0] line, realtime accepted, realtime since);
    realtime offered = u_model.last_demand_offer(line);
    if (offered != NEVER && offered > since)
      return header_to_lookup(offered);
    return read_lookup(accepted);
  endfunction

  // AR-2: the demand fetch of a first read comes too late for it and lands
  // near the lookup of a second read of the line. The second read must take
  // that line when it lands after the lookup, without a second host read.
  // The case is judged by the distance that it reached.
  task automatic review_refetch(int offset);
    logic [31:0] line = fresh_line();
    realtime     second_edge;
    realtime     accepted;
    realtime     give_up;
    int          distance;
    u_host.hold_lines[line] = 1;
    u_emu.read(line, RACE_SOURCE);
    give_up = $realtime + 1000.0;
    while (!u_host.is_held(line) && $realtime < give_up)
      @(posedge core_clk);
    u_host.hold_lines.delete(line);
    wait_emu(2);
    plan_edge(second_edge);
    u_host.next_demand_latency = 150;
    u_emu.read(line, RACE_SOURCE);
    u_host.release_line_at(line, read_lookup(second_edge) + cycles(offset));
    wait_answered();
    u_host.next_demand_latency = -1;
    accepted = read_accepted(line, second_edge);
    distance = cycles_between(read_lookup_seen(line, accepted, accepted),
                              u_model.fill_done_after(line, second_edge - emu_cycles(2)));
    race_reach("AR-2", distance);
    check_count++;
    if (distance >= 1 && (u_model.demand_fetches(line) != 1 || u_model.last_answer(line) != 0))
      mismatch($sformatf("AR-2: a response landing %s cycles after the lookup of a read left it with %s and %0d host reads",
                         distance_text(distance), answer_name(u_model.last_answer(line)), u_model.demand_fetches(line)));
    $display("NOTE AR-2 placed at %0d, reached %s cycles from the lookup at phase %0.2f: %0d host reads of the line, second read answered with %s",
             offset, distance_text(distance), edge_phase(accepted), u_model.demand_fetches(line), answer_name(u_model.last_answer(line)));
    break_race_stride();
    race_cases++;
  endtask

  // AR-3: a prefetch fill landing around the lookup of a demand read of its line.
  task automatic review_prefetch_fill(int offset);
    logic [31:0] line;
    bit          found;
    realtime     accept_edge;
    realtime     accepted;
    int          fetched;
    int          distance;
    held_line(line, found);
    if (!found)
      return;
    fetched = u_model.demand_fetches(line);
    plan_edge(accept_edge);
    u_emu.read(line, RACE_SOURCE);
    u_host.release_line_at(line, read_lookup(accept_edge) + cycles(offset));
    wait_answered();
    accepted = read_accepted(line, accept_edge);
    distance = cycles_between(read_lookup_seen(line, accepted, accepted),
                              u_model.fill_done_after(line, accept_edge - emu_cycles(2)));
    race_reach("AR-3", distance);
    check_count++;
    if (u_model.last_answer(line) != 0 || u_model.demand_fetches(line) != fetched)
      mismatch($sformatf("AR-3: a prefetch fill landing %s cycles from the lookup of a read of line %h left it with %s and %0d host reads",
                         distance_text(distance), line, answer_name(u_model.last_answer(line)), u_model.demand_fetches(line) - fetched));
    $display("NOTE AR-3 placed at %0d, reached %s cycles from the lookup at phase %0.2f: read answered with %s", offset,
             distance_text(distance), edge_phase(accepted), answer_name(u_model.last_answer(line)));
    break_race_stride();
    race_cases++;
  endtask

  task automatic run_review_cases();
    u_host.hold_prefetch = 1;
    train_race_streams(4, 8'h2C, 32'h0240_0000);
    $display("NOTE %0d prefetch reads held for the review cases", u_host.held_count());
    measure_lookup_delay();
    review_invalidate_run();
    for (int offset = -3; offset <= 3; offset++)
      review_refetch(offset);
    for (int offset = -3; offset <= 3; offset++)
      review_prefetch_fill(offset);
    race_require("AR-2", span(-3, 3, 1));
    race_require("AR-3", span(-3, 3, 1));
  endtask

  // ==========================================================================
  // host_faults
  // ==========================================================================

  task automatic run_host_faults();
    logic [31:0] lines[4];
    int          latencies[12] = '{50, 60, 66, 70, 74, 78, 82, 86, 90, 100, 120, 160};
    time_limit = 150000.0;
    bring_up(12, 10, 10);
    u_host.set_demand_latency(8, 30);
    u_emu.set_pace(1, 1);

    // demand reads answered with host errors, then fetched again
    foreach (lines[i]) begin
      lines[i] = fresh_line();
      u_host.error_lines[lines[i]] = 1;
      u_emu.read(lines[i], FRESH_SOURCE);
    end
    settle_emu();
    u_host.error_lines.delete();
    foreach (lines[i])
      u_emu.read(lines[i], FRESH_SOURCE);
    settle_emu();

    // prefetches answered with errors are never installed
    stream_init(0, 8'h51, 32'h0310_0000, 1);
    u_host.error_prefetch = 1;
    for (int i = 0; i < 4; i++)
      stream_read(0);
    settle_emu();
    wait_ns(500.0);
    u_host.error_prefetch = 0;
    for (int i = 0; i < 8; i++)
      stream_read(0);
    settle_emu();

    // host latency across the allowance
    foreach (latencies[i]) begin
      u_host.next_demand_latency = latencies[i];
      u_emu.read(fresh_line(), FRESH_SOURCE);
      settle_emu();
    end
    last_beat_sweep();

    // out-of-order responses with errors on demand tags, and a hesitant host
    u_host.out_of_order  = 1;
    u_host.ready_percent = 60;
    u_host.error_percent = 10;
    u_host.set_prefetch_latency(10, 200);
    stream_init(1, 8'h52, 32'h0320_0000, 2);
    for (int i = 0; i < 24; i++) begin
      stream_read(1);
      if (i % 3 == 0)
        u_emu.read(fresh_line(), FRESH_SOURCE);
    end
    settle_emu();
    u_host.error_percent = 0;
    u_host.ready_percent = 100;
    u_host.set_prefetch_latency(8, 60);
    drain(10000.0);

    // a host silent for a while, then answering everything back to back
    u_host.pause_until = $realtime + 400.0;
    for (int i = 0; i < 4; i++) begin
      stream_read(1);
      u_emu.read(fresh_line(), FRESH_SOURCE);
    end
    settle_emu();
    drain(10000.0);

    // prefetch tags exhausted behind a silent host, then a full burst
    register_write(REG_PF_TAG_CAP, 32'd127);
    register_write(REG_PF_DISTANCE, 32'd16);
    u_host.hold_prefetch = 1;
    u_host.demand_first  = 1;
    u_host.set_demand_latency(8, 20);
    for (int s = 0; s < 4; s++)
      stream_init(2 + s, 8'h58 + 8'(s), 32'h0330_0000 + 32'h0001_0000 * s, 1);
    for (int round = 0; round < 4; round++)
      for (int s = 0; s < 4; s++)
        stream_read(2 + s);
    settle_emu();
    begin
      realtime give_up = $realtime + 3000.0;
      while (u_model.prefetch_outstanding < int'(PF_TAG_CAP_MAX) && $realtime < give_up)
        @(posedge core_clk);
    end
    $display("NOTE host silent with %0d prefetch tags held", u_model.prefetch_outstanding);
    phase_begin();
    for (int i = 0; i < 12; i++)
      u_emu.read(fresh_line(), FRESH_SOURCE);
    settle_emu();
    u_host.release_held();
    for (int i = 0; i < 8; i++)
      u_emu.read(fresh_line(), FRESH_SOURCE);
    settle_emu();
    phase_expect_clean("demand reads with prefetch tags exhausted");
    u_host.demand_first = 0;
    drain(10000.0);

    host_tag_walk(62);
    drain(10000.0);
    host_hold_everything();
    drain(10000.0);
    check_counters();
  endtask

  // The last beat of a miss lands one nanosecond later in each step across
  // the close of the replay window. With the host otherwise idle the return
  // path takes its shortest three cycles, and in simulation the count
  // synchronizer never resolves late, so the close is known to a cycle: a
  // line taken up to 23 core cycles after the first core edge behind t+2T
  // must still be answered with data, which is tighter than the allowance
  // that holds for any traffic.
  localparam int SWEEP_DATA_CYCLES = 23;

  task automatic last_beat_sweep();
    string answers = "";
    string reached = "";
    for (int offset = 8; offset <= 28; offset++) begin
      logic [31:0] line = fresh_line();
      realtime     accept_edge;
      realtime     accepted;
      realtime     give_up;
      int          distance;
      bit          answer_error;
      give_up = $realtime + 2000.0;
      while (!u_host.quiet() && $realtime < give_up)
        @(posedge core_clk);
      u_host.hold_lines[line] = 1;
      plan_edge(accept_edge);
      u_emu.read(line, FRESH_SOURCE);
      give_up = $realtime + 1000.0;
      while (!u_host.is_held(line) && $realtime < give_up)
        @(posedge core_clk);
      u_host.hold_lines.delete(line);
      u_host.release_line_at(line, accept_edge + emu_cycles(2) + real'(offset));
      settle_emu();
      accepted     = read_accepted(line, accept_edge);
      distance     = cycles_between(core_edge_after(accepted + emu_cycles(2)), u_model.fill_done_after(line, accepted));
      answer_error = u_model.last_answer(line) != 0;
      answers      = {answers, answer_error ? "E" : "D"};
      reached      = {reached, $sformatf(" %s", distance_text(distance))};
      check_count++;
      if (answer_error && distance <= SWEEP_DATA_CYCLES)
        mismatch($sformatf("read of line %h with its last beat %0d cycles after t+2T and the host idle not answered with data",
                           line, distance));
    end
    $display("NOTE answers with the last beat 8 to 28 ns after t+2T: %s", answers);
    $display("NOTE last beats in cycles after the first core edge behind t+2T:%s", reached);
  endtask

  // Each read that the host holds keeps its tag, so the next miss takes the
  // next tag: every tag up to the given count then carries reads answered on
  // time, one in each entry of the replay scheduler queue, and a second read
  // of a line in flight on it, which must attach.
  task automatic host_tag_walk(int tags);
    logic [31:0] held_lines[$];
    u_host.set_demand_latency(8, 20);
    u_emu.set_pace(0, 0);
    for (int tag = 0; tag < tags; tag++) begin
      logic [31:0] line = fresh_line();
      u_host.hold_lines[line] = 1;
      held_lines.push_back(line);
      for (int entry = 0; entry < REPLAY_DEPTH; entry++)
        u_emu.read(fresh_line(), FRESH_SOURCE);
      u_emu.read(line, FRESH_SOURCE);
      u_emu.read(line, FRESH_SOURCE);
    end
    u_emu.wait_quiet(80000.0);
    wait_emu(9);
    check_count++;
    if (u_model.demand_outstanding() != tags)
      mismatch($sformatf("%0d demand reads held by the host, %0d expected", u_model.demand_outstanding(), tags));
    foreach (held_lines[i]) begin
      check_count++;
      if (u_model.demand_fetches(held_lines[i]) != 1)
        mismatch($sformatf("line %h in flight on a held tag was fetched %0d times", held_lines[i],
                           u_model.demand_fetches(held_lines[i])));
    end
    $display("NOTE tag walk: %0d tags held by demand reads, each after a read answered on time", u_model.demand_outstanding());
    u_host.release_held();
  endtask

  // The host holds every response. Prefetches stop at four free tags beside
  // the demand reads held, further reads queue for a tag, and the held
  // responses then return back to back while the queued reads enter the
  // pipeline. The prefetched lines are read afterwards.
  task automatic host_hold_everything();
    int          demand_held;
    int          settled;
    realtime     give_up;
    logic [31:0] line;
    int          headers;
    register_write(REG_PF_TAG_CAP, 32'd127);
    register_write(REG_PF_DISTANCE, 32'd0);
    u_host.hold_prefetch = 1;
    u_host.hold_demand   = 1;
    u_emu.set_pace(0, 0);
    for (int i = 0; i < 6; i++)
      u_emu.read(fresh_line(), FRESH_SOURCE);
    for (int s = 0; s < 4; s++)
      stream_init(6 + s, 8'h5C + 8'(s), 32'h0340_0000 + 32'h0001_0000 * s + 32'(8 * s), 1);
    for (int round = 0; round < 3; round++)
      for (int s = 0; s < 4; s++)
        stream_read(6 + s);
    settle_emu();
    register_write(REG_PF_DISTANCE, 32'd16);

    settled  = -1;
    give_up  = $realtime + 3000.0;
    while (settled != u_model.prefetch_outstanding && $realtime < give_up) begin
      settled = u_model.prefetch_outstanding;
      wait_ns(300.0);
    end
    demand_held = u_model.demand_outstanding();
    check_count++;
    if (u_model.prefetch_outstanding + demand_held != int'(NUM_HOST_TAGS - DEMAND_RESERVED_TAGS))
      mismatch($sformatf("host holding all: %0d prefetch and %0d demand reads hold tags, %0d tags expected in all",
                         u_model.prefetch_outstanding, demand_held, int'(NUM_HOST_TAGS - DEMAND_RESERVED_TAGS)));
    $display("NOTE host holding all: %0d prefetch reads beside %0d demand reads", u_model.prefetch_outstanding, demand_held);

    for (int i = 0; i < 10; i++)
      u_emu.read(fresh_line(), FRESH_SOURCE);
    wait_ns(2000.0);

    // With every tag held and reads waiting at L0, one held line is let go.
    // Its tag must go to exactly one read, because the next one reaches the
    // arbiter while the first one's allocation is still missing from the
    // registered free count.
    demand_held = u_model.demand_outstanding();
    check_count++;
    if (demand_held + u_model.prefetch_outstanding != int'(NUM_HOST_TAGS))
      mismatch($sformatf("host holding all: %0d of %0d tags held before one is let go",
                         demand_held + u_model.prefetch_outstanding, int'(NUM_HOST_TAGS)));
    if (u_host.pick_held(32'h0, 32'hFFFF_FFFF, line)) begin
      headers = u_host.headers;
      u_host.release_line_at(line, $realtime + 10.0);
      wait_ns(1000.0);
      check_count++;
      if (u_host.headers != headers + 1)
        mismatch($sformatf("one tag let go: %0d host reads sent, 1 expected", u_host.headers - headers));
    end else begin
      mismatch("host holding all: no held prefetch line to let go");
    end
    u_host.release_held();
    for (int i = 0; i < 16; i++)
      for (int s = 0; s < 4; s++)
        stream_read(6 + s);
    settle_emu();
  endtask

  // ==========================================================================
  // emu_speed
  // ==========================================================================

  task automatic mixed_requests(int count, int streams_used);
    for (int i = 0; i < count; i++) begin
      int choice = $urandom_range(9, 0);
      if (choice < 6)
        stream_read(i % streams_used);
      else if (choice < 8)
        u_emu.read(fresh_line(), FRESH_SOURCE);
      else
        u_emu.write(WRITE_REGION | ($urandom & 32'hFF), FRESH_SOURCE, u_emu.random_line());
    end
    settle_emu();
  endtask

  task automatic run_emu_speed();
    realtime accept_edge;
    time_limit = 80000.0;
    bring_up(12, 10, 10);
    u_host.set_demand_latency(8, 40);
    u_emu.set_pace(1, 1);
    stream_init(0, 8'h60, 32'h0400_0000, 1);
    stream_init(1, 8'h61, 32'h0410_0000, -2);
    mixed_requests(16, 2);

    // 10 MHz leaves the host a longer allowance
    set_emu_period(100.0);
    u_host.set_demand_latency(120, 160);
    mixed_requests(16, 2);

    // emu_clk stopped with a read in flight
    u_host.set_demand_latency(8, 30);
    plan_edge(accept_edge);
    u_emu.read(fresh_line(), FRESH_SOURCE);
    wait_ns(accept_edge - $realtime + 10.0);
    u_emu_clock.stop();
    wait_ns(2000.0);
    u_emu_clock.start();
    wait_answered();

    // emu_clk stopped while idle
    u_emu_clock.stop();
    wait_ns(1500.0);
    u_emu_clock.start();
    mixed_requests(8, 2);

    set_emu_period(57.3);
    mixed_requests(8, 2);

    // 25 MHz with the host near and past the allowance
    set_emu_period(EMU_PERIOD);
    u_host.set_demand_latency(60, 130);
    mixed_requests(12, 2);
    u_host.set_demand_latency(8, 30);
    mixed_requests(8, 2);
    drain(10000.0);
    check_counters();
  endtask

  // ==========================================================================
  // streams
  // ==========================================================================

  task automatic run_streams();
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] issued_before;
    logic [31:0] issued_after;
    logic [31:0] used_before;
    logic [31:0] used_after;
    int          without_host;
    time_limit = 400000.0;
    bring_up(12, 10, 10);
    u_host.set_demand_latency(8, 30);
    u_host.set_prefetch_latency(8, 40);
    u_emu.set_pace(0, 0);
    long_loop();

    // loop over 100 lines
    for (int iteration = 0; iteration < 3; iteration++) begin
      register_read(REG_PF_USED, used_before);
      without_host = u_model.reads_without_host_read;
      for (int i = 0; i < 100; i++)
        u_emu.read(32'h0500_0000 + 32'(i), 8'h40);
      u_emu.wait_quiet(40000.0);
      wait_emu(9);
      register_read(REG_PF_USED, used_after);
      $display("NOTE loop iteration %0d: %0d of 100 reads without a host read, PF_USED +%0d",
               iteration, u_model.reads_without_host_read - without_host, used_after - used_before);
      // The restart table predicts the wrap from the second pass on.
      if (iteration == 2) begin
        check_count++;
        if (u_model.reads_without_host_read - without_host < 100)
          mismatch($sformatf("loop coverage %0d%% in the third iteration", u_model.reads_without_host_read - without_host));
      end
    end

    // stride changes
    stream_init(0, 8'h41, 32'h0510_0000, 1);
    for (int i = 0; i < 16; i++)
      stream_read(0);
    streams[0].stride = 3;
    for (int i = 0; i < 16; i++)
      stream_read(0);
    streams[0].stride = -2;
    for (int i = 0; i < 16; i++)
      stream_read(0);
    settle_emu();

    // the stream runs ahead, then the emulator catches up
    stream_init(1, 8'h42, 32'h0520_0000, 1);
    for (int i = 0; i < 4; i++)
      stream_read(1);
    settle_emu();
    wait_ns(2000.0);
    register_read(REG_HITS, hits_before);
    register_read(REG_PF_ISSUED, issued_before);
    register_read(REG_PF_USED, used_before);
    for (int i = 0; i < 40; i++)
      stream_read(1);
    settle_emu();
    wait_ns(500.0);
    register_read(REG_HITS, hits_after);
    register_read(REG_PF_ISSUED, issued_after);
    register_read(REG_PF_USED, used_after);
    $display("NOTE after catching up: HITS +%0d, PF_USED +%0d, PF_ISSUED +%0d over 40 reads",
             hits_after - hits_before, used_after - used_before, issued_after - issued_before);
    check_count++;
    if (issued_after - issued_before < 30 || used_after - used_before < 30)
      mismatch("prefetch did not continue after the emulator caught up with the stream");

    one_set_stream();
    invalidate_whole_cache();

    // a core reset empties the stream table, so entry e takes the e-th new source
    u_core_reset.pulse(8);
    wait_ready(5000.0);
    fill_stream_table(0);
    u_core_reset.pulse(8);
    wait_ready(5000.0);
    fill_stream_table(1);
    drain(10000.0);
    check_counters();
  endtask

  // A loop longer than the run counter. The run saturates at 255, so the
  // restart stored at the wrap carries run 255, and in the next pass the
  // restart line is prefetched when the run reaches 255 again, not earlier.
  localparam int LONG_LOOP_LINES = 260;

  task automatic long_loop();
    logic [31:0] base = 32'h0550_0000;
    realtime     wrap;
    realtime     saturated;
    realtime     restart;
    for (int i = 0; i < LONG_LOOP_LINES; i++)
      u_emu.read(base + 32'(i), 8'h47);

    // second pass, up to a few lines past the saturation
    for (int i = 0; i < 258; i++)
      u_emu.read(base + 32'(i), 8'h47);
    u_emu.wait_quiet(100000.0);
    wait_emu(9);
    wrap      = u_model.accepted_after(base, 0.0);
    wrap      = u_model.accepted_after(base, wrap);
    saturated = u_model.accepted_after(base + 32'd255, wrap);
    restart   = u_model.prefetch_after(base, wrap);
    check_count++;
    if (restart == NEVER)
      mismatch($sformatf("in the second pass of a %0d-line loop the restart line was not prefetched", LONG_LOOP_LINES));
    else if (restart < saturated || restart > saturated + emu_cycles(8))
      mismatch($sformatf("in the second pass of a %0d-line loop the restart line was prefetched at %0.1f ns, the read of line 255 came at %0.1f ns",
                         LONG_LOOP_LINES, restart, saturated));
    $display("NOTE %0d-line loop: restart line prefetched %0.1f ns after the read that saturates the run",
             LONG_LOOP_LINES, restart - saturated);
  endtask

  // Reads of the source answered with data and without a host read since
  // the given count was taken.
  function automatic int covered_since(logic [7:0] source, int covered_before);
    return u_model.source_covered[source] - covered_before;
  endfunction

  // After a core reset has emptied the cache, a stream fills every way of
  // every set, and the host then invalidates all of those lines. A second
  // stream over the same lines must find every one of them new, and must
  // prefetch them again: a way cleared by an invalidate keeps its tag in the
  // macro, and only a valid or pending way may stop a candidate.
  localparam int SWEEP_LINES = 256;

  task automatic invalidate_whole_cache();
    logic [31:0] base = 32'h0530_0000;
    int          covered;
    u_core_reset.pulse(8);
    wait_ready(5000.0);
    register_write(REG_PF_DISTANCE, 32'd16);
    stream_init(2, 8'h43, base, 1);
    for (int i = 0; i < SWEEP_LINES - 16; i++)
      stream_read(2);
    u_emu.wait_quiet(60000.0);
    wait_emu(9);
    wait_ns(500.0);
    for (int i = 0; i < SWEEP_LINES; i++)
      u_inv.invalidate(base + 32'(i));
    while (!u_inv.quiet())
      @(posedge core_clk);
    covered = u_model.source_covered[8'h44];
    stream_init(3, 8'h44, base, 1);
    for (int i = 0; i < SWEEP_LINES; i++)
      stream_read(3);
    u_emu.wait_quiet(60000.0);
    wait_emu(9);
    check_count++;
    if (covered_since(8'h44, covered) != SWEEP_LINES - 3)
      mismatch($sformatf("%0d of %0d reads over invalidated lines were prefetched again", covered_since(8'h44, covered),
                         SWEEP_LINES - 3));
    register_write(REG_PF_DISTANCE, 32'd8);
  endtask

  // A stream with a stride of one set size keeps every candidate in one set:
  // behind a silent host exactly four of them take a way, one per way.
  task automatic one_set_stream();
    logic [31:0] base = 32'h0540_0011;
    int          in_set;
    u_host.hold_prefetch = 1;
    u_host.prefetch_lines.delete();
    stream_init(4, 8'h45, base, 64);
    for (int i = 0; i < 3; i++)
      stream_read(4);
    settle_emu();
    wait_ns(300.0);
    in_set = 0;
    foreach (u_host.prefetch_lines[i])
      if (u_host.prefetch_lines[i][5:0] == base[5:0])
        in_set++;
    check_count++;
    if (in_set != 4)
      mismatch($sformatf("%0d prefetch reads held in one set of four ways", in_set));
    u_host.release_held();
    for (int i = 0; i < 8; i++)
      stream_read(4);
    settle_emu();
  endtask

  // ---------------------------------------------------------------- all stream entries
  localparam logic [31:0] TABLE_REGION = 32'h0C00_0100;

  function automatic int table_entries();
    return $countones(u_model.u_registers.stream_mask);
  endfunction

  function automatic logic [7:0] table_source(int entry, bit complement);
    logic [7:0] source = 8'hA0 | 8'(entry);
    return complement ? ~source : source;
  endfunction

  // One stream per entry, read in turn. Each source bit of each entry is 1
  // in one call and 0 in the other, and the strides differ between
  // neighbours, so an entry that loses its source or its state shows as a
  // stream without prefetch.
  task automatic fill_stream_table(bit complement);
    int          entries = table_entries();
    int          strides[4] = '{1, 2, -1, 3};
    int          covered[32];

    register_write(REG_PF_DISTANCE, 32'd1);
    for (int entry = 0; entry < entries; entry++)
      stream_init(entry, table_source(entry, complement), TABLE_REGION + 32'h0001_0000 * entry + 32'(2 * entry),
                  strides[entry % 4]);
    for (int round = 0; round < 3; round++)
      for (int entry = 0; entry < entries; entry++)
        stream_read(entry);
    u_emu.wait_quiet(40000.0);
    wait_emu(9);

    register_write(REG_PF_DISTANCE, 32'd2);
    foreach (covered[entry])
      covered[entry] = u_model.source_covered[table_source(entry, complement)];
    for (int round = 0; round < 2; round++)
      for (int entry = 0; entry < entries; entry++)
        stream_read(entry);
    u_emu.wait_quiet(40000.0);
    wait_emu(9);
    for (int entry = 0; entry < entries; entry++) begin
      check_count++;
      if (covered_since(table_source(entry, complement), covered[entry]) < 1)
        mismatch($sformatf("stream of source %h (stride %0d) was not prefetched with every entry in use",
                           table_source(entry, complement), streams[entry].stride));
    end

    if (!complement) begin
      stream_enable_round(entries, 32'h5555_5555);
      stream_enable_round(entries, 32'hAAAA_AAAA);
      register_write(REG_STREAM_EN, u_model.u_registers.stream_mask);
    end else begin
      check_pick_order(entries);
    end
  endtask

  // A disabled entry still trains but issues nothing: with half the entries
  // disabled for one round of reads, the streams of the others are still
  // prefetched and those of the disabled ones get no prefetch read at all.
  task automatic stream_enable_round(int entries, logic [31:0] enable);
    int issued[32];
    int first;
    register_write(REG_STREAM_EN, enable & u_model.u_registers.stream_mask);
    wait_ns(300.0);
    first = u_host.prefetch_lines.size();
    for (int entry = 0; entry < entries; entry++)
      stream_read(entry);
    u_emu.wait_quiet(40000.0);
    wait_emu(9);
    for (int i = first; i < u_host.prefetch_lines.size(); i++) begin
      int entry = int'(u_host.prefetch_lines[i][31:16]) - int'(TABLE_REGION[31:16]);
      if (entry >= 0 && entry < entries)
        issued[entry]++;
    end
    for (int entry = 0; entry < entries; entry++) begin
      check_count++;
      if (enable[entry] && issued[entry] == 0)
        mismatch($sformatf("stream of enabled entry %0d sent no prefetch read with STREAM_EN 0x%08h", entry, enable));
      if (!enable[entry] && issued[entry] != 0)
        mismatch($sformatf("stream of disabled entry %0d sent %0d prefetch reads with STREAM_EN 0x%08h",
                           entry, issued[entry], enable));
    end
  endtask

  // With every stream eligible at once, round robin keeps them abreast:
  // when the first stream has sent LEAD_READS prefetch reads, every other
  // stream has sent at least TRAIL_READS. Candidates that L0 refuses only
  // move a stream's turn to a later pick.
  localparam int LEAD_READS  = 8;
  localparam int TRAIL_READS = 3;

  task automatic check_pick_order(int entries);
    int      issued[32];
    int      trail;
    bit      judged;
    int      seen;
    realtime give_up;
    seen = u_host.prefetch_lines.size();
    register_write(REG_PF_TAG_CAP, 32'd127);
    register_write(REG_PF_DISTANCE, 32'd16);
    give_up = $realtime + 5000.0;
    while (!judged && $realtime < give_up) begin
      @(posedge core_clk);
      while (seen < u_host.prefetch_lines.size()) begin
        int entry = int'(u_host.prefetch_lines[seen][31:16]) - int'(TABLE_REGION[31:16]);
        seen++;
        if (entry < 0 || entry >= entries)
          continue;
        issued[entry]++;
        if (issued[entry] == LEAD_READS && !judged) begin
          judged = 1;
          trail  = issued[0];
          for (int other = 1; other < entries; other++)
            trail = issued[other] < trail ? issued[other] : trail;
          check_count++;
          if (trail < TRAIL_READS)
            mismatch($sformatf("stream %0d sent %0d prefetch reads while another eligible stream had sent %0d",
                               entry, LEAD_READS, trail));
          $display("NOTE %0d streams eligible together: at %0d prefetch reads of the first, the last had %0d",
                   entries, LEAD_READS, trail);
        end
      end
    end
    check_count++;
    if (!judged)
      mismatch($sformatf("no stream sent %0d prefetch reads with %0d streams eligible", LEAD_READS, entries));
    wait_ns(2000.0);
    register_write(REG_PF_TAG_CAP, 32'd32);
    register_write(REG_PF_DISTANCE, 32'd8);
  endtask

  // ==========================================================================
  // registers
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] unused;
    logic [7:0]  addresses[10] = '{8'h06, 8'h0F, 8'h10, 8'h1F, 8'h20, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hFF};
    logic [31:0] patterns[4]   = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    int          sent;
    bit          done;
    time_limit = 100000.0;
    bring_up(12, 10, 10);
    u_host.set_demand_latency(8, 30);
    u_emu.set_pace(0, 0);

    // defaults and unlisted addresses
    for (logic [7:0] address = 8'h00; address <= 8'h0E; address++)
      register_read(address, value);
    foreach (addresses[i]) begin
      register_read(addresses[i], value);
      register_write(addresses[i], 32'hFFFF_FFFF);
      register_read(addresses[i], value);
    end

    // read-write fields and read-only registers
    foreach (patterns[p]) begin
      for (logic [7:0] address = REG_CONTROL; address <= REG_STREAM_EN; address++) begin
        register_write(address, patterns[p]);
        register_read(address, value);
      end
      register_write(REG_ID, patterns[p]);
      register_read(REG_ID, value);
      for (logic [7:0] address = REG_STATUS; address <= REG_HOST_ERRORS; address++)
        register_write(address, patterns[p]);
    end

    // back-to-back accesses
    u_reg.align();
    u_reg.access(1, REG_PF_LEVEL, 32'd17, unused, done);
    u_reg.access(0, REG_PF_LEVEL, '0, value, done);
    u_reg.access(1, REG_PF_DISTANCE, 32'd5, unused, done);
    u_reg.access(0, REG_ID, '0, value, done);
    u_reg.access(0, REG_PF_DISTANCE, '0, value, done);
    u_reg.finish();

    // counters with prefetch off
    register_write(REG_CONTROL, 32'd1);
    register_write(REG_PF_LEVEL, 32'd31);
    register_write(REG_PF_DISTANCE, 32'd8);
    register_write(REG_PF_TAG_CAP, 32'd32);
    register_write(REG_STREAM_EN, 32'hFFFF_FFFF);
    register_write(REG_CONTROL, 32'd0);
    wait_ns(200.0);
    stream_init(0, 8'h70, 32'h0600_0000, 1);
    for (int i = 0; i < 12; i++)
      stream_read(0);
    u_host.error_lines[32'h0600_0003] = 1;
    settle_emu();
    u_host.error_lines.delete();
    check_count++;
    if (u_model.prefetch_reads_sent != 0)
      mismatch("prefetch reads issued with CONTROL bit 0 clear");
    check_counters();

    // prefetch enabled again
    sent = u_model.prefetch_reads_sent;
    register_write(REG_CONTROL, 32'd1);
    for (int i = 0; i < 6; i++)
      stream_read(0);
    settle_emu();
    wait_ns(500.0);
    check_count++;
    if (u_model.prefetch_reads_sent == sent)
      mismatch("no prefetch read after CONTROL bit 0 was set");

    // distance limits how far the stream runs ahead
    register_write(REG_PF_DISTANCE, 32'd3);
    wait_ns(300.0);
    u_host.prefetch_lines.delete();
    for (int i = 0; i < 6; i++)
      stream_read(0);
    settle_emu();
    wait_ns(500.0);
    foreach (u_host.prefetch_lines[i]) begin
      check_count++;
      if (u_host.prefetch_lines[i] >= 32'h0600_0000 && u_host.prefetch_lines[i] < 32'h0601_0000 &&
          u_host.prefetch_lines[i] > streams[0].next - 32'd1 + 32'd3)
        mismatch($sformatf("prefetch of line %h runs more than 3 lines ahead of line %h",
                           u_host.prefetch_lines[i], streams[0].next - 32'd1));
    end

    // distance 0, stream enables 0 and tag cap 0 each stop prefetch
    register_write(REG_PF_DISTANCE, 32'd0);
    prefetch_stays_off("PF_DISTANCE 0");
    register_write(REG_PF_DISTANCE, 32'd8);
    register_write(REG_STREAM_EN, 32'd0);
    prefetch_stays_off("STREAM_EN 0");
    register_write(REG_STREAM_EN, 32'hFFFF_FFFF);
    register_write(REG_PF_TAG_CAP, 32'd0);
    prefetch_stays_off("PF_TAG_CAP 0");

    // a small tag cap behind a silent host
    register_write(REG_PF_TAG_CAP, 32'd2);
    u_host.hold_prefetch = 1;
    for (int i = 0; i < 6; i++)
      stream_read(0);
    settle_emu();
    wait_ns(300.0);
    check_count++;
    if (u_host.held_count() != 2)
      mismatch($sformatf("%0d prefetch reads held under a tag cap of 2", u_host.held_count()));
    u_host.release_held();

    cap_sweep();

    // level 0 still lets a stream issue at a low rate
    register_write(REG_PF_TAG_CAP, 32'd32);
    register_write(REG_PF_LEVEL, 32'd0);
    for (int i = 0; i < 6; i++)
      stream_read(0);
    settle_emu();
    drain(10000.0);
    check_counters();
    register_read(REG_STATUS, value);
  endtask

  // Behind a silent host the prefetch reads hold exactly the cap, which
  // is raised step by step, and never more than the tags left after the
  // four kept for demand reads. Lowering the cap takes no tag back.
  task automatic cap_sweep();
    int caps[7] = '{1, 3, 17, 59, 60, 61, 127};
    int sent;
    register_write(REG_PF_TAG_CAP, 32'd0);
    register_write(REG_PF_DISTANCE, 32'd16);
    u_host.hold_prefetch = 1;
    for (int s = 1; s < 5; s++)
      stream_init(s, 8'h70 + 8'(s), 32'h0610_0000 + 32'h0001_0000 * s + 32'(4 * s), 1);
    for (int round = 0; round < 3; round++)
      for (int s = 1; s < 5; s++)
        stream_read(s);
    settle_emu();
    foreach (caps[i]) begin
      int expected = caps[i] > int'(PF_TAG_CAP_MAX) ? int'(PF_TAG_CAP_MAX) : caps[i];
      register_write(REG_PF_TAG_CAP, 32'(caps[i]));
      wait_ns(500.0);
      check_count++;
      if (u_model.prefetch_outstanding != expected)
        mismatch($sformatf("%0d prefetch reads held under a tag cap of %0d", u_model.prefetch_outstanding, caps[i]));
    end
    sent = u_model.prefetch_reads_sent;
    register_write(REG_PF_TAG_CAP, 32'd5);
    wait_ns(300.0);
    check_count++;
    if (u_model.prefetch_reads_sent != sent || u_model.prefetch_outstanding != int'(PF_TAG_CAP_MAX))
      mismatch($sformatf("lowering the tag cap changed the prefetch reads held to %0d", u_model.prefetch_outstanding));
    u_host.release_held();
    wait_ns(300.0);
    register_write(REG_PF_TAG_CAP, 32'd32);
    register_write(REG_PF_DISTANCE, 32'd8);
  endtask

  task automatic prefetch_stays_off(string setting);
    int sent;
    wait_ns(300.0);
    sent = u_model.prefetch_reads_sent;
    for (int i = 0; i < 6; i++)
      stream_read(0);
    settle_emu();
    wait_ns(300.0);
    check_count++;
    if (u_model.prefetch_reads_sent != sent)
      mismatch($sformatf("prefetch reads issued with %s", setting));
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================

  task automatic run_reset_core();
    logic [31:0] value;
    time_limit = 80000.0;
    bring_up(12, 10, 10);
    u_host.set_demand_latency(8, 60);
    u_host.ready_percent = 80;
    u_emu.set_pace(1, 1);
    for (int s = 0; s < 3; s++)
      stream_init(s, 8'h30 + 8'(s), 32'h0700_0000 + 32'h0001_0000 * s, s + 1);

    // mid-traffic, with an invalidate and a request waiting through the reset
    start_traffic(3);
    wait_ns(3000.0);
    u_core_reset.hold();
    u_inv.invalidate(32'h0700_0002);
    u_emu.read(fresh_line(), FRESH_SOURCE);
    u_core_reset.release_after(20);
    status_after_reset();
    wait_ns(3000.0);

    // minimum length
    u_core_reset.pulse(8);
    status_after_reset();
    wait_ns(3000.0);
    stop_traffic();
    settle_emu();
    drain(10000.0);
    check_counters();

    // held long enough for the status to show it
    u_core_reset.hold();
    wait_ns(1000.0);
    register_read(REG_STATUS, value);
    u_core_reset.release_after(8);
    status_after_reset();
    wait_ns(1000.0);

    // writes queued behind a stalled host, emu_clk stopped across the reset
    u_host.stall_forced = 1;
    u_emu.set_pace(0, 0);
    for (int i = 0; i < 6; i++)
      u_emu.write(WRITE_REGION | 32'(i), FRESH_SOURCE, u_emu.random_line());
    wait_ns(1500.0);
    u_emu_clock.stop();
    wait_ns(100.0);
    u_core_reset.hold();
    u_host.stall_forced = 0;
    u_core_reset.release_after(8);
    status_after_reset();
    wait_ns(500.0);
    u_emu_clock.start();
    u_emu.set_pace(1, 1);
    u_emu.wait_quiet(10000.0);
    for (int i = 0; i < 6; i++)
      u_emu.read(WRITE_REGION | 32'(i), FRESH_SOURCE);
    settle_emu();
    drain(10000.0);
    wait_ns(1000.0);

    // the write buffer held the first write, the queue the next four
    register_read(REG_LOST, value);
    check_count++;
    if (value != 32'd4)
      mismatch($sformatf("LOST reads %0d after a core reset with four writes in the request queue", value));
    check_counters();
  endtask

  // ==========================================================================
  // reset_emu
  // ==========================================================================

  task automatic run_reset_emu();
    logic [31:0] value;
    logic [31:0] old_line;
    realtime     accept_edge;
    time_limit = 80000.0;
    bring_up(12, 10, 10);
    u_host.set_demand_latency(8, 60);
    u_host.ready_percent = 80;
    u_emu.set_pace(1, 1);
    for (int s = 0; s < 3; s++)
      stream_init(s, 8'h38 + 8'(s), 32'h0710_0000 + 32'h0001_0000 * s, 1);

    // mid-traffic, with a read waiting through the reset
    start_traffic(3);
    wait_ns(3000.0);
    u_emu_reset.hold();
    u_emu.read(fresh_line(), FRESH_SOURCE);
    u_emu_reset.release_after(10);
    status_after_reset();
    wait_ns(3000.0);
    u_emu_reset.pulse(8);
    status_after_reset();
    wait_ns(3000.0);
    stop_traffic();
    settle_emu();
    drain(10000.0);

    // a pre-reset line arriving after reads of the new count
    u_emu.set_pace(0, 0);
    old_line = fresh_line();
    u_host.next_demand_latency = 2000;
    plan_edge(accept_edge);
    u_emu.read(old_line, FRESH_SOURCE);
    wait_emu(3);
    u_emu_reset.pulse(8);
    for (int i = 0; i < 8; i++)
      u_emu.read(fresh_line(), FRESH_SOURCE);
    settle_emu();
    u_emu.read(old_line, FRESH_SOURCE);
    settle_emu();
    drain(10000.0);

    // held long enough for the status to show it
    u_emu_reset.hold();
    wait_ns(1000.0);
    register_read(REG_STATUS, value);
    u_emu_reset.release_after(8);
    status_after_reset();
    u_emu.read(fresh_line(), FRESH_SOURCE);
    settle_emu();
    for (int i = 0; i < 8; i++)
      stream_read(0);
    settle_emu();
    drain(10000.0);
    wait_ns(1500.0);
    check_counters();
  endtask

  // ==========================================================================
  // reset_cfg
  // ==========================================================================

  task automatic run_reset_cfg();
    logic [31:0] value;
    logic [31:0] unused;
    bit          done;
    int          sent;
    time_limit = 60000.0;
    bring_up(12, 10, 10);
    u_host.set_demand_latency(8, 30);
    u_emu.set_pace(1, 1);
    for (int s = 0; s < 3; s++)
      stream_init(s, 8'h48 + 8'(s), 32'h0720_0000 + 32'h0001_0000 * s, 1);

    register_write(REG_CONTROL, 32'd0);
    register_write(REG_PF_TAG_CAP, 32'd5);
    register_write(REG_PF_LEVEL, 32'd3);
    phase_begin();
    start_traffic(3);
    wait_ns(2000.0);

    // reset during an access
    u_reg.align();
    fork
      u_reg.access(1, REG_PF_DISTANCE, 32'd2, unused, done);
      begin
        wait_ns(CFG_PERIOD * 0.5);
        u_cfg_reset.pulse(8);
      end
    join
    u_reg.finish();

    // an access in the first cycle after
    u_reg.access(0, REG_CONTROL, '0, value, done);
    u_reg.finish();
    for (logic [7:0] address = REG_ID; address <= REG_STREAM_EN; address++)
      register_read(address, value);

    // the core takes the defaults: prefetch resumes
    sent = u_model.prefetch_reads_sent;
    wait_ns(3000.0);
    check_count++;
    if (u_model.prefetch_reads_sent == sent)
      mismatch("no prefetch read after the register reset restored CONTROL");

    u_cfg_reset.pulse(8);
    status_after_reset(1);
    register_write(REG_CONTROL, 32'd0);
    wait_ns(2000.0);
    stop_traffic();
    settle_emu();
    phase_expect_clean("traffic across register resets");
    drain(10000.0);
    check_counters();

    // counter reads with the core held in reset, before and after a
    // register reset
    u_core_reset.hold();
    wait_ns(400.0);
    register_read(REG_MISSES, value);
    check_count++;
    if (value != 32'd0)
      mismatch($sformatf("MISSES read %0d 20 register cycles into a core reset", value));
    u_cfg_reset.pulse(8);
    u_reg.align();
    u_reg.access(0, REG_HITS, '0, value, done);
    u_reg.finish();
    check_count++;
    if (!done)
      mismatch("a counter read after a register reset got no reg_ack while the core was held in reset");
    else if (value != 32'd0)
      mismatch($sformatf("HITS read %0d while the core was held in reset", value));
    u_core_reset.release_after(8);
    status_after_reset();
    wait_ns(1000.0);
    check_counters();
  endtask

  // ==========================================================================
  // reset_sweep
  // ==========================================================================

  task automatic probe_traffic();
    u_emu.read(fresh_line(), FRESH_SOURCE);
    u_emu.write(WRITE_REGION | ($urandom & 32'hFF), FRESH_SOURCE, u_emu.random_line());
    stream_read(0);
    u_inv.invalidate(streams[0].next + 32'd2);
    settle_emu();
  endtask

  task automatic run_reset_sweep();
    realtime     accept_edge;
    logic [31:0] value;
    int          core_offsets[12]   = '{0, 1, 2, 3, 4, 5, 7, 10, 15, 25, 45, 80};
    int          config_offsets[17] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 28, 32, 36, 40};
    time_limit = 120000.0;
    power_up_together();
    u_host.set_demand_latency(8, 30);
    u_emu.set_pace(0, 0);
    stream_init(0, 8'h68, 32'h0740_0000, 1);
    probe_traffic();

    // each alone and together at minimum length
    u_core_reset.pulse(8);
    status_after_reset();
    probe_traffic();
    u_emu_reset.pulse(8);
    status_after_reset();
    probe_traffic();
    u_cfg_reset.pulse(8);
    status_after_reset(1);
    probe_traffic();
    fork
      u_core_reset.pulse(8);
      u_emu_reset.pulse(8);
      u_cfg_reset.pulse(8);
    join
    status_after_reset();
    probe_traffic();
    fork
      u_core_reset.pulse(8);
      u_emu_reset.pulse(8);
    join
    status_after_reset();
    probe_traffic();

    // core reset across a read's crossing and lookup, falling half a cycle
    // before the given core edge after the accepting edge
    foreach (core_offsets[i]) begin
      logic [31:0] line = fresh_line();
      realtime     fall;
      plan_edge(accept_edge);
      u_emu.read(line, FRESH_SOURCE);
      wait_ns(core_edge_after(accept_edge) + cycles(core_offsets[i]) - cycles(1) / 2.0 - $realtime);
      fall = $realtime;
      u_core_reset.pulse(8);
      $display("NOTE core reset at %0d: falls %0.1f cycles after the read's first core edge, %0.3f ns after its accepting edge",
               core_offsets[i], (fall - core_edge_after(read_accepted(line, accept_edge))) / u_core_clock.period,
               fall - read_accepted(line, accept_edge));
      settle_emu();
      probe_traffic();
    end

    // core reset between the edge before a read's load edge and the load
    // edge, with the read's answer slot written with a host error
    for (int step = 0; step < 8; step++) begin
      logic [31:0] line = fresh_line();
      u_host.error_lines[line] = 1;
      plan_edge(accept_edge);
      u_emu.read(line, FRESH_SOURCE);
      wait_ns(accept_edge + emu_cycles(2) + 2.0 + real'(step) * (emu_cycles(1) - 6.0) / 8.0 - $realtime);
      $display("NOTE core reset falls %0.1f ns after the edge before the load edge of a read answered with a host error",
               $realtime - accept_edge - emu_cycles(2));
      u_core_reset.pulse(8);
      settle_emu();
      u_host.error_lines.delete(line);
      probe_traffic();
    end

    // core reset around the two beats of a host response
    for (int offset = -1; offset <= 1; offset++) begin
      logic [31:0] line = fresh_line();
      realtime     last_beat;
      realtime     give_up = $realtime + 2000.0;
      u_host.hold_lines[line] = 1;
      u_emu.read(line, FRESH_SOURCE);
      while (!u_host.is_owed(line) && $realtime < give_up)
        @(posedge core_clk);
      last_beat = core_edge_after($realtime) + cycles(10);
      u_host.release_line_at(line, last_beat);
      wait_ns(last_beat - cycles(1) - cycles(1) / 2.0 + cycles(offset) - $realtime);
      $display("NOTE core reset at %0d: falls %0.1f cycles from the planned last beat of a response", offset,
               ($realtime - last_beat) / u_core_clock.period);
      u_core_reset.pulse(8);
      settle_emu();
      probe_traffic();
    end

    // emulation reset in each cycle of a read
    for (int cycle = 0; cycle < 8; cycle++) begin
      plan_edge(accept_edge);
      u_emu.read(fresh_line(), FRESH_SOURCE);
      wait_ns(accept_edge - $realtime + 5.0 + emu_cycles(cycle));
      u_emu_reset.pulse(8);
      settle_emu();
      probe_traffic();
    end

    // emulation reset again during the acknowledgement
    for (int cycle = 1; cycle <= 4; cycle++) begin
      u_emu_reset.pulse(8);
      wait_emu(cycle);
      u_emu_reset.pulse(8);
      probe_traffic();
    end

    // core reset during the emulation reset's acknowledgement
    for (int offset = 0; offset <= 60; offset += 20) begin
      u_emu_reset.pulse(8);
      wait_ns(real'(offset));
      u_core_reset.pulse(8);
      probe_traffic();
    end

    // register reset in each cycle of a configuration transfer
    for (int cycle = 0; cycle < 6; cycle++) begin
      register_write(REG_CONTROL, 32'd0);
      repeat (cycle) @(posedge cfg_clk);
      u_cfg_reset.pulse(8);
      register_read(REG_CONTROL, value);
      probe_traffic();
    end

    // core reset during a configuration transfer: the core takes it again
    foreach (config_offsets[i]) begin
      register_write(REG_CONTROL, 32'd0);
      wait_ns(real'(config_offsets[i]));
      u_core_reset.pulse(8);
      for (int i = 0; i < 4; i++)
        stream_read(0);
      settle_emu();
      wait_ns(200.0);
      register_write(REG_CONTROL, 32'd1);
    end
    probe_traffic();
    drain(10000.0);
    wait_ns(1500.0);
    check_counters();
  endtask

  // ==========================================================================
  // parity
  // ==========================================================================

  // A pending prefetch of line A loses its way to a parity error; B of the same
  // set may take the way, and A's fill must not land in it.
  // STATUS back to back over a stretch of time, with no register write
  task automatic poll_status(realtime from, realtime to);
    logic [31:0] value;
    if (from > $realtime)
      wait_ns(from - $realtime);
    while ($realtime < to)
      register_read(REG_STATUS, value);
  endtask

  task automatic run_parity();
    int          flip_ns;
    realtime     flip_at;
    realtime     error_by;
    logic [31:0] line_a;
    logic [31:0] line_b;
    logic [31:0] line_fresh;
    logic [31:0] value;
    time_limit = 60000.0;
    if (!$value$plusargs("tag_flip_at_ns=%d", flip_ns)) begin
      mismatch("the parity run needs +tag_flip_at_ns");
      return;
    end
    flip_at = realtime'(flip_ns);
    bring_up(12, 10, 10);
    u_host.set_demand_latency(8, 30);
    u_host.set_prefetch_latency(8, 30);
    u_emu.set_pace(0, 0);

    // cached lines and hits before the flip
    for (int s = 0; s < 2; s++)
      stream_init(s, 8'h78 + 8'(s), 32'h0760_0000 + 32'h0001_0000 * s + 32'(s * 16), 1);
    while ($realtime < flip_at - 2500.0) begin
      stream_read(0);
      stream_read(1);
      u_emu.wait_quiet(2000.0);
    end
    settle_emu();

    // first stream pending behind a silent host, second one half trained
    u_host.hold_prefetch = 1;
    stream_init(2, 8'h7A, 32'h0770_0000, 1);
    stream_init(3, 8'h7B, 32'h0771_0000, 1);
    for (int i = 0; i < 4; i++)
      stream_read(2);
    stream_read(3);
    stream_read(3);
    settle_emu();
    if ($realtime > flip_at - 100.0)
      mismatch("the parity case was not set up before the flip");

    // STATUS from before the flip until well after the parity error
    fork
      poll_status(flip_at - 300.0, flip_at + 600.0);
    join_none
    wait_ns(flip_at - $realtime + 2.0);

    line_a     = 32'h0770_0005;
    line_b     = 32'h0771_0005;
    line_fresh = FRESH_REGION | 32'h0001_0005;
    u_emu.read(line_fresh, FRESH_SOURCE);
    stream_read(3);
    settle_emu();

    // The fresh read of A's set meets the flipped tag words at L1, where the
    // pending way of A reports the error. Its header bounds that cycle.
    error_by = header_to_lookup(u_model.last_demand_offer(line_fresh)) + cycles(3);
    check_count++;
    if (error_by == NEVER || error_by > flip_at + 200.0)
      mismatch($sformatf("the fresh read of the parity case left at %0.1f ns", u_model.last_demand_offer(line_fresh)));
    else
      u_model.parity_error_by(error_by);
    $display("NOTE tag parity error between %0.3f and %0.3f ns", flip_at, error_by);
    wait_ns(300.0);
    u_host.release_line_at(line_a, $realtime + 10.0);
    wait_ns(100.0);
    u_host.release_held();
    wait_ns(300.0);
    u_emu.read(line_b, RACE_SOURCE);
    u_emu.read(line_a, RACE_SOURCE);
    settle_emu();

    for (int i = 0; i < 24; i++) begin
      stream_read(0);
      stream_read(1);
    end
    settle_emu();
    drain(10000.0);
    check_counters();

    // core reset with cfg_clk stopped: the first read after the restart
    // still shows the flag, whatever the length of the reset
    @(posedge cfg_clk);
    u_cfg_clock.stop();
    wait_ns(CFG_PERIOD + 5.0);
    u_core_reset.pulse(64);
    wait_ns(100.0);
    u_cfg_clock.start();
    status_after_reset();
    for (int i = 0; i < 4; i++)
      register_read(REG_STATUS, value);
    wait_ready(5000.0);
    check_counters();

    check_count++;
    if (u_model.parity_zero_before_flip == 0 || u_model.parity_one_after_error == 0 || u_model.parity_zero_after_clear == 0)
      mismatch($sformatf("STATUS bit 2 was not seen exactly at 0 before the flip (%0d reads), at 1 after the error (%0d) and at 0 after the core reset (%0d)",
                         u_model.parity_zero_before_flip, u_model.parity_one_after_error, u_model.parity_zero_after_clear));
  endtask


  // ==========================================================================
  // interlock
  // ==========================================================================

  // A host invalidate meets a demand read, a demand write or a prefetch
  // candidate of its line, the second of the two offered to L0 from 0 to 3
  // cycles after the first entered it. The bench sees these edges at the
  // ports only: an invalidate enters L0 at the edge at which host_inv_ready
  // rises again, a header is offered HEADER_AFTER_L0 cycles after its L0 edge
  // while the host request channel is idle, and a request with nothing ahead
  // of it reaches L0 a fixed delay after its accepting edge.
  localparam int          MEET_READ          = 0;
  localparam int          MEET_WRITE         = 1;
  localparam int          MEET_PREFETCH      = 2;
  localparam int          MEET_FIRST         = 0;
  localparam int          MEET_BEHIND        = 1;
  localparam int          MEET_DISTANCES     = 4;
  localparam logic [31:0] MEET_CACHED_BASE   = 32'h0A00_0000;
  localparam logic [31:0] MEET_STREAM_BASE   = 32'h0A10_0000;
  localparam logic [7:0]  MEET_CACHED_SOURCE = 8'h30;
  localparam logic [7:0]  MEET_STREAM_SOURCE = 8'h31;

  int          meetings [3][2][MEET_DISTANCES];
  int          prefetch_cycles = 0;
  logic [31:0] cached_pool [$];
  int          meet_sources;

  // ---------------------------------------------------------------- stage edges seen at the ports
  logic        w_inv_valid;
  logic        w_inv_ready;
  logic [31:0] w_inv_line;
  logic        w_req_valid;
  logic        w_req_ready;
  logic [63:0] w_req_data;
  bit          inv_waiting;
  logic [31:0] inv_waiting_line;
  bit          header_holding;
  int          data_beats_left;
  realtime     inv_take        [logic [31:0]];
  realtime     inv_entry       [logic [31:0]];
  realtime     read_header     [logic [31:0]];
  realtime     write_header    [logic [31:0]];
  realtime     prefetch_header [logic [31:0]];

  always @(negedge core_clk) begin
    w_inv_valid = host_inv_valid;
    w_inv_ready = host_inv_ready;
    w_inv_line  = host_inv_line;
    w_req_valid = host_req_valid;
    w_req_ready = host_req_ready;
    w_req_data  = host_req_data;
  end

  always @(posedge core_clk) begin
    realtime     now;
    logic [31:0] line;
    now  = $realtime;
    line = w_req_data[HDR_LINE_HI:HDR_LINE_LO];
    if (rst_core_n !== 1'b1) begin
      inv_waiting     = 0;
      header_holding  = 0;
      data_beats_left = 0;
    end else begin
      if (inv_waiting && w_inv_ready === 1'b1) begin
        inv_entry[inv_waiting_line] = now - u_core_clock.period;
        inv_waiting = 0;
      end
      if (w_inv_valid === 1'b1 && w_inv_ready === 1'b1) begin
        inv_take[w_inv_line] = now;
        inv_entry.delete(w_inv_line);
        inv_waiting      = 1;
        inv_waiting_line = w_inv_line;
      end

      if (w_req_valid === 1'b1 && !header_holding && data_beats_left == 0) begin
        if (w_req_data[HDR_OP_HI:HDR_OP_LO] == HOST_OP_WRITE)
          write_header[line] = now;
        else if (w_req_data[HDR_PREFETCH])
          prefetch_header[line] = now;
        else
          read_header[line] = now;
      end
      if (w_req_valid === 1'b1 && w_req_ready === 1'b1) begin
        header_holding = 0;
        if (data_beats_left > 0)
          data_beats_left--;
        else if (w_req_data[HDR_OP_HI:HDR_OP_LO] == HOST_OP_WRITE)
          data_beats_left = 8;
      end else begin
        header_holding = w_req_valid === 1'b1;
      end
    end
  end

  // L0 edge of the latest header of the line, NEVER if none was offered
  function automatic realtime header_lookup(int kind, logic [31:0] line);
    realtime offered = NEVER;
    if (kind == MEET_READ && read_header.exists(line))
      offered = read_header[line];
    if (kind == MEET_WRITE && write_header.exists(line))
      offered = write_header[line];
    if (kind == MEET_PREFETCH && prefetch_header.exists(line))
      offered = prefetch_header[line];
    return offered == NEVER ? NEVER : offered - cycles(HEADER_AFTER_L0);
  endfunction

  function automatic realtime invalidate_take(logic [31:0] line);
    return inv_take.exists(line) ? inv_take[line] : NEVER;
  endfunction

  function automatic realtime write_offer(logic [31:0] line);
    return write_header.exists(line) ? write_header[line] : NEVER;
  endfunction

  function automatic realtime read_offer(logic [31:0] line);
    return read_header.exists(line) ? read_header[line] : NEVER;
  endfunction

  function automatic void forget_line(logic [31:0] line);
    inv_take.delete(line);
    inv_entry.delete(line);
    read_header.delete(line);
    write_header.delete(line);
    prefetch_header.delete(line);
  endfunction

  task automatic wait_entry(logic [31:0] line, output realtime take, output realtime entry);
    realtime give_up = $realtime + 2000.0;
    while (!inv_entry.exists(line) && $realtime < give_up)
      @(posedge core_clk);
    take  = inv_take.exists(line) ? inv_take[line] : NEVER;
    entry = inv_entry.exists(line) ? inv_entry[line] : NEVER;
    // time for the headers of the case to leave
    wait_ns(cycles(4 * HEADER_AFTER_L0));
  endtask

  function automatic logic [7:0] meet_source();
    meet_sources++;
    return 8'h80 + 8'(meet_sources);
  endfunction

  function automatic string meet_name(int kind);
    return kind == MEET_READ ? "demand read" : (kind == MEET_WRITE ? "demand write" : "prefetch");
  endfunction

  function automatic void count_meeting(int kind, int order, int distance, string what);
    if (distance >= MEET_DISTANCES) begin
      $display("NOTE interlock %s: %s met no invalidate in L0 to L3 (%0d cycles)", what, meet_name(kind), distance);
      return;
    end
    meetings[kind][order][distance]++;
    $display("NOTE interlock %s: %s %s the invalidate, offered %0d cycles after the first entered L0",
             what, meet_name(kind), order == MEET_FIRST ? "behind" : "ahead of", distance);
  endfunction

  // The order follows the L0 edges seen. The second operation waited at the
  // arbiter when the first one entered L0 if its earliest edge was not
  // later, which counts as distance 0.
  function automatic void meet(int kind, realtime take, realtime entry, realtime other_earliest,
                               realtime other_entry, string what);
    bit first;
    int distance;
    if (take == NEVER || entry == NEVER) begin
      mismatch($sformatf("interlock %s: the invalidate was not taken or did not leave for L0", what));
      return;
    end
    first = other_entry != NEVER ? entry < other_entry : entry <= other_earliest;
    if (first)
      distance = cycles_between(entry, other_earliest);
    else
      distance = cycles_between(other_entry != NEVER ? other_entry : other_earliest, take + cycles(1));
    count_meeting(kind, first ? MEET_FIRST : MEET_BEHIND, distance < 0 ? 0 : distance, what);
  endfunction

  task automatic meet_settle();
    u_emu.wait_quiet(5000.0);
    wait_emu(4);
  endtask

  // ---------------------------------------------------------------- timed cases
  // The offset is the earliest L0 edge of the invalidate less that of the
  // other operation, in cycles: at 0 or below the invalidate goes first.
  task automatic meet_read(logic [31:0] line, int offset);
    logic [7:0] source = meet_source();
    realtime    accept;
    realtime    earliest;
    realtime    take;
    realtime    entry;
    forget_line(line);
    plan_edge(accept);
    earliest = read_lookup(accept);
    u_inv.invalidate_at(line, earliest + cycles(offset - 1));
    u_emu.read(line, source);
    wait_entry(line, take, entry);
    check_count++;
    if (!same_time(read_accepted(line, accept), accept))
      mismatch($sformatf("interlock: read of line %h not accepted at %0.1f ns", line, accept));
    meet(MEET_READ, take, entry, read_lookup(read_accepted(line, accept)), header_lookup(MEET_READ, line),
         $sformatf("offset %0d, read %0s the take, phase %0.2f", offset, take < accept ? "after" : "before",
                   edge_phase(read_accepted(line, accept))));
    if (take >= accept)
      u_emu.read(line, source);
    meet_settle();
    if (take < accept)
      check_fresh_answer(line, accept);
  endtask

  task automatic meet_write(logic [31:0] line, int offset);
    logic [7:0] source = meet_source();
    realtime    first_beat;
    realtime    earliest;
    realtime    take;
    realtime    entry;
    forget_line(line);
    plan_edge(first_beat);
    earliest = write_lookup(first_beat);
    u_inv.invalidate_at(line, earliest + cycles(offset - 1));
    u_emu.write(line, source, u_emu.random_line());
    wait_entry(line, take, entry);
    meet(MEET_WRITE, take, entry, write_lookup(write_accepted(line, first_beat)), header_lookup(MEET_WRITE, line),
         $sformatf("offset %0d, phase %0.2f", offset, edge_phase(write_accepted(line, first_beat) + emu_cycles(3))));
    u_emu.read(line, source);
    meet_settle();
  endtask

  // The candidate follows the stream's demand read by a fixed delay.
  task automatic meet_prefetch(int offset);
    logic [31:0] line = streams[2].next + 32'd1;
    realtime     accept;
    realtime     earliest;
    realtime     take;
    realtime     entry;
    forget_line(line);
    plan_edge(accept);
    earliest = read_lookup(accept) + cycles(prefetch_cycles);
    u_inv.invalidate_at(line, earliest + cycles(offset - 1));
    stream_read(2);
    wait_entry(line, take, entry);
    meet(MEET_PREFETCH, take, entry, read_lookup(read_accepted(line - 32'd1, accept)) + cycles(prefetch_cycles),
         header_lookup(MEET_PREFETCH, line), $sformatf("offset %0d, phase %0.2f", offset, edge_phase(read_accepted(line - 32'd1, accept))));
    meet_settle();
  endtask

  // ---------------------------------------------------------------- cases behind a held candidate
  // A candidate that waits for a prefetch tag enters L0 a fixed delay after
  // the fill that frees one. Placed in the set of a cached line, it holds an
  // invalidate of that line at the arbiter, with its tag write after it, so
  // that a read accepted after the take reaches L0 with the invalidate
  // still ahead of it.
  int          candidate_cycles = 0;
  logic [31:0] waiting_candidate;

  task automatic release_candidate(realtime last_beat, output logic [31:0] candidate, output logic [31:0] held);
    candidate = waiting_candidate;
    if (!u_host.pick_held(MEET_STREAM_BASE, MEET_STREAM_BASE + 32'hFFFF, held)) begin
      mismatch("interlock: no held prefetch to free a tag with");
      return;
    end
    forget_line(candidate);
    u_host.release_line_at(held, last_beat);
  endtask

  task automatic hold_candidates();
    logic [31:0] candidate;
    logic [31:0] held;
    realtime     last_beat;
    realtime     give_up;
    u_host.hold_prefetch = 1;
    register_write(REG_PF_TAG_CAP, 32'd2);
    wait_ns(200.0);
    stream_init(1, MEET_STREAM_SOURCE, MEET_STREAM_BASE + 32'd10, 1);
    for (int i = 0; i < 3; i++)
      stream_read(1);
    meet_settle();
    wait_ns(200.0);
    waiting_candidate = MEET_STREAM_BASE + 32'd15;
    @(posedge core_clk);
    last_beat = $realtime + cycles(20);
    release_candidate(last_beat, candidate, held);
    give_up = $realtime + 1000.0;
    while (header_lookup(MEET_PREFETCH, candidate) == NEVER && $realtime < give_up)
      @(posedge core_clk);
    candidate_cycles = cycles_between(u_model.fill_done_after(held, last_beat - cycles(1)), header_lookup(MEET_PREFETCH, candidate));
    check_count++;
    if (header_lookup(MEET_PREFETCH, candidate) == NEVER)
      mismatch($sformatf("interlock: the candidate for line %h did not follow a freed prefetch tag", candidate));
    $display("NOTE a waiting candidate reaches L0 %s cycles after the fill that frees a tag", distance_text(candidate_cycles));
    waiting_candidate = candidate + 32'd1;
    wait_ns(100.0);
  endtask

  // The candidate enters L0 the given number of cycles before the edge at
  // which the invalidate is taken, which is the last core edge before the
  // read's accepting edge.
  task automatic meet_read_behind_candidate(int lead);
    logic [31:0] candidate = waiting_candidate;
    logic [31:0] line      = MEET_CACHED_BASE | 32'(candidate[5:0]);
    logic [31:0] held;
    logic [7:0]  source    = meet_source();
    realtime     accept;
    realtime     take_edge;
    realtime     take;
    realtime     entry;
    int          index[$];
    index = cached_pool.find_first_index(x) with (x == line);
    if (index.size() == 0) begin
      mismatch($sformatf("interlock: line %h of the candidate's set is not cached", line));
      return;
    end
    cached_pool.delete(index[0]);
    forget_line(line);
    plan_edge(accept);
    take_edge = core_edge_after(accept - cycles(1) - 0.001);
    release_candidate(take_edge - cycles(lead) - cycles(candidate_cycles), candidate, held);
    u_inv.invalidate_at(line, take_edge);
    u_emu.read(line, source);
    wait_entry(line, take, entry);
    waiting_candidate = candidate + 32'd1;
    check_count++;
    if (!same_time(u_model.accepted_after(line, take), accept))
      mismatch($sformatf("interlock: read of line %h not accepted at %0.1f ns, after the take", line, accept));
    if (header_lookup(MEET_PREFETCH, candidate) == NEVER)
      mismatch($sformatf("interlock: no candidate for line %h ahead of the invalidate", candidate));
    meet(MEET_READ, take, entry, read_lookup(u_model.accepted_after(line, take)), NEVER,
         $sformatf("candidate %0d cycles ahead, read after the take, phase %0.2f",
                   cycles_between(header_lookup(MEET_PREFETCH, candidate), take), edge_phase(u_model.accepted_after(line, take))));
    meet_settle();
    check_fresh_answer(line, accept);
  endtask

  // The model judges every answer. This names the case where a read taken
  // behind an invalidate of its line returns the line from before it.
  task automatic check_fresh_answer(logic [31:0] line, realtime accept);
    int      read_index = -1;
    int      newest     = -1;
    realtime give_up    = $realtime + 1000.0;
    while (read_index < 0 && $realtime < give_up) begin
      foreach (u_model.reads[i])
        if (u_model.reads[i].line == line && same_time(u_model.reads[i].accepted, accept) && u_model.reads[i].judged)
          read_index = i;
      if (read_index < 0)
        @(posedge emu_clk);
    end
    check_count++;
    if (read_index < 0) begin
      mismatch($sformatf("interlock: read of line %h accepted at %0.1f ns was not answered", line, accept));
      return;
    end
    if (u_model.reads[read_index].answer_error)
      return;
    foreach (u_model.versions[line][v])
      if (u_model.versions[line][v].kind == VERSION_AGENT && u_model.versions[line][v].inv_taken < accept)
        newest = v;
    for (int v = 0; v < newest; v++)
      if (u_model.versions[line][v].data == u_model.reads[read_index].answer)
        mismatch($sformatf("interlock: read of line %h accepted after the invalidate was taken returned the line from before it",
                           line));
  endtask

  // A request held at the queue output by an invalidate of another line of
  // its set: an invalidate of its own line taken then waits for it.
  task automatic meet_read_held(logic [31:0] line);
    logic [7:0]  source = meet_source();
    logic [31:0] other  = line + 32'h0000_1000;
    realtime     accept;
    realtime     earliest;
    realtime     take;
    realtime     entry;
    forget_line(line);
    forget_line(other);
    plan_edge(accept);
    earliest = read_lookup(accept);
    u_inv.invalidate_at(other, earliest - cycles(2));
    u_inv.invalidate_at(line, earliest);
    u_emu.read(line, source);
    wait_entry(line, take, entry);
    earliest = read_lookup(read_accepted(line, accept));
    check_count++;
    if (header_lookup(MEET_READ, line) == NEVER || take == NEVER || header_lookup(MEET_READ, line) <= take)
      mismatch($sformatf("interlock: the invalidate of line %h did not hold the read of line %h of its set", other, line));
    meet(MEET_READ, take, entry, earliest, header_lookup(MEET_READ, line), "held at the queue output");
    u_emu.read(line, source);
    meet_settle();
  endtask

  task automatic meet_write_held(logic [31:0] line);
    logic [7:0]  source = meet_source();
    logic [31:0] other  = line + 32'h0000_1000;
    realtime     first_beat;
    realtime     earliest;
    realtime     take;
    realtime     entry;
    forget_line(line);
    forget_line(other);
    plan_edge(first_beat);
    earliest = write_lookup(first_beat);
    u_inv.invalidate_at(other, earliest - cycles(2));
    u_inv.invalidate_at(line, earliest);
    u_emu.write(line, source, u_emu.random_line());
    wait_entry(line, take, entry);
    earliest = write_lookup(write_accepted(line, first_beat));
    check_count++;
    if (header_lookup(MEET_WRITE, line) == NEVER || take == NEVER || header_lookup(MEET_WRITE, line) <= take)
      mismatch($sformatf("interlock: the invalidate of line %h did not hold the write of line %h of its set", other, line));
    meet(MEET_WRITE, take, entry, earliest, header_lookup(MEET_WRITE, line), "held at the queue output");
    u_emu.read(line, source);
    meet_settle();
  endtask

  // ---------------------------------------------------------------- set-up
  task automatic meet_cached_lines();
    stream_init(0, MEET_CACHED_SOURCE, MEET_CACHED_BASE, 1);
    for (int i = 0; i < 4; i++)
      stream_read(0);
    meet_settle();
    wait_ns(300.0);
    for (int i = 4; i < 24; i++)
      if (u_model.maybe_cached(MEET_CACHED_BASE + 32'(i), $realtime))
        cached_pool.push_back(MEET_CACHED_BASE + 32'(i));
    $display("NOTE interlock: %0d cached lines for the cases", cached_pool.size());
  endtask

  task automatic measure_write_delay();
    logic [31:0] line = fresh_line();
    realtime     first_beat;
    realtime     last_beat;
    realtime     lookup;
    realtime     give_up;
    forget_line(line);
    plan_edge(first_beat);
    u_emu.write(line, meet_source(), u_emu.random_line());
    give_up = $realtime + 1000.0;
    while (header_lookup(MEET_WRITE, line) == NEVER && $realtime < give_up)
      @(posedge core_clk);
    last_beat    = write_accepted(line, first_beat) + emu_cycles(3);
    lookup       = header_lookup(MEET_WRITE, line);
    write_cycles = cycles_between(core_edge_after(last_beat), lookup);
    check_count++;
    if (lookup == NEVER || write_accepted(line, first_beat) == NEVER || lookup < last_beat || lookup - last_beat > cycles(20))
      mismatch($sformatf("a write whose first beat was accepted at %0.1f ns left at %0.1f ns", first_beat,
                         header_lookup(MEET_WRITE, line)));
    $display("NOTE a write reaches L0 %0d cycles after the first core edge behind the edge that accepts its last beat",
             write_cycles);
    meet_settle();
  endtask

  // Accepting edge of the first beat of a write, from the model's records
  function automatic realtime write_accepted(logic [31:0] line, realtime planned);
    return u_model.write_accepted_after(line, planned - emu_cycles(1) / 2.0);
  endfunction

  // With PF_DISTANCE at 1 each read of a steady stream releases one
  // candidate, for the line after the one read.
  task automatic measure_prefetch_delay();
    logic [31:0] line;
    realtime     accept;
    realtime     give_up;
    register_write(REG_PF_DISTANCE, 32'd1);
    wait_ns(200.0);
    stream_init(2, MEET_STREAM_SOURCE + 8'd1, MEET_STREAM_BASE + 32'h0001_0000, 1);
    for (int i = 0; i < 4; i++)
      stream_read(2);
    meet_settle();
    wait_ns(200.0);
    line = streams[2].next + 32'd1;
    forget_line(line);
    plan_edge(accept);
    stream_read(2);
    give_up = $realtime + 1000.0;
    while (header_lookup(MEET_PREFETCH, line) == NEVER && $realtime < give_up)
      @(posedge core_clk);
    prefetch_cycles = cycles_between(read_lookup(read_accepted(line - 32'd1, accept)), header_lookup(MEET_PREFETCH, line));
    check_count++;
    if (header_lookup(MEET_PREFETCH, line) == NEVER)
      mismatch($sformatf("no prefetch of line %h after a steady read of the line before it", line));
    $display("NOTE a candidate reaches L0 %s cycles after the L0 edge of the read that releases it", distance_text(prefetch_cycles));
    meet_settle();
  endtask

  // ---------------------------------------------------------------- coverage
  // A ready invalidate is served before every candidate, and both wait for
  // the same set, so a candidate never enters L0 ahead of an invalidate
  // already at the arbiter.
  task automatic check_meetings();
    string row;
    for (int kind = 0; kind < 3; kind++)
      for (int order = 0; order < 2; order++) begin
        row = "";
        for (int distance = 0; distance < MEET_DISTANCES; distance++) begin
          row = {row, $sformatf(" %0d", meetings[kind][order][distance])};
          check_count++;
          if (kind == MEET_PREFETCH && order == MEET_BEHIND && distance == 0) begin
            if (meetings[kind][order][distance] != 0)
              mismatch("interlock: a prefetch candidate entered L0 ahead of a waiting invalidate of its set");
          end else if (meetings[kind][order][distance] == 0) begin
            mismatch($sformatf("interlock: no %s %s an invalidate at distance %0d", meet_name(kind),
                               order == MEET_FIRST ? "behind" : "ahead of", distance));
          end
        end
        $display("COVER interlock %-12s %-7s distance 0 to 3:%s", meet_name(kind),
                 order == MEET_FIRST ? "behind" : "ahead", row);
      end
  endtask

  task automatic run_interlock();
    time_limit = 40000.0;
    bring_up(12, 10, 10);
    register_write(REG_PF_TAG_CAP, 32'd60);
    register_write(REG_PF_DISTANCE, 32'd16);
    u_host.set_demand_latency(8, 20);
    u_host.set_prefetch_latency(2, 6);
    u_emu.set_pace(0, 0);
    u_inv.gap_max = 0;
    meet_cached_lines();
    measure_lookup_delay();
    measure_write_delay();

    hold_candidates();
    meet_read_behind_candidate(2);
    meet_read_behind_candidate(3);
    u_host.release_held();
    register_write(REG_PF_TAG_CAP, 32'd60);
    for (int offset = -3; offset <= 0; offset++)
      meet_read(cached_pool.pop_front(), offset);
    for (int offset = 1; offset <= 3; offset++)
      meet_read(fresh_line(), offset);
    meet_read_held(fresh_line());

    for (int offset = -3; offset <= 3; offset++)
      meet_write(cached_pool.pop_front(), offset);
    meet_write_held(cached_pool.pop_front());

    measure_prefetch_delay();
    for (int offset = -3; offset <= 3; offset++)
      meet_prefetch(offset);
    stream_read(2);

    check_meetings();
    drain(10000.0);
    check_counters();
  endtask


endmodule
