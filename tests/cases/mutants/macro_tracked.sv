// ============================================================================
// macro_tracked.sv                Event file macro holding one tracked byte
// ============================================================================

// Stands in for the macro model in the proof of a property of one event.
// The proof holds tracked_address and tracked_byte at one free value and
// leaves other_row free, so every behaviour of the real macro is one of
// this model's.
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

  wire [6:0]  tracked_address;
  wire [2:0]  tracked_byte;
  wire [63:0] other_row;
  reg  [7:0]  tracked_value;
  wire [7:0]  write_mask;
  wire [7:0]  write_data;
  reg  [63:0] tracked_row;

  assign write_mask = w0_wmask_in[8*tracked_byte +: 8];
  assign write_data = w0_wd_in[8*tracked_byte +: 8];

  always @(posedge w0_clk)
    if (w0_ce_in && w0_we_in && w0_addr_in == tracked_address)
      tracked_value <= (tracked_value & ~write_mask) | (write_data & write_mask);

  always @* begin
    tracked_row                      = other_row;
    tracked_row[8*tracked_byte +: 8] = tracked_value;
  end

  always @(posedge r0_clk)
    if (r0_ce_in)
      r0_rd_out <= r0_addr_in == tracked_address ? tracked_row : other_row;

endmodule
