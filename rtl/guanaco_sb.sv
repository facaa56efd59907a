// ============================================================================
// guanaco_sb.sv : top of one emulator speed bridge channel
// ============================================================================

module guanaco_sb
  import sb_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                       core_clk,
  input  logic                       rst_core_n,
  input  logic                       emu_clk,
  input  logic                       rst_emu_n,
  input  logic                       cfg_clk,
  input  logic                       rst_cfg_n,
  input  logic                       scan_clk,

  input  logic                       emu_req_valid,
  output logic                       emu_req_ready,
  input  logic                       emu_req_write,
  input  logic [LINE_ADDR_BITS-1:0]  emu_req_line,
  input  logic [SOURCE_BITS-1:0]     emu_req_source,
  input  logic [EMU_BEAT_BITS-1:0]   emu_req_data,
  input  logic                       emu_req_last,

  output logic                       emu_rsp_valid,
  output logic [EMU_BEAT_BITS-1:0]   emu_rsp_data,
  output logic                       emu_rsp_last,
  output logic                       emu_rsp_error,

  output logic                       host_req_valid,
  input  logic                       host_req_ready,
  output logic [HOST_REQ_BITS-1:0]   host_req_data,
  output logic                       host_req_last,

  input  logic                       host_rsp_valid,
  output logic                       host_rsp_ready,
  input  logic [HOST_TAG_BITS-1:0]   host_rsp_tag,
  input  logic [HOST_RSP_BITS-1:0]   host_rsp_data,
  input  logic                       host_rsp_last,
  input  logic                       host_rsp_error,

  input  logic                       host_inv_valid,
  output logic                       host_inv_ready,
  input  logic [LINE_ADDR_BITS-1:0]  host_inv_line,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================

  logic core_clk_int;
  logic emu_clk_int;
  logic cfg_clk_int;
  logic core_rst_n;
  logic emu_rst_n;
  logic cfg_rst_n;

  sb_clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk_int)
  );

  sb_clock_mux u_emu_clk_mux (
    .clk_func (emu_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (emu_clk_int)
  );

  sb_clock_mux u_cfg_clk_mux (
    .clk_func (cfg_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (cfg_clk_int)
  );

  sb_reset_sync u_core_rst_sync (
    .clk         (core_clk_int),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  sb_reset_sync u_emu_rst_sync (
    .clk         (emu_clk_int),
    .rst_async_n (rst_emu_n),
    .test_mode   (test_mode),
    .rst_n       (emu_rst_n)
  );

  sb_reset_sync u_cfg_rst_sync (
    .clk         (cfg_clk_int),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_n)
  );

  // ==========================================================================
  // Core group boundary
  // ==========================================================================

  // request queue to lookup
  logic                        req_valid;
  logic                        req_ready;
  logic [REQ_WORD_BITS-1:0]    req_word;

  // prefetcher
  logic                        pf_cand_valid;
  logic                        pf_cand_ready;
  logic [LINE_ADDR_BITS-1:0]   pf_cand_line;
  logic [4:0]                  pf_cand_stream;
  logic                        trn_valid;
  logic [SOURCE_BITS-1:0]      trn_source;
  logic [LINE_ADDR_BITS-1:0]   trn_line;
  logic                        pf_init_done;

  // answer slots and emulation count
  logic [LINE_BITS-1:0]        slot0_data;
  logic [STAMP_BITS-1:0]       slot0_stamp;
  logic                        slot0_error;
  logic [LINE_BITS-1:0]        slot1_data;
  logic [STAMP_BITS-1:0]       slot1_stamp;
  logic                        slot1_error;
  logic [EMU_COUNT_BITS-1:0]   emu_count_gray;
  logic                        link_ready;
  logic                        link_ready_core;
  logic                        core_ack;
  logic                        core_ready;

  // configuration and status
  logic                        cfg_pf_enable;
  logic [4:0]                  cfg_pf_level;
  logic [4:0]                  cfg_pf_distance;
  logic [6:0]                  cfg_pf_tag_cap;
  logic [NUM_STREAMS-1:0]      cfg_stream_enable;
  logic                        st_hit;
  logic                        st_miss;
  logic                        st_err_answer;
  logic                        st_pf_issued;
  logic                        st_pf_used;
  logic                        st_host_error;

  // ==========================================================================
  // Emulator link and request queue
  // ==========================================================================

  logic                        fifo_wr_valid;
  logic                        fifo_wr_ready;
  logic [REQ_WORD_BITS-1:0]    fifo_wr_word;
  logic [2:0]                  lost_count;

  sb_emu_link u_emu_link (
    .clk            (emu_clk_int),
    .rst_n          (emu_rst_n),
    .scan_en        (scan_en),
    .emu_req_valid  (emu_req_valid),
    .emu_req_ready  (emu_req_ready),
    .emu_req_write  (emu_req_write),
    .emu_req_line   (emu_req_line),
    .emu_req_source (emu_req_source),
    .emu_req_data   (emu_req_data),
    .emu_rsp_valid  (emu_rsp_valid),
    .emu_rsp_data   (emu_rsp_data),
    .emu_rsp_last   (emu_rsp_last),
    .emu_rsp_error  (emu_rsp_error),
    .fifo_wr_valid  (fifo_wr_valid),
    .fifo_wr_ready  (fifo_wr_ready),
    .fifo_wr_word   (fifo_wr_word),
    .link_ready     (link_ready),
    .core_ack       (core_ack),
    .emu_count_gray (emu_count_gray),
    .slot0_data     (slot0_data),
    .slot0_stamp    (slot0_stamp),
    .slot0_error    (slot0_error),
    .slot1_data     (slot1_data),
    .slot1_stamp    (slot1_stamp),
    .slot1_error    (slot1_error)
  );

  sb_req_fifo u_req_fifo (
    .wr_clk         (emu_clk_int),
    .wr_rst_n       (emu_rst_n),
    .wr_rst_async_n (rst_emu_n),
    .rd_clk         (core_clk_int),
    .rd_rst_n       (core_rst_n),
    .scan_en        (scan_en),
    .wr_side_ready  (link_ready),
    .wr_valid       (fifo_wr_valid),
    .wr_ready       (fifo_wr_ready),
    .wr_word        (fifo_wr_word),
    .rd_side_ready  (core_ready),
    .rd_valid       (req_valid),
    .rd_ready       (req_ready),
    .rd_word        (req_word),
    .lost_count     (lost_count)
  );

  // ==========================================================================
  // Prefetcher
  // ==========================================================================

  sb_prefetch #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_prefetch (
    .clk               (core_clk_int),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_pf_enable     (cfg_pf_enable),
    .cfg_pf_level      (cfg_pf_level),
    .cfg_pf_distance   (cfg_pf_distance),
    .cfg_stream_enable (cfg_stream_enable),
    .trn_valid         (trn_valid),
    .trn_source        (trn_source),
    .trn_line          (trn_line),
    .cand_valid        (pf_cand_valid),
    .cand_ready        (pf_cand_ready),
    .cand_line         (pf_cand_line),
    .cand_stream       (pf_cand_stream),
    .init_done         (pf_init_done)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  sb_regs #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_regs (
    .cfg_clk           (cfg_clk_int),
    .cfg_rst_n         (cfg_rst_n),
    .core_clk          (core_clk_int),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_pf_enable     (cfg_pf_enable),
    .cfg_pf_level      (cfg_pf_level),
    .cfg_pf_distance   (cfg_pf_distance),
    .cfg_pf_tag_cap    (cfg_pf_tag_cap),
    .cfg_stream_enable (cfg_stream_enable),
    .st_hit            (st_hit),
    .st_miss           (st_miss),
    .st_err_answer     (st_err_answer),
    .st_pf_issued      (st_pf_issued),
    .st_pf_used        (st_pf_used),
    .st_host_error     (st_host_error),
    .st_lost           (lost_count),
    .core_ready        (core_ready),
    .link_ready_core   (link_ready_core),
    .tag_parity_seen   (tag_parity_seen)
  );

  // ==========================================================================
  // Lookup pipeline, line cache and tag allocator
  // ==========================================================================

  // L0 to L2 toward the line cache
  logic                        tag_read;
  logic [SET_BITS-1:0]         tag_read_set;
  logic                        tag_write_slot;
  logic                        tag_write_waiting;
  logic                        next_data_read;
  logic [SET_BITS-1:0]         next_data_set;
  logic [LINE_ADDR_BITS-1:0]   l0_line;
  logic                        l1_data_read;
  logic [TAG_BITS-1:0]         l1_tag;
  logic [NUM_WAYS-1:0]         l2_hit;
  logic [NUM_WAYS-1:0]         l2_present;
  logic [NUM_WAYS-1:0]         l2_parity_error;
  logic                        l2_victim_found;
  logic [WAY_BITS-1:0]         l2_victim_way;
  logic                        l2_data_read;
  logic [LINE_ADDR_BITS-1:0]   l2_line;
  logic [SOURCE_BITS-1:0]      l2_source;
  logic                        clear_valid;
  logic [NUM_WAYS-1:0]         clear_ways;
  logic [LINE_BITS-1:0]        hit_line;

  // L1 to L3 toward the tag allocator
  logic                        l2_match;
  logic [HOST_TAG_BITS-1:0]    l2_match_tag;
  logic                        l2_match_prefetch;
  logic                        alloc_valid;
  logic                        alloc_fetch;
  logic                        alloc_prefetch;
  logic [HOST_TAG_BITS-1:0]    alloc_tag;
  logic                        attach_valid;
  logic                        poison_valid;
  logic                        parity_valid;
  logic                        tag_parity_seen;
  logic                        write_push;
  logic                        write_load;
  logic [LINE_BITS-1:0]        write_data;
  logic                        hit_done;
  logic [HOST_TAG_BITS-1:0]    hit_done_tag;
  logic [6:0]                  free_count;
  logic [6:0]                  prefetch_tags;
  logic [2:0]                  demand_count;
  logic [2:0]                  prefetch_count;
  logic                        write_busy;
  logic                        next_ports_free;

  // fill buffer
  logic                        fill_drive_next;
  logic [SET_BITS-1:0]         fill_set_next;
  logic [WAY_BITS-1:0]         fill_way_next;
  logic                        fill_install;
  logic                        fill_release;
  logic [SET_BITS-1:0]         fill_set;
  logic [WAY_BITS-1:0]         fill_way;
  logic [LINE_BITS-1:0]        fill_line;
  logic                        rob_fill_cycle;
  logic                        rob_fill_write;
  logic [HOST_TAG_BITS-1:0]    rob_fill_tag;

  // replay
  logic                        push_valid;
  logic [HOST_TAG_BITS-1:0]    push_tag;
  logic [SEQ_BITS-1:0]         push_seq;
  logic [EMU_COUNT_BITS-1:0]   push_load_count;
  logic [2:0]                  replay_count;
  logic [NUM_HOST_TAGS-1:0]    tag_referenced;
  logic [NUM_HOST_TAGS-1:0]    line_ready;
  logic [NUM_HOST_TAGS-1:0]    line_error;
  logic                        rob_read_request;
  logic [HOST_TAG_BITS-1:0]    rob_read_tag;
  logic                        rob_read_grant;
  logic [LINE_BITS-1:0]        rob_read_line;

  sb_lookup u_lookup (
    .clk               (core_clk_int),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_word          (req_word),
    .host_inv_valid    (host_inv_valid),
    .host_inv_ready    (host_inv_ready),
    .host_inv_line     (host_inv_line),
    .pf_cand_valid     (pf_cand_valid),
    .pf_cand_ready     (pf_cand_ready),
    .pf_cand_line      (pf_cand_line),
    .trn_valid         (trn_valid),
    .trn_source        (trn_source),
    .trn_line          (trn_line),
    .pf_init_done      (pf_init_done),
    .cfg_pf_enable     (cfg_pf_enable),
    .cfg_pf_tag_cap    (cfg_pf_tag_cap),
    .core_ready        (core_ready),
    .link_ready_core   (link_ready_core),
    .core_ack          (core_ack),
    .tag_read          (tag_read),
    .tag_read_set      (tag_read_set),
    .tag_write_slot    (tag_write_slot),
    .tag_write_waiting (tag_write_waiting),
    .next_data_read    (next_data_read),
    .next_data_set     (next_data_set),
    .l0_line           (l0_line),
    .l1_data_read      (l1_data_read),
    .l1_tag            (l1_tag),
    .l2_hit            (l2_hit),
    .l2_present        (l2_present),
    .l2_parity_error   (l2_parity_error),
    .l2_victim_found   (l2_victim_found),
    .l2_data_read      (l2_data_read),
    .l2_line           (l2_line),
    .l2_source         (l2_source),
    .clear_valid       (clear_valid),
    .clear_ways        (clear_ways),
    .next_ports_free   (next_ports_free),
    .l2_match          (l2_match),
    .l2_match_tag      (l2_match_tag),
    .l2_match_prefetch (l2_match_prefetch),
    .alloc_valid       (alloc_valid),
    .alloc_fetch       (alloc_fetch),
    .alloc_prefetch    (alloc_prefetch),
    .alloc_tag         (alloc_tag),
    .attach_valid      (attach_valid),
    .poison_valid      (poison_valid),
    .parity_valid      (parity_valid),
    .tag_parity_seen   (tag_parity_seen),
    .write_push        (write_push),
    .write_load        (write_load),
    .write_data        (write_data),
    .hit_done          (hit_done),
    .hit_done_tag      (hit_done_tag),
    .free_count        (free_count),
    .prefetch_tags     (prefetch_tags),
    .demand_count      (demand_count),
    .prefetch_count    (prefetch_count),
    .write_busy        (write_busy),
    .push_valid        (push_valid),
    .push_tag          (push_tag),
    .push_seq          (push_seq),
    .push_load_count   (push_load_count),
    .replay_count      (replay_count),
    .st_hit            (st_hit),
    .st_miss           (st_miss),
    .st_pf_issued      (st_pf_issued),
    .st_pf_used        (st_pf_used)
  );

  sb_line_cache u_line_cache (
    .clk               (core_clk_int),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tag_read          (tag_read),
    .tag_read_set      (tag_read_set),
    .tag_write_slot    (tag_write_slot),
    .tag_write_waiting (tag_write_waiting),
    .next_data_read    (next_data_read),
    .next_data_set     (next_data_set),
    .fill_drive_next   (fill_drive_next),
    .fill_set_next     (fill_set_next),
    .fill_way_next     (fill_way_next),
    .l1_data_read      (l1_data_read),
    .l1_tag            (l1_tag),
    .l2_hit            (l2_hit),
    .l2_present        (l2_present),
    .l2_parity_error   (l2_parity_error),
    .l2_victim_found   (l2_victim_found),
    .l2_victim_way     (l2_victim_way),
    .l2_data_read      (l2_data_read),
    .hit_line          (hit_line),
    .clear_valid       (clear_valid),
    .clear_set         (l2_line[SET_BITS-1:0]),
    .clear_ways        (clear_ways),
    .alloc_valid       (alloc_prefetch),
    .alloc_set         (l2_line[SET_BITS-1:0]),
    .alloc_way         (l2_victim_way),
    .alloc_tag         (l2_line[LINE_ADDR_BITS-1:SET_BITS]),
    .fill_line         (fill_line),
    .fill_install      (fill_install),
    .fill_release      (fill_release),
    .fill_set          (fill_set),
    .fill_way          (fill_way)
  );

  sb_tag_alloc u_tag_alloc (
    .clk               (core_clk_int),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_data     (host_req_data),
    .host_req_last     (host_req_last),
    .host_rsp_valid    (host_rsp_valid),
    .host_rsp_ready    (host_rsp_ready),
    .host_rsp_tag      (host_rsp_tag),
    .host_rsp_data     (host_rsp_data),
    .host_rsp_last     (host_rsp_last),
    .host_rsp_error    (host_rsp_error),
    .l0_line           (l0_line),
    .l2_match          (l2_match),
    .l2_match_tag      (l2_match_tag),
    .l2_match_prefetch (l2_match_prefetch),
    .l2_read           (l2_data_read),
    .l2_line           (l2_line),
    .l2_source         (l2_source),
    .alloc_valid       (alloc_valid),
    .alloc_fetch       (alloc_fetch),
    .alloc_prefetch    (alloc_prefetch),
    .alloc_way         (l2_victim_way),
    .alloc_tag         (alloc_tag),
    .attach_valid      (attach_valid),
    .attach_tag        (l2_match_tag),
    .poison_valid      (poison_valid),
    .poison_tag        (l2_match_tag),
    .parity_valid      (parity_valid),
    .parity_set        (l2_line[SET_BITS-1:0]),
    .parity_ways       (l2_parity_error),
    .write_push        (write_push),
    .write_load        (write_load),
    .write_data        (write_data),
    .hit_done          (hit_done),
    .hit_done_tag      (hit_done_tag),
    .free_count        (free_count),
    .prefetch_tags     (prefetch_tags),
    .demand_count      (demand_count),
    .prefetch_count    (prefetch_count),
    .write_busy        (write_busy),
    .next_ports_free   (next_ports_free),
    .fill_drive_next   (fill_drive_next),
    .fill_set_next     (fill_set_next),
    .fill_way_next     (fill_way_next),
    .fill_install      (fill_install),
    .fill_release      (fill_release),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_line         (fill_line),
    .rob_fill_cycle    (rob_fill_cycle),
    .rob_fill_write    (rob_fill_write),
    .rob_fill_tag      (rob_fill_tag),
    .tag_referenced    (tag_referenced),
    .line_ready        (line_ready),
    .line_error        (line_error),
    .st_host_error     (st_host_error)
  );

  // ==========================================================================
  // Reorder buffer and replay scheduler
  // ==========================================================================

  sb_reorder u_reorder (
    .clk          (core_clk_int),
    .rst_n        (core_rst_n),
    .hit_write    (hit_done),
    .hit_tag      (hit_done_tag),
    .hit_line     (hit_line),
    .fill_cycle   (rob_fill_cycle),
    .fill_write   (rob_fill_write),
    .fill_tag     (rob_fill_tag),
    .fill_line    (fill_line),
    .read_request (rob_read_request),
    .read_tag     (rob_read_tag),
    .read_grant   (rob_read_grant),
    .read_line    (rob_read_line)
  );

  sb_replay u_replay (
    .clk             (core_clk_int),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .emu_count_gray  (emu_count_gray),
    .link_ready      (link_ready),
    .link_ready_core (link_ready_core),
    .core_ack        (core_ack),
    .push_valid      (push_valid),
    .push_tag        (push_tag),
    .push_seq        (push_seq),
    .push_load_count (push_load_count),
    .queue_count     (replay_count),
    .tag_referenced  (tag_referenced),
    .line_ready      (line_ready),
    .line_error      (line_error),
    .read_request    (rob_read_request),
    .read_tag        (rob_read_tag),
    .read_grant      (rob_read_grant),
    .read_line       (rob_read_line),
    .slot0_data      (slot0_data),
    .slot0_stamp     (slot0_stamp),
    .slot0_error     (slot0_error),
    .slot1_data      (slot1_data),
    .slot1_stamp     (slot1_stamp),
    .slot1_error     (slot1_error),
    .st_err_answer   (st_err_answer)
  );

endmodule
