// ============================================================================
// sb_pkg.sv : shared sizes, field layouts and register map
// ============================================================================

package sb_pkg;

  // ---------------------------------------------------------------- line sizes
  localparam int LINE_BITS       = 512;
  localparam int LINE_ADDR_BITS  = 32;
  localparam int SOURCE_BITS     = 8;
  localparam int EMU_BEAT_BITS   = 128;
  localparam int HOST_REQ_BITS   = 64;
  localparam int HOST_RSP_BITS   = 256;

  // ---------------------------------------------------------------- cache geometry
  localparam int SET_BITS        = 6;
  localparam int NUM_SETS        = 64;
  localparam int NUM_WAYS        = 4;
  localparam int TAG_BITS        = 26;
  localparam int TAG_ENTRY_BITS  = 28;
  localparam int TAG_PARITY_LOW  = 13;
  localparam int WAY_BITS        = 2;

  // ---------------------------------------------------------------- host tags
  localparam int HOST_TAG_BITS   = 6;
  localparam int NUM_HOST_TAGS   = 64;
  localparam int DEMAND_RESERVED_TAGS = 4;

  // ---------------------------------------------------------------- emulation count and stamps
  localparam int EMU_COUNT_BITS  = 8;
  localparam int SEQ_BITS        = 4;

  // ---------------------------------------------------------------- answer slot window
  // Cycles in which a slot write may still start, counted from the cycle
  // after the synchronizer shows the edge before the load edge. The last
  // write lands 26 cycles after that synchronizer output changed.
  localparam int REPLAY_WINDOW   = 24;
  localparam int REPLAY_DEPTH    = 4;

  // ---------------------------------------------------------------- request word, emulator link to core
  localparam int STAMP_BITS      = SEQ_BITS + 1;
  localparam int REQ_WORD_BITS   = 565;

  typedef struct packed {
    logic                       write;
    logic [SOURCE_BITS-1:0]     source;
    logic [LINE_ADDR_BITS-1:0]  line;
    logic [SEQ_BITS-1:0]        seq;
    logic [EMU_COUNT_BITS-1:0]  load_count;
    logic [LINE_BITS-1:0]       data;
  } request_t;

  // ---------------------------------------------------------------- host request header
  localparam logic [1:0] HOST_OP_READ  = 2'b01;
  localparam logic [1:0] HOST_OP_WRITE = 2'b10;

  localparam int HDR_OP_HI       = 63;
  localparam int HDR_OP_LO       = 62;
  localparam int HDR_TAG_HI      = 61;
  localparam int HDR_TAG_LO      = 56;
  localparam int HDR_PREFETCH    = 55;
  localparam int HDR_SOURCE_HI   = 47;
  localparam int HDR_SOURCE_LO   = 40;
  localparam int HDR_LINE_HI     = 31;
  localparam int HDR_LINE_LO     = 0;

  // ---------------------------------------------------------------- register map (word index)
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_PF_LEVEL     = 8'h02;
  localparam logic [7:0] REG_PF_DISTANCE  = 8'h03;
  localparam logic [7:0] REG_PF_TAG_CAP   = 8'h04;
  localparam logic [7:0] REG_STREAM_EN    = 8'h05;
  localparam logic [7:0] REG_STATUS       = 8'h07;
  localparam logic [7:0] REG_HITS         = 8'h08;
  localparam logic [7:0] REG_MISSES       = 8'h09;
  localparam logic [7:0] REG_ERR_ANSWERS  = 8'h0A;
  localparam logic [7:0] REG_PF_ISSUED    = 8'h0B;
  localparam logic [7:0] REG_PF_USED      = 8'h0C;
  localparam logic [7:0] REG_LOST         = 8'h0D;
  localparam logic [7:0] REG_HOST_ERRORS  = 8'h0E;

  localparam logic [31:0] ID_VALUE           = 32'h5342_0001;
  localparam logic [4:0]  PF_LEVEL_DEFAULT   = 5'd31;
  localparam logic [4:0]  PF_DISTANCE_DEFAULT = 5'd8;
  localparam logic [6:0]  PF_TAG_CAP_DEFAULT = 7'd32;
  localparam logic [6:0]  PF_TAG_CAP_MAX     = 7'd60;

  // ---------------------------------------------------------------- tag entry parity
  // Bit 26 covers tag[12:0] and bit 27 covers tag[25:13], both even.
  function automatic logic [1:0] tag_parity(logic [TAG_BITS-1:0] tag);
    tag_parity = {^tag[TAG_BITS-1:TAG_PARITY_LOW], ^tag[TAG_PARITY_LOW-1:0]};
  endfunction

endpackage
