// ============================================================================
// macro_free.sv                   Event file macro with free read data
// ============================================================================

// Stands in for the macro model in the proofs of a design against a mutant.
// The proof turns read_row into an input that both designs share and pins
// into an output that it compares, so that both macros hold the same rows
// and return the same row for the same address.
module sram_1r1w_128x64 (
  input  wire        r0_clk,
  input  wire        r0_ce_in,
  input  wire [6:0]  r0_addr_in,
  output reg  [63:0] r0_rd_out,
  input  wire        w0_clk,
  input  wire        w0_ce_in,
  input  wire        w0_we_in,
  input  wire [6:0]  w0_addr_in,
  input  wire [63:0] w0_wd_in,
  input  wire [63:0] w0_wmask_in
);

  wire [63:0]  read_row;
  wire [143:0] pins;

  assign pins = {w0_ce_in, w0_we_in, w0_addr_in, w0_wd_in, w0_wmask_in, r0_addr_in};

  always @(posedge r0_clk)
    if (r0_ce_in)
      r0_rd_out <= read_row;

endmodule
