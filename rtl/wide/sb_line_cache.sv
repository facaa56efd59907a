// ============================================================================
// sb_line_cache.sv : 4-way line cache on two wide data macros
// ============================================================================

module sb_line_cache
  import sb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // ---------------------------------------------------------------- L0 tag port
  input  logic                       tag_read,
  input  logic [SET_BITS-1:0]        tag_read_set,
  input  logic                       tag_write_slot,
  output logic                       tag_write_waiting,

  // ---------------------------------------------------------------- data port owner next cycle
  input  logic                       next_data_read,
  input  logic [SET_BITS-1:0]        next_data_set,
  input  logic                       fill_drive_next,
  input  logic [SET_BITS-1:0]        fill_set_next,
  input  logic [WAY_BITS-1:0]        fill_way_next,

  // ---------------------------------------------------------------- L1 compare
  input  logic                       l1_data_read,
  input  logic [TAG_BITS-1:0]        l1_tag,

  // ---------------------------------------------------------------- L2 results
  output logic [NUM_WAYS-1:0]        l2_hit,
  output logic [NUM_WAYS-1:0]        l2_present,
  output logic [NUM_WAYS-1:0]        l2_parity_error,
  output logic                       l2_victim_found,
  output logic [WAY_BITS-1:0]        l2_victim_way,
  input  logic                       l2_data_read,
  output logic [LINE_BITS-1:0]       hit_line,

  // ---------------------------------------------------------------- L2 updates
  input  logic                       clear_valid,
  input  logic [SET_BITS-1:0]        clear_set,
  input  logic [NUM_WAYS-1:0]        clear_ways,
  input  logic                       alloc_valid,
  input  logic [SET_BITS-1:0]        alloc_set,
  input  logic [WAY_BITS-1:0]        alloc_way,
  input  logic [TAG_BITS-1:0]        alloc_tag,

  // ---------------------------------------------------------------- fill
  input  logic [LINE_BITS-1:0]       fill_line,
  input  logic                       fill_install,
  input  logic                       fill_release,
  input  logic [SET_BITS-1:0]        fill_set,
  input  logic [WAY_BITS-1:0]        fill_way
);

  localparam int HALF_BITS = LINE_BITS / 2;

  logic                                     rst_q;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0]        valid;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0]        pending;

  logic [NUM_WAYS-1:0]                      tag_write_valid;
  logic [NUM_WAYS-1:0][SET_BITS-1:0]        tag_write_set;
  logic [NUM_WAYS-1:0][TAG_BITS-1:0]        tag_write_tag;

  logic [NUM_WAYS-1:0][TAG_ENTRY_BITS-1:0]  tag_entry;
  logic [NUM_WAYS-1:0]                      l1_valid;
  logic [NUM_WAYS-1:0]                      l1_pending;
  logic [NUM_WAYS-1:0]                      l1_hit;
  logic [NUM_WAYS-1:0]                      l1_present;
  logic [NUM_WAYS-1:0]                      l1_parity_error;
  logic                                     l1_any_hit;
  logic [WAY_BITS-1:0]                      l1_hit_way;

  logic [WAY_BITS-1:0]                      victim_pointer;

  logic [SET_BITS-1:0]                      data_set;
  logic [WAY_BITS-1:0]                      data_fill_way;
  logic                                     data_fill;
  logic                                     data_ce;
  logic [WAY_BITS-1:0]                      data_way;
  logic [1:0][HALF_BITS-1:0]                data_half;
  logic                                     hit_line_clk;

  // ---------------------------------------------------------------- reset retiming
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------- tag write registers
  // One waiting write per way macro, so two issues with different victim
  // ways leave in one tag write slot.
  assign tag_write_waiting = |tag_write_valid & ~tag_write_slot;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tag_write_valid <= '0;
    end else begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        if (alloc_valid && alloc_way == WAY_BITS'(way))
          tag_write_valid[way] <= 1'b1;
        else if (tag_write_slot)
          tag_write_valid[way] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      if (alloc_valid && alloc_way == WAY_BITS'(way)) begin
        tag_write_set[way] <= alloc_set;
        tag_write_tag[way] <= alloc_tag;
      end
    end
  end

  // ---------------------------------------------------------------- tag macros
  logic [NUM_WAYS-1:0]                      tag_ce;
  logic [NUM_WAYS-1:0]                      tag_we;
  logic [NUM_WAYS-1:0][SET_BITS-1:0]        tag_addr;
  logic [NUM_WAYS-1:0][TAG_ENTRY_BITS-1:0]  tag_wdata;

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      tag_we[way]    = tag_write_slot & tag_write_valid[way];
      tag_ce[way]    = tag_read | tag_we[way];
      tag_addr[way]  = tag_write_slot ? tag_write_set[way] : tag_read_set;
      tag_wdata[way] = {tag_parity(tag_write_tag[way]), tag_write_tag[way]};
    end
  end

  sb_sram_64x28 u_tag0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[0]),
    .wdata (tag_wdata[0]),
    .rdata (tag_entry[0])
  );

  sb_sram_64x28 u_tag1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[1]),
    .wdata (tag_wdata[1]),
    .rdata (tag_entry[1])
  );

  sb_sram_64x28 u_tag2 (
    .clk   (clk),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (tag_addr[2]),
    .wdata (tag_wdata[2]),
    .rdata (tag_entry[2])
  );

  sb_sram_64x28 u_tag3 (
    .clk   (clk),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (tag_addr[3]),
    .wdata (tag_wdata[3]),
    .rdata (tag_entry[3])
  );

  // ---------------------------------------------------------------- L1 valid and pending
  // The flags of the L0 set are read a cycle early, with this cycle's
  // updates applied, so the L1 compare does not wait for a 64-way mux.
  always_ff @(posedge clk) begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      logic cleared_l0;
      logic allocated_l0;
      logic installed_l0;
      logic released_l0;

      cleared_l0   = clear_valid && clear_set == tag_read_set && clear_ways[way];
      allocated_l0 = alloc_valid && alloc_set == tag_read_set && alloc_way == WAY_BITS'(way);
      installed_l0 = fill_install && fill_set == tag_read_set && fill_way == WAY_BITS'(way)
                     && pending[tag_read_set][way] && !cleared_l0;
      released_l0  = fill_release && fill_set == tag_read_set && fill_way == WAY_BITS'(way);

      l1_valid[way]   <= !cleared_l0 && !allocated_l0 && (valid[tag_read_set][way] || installed_l0);
      l1_pending[way] <= allocated_l0 || (!cleared_l0 && !installed_l0 && !released_l0 && pending[tag_read_set][way]);
    end
  end

  // ---------------------------------------------------------------- L1 compare and way select
  sb_cache_compare u_compare (
    .entry        (tag_entry),
    .request_tag  (l1_tag),
    .valid        (l1_valid),
    .pending      (l1_pending),
    .hit          (l1_hit),
    .present      (l1_present),
    .parity_error (l1_parity_error),
    .any_hit      (l1_any_hit),
    .hit_way      (l1_hit_way)
  );

  // ---------------------------------------------------------------- data macro address
  // The set and the fill controls are registered one cycle ahead, so only
  // the way bits and the chip enable wait for the compare.
  always_ff @(posedge clk) begin
    data_set      <= next_data_read ? next_data_set : fill_set_next;
    data_fill_way <= fill_way_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      data_fill <= 1'b0;
    else
      data_fill <= fill_drive_next & ~next_data_read;
  end

  assign data_ce  = data_fill | (l1_data_read & l1_any_hit);
  assign data_way = data_fill ? data_fill_way : l1_hit_way;

  // Beats 0 and 1 in the low macro, beats 2 and 3 in the high one.
  sb_sram_256x256 u_data_lo (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_fill),
    .addr  ({data_set, data_way}),
    .wdata (fill_line[HALF_BITS*0 +: HALF_BITS]),
    .rdata (data_half[0])
  );

  sb_sram_256x256 u_data_hi (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_fill),
    .addr  ({data_set, data_way}),
    .wdata (fill_line[HALF_BITS*1 +: HALF_BITS]),
    .rdata (data_half[1])
  );

  // ---------------------------------------------------------------- L2 registers
  always_ff @(posedge clk) begin
    l2_hit          <= l1_hit;
    l2_present      <= l1_present;
    l2_parity_error <= l1_parity_error;
  end

  sb_clock_gate u_hit_line_gate (
    .clk         (clk),
    .enable      (l2_data_read | ~rst_q),
    .test_enable (scan_en),
    .gclk        (hit_line_clk)
  );

  always_ff @(posedge hit_line_clk) begin
    hit_line <= data_half;
  end

  // ---------------------------------------------------------------- victim choice
  // Chosen in L1 and registered for L2: the first way from a rotating
  // pointer that is free, else the first that holds no pending fill. Ways
  // with a tag write still to go in the L2 cycle, and ways with a parity
  // error, are skipped.
  logic [NUM_WAYS-1:0] write_busy_next;
  logic [NUM_WAYS-1:0] eligible;
  logic [NUM_WAYS-1:0] empty;
  logic [NUM_WAYS-1:0] choice;
  logic [WAY_BITS-1:0] pointer_next;
  logic [WAY_BITS-1:0] victim_way;

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++)
      write_busy_next[way] = (alloc_valid && alloc_way == WAY_BITS'(way))
                             || (tag_write_valid[way] && !tag_write_slot);
  end

  assign pointer_next = alloc_valid ? alloc_way + WAY_BITS'(1) : victim_pointer;
  assign eligible     = ~l1_pending & ~write_busy_next & ~l1_parity_error;
  assign empty        = eligible & ~l1_valid;
  assign choice       = (|empty) ? empty : eligible;

  always_comb begin
    victim_way = pointer_next;
    for (int step = NUM_WAYS - 1; step >= 0; step--) begin
      if (choice[WAY_BITS'(pointer_next + WAY_BITS'(step))])
        victim_way = WAY_BITS'(pointer_next + WAY_BITS'(step));
    end
  end

  always_ff @(posedge clk) begin
    l2_victim_found <= |eligible;
    l2_victim_way   <= victim_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      victim_pointer <= '0;
    else
      victim_pointer <= pointer_next;
  end

  // ---------------------------------------------------------------- valid and pending
  // A clear in the same cycle as the fill of its way wins, so the way is
  // left invalid.
  logic [NUM_SETS-1:0][NUM_WAYS-1:0] cleared;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0] allocated;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0] installed;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0] released;

  always_comb begin
    for (int set = 0; set < NUM_SETS; set++) begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        cleared[set][way]   = clear_valid && clear_set == SET_BITS'(set) && clear_ways[way];
        allocated[set][way] = alloc_valid && alloc_set == SET_BITS'(set) && alloc_way == WAY_BITS'(way);
        installed[set][way] = fill_install && fill_set == SET_BITS'(set) && fill_way == WAY_BITS'(way)
                              && pending[set][way] && !cleared[set][way];
        released[set][way]  = fill_release && fill_set == SET_BITS'(set) && fill_way == WAY_BITS'(way);
      end
    end
  end

  // The state of a group of sets is clocked only in a cycle that clears,
  // allocates, installs or releases one of its sets, since the 512 bits
  // held a clock edge every cycle and changed in few.
  localparam int SETS_PER_GATE = 4;
  localparam int GATE_BITS     = SET_BITS - $clog2(SETS_PER_GATE);

  for (genvar group = 0; group < NUM_SETS / SETS_PER_GATE; group++) begin : g_state
    localparam int FIRST = group * SETS_PER_GATE;

    logic touched;
    logic state_clk;

    assign touched = (clear_valid && clear_set[SET_BITS-1 -: GATE_BITS] == GATE_BITS'(group))
                     || (alloc_valid && alloc_set[SET_BITS-1 -: GATE_BITS] == GATE_BITS'(group))
                     || ((fill_install || fill_release) && fill_set[SET_BITS-1 -: GATE_BITS] == GATE_BITS'(group));

    sb_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (touched | ~rst_q),
      .test_enable (scan_en),
      .gclk        (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_q) begin
        valid[FIRST +: SETS_PER_GATE]   <= '0;
        pending[FIRST +: SETS_PER_GATE] <= '0;
      end else begin
        valid[FIRST +: SETS_PER_GATE]   <= ~cleared[FIRST +: SETS_PER_GATE] & ~allocated[FIRST +: SETS_PER_GATE]
                                           & (valid[FIRST +: SETS_PER_GATE] | installed[FIRST +: SETS_PER_GATE]);
        pending[FIRST +: SETS_PER_GATE] <= allocated[FIRST +: SETS_PER_GATE]
                                           | (~cleared[FIRST +: SETS_PER_GATE] & ~installed[FIRST +: SETS_PER_GATE]
                                              & ~released[FIRST +: SETS_PER_GATE] & pending[FIRST +: SETS_PER_GATE]);
      end
    end
  end

  // ---------------------------------------------------------------- checks
  data_port_one_user : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    !(data_fill && l1_data_read));

  tag_port_one_user : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    !(tag_read && tag_write_slot));

  victim_not_pending : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    alloc_valid |-> !pending[alloc_set][alloc_way] && !tag_write_valid[alloc_way]);

  fill_owner_pending : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    alloc_valid && (fill_install || fill_release) |-> !(fill_set == alloc_set && fill_way == alloc_way));

  // The set interlock keeps allocations and clears off the set that L0 reads,
  // so of the L1 flag updates only those of the fill buffer act on a lookup.
  alloc_away_from_l0 : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    alloc_valid && tag_read |-> alloc_set != tag_read_set);

  clear_away_from_l0 : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    clear_valid && clear_ways != '0 && tag_read |-> clear_set != tag_read_set);

endmodule
