// ============================================================================
// reset_sync.sv                   Reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic released,
  output logic reset
);

  logic test_clear_n;
  logic stage1;
  logic stage2;

  // rst_n is sampled as data, so the domain's reset rises and falls on its
  // clock edges alone. The stages stay cleared in test mode, so they never
  // hold shift data when the block leaves it.
  assign test_clear_n = ~test_mode;

  always_ff @(posedge clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_n;
      stage2 <= stage1;
    end
  end

  assign released = stage2;

  reset_select u_reset_select (
    .functional_reset (~stage2),
    .test_reset       (~rst_n),
    .test_mode        (test_mode),
    .reset            (reset)
  );

endmodule
