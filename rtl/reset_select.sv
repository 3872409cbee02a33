// ============================================================================
// reset_select.sv                 Test-mode reset select
// ============================================================================

module reset_select (
  input  logic functional_reset,
  input  logic test_reset,
  input  logic test_mode,
  output logic reset
);

  logic functional_select;

  // Kit cells rather than a mux in RTL. Synthesis folds a plain select into
  // a cell with a consensus term, through which the raw reset still reaches
  // the core registers when test_mode is held at 0.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (functional_reset),
    .A2 (functional_select),
    .B1 (test_reset),
    .B2 (test_mode),
    .Y  (reset)
  );

endmodule
