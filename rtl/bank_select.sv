// ============================================================================
// bank_select.sv                  Round-robin select of one ready head
// ============================================================================

module bank_select #(
  parameter int QUEUES = 32
) (
  input  logic              clk_core,
  input  logic              test_mode,
  input  logic              reset,
  input  logic [QUEUES-1:0] ready,
  input  logic              advance,
  output logic [QUEUES-1:0] grant,
  output logic              any_ready
);

  logic [QUEUES-1:1] mask_q;
  logic [QUEUES-1:0] masked;
  logic [QUEUES-1:0] masked_below;
  logic [QUEUES-1:0] ready_below;
  logic              any_masked;
  logic              mask_clk;

  // Bit i is set when any bit below i is set. The shifts build a
  // logarithmic OR tree rather than a ripple chain.
  function automatic logic [QUEUES-1:0] below(input logic [QUEUES-1:0] bits);
    logic [QUEUES-1:0] span;
    span = bits << 1;
    for (int step = 1; step < QUEUES; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  // ==========================================================================
  // Priority split
  // ==========================================================================

  // Heads above the last grant come first, then the lowest ready head.
  assign masked       = ready & {mask_q, 1'b0};
  assign masked_below = below(masked);
  assign ready_below  = below(ready);
  assign any_masked   = |masked;
  assign any_ready    = |ready;

  assign grant = any_masked ? (masked & ~masked_below) : (ready & ~ready_below);

  // ==========================================================================
  // Mask
  // ==========================================================================

  clock_gate u_mask_gate (
    .clk         (clk_core),
    .enable      (advance | reset),
    .test_enable (test_mode),
    .gated_clk   (mask_clk)
  );

  // The new mask covers every head above the grant. Head 0 is never above
  // a grant, so its mask bit is left out.
  always_ff @(posedge mask_clk) begin
    if (reset) begin
      mask_q <= '0;
    end else if (any_masked) begin
      mask_q <= masked_below[QUEUES-1:1];
    end else begin
      mask_q <= ready_below[QUEUES-1:1];
    end
  end

endmodule
