// ============================================================================
// top_counter.sv                  32-bit event counter in two halves
// ============================================================================

module top_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  increment,
  output logic [31:0] value
);

  // The carry out of the low half is registered, so no cycle holds a 32-bit
  // add. value adds the carry still on its way, so it is exact in every cycle.
  logic [15:0] low;
  logic [15:0] high;
  logic        carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else begin
      {carry, low} <= {1'b0, low} + 17'(increment);
      high         <= high + 16'(carry);
    end
  end

  assign value = {high + 16'(carry), low};

endmodule
