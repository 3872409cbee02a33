// ============================================================================
// ef_sram.sv                      Event file macro wrapper
// ============================================================================

module ef_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Both ports run on the one clock
  sram_1r1w_128x64 u_macro (
    .r0_clk      (clk),
    .r0_ce_in    (read_enable),
    .r0_addr_in  (read_address),
    .r0_rd_out   (read_data),
    .w0_clk      (clk),
    .w0_ce_in    (write_enable),
    .w0_we_in    (write_enable),
    .w0_addr_in  (write_address),
    .w0_wd_in    (write_data),
    .w0_wmask_in (write_mask)
  );

endmodule
