// ============================================================================
// sb_tb_host.sv : host memory controller with stalls, latency and errors
// ============================================================================

`timescale 1ns/1ps

module sb_tb_host #(
  parameter realtime SKEW = 0.1
) (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [63:0]  host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [5:0]   host_rsp_tag,
  output logic [255:0] host_rsp_data,
  output logic         host_rsp_last,
  output logic         host_rsp_error
);

  typedef struct {
    logic [5:0]   tag;
    logic [31:0]  line;
    bit           prefetch;
    logic [511:0] data;
    realtime      taken;
    realtime      eligible;
    bit           held;
    bit           scheduled;
  } owed_t;

  owed_t owed[$];

  // ---------------------------------------------------------------- settings
  int      ready_percent     = 100;
  realtime stall_from        = 0.0;
  realtime stall_until       = 0.0;
  bit      stall_forced;
  int      demand_latency_min = 8;
  int      demand_latency_max = 30;
  int      prefetch_latency_min = 8;
  int      prefetch_latency_max = 60;
  int      next_demand_latency  = -1;
  bit      out_of_order;
  bit      demand_first;
  bit      hold_prefetch;
  bit      hold_demand;
  bit      hold_lines   [logic [31:0]];
  realtime pause_until       = 0.0;
  int      error_percent;
  bit      error_prefetch;
  bit      error_lines  [logic [31:0]];
  bit      error_tags   [int];

  // ---------------------------------------------------------------- progress
  int      headers;
  int      prefetch_headers;
  int      responses;
  int      errors_sent;
  realtime last_prefetch_time;
  logic [31:0] prefetch_lines[$];

  // ---------------------------------------------------------------- sampled port
  logic        s_req_valid;
  logic        s_req_ready;
  logic [63:0] s_req_data;
  logic        s_rsp_ready;

  always @(negedge core_clk) begin
    s_req_valid = host_req_valid;
    s_req_ready = host_req_ready;
    s_req_data  = host_req_data;
    s_rsp_ready = host_rsp_ready;
  end

  initial begin
    host_req_ready = 1'b0;
    host_rsp_valid = 1'b0;
    scramble();
  end

  function automatic void scramble();
    host_rsp_tag   = 6'($urandom);
    host_rsp_data  = {8{$urandom}};
    host_rsp_last  = 1'($urandom);
    host_rsp_error = 1'($urandom);
  endfunction

  // ---------------------------------------------------------------- request side
  int      write_beats_left;
  bit      sending;
  int      send_beat;
  owed_t   current;
  bit      current_error;
  int      current_error_beat;

  always @(posedge core_clk) begin
    bit      req_taken;
    bit      rsp_taken;
    realtime now;
    req_taken = s_req_valid === 1'b1 && s_req_ready === 1'b1;
    rsp_taken = host_rsp_valid === 1'b1 && s_rsp_ready === 1'b1;
    now       = $realtime;
    #(SKEW);

    if (!rst_core_n) begin
      owed.delete();
      sending          = 0;
      write_beats_left = 0;
      host_req_ready   = 1'b0;
      host_rsp_valid   = 1'b0;
      scramble();
    end else begin
      if (req_taken)
        take_request(now);
      if (rsp_taken)
        advance_response();
      if (!sending)
        start_response(now);
      host_req_ready = !stall_forced && !(now >= stall_from && now < stall_until) &&
                       $urandom_range(99, 0) < ready_percent;
    end
  end

  function automatic void take_request(realtime now);
    if (write_beats_left > 0) begin
      write_beats_left--;
      return;
    end
    if (s_req_data[63:62] == sb_pkg::HOST_OP_WRITE) begin
      write_beats_left = 8;
      return;
    end
    begin
      owed_t entry;
      int    latency;
      entry.tag       = s_req_data[61:56];
      entry.line      = s_req_data[31:0];
      entry.prefetch  = s_req_data[55];
      entry.data      = guanaco_sb_tb.u_model.host_line(entry.line);
      entry.taken     = now;
      entry.held      = (entry.prefetch && hold_prefetch) || (!entry.prefetch && hold_demand) ||
                        hold_lines.exists(entry.line);
      entry.scheduled = 0;
      if (entry.prefetch)
        latency = $urandom_range(prefetch_latency_max, prefetch_latency_min);
      else if (next_demand_latency >= 0) begin
        latency = next_demand_latency;
        next_demand_latency = -1;
      end else
        latency = $urandom_range(demand_latency_max, demand_latency_min);
      entry.eligible = now + guanaco_sb_tb.cycles(latency);
      owed.push_back(entry);
      headers++;
      if (entry.prefetch) begin
        prefetch_headers++;
        last_prefetch_time = now;
        prefetch_lines.push_back(entry.line);
      end
    end
  endfunction

  // ---------------------------------------------------------------- response side
  function automatic bit ready_to_send(owed_t entry, realtime now);
    return !entry.held && entry.eligible <= now && now >= pause_until;
  endfunction

  function automatic void start_response(realtime now);
    int pick = -1;
    int count = 0;
    foreach (owed[i])
      if (owed[i].scheduled && ready_to_send(owed[i], now)) begin
        pick = i;
        break;
      end
    if (pick < 0 && demand_first)
      foreach (owed[i])
        if (!owed[i].prefetch && ready_to_send(owed[i], now)) begin
          pick = i;
          break;
        end
    if (pick < 0)
      foreach (owed[i])
        if (ready_to_send(owed[i], now)) begin
          count++;
          if (pick < 0 || (out_of_order && $urandom_range(count - 1, 0) == 0))
            pick = i;
        end
    if (pick < 0) begin
      host_rsp_valid = 1'b0;
      scramble();
      return;
    end

    current = owed[pick];
    owed.delete(pick);
    current_error = error_percent > 0 && $urandom_range(99, 0) < error_percent;
    if (current.prefetch && error_prefetch)
      current_error = 1;
    if (error_lines.exists(current.line))
      current_error = 1;
    if (error_tags.exists(int'(current.tag))) begin
      current_error = 1;
      error_tags.delete(int'(current.tag));
    end
    current_error_beat = $urandom_range(2, 0);
    if (current_error)
      errors_sent++;
    sending   = 1;
    send_beat = 0;
    drive_beat();
  endfunction

  // An errored response carries a pattern that no line version holds.
  function automatic void drive_beat();
    bit flag = current_error && (current_error_beat == 2 || current_error_beat == send_beat);
    host_rsp_valid = 1'b1;
    host_rsp_tag   = current.tag;
    host_rsp_last  = send_beat == 1;
    host_rsp_error = flag;
    host_rsp_data  = current_error ? {8{32'hBAD0_0000 | 32'(current.tag)}} : current.data[256*send_beat +: 256];
  endfunction

  function automatic void advance_response();
    if (send_beat == 0) begin
      send_beat = 1;
      drive_beat();
      return;
    end
    sending = 0;
    responses++;
    host_rsp_valid = 1'b0;
  endfunction

  // ---------------------------------------------------------------- test controls
  function automatic int held_count();
    int count = 0;
    foreach (owed[i])
      if (owed[i].held)
        count++;
    return count;
  endfunction

  function automatic bit is_held(logic [31:0] line);
    foreach (owed[i])
      if (owed[i].held && owed[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit is_owed(logic [31:0] line);
    foreach (owed[i])
      if (owed[i].line == line)
        return 1;
    return 0;
  endfunction

  // Oldest held prefetch line inside [low, high].
  function automatic bit pick_held(logic [31:0] low, logic [31:0] high, output logic [31:0] line);
    foreach (owed[i])
      if (owed[i].held && owed[i].line >= low && owed[i].line <= high) begin
        line = owed[i].line;
        return 1;
      end
    return 0;
  endfunction

  // The last beat of this line's response is taken at the first edge from
  // the given time on. The picosecond of slack keeps rounding off an edge.
  function automatic void release_line_at(logic [31:0] line, realtime last_beat);
    foreach (owed[i])
      if (owed[i].line == line && owed[i].held) begin
        owed[i].held      = 0;
        owed[i].scheduled = 1;
        owed[i].eligible  = last_beat - guanaco_sb_tb.cycles(2) - 0.001;
        return;
      end
  endfunction

  function automatic void release_held();
    foreach (owed[i])
      owed[i].held = 0;
    hold_prefetch = 0;
    hold_demand   = 0;
    hold_lines.delete();
  endfunction

  function automatic void set_demand_latency(int low, int high);
    demand_latency_min = low;
    demand_latency_max = high;
  endfunction

  function automatic void set_prefetch_latency(int low, int high);
    prefetch_latency_min = low;
    prefetch_latency_max = high;
  endfunction

  function automatic bit quiet();
    return owed.size() == 0 && !sending;
  endfunction

endmodule
