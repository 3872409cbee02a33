// ============================================================================
// queue_sram.sv                   Wrapper of the 256x64 queue macro
// ============================================================================

module queue_sram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The macro's clock pin draws its energy on every edge, enabled or not,
  // so its clock runs only in the cycles that access it. Between accesses
  // the read port holds its last word.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
