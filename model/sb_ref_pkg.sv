// ============================================================================
// sb_ref_pkg.sv : record types of the reference model
// ============================================================================

`timescale 1ns/1ps

package sb_ref_pkg;

  localparam realtime NEVER = 1.0e15;

  // A demand read's header is offered no earlier than this many core cycles
  // after the edge that loads the read into L0 (L1, L2, demand queue, host
  // request register, and the edge at which the port is sampled).
  localparam int HEADER_AFTER_L0 = 5;

  // ---------------------------------------------------------------- verdicts
  int error_count = 0;
  int check_count = 0;

  function automatic void mismatch(string message);
    error_count++;
    if (error_count <= 20)
      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------- domain phases
  typedef enum int {
    PHASE_TRANSITION,
    PHASE_RESET,
    PHASE_START,
    PHASE_RUN
  } phase_t;

  // ---------------------------------------------------------------- line versions
  typedef enum int {
    VERSION_INITIAL,
    VERSION_EMULATOR,
    VERSION_AGENT
  } version_kind_t;

  typedef struct {
    logic [511:0]  data;
    version_kind_t kind;
    int            write_index;
    realtime       applied;
    realtime       inv_taken;
  } version_t;

  // ---------------------------------------------------------------- emulator writes
  typedef enum int {
    WRITE_COLLECTING,
    WRITE_QUEUED,
    WRITE_SENDING,
    WRITE_SENT,
    WRITE_LOST
  } write_state_t;

  typedef struct {
    int           order;
    logic [31:0]  line;
    logic [7:0]   source;
    logic [511:0] data;
    int           beats;
    realtime      accepted;
    write_state_t state;
    int           version;
    bit           lossable;
  } write_t;

  // ---------------------------------------------------------------- emulator reads
  typedef struct {
    int           order;
    logic [31:0]  line;
    logic [7:0]   source;
    realtime      accepted;
    longint       accept_edge;
    bit           header_seen;
    bit           open;
    logic [511:0] answer;
    bit           answer_error;
    bit           judged;
  } read_t;

  // ---------------------------------------------------------------- host fetches
  typedef struct {
    logic [31:0]  line;
    bit           prefetch;
    realtime      offered;
    realtime      done;
    bit           error;
    bit           dropped;
  } fetch_t;

  // ---------------------------------------------------------------- counter history
  typedef struct {
    realtime when;
    int      definite;
    int      possible;
  } count_event_t;

  // ---------------------------------------------------------------- counter checks
  typedef struct {
    logic [7:0]  address;
    logic [31:0] value;
    realtime     acked;
    realtime     sampled;
    realtime     due;
  } counter_check_t;

endpackage
