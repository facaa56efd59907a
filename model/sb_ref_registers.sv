// ============================================================================
// sb_ref_registers.sv : register port checker and configuration history
// ============================================================================

`timescale 1ns/1ps

module sb_ref_registers
  import sb_pkg::*;
  import sb_ref_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        rst_cfg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int RESET_LAG   = 4;
  localparam int ACK_TIMEOUT = 64;

  typedef struct {
    realtime     when;
    logic [31:0] control;
    logic [31:0] distance;
    logic [31:0] tag_cap;
    logic [31:0] stream_enable;
  } config_event_t;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] value;
    realtime     acked;
    realtime     sampled;
  } status_read_t;

  // ---------------------------------------------------------------- expected register file
  logic [31:0] control;
  logic [31:0] pf_level;
  logic [31:0] pf_distance;
  logic [31:0] pf_tag_cap;
  logic [31:0] stream_enable;
  logic [31:0] stream_mask;
  bit          stream_mask_known;
  bit          stream_written;

  config_event_t history[$];
  status_read_t  status_reads[$];
  realtime       edge_times[$];

  int reads;
  int writes;
  bit write_open;

  // ---------------------------------------------------------------- sampled port
  logic        s_rst_n;
  logic        s_req;
  logic        s_write;
  logic [7:0]  s_addr;
  logic [31:0] s_wdata;
  logic        s_ack;
  logic [31:0] s_rdata;

  always @(negedge cfg_clk) begin
    s_rst_n = rst_cfg_n;
    s_req   = reg_req;
    s_write = reg_write;
    s_addr  = reg_addr;
    s_wdata = reg_wdata;
    s_ack   = reg_ack;
    s_rdata = reg_rdata;
  end

  // ---------------------------------------------------------------- defaults
  function automatic void load_defaults();
    control        = 32'h1;
    pf_level       = 32'(PF_LEVEL_DEFAULT);
    pf_distance    = 32'(PF_DISTANCE_DEFAULT);
    pf_tag_cap     = 32'(PF_TAG_CAP_DEFAULT);
    stream_enable  = stream_mask_known ? stream_mask : 32'hFFFF_FFFF;
    stream_written = 0;
    record_config();
  endfunction

  function automatic void record_config();
    config_event_t entry;
    entry.when          = $realtime;
    entry.control       = control;
    entry.distance      = pf_distance;
    entry.tag_cap       = pf_tag_cap;
    entry.stream_enable = stream_enable;
    history.push_back(entry);
  endfunction

  // ---------------------------------------------------------------- configuration queries
  function automatic bit prefetch_off(config_event_t entry);
    return entry.control[0] == 1'b0 || entry.distance[4:0] == 5'd0 ||
           entry.tag_cap[6:0] == 7'd0 || entry.stream_enable == 32'd0;
  endfunction

  // Time since which prefetch has stayed disabled, or NEVER while it may issue.
  // A write may act before its acknowledge, so none is judged while one is open.
  function automatic realtime prefetch_off_since();
    realtime since = NEVER;
    if (write_open)
      return NEVER;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (!prefetch_off(history[i]))
        break;
      since = history[i].when;
    end
    return since;
  endfunction

  function automatic int effective_cap(config_event_t entry);
    int cap = int'(entry.tag_cap[6:0]);
    return cap > int'(PF_TAG_CAP_MAX) ? int'(PF_TAG_CAP_MAX) : cap;
  endfunction

  // Largest prefetch tag cap in force at any time from the given time on.
  function automatic int cap_limit_since(realtime from);
    int limit = 0;
    if (write_open)
      return int'(PF_TAG_CAP_MAX);
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (effective_cap(history[i]) > limit)
        limit = effective_cap(history[i]);
      if (history[i].when <= from)
        break;
    end
    return limit;
  endfunction

  // ---------------------------------------------------------------- read data
  function automatic bit counter_address(logic [7:0] address);
    return address == REG_STATUS || (address >= REG_HITS && address <= REG_HOST_ERRORS);
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] value);
    logic [31:0] expected;
    check_count++;
    case (address)
      REG_ID:          expected = ID_VALUE;
      REG_CONTROL:     expected = control;
      REG_PF_LEVEL:    expected = pf_level;
      REG_PF_DISTANCE: expected = pf_distance;
      REG_PF_TAG_CAP:  expected = pf_tag_cap;
      REG_STREAM_EN: begin
        if (!stream_mask_known && !stream_written) begin
          if (value != 32'd0 && (value & (value + 32'd1)) == 32'd0 && value[15:0] == 16'hFFFF) begin
            stream_mask       = value;
            stream_mask_known = 1;
            stream_enable     = value;
          end else begin
            mismatch($sformatf("STREAM_EN reset value 0x%08h is not 16 to 32 ones", value));
          end
        end
        expected = stream_enable;
      end
      default:         expected = 32'd0;
    endcase
    if (address == REG_STREAM_EN && !stream_mask_known)
      return;
    if (value !== expected)
      mismatch($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", address, value, expected));
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] value);
    case (address)
      REG_CONTROL:     control     = value & 32'h1;
      REG_PF_LEVEL:    pf_level    = value & 32'h1F;
      REG_PF_DISTANCE: pf_distance = value & 32'h1F;
      REG_PF_TAG_CAP:  pf_tag_cap  = value & 32'h7F;
      REG_STREAM_EN: begin
        stream_enable  = value & (stream_mask_known ? stream_mask : 32'hFFFF_FFFF);
        stream_written = !stream_mask_known;
      end
      default: ;
    endcase
    record_config();
  endfunction

  // ---------------------------------------------------------------- handshake
  phase_t phase = PHASE_TRANSITION;
  bit     previous_rst_n = 1'b1;
  int     low_edges;
  int     access_age;

  initial begin
    stream_mask       = 32'hFFFF_FFFF;
    stream_mask_known = 0;
    load_defaults();
  end

  // A read returns the STATUS flags that the first synchronizer flop took
  // three edges before the edge that completes it: two flops and the read
  // data register.
  function automatic realtime status_sample_edge();
    return edge_times.size() == 4 ? edge_times[0] : NEVER;
  endfunction

  always @(posedge cfg_clk) begin
    edge_times.push_back($realtime);
    if (edge_times.size() > 4)
      void'(edge_times.pop_front());

    if (!s_rst_n) begin
      if (previous_rst_n) begin
        low_edges = 0;
        load_defaults();
      end
      low_edges++;
      phase = low_edges <= RESET_LAG ? PHASE_TRANSITION : PHASE_RESET;
      access_age = 0;
      write_open = 0;
    end else if (!previous_rst_n) begin
      phase      = PHASE_RUN;
      access_age = 0;
    end
    previous_rst_n = s_rst_n;

    if (phase == PHASE_RESET) begin
      check_count++;
      if (s_ack !== 1'b0)
        mismatch("reg_ack is not 0 while the register domain is in reset");
    end

    if (phase == PHASE_RUN || phase == PHASE_RESET) begin
      check_count++;
      if (s_ack !== 1'b1 && s_rdata !== 32'd0)
        mismatch($sformatf("reg_rdata is 0x%08h without reg_ack", s_rdata));
    end

    if (phase == PHASE_RUN) begin
      if (s_ack === 1'b1) begin
        check_count++;
        if (s_req !== 1'b1)
          mismatch("reg_ack without reg_req");
        else if (access_age == 0)
          mismatch("reg_ack in the cycle that the access was presented");
        else if (s_write) begin
          writes++;
          apply_write(s_addr, s_wdata);
        end else begin
          reads++;
          if (counter_address(s_addr))
            status_reads.push_back('{s_addr, s_rdata, $realtime, status_sample_edge()});
          else
            check_read(s_addr, s_rdata);
        end
        access_age = 0;
        write_open = 0;
      end else if (s_req === 1'b1) begin
        write_open = s_write === 1'b1;
        access_age++;
        if (access_age == ACK_TIMEOUT)
          mismatch($sformatf("no reg_ack within %0d cycles of an access to 0x%02h", ACK_TIMEOUT, s_addr));
      end else begin
        access_age = 0;
        write_open = 0;
      end
    end
  end

endmodule
