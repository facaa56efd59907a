// ============================================================================
// sb_regs.sv : register port, configuration and status counters
// ============================================================================

module sb_regs
  import sb_pkg::*;
#(
  parameter int NUM_STREAMS = 24
) (
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  output logic                    cfg_pf_enable,
  output logic [4:0]              cfg_pf_level,
  output logic [4:0]              cfg_pf_distance,
  output logic [6:0]              cfg_pf_tag_cap,
  output logic [NUM_STREAMS-1:0]  cfg_stream_enable,

  input  logic                    st_hit,
  input  logic                    st_miss,
  input  logic                    st_err_answer,
  input  logic                    st_pf_issued,
  input  logic                    st_pf_used,
  input  logic                    st_host_error,
  input  logic [2:0]              st_lost,
  input  logic                    core_ready,
  input  logic                    link_ready_core,
  input  logic                    tag_parity_seen
);

  localparam int NUM_COUNTERS = 7;

  typedef struct packed {
    logic                    pf_enable;
    logic [4:0]              pf_level;
    logic [4:0]              pf_distance;
    logic [6:0]              pf_tag_cap;
    logic [NUM_STREAMS-1:0]  stream_enable;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    pf_enable     : 1'b1,
    pf_level      : PF_LEVEL_DEFAULT,
    pf_distance   : PF_DISTANCE_DEFAULT,
    pf_tag_cap    : PF_TAG_CAP_DEFAULT,
    stream_enable : '1
  };

  // counter index is the low three bits of the register index
  logic [NUM_COUNTERS-1:0][31:0] counters;
  logic [NUM_COUNTERS-1:0][31:0] snapshot;
  logic [NUM_COUNTERS-1:0][31:0] shadow;
  logic [NUM_COUNTERS-1:0]       carries;

  config_t regs;
  config_t held;

  logic xfer_req;
  logic xfer_ack;
  logic cfg_rst_q;
  logic core_rst_q;

  always_ff @(posedge cfg_clk) begin
    cfg_rst_q <= cfg_rst_n;
  end

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  // ==========================================================================
  // Register file, cfg_clk
  // ==========================================================================

  logic        ack_q;
  logic [31:0] rdata_q;
  logic        counter_addr;
  logic        shadow_valid;
  logic        access;
  logic        regs_write;
  logic        regs_clk;
  logic [2:0]  status_sync;
  logic [31:0] read_value;

  sb_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (cfg_clk),
    .d   ({tag_parity_seen, link_ready_core, core_ready}),
    .q   (status_sync)
  );

  // A counter read waits for the first snapshot taken after a cfg reset.
  assign counter_addr = reg_addr[7:3] == 5'd1 && reg_addr[2:0] != 3'd7;
  assign access       = cfg_rst_q && reg_req && !ack_q && (!counter_addr || shadow_valid);
  assign regs_write   = access && reg_write;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      REG_ID          : read_value = ID_VALUE;
      REG_CONTROL     : read_value[0] = regs.pf_enable;
      REG_PF_LEVEL    : read_value[4:0] = regs.pf_level;
      REG_PF_DISTANCE : read_value[4:0] = regs.pf_distance;
      REG_PF_TAG_CAP  : read_value[6:0] = regs.pf_tag_cap;
      REG_STREAM_EN   : read_value[NUM_STREAMS-1:0] = regs.stream_enable;
      REG_STATUS      : read_value[2:0] = status_sync;
      REG_HITS        : read_value = shadow[REG_HITS[2:0]];
      REG_MISSES      : read_value = shadow[REG_MISSES[2:0]];
      REG_ERR_ANSWERS : read_value = shadow[REG_ERR_ANSWERS[2:0]];
      REG_PF_ISSUED   : read_value = shadow[REG_PF_ISSUED[2:0]];
      REG_PF_USED     : read_value = shadow[REG_PF_USED[2:0]];
      REG_LOST        : read_value = shadow[REG_LOST[2:0]];
      REG_HOST_ERRORS : read_value = shadow[REG_HOST_ERRORS[2:0]];
      default         : ;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_q) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= access;
      rdata_q <= access && !reg_write ? read_value : '0;
    end
  end

  assign reg_ack   = cfg_rst_q && ack_q;
  assign reg_rdata = cfg_rst_q ? rdata_q : '0;

  sb_clock_gate u_regs_gate (
    .clk         (cfg_clk),
    .enable      (regs_write || !cfg_rst_q),
    .test_enable (scan_en),
    .gclk        (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (!cfg_rst_q) begin
      regs <= CONFIG_DEFAULT;
    end else begin
      case (reg_addr)
        REG_CONTROL     : regs.pf_enable <= reg_wdata[0];
        REG_PF_LEVEL    : regs.pf_level <= reg_wdata[4:0];
        REG_PF_DISTANCE : regs.pf_distance <= reg_wdata[4:0];
        REG_PF_TAG_CAP  : regs.pf_tag_cap <= reg_wdata[6:0];
        REG_STREAM_EN   : regs.stream_enable <= reg_wdata[NUM_STREAMS-1:0];
        default         : ;
      endcase
    end
  end

  // ==========================================================================
  // Transfer loop, cfg side
  // ==========================================================================

  // One toggle handshake runs without pause and carries both directions: the
  // held configuration to the core, and the counter snapshot back. At most one
  // toggle is ever in flight. A request that copied the acknowledgement in
  // reset could keep a stray toggle circling, so it is cleared instead.
  logic    ack_at_cfg;
  logic    xfer_busy;
  logic    turn;
  logic    held_clk;
  logic    shadow_clk;
  config_t offer;

  sb_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (cfg_clk),
    .d   (xfer_ack),
    .q   (ack_at_cfg)
  );

  // Only the answer to a request sent after reset fills the shadow.
  assign turn = cfg_rst_q && ack_at_cfg == xfer_req;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_q) begin
      xfer_req     <= 1'b0;
      xfer_busy    <= 1'b0;
      shadow_valid <= 1'b0;
    end else if (turn) begin
      xfer_req  <= !xfer_req;
      xfer_busy <= 1'b1;
      if (xfer_busy) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  always_comb begin
    offer = regs;
    if (regs.pf_tag_cap > PF_TAG_CAP_MAX) begin
      offer.pf_tag_cap = PF_TAG_CAP_MAX;
    end
  end

  sb_clock_gate u_held_gate (
    .clk         (cfg_clk),
    .enable      (turn || !cfg_rst_q),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!cfg_rst_q) begin
      held <= CONFIG_DEFAULT;
    end else begin
      held <= offer;
    end
  end

  sb_clock_gate u_shadow_gate (
    .clk         (cfg_clk),
    .enable      (turn && xfer_busy),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= snapshot;
  end

  // ==========================================================================
  // Transfer loop, core side
  // ==========================================================================

  logic    req_at_core;
  logic    take;
  logic    config_clk;
  logic    snapshot_clk;
  config_t active;

  sb_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (xfer_req),
    .q   (req_at_core)
  );

  // In reset the core answers each toggle at once with the cleared counts,
  // so the loop keeps running and a reset makes no acknowledgement edge of
  // its own. Copying the request in every cycle without a carry is the same
  // as copying it on a take, and it also settles an unknown start.
  logic follow;

  assign take   = core_rst_q && req_at_core != xfer_ack && carries == '0;
  assign follow = !core_rst_q && req_at_core != xfer_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q || carries == '0) begin
      xfer_ack <= req_at_core;
    end
  end

  sb_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (take || !core_rst_q),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_q) begin
      active <= CONFIG_DEFAULT;
    end else begin
      active <= held;
    end
  end

  sb_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (take || follow),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!core_rst_q) begin
      snapshot <= '0;
    end else begin
      snapshot <= counters;
    end
  end

  assign cfg_pf_enable     = active.pf_enable;
  assign cfg_pf_level      = active.pf_level;
  assign cfg_pf_distance   = active.pf_distance;
  assign cfg_pf_tag_cap    = active.pf_tag_cap;
  assign cfg_stream_enable = active.stream_enable;

  // ==========================================================================
  // Status counters, core_clk
  // ==========================================================================

  logic [NUM_COUNTERS-1:0][2:0] increment;
  logic [NUM_COUNTERS-1:0]      counter_clk;

  // The pulses are registered first, so that each 32-bit add has a whole
  // core cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      increment <= '0;
    end else begin
      increment[REG_HITS[2:0]]        <= {2'b0, st_hit};
      increment[REG_MISSES[2:0]]      <= {2'b0, st_miss};
      increment[REG_ERR_ANSWERS[2:0]] <= {2'b0, st_err_answer};
      increment[REG_PF_ISSUED[2:0]]   <= {2'b0, st_pf_issued};
      increment[REG_PF_USED[2:0]]     <= {2'b0, st_pf_used};
      increment[REG_LOST[2:0]]        <= st_lost;
      increment[REG_HOST_ERRORS[2:0]] <= {2'b0, st_host_error};
    end
  end

  // Each counter adds in two 16-bit halves, the upper one a cycle later, and
  // the snapshot waits for a cycle with no carry pending.
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        carry;

    sb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (increment[index] != '0 || carry || !core_rst_q),
      .test_enable (scan_en),
      .gclk        (counter_clk[index])
    );

    always_ff @(posedge counter_clk[index]) begin
      if (!core_rst_q) begin
        count_low  <= '0;
        count_high <= '0;
        carry      <= 1'b0;
      end else begin
        {carry, count_low} <= count_low + 17'(increment[index]);
        count_high         <= count_high + 16'(carry);
      end
    end

    assign counters[index] = {count_high, count_low};
    assign carries[index]  = carry;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // the configuration crosses as held data, so it changes only on a turn
  held_stable : assert property (@(posedge cfg_clk) disable iff (cfg_rst_q !== 1'b1)
    !turn |=> $stable(held));

  // The core takes only a request that has toggled since it last answered
  // one, because only then are the held configuration and the shadow at rest.
  logic req_seen;
  logic req_moved;

  always_ff @(posedge core_clk) begin
    req_seen <= req_at_core;
    if (take || follow) begin
      req_moved <= 1'b0;
    end else if (req_at_core != req_seen) begin
      req_moved <= 1'b1;
    end
  end

  take_on_toggle : assert property (@(posedge core_clk) disable iff ($isunknown({req_seen, req_moved}))
    take |-> req_moved || req_at_core != req_seen);

endmodule
