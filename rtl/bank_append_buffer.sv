// ============================================================================
// bank_append_buffer.sv           Body appends waiting for the queue macros
// ============================================================================

module bank_append_buffer #(
  parameter int ENTRIES    = 4,
  parameter int PLACE_BITS = 8,
  parameter int BODY_BITS  = 128
) (
  input  logic                  clk_core,
  input  logic                  test_mode,
  input  logic                  reset,
  input  logic                  arrive,
  input  logic                  body_landing,
  input  logic [PLACE_BITS-1:0] landing_place,
  input  logic [BODY_BITS-1:0]  landing_data,
  input  logic                  lookup,
  input  logic [PLACE_BITS-1:0] lookup_place,
  output logic                  claim_valid,
  output logic [BODY_BITS-1:0]  claim_data,
  output logic                  write,
  output logic [PLACE_BITS-1:0] write_place,
  output logic [BODY_BITS-1:0]  write_data
);

  logic [ENTRIES-1:0]    valid_q;
  logic [ENTRIES-1:0]    claim_q;
  logic [PLACE_BITS-1:0] entry_place [ENTRIES];
  logic [BODY_BITS-1:0]  entry_data  [ENTRIES];
  logic [ENTRIES-1:0]    free;
  logic [ENTRIES-1:0]    allocate;
  logic [ENTRIES-1:0]    drain;
  logic [ENTRIES-1:0]    hit;
  logic [ENTRIES-1:0]    entry_clk;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // A claimed entry is still being read out to a head.
  assign free = ~valid_q & ~claim_q;

  // Every arrival is written into the lowest free entry, and only a body
  // landing marks it valid. This keeps the landing decision, which hangs on
  // the select, off the entry clock gates.
  always_comb begin
    allocate = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        allocate    = '0;
        allocate[i] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [PLACE_BITS-1:0] place_q;
    logic [BODY_BITS-1:0]  data_q;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (arrive & allocate[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      place_q <= landing_place;
      data_q  <= landing_data;
    end

    assign entry_place[i] = place_q;
    assign entry_data[i]  = data_q;
    assign hit[i]         = valid_q[i] & (place_q == lookup_place);

    always_ff @(posedge clk_core) begin
      if (reset) begin
        valid_q[i] <= 1'b0;
        claim_q[i] <= 1'b0;
      end else begin
        valid_q[i] <= (valid_q[i] & ~(lookup & hit[i]) & ~(write & drain[i])) | (body_landing & allocate[i]);
        claim_q[i] <= lookup & hit[i];
      end
    end
  end

  // ==========================================================================
  // Drain and refill lookup
  // ==========================================================================

  // A refill read holds the macro port, so entries drain in other cycles.
  // No two valid entries hold one place, so the drain order is free.
  always_comb begin
    drain = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (valid_q[i]) begin
        drain    = '0;
        drain[i] = 1'b1;
      end
    end
  end

  assign write       = ~lookup & |valid_q;
  assign claim_valid = |claim_q;

  always_comb begin
    write_place = '0;
    write_data  = '0;
    claim_data  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      write_place = write_place | ({PLACE_BITS{drain[i]}} & entry_place[i]);
      write_data  = write_data  | ({BODY_BITS{drain[i]}}  & entry_data[i]);
      claim_data  = claim_data  | ({BODY_BITS{claim_q[i]}} & entry_data[i]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start when a reset of two cycles or more ends, because
  // from an arbitrary power-up state the registers and the inputs hold
  // anything until then, and the registered reset itself can be high
  // for a single cycle. Scan shift leaves the registers arbitrary again,
  // so test mode stops the checks until the next such reset.
  logic [1:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (test_mode) begin
      reset_cycles <= '0;
      checks_armed <= 1'b0;
    end else if (reset) begin
      reset_cycles <= (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
    end else begin
      checks_armed <= checks_armed | (reset_cycles == 2'd2);
      reset_cycles <= '0;
    end
  end

  a_no_overflow: assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !body_landing || |free);

  a_single_hit: assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !lookup || ((hit & (hit - 1'b1)) == '0));

endmodule
