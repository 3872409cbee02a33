// ============================================================================
// asap7_cells.sv                  Simulation models of instantiated kit cells
// ============================================================================

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module BUFx4_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

endmodule

// QN is the inverted state. SETN low sets the state to 1 and wins over
// RESETN, as the Liberty function has it.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  end

  // A set that ends while RESETN is still low leaves the flop reset.
  always @(posedge SETN) begin
    if (!RESETN)
      state <= 1'b0;
  end

  assign QN = ~state;

endmodule
