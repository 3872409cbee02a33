// ============================================================================
// pll_wrapper.sv                  Cluster PLL wrapper
// ============================================================================

module pll_wrapper (
  input  logic       clk_ref,
  input  logic [7:0] divider,
  output logic       clk_pll,
  output logic       lock
);

  cluster_pll u_cluster_pll (
    .REF  (clk_ref),
    .CLK  (clk_pll),
    .LOCK (lock),
    .DIV  (divider)
  );

endmodule
