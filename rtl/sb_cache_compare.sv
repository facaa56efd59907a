// ============================================================================
// sb_cache_compare.sv : per-way tag compare, parity check, way select
// ============================================================================

module sb_cache_compare
  import sb_pkg::*;
(
  input  logic [NUM_WAYS-1:0][TAG_ENTRY_BITS-1:0] entry,
  input  logic [TAG_BITS-1:0]                     request_tag,
  input  logic [NUM_WAYS-1:0]                     valid,
  input  logic [NUM_WAYS-1:0]                     pending,

  output logic [NUM_WAYS-1:0]                     hit,
  output logic [NUM_WAYS-1:0]                     present,
  output logic [NUM_WAYS-1:0]                     parity_error,
  output logic                                    any_hit,
  output logic [WAY_BITS-1:0]                     hit_way
);

  logic [NUM_WAYS-1:0] match;

  // ---------------------------------------------------------------- compare
  // The hit vector leaves parity out so that only the compare lies between
  // the tag macro and the data macro address; a hit on a bad entry is
  // cancelled one stage later.
  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      match[way]        = entry[way][TAG_BITS-1:0] == request_tag;
      hit[way]          = match[way] & valid[way];
      present[way]      = match[way] & (valid[way] | pending[way]);
      parity_error[way] = (valid[way] | pending[way]) &
                          (entry[way][TAG_ENTRY_BITS-1:TAG_BITS] != tag_parity(entry[way][TAG_BITS-1:0]));
    end
  end

  // ---------------------------------------------------------------- way select
  assign any_hit = |hit;
  assign hit_way = {hit[3] | hit[2], hit[3] | hit[1]};

endmodule
