// ============================================================================
// sb_clock_mux.sv : functional or test clock at a clock root
// ============================================================================

module sb_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no 2:1 mux cell. An AND-OR cell passes both clock edges
  // through one non-inverting stage, and the select is static in each mode,
  // so no glitch-free switch is needed.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
