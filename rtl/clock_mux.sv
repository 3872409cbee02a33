// ============================================================================
// clock_mux.sv                    Root clock select
// ============================================================================

module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // The kit has no multiplexer cell, so the select is an AND-OR cell with
  // its own inverter. test_mode is static, so the select cannot glitch.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_functional),
    .A2 (functional_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
