// ============================================================================
// bank_head.sv                    Queue head with its wait compare
// ============================================================================

module bank_head
  import kinsale_pkg::*;
#(
  parameter int ENTRY_BITS = DISP_BITS + WAITS*WAIT_BITS
) (
  input  logic                  clk_core,
  input  logic                  test_mode,
  input  logic                  reset,
  input  logic [1:0]            bcast_valid,
  input  logic [2*TAG_BITS-1:0] bcast_tag,
  input  logic                  load,
  input  logic                  take,
  input  logic                  from_refill,
  input  logic [ENTRY_BITS-1:0] landing_entry,
  input  logic [ENTRY_BITS-1:0] refill_entry,
  output logic                  valid,
  output logic                  ready,
  output logic [DISP_BITS-1:0]  dispatch_word
);

  localparam int STATIC_BITS  = 1 + EVENT_BITS;
  localparam int DYNAMIC_BITS = 1 + GEN_BITS;

  logic [ENTRY_BITS-1:0]   incoming;
  logic [WAIT_BITS-1:0]    incoming_wait [WAITS];
  logic [WAIT_BITS-1:0]    stored_wait   [WAITS];
  logic [WAIT_BITS-1:0]    updated_wait  [WAITS];
  logic [WAITS-1:0]        wait_changed;
  logic [WAITS-1:0]        wait_valid;
  logic                    change;
  logic                    renew;
  logic                    static_clk;
  logic                    dynamic_clk;
  logic [DISP_BITS-1:0]    word_q;
  logic [STATIC_BITS-1:0]  static_q      [WAITS];
  logic [DYNAMIC_BITS-1:0] dynamic_q     [WAITS];

  assign incoming = from_refill ? refill_entry : landing_entry;

  // ==========================================================================
  // Wait compare
  // ==========================================================================

  for (genvar k = 0; k < WAITS; k++) begin : g_wait
    assign incoming_wait[k] = incoming[DISP_BITS + k*WAIT_BITS +: WAIT_BITS];

    assign stored_wait[k][WAIT_VALID]               = dynamic_q[k][GEN_BITS];
    assign stored_wait[k][WAIT_COUNTED]             = static_q[k][EVENT_BITS];
    assign stored_wait[k][WAIT_VALUE +: GEN_BITS]   = dynamic_q[k][GEN_BITS-1:0];
    assign stored_wait[k][WAIT_EVENT +: EVENT_BITS] = static_q[k][EVENT_BITS-1:0];

    bank_wait_compare u_compare (
      .wait_in     (stored_wait[k]),
      .bcast_valid (bcast_valid),
      .bcast_tag   (bcast_tag),
      .wait_out    (updated_wait[k]),
      .changed     (wait_changed[k])
    );

    assign wait_valid[k] = dynamic_q[k][GEN_BITS];
  end

  assign change = valid & |wait_changed;

  // Only an empty or a ready head can load, and a ready head has no wait
  // left to change. This select therefore needs neither the landing
  // decision nor disp_ready, which both come late in the cycle.
  assign renew = ~valid | ready;

  // ==========================================================================
  // Storage
  // ==========================================================================

  clock_gate u_static_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (static_clk)
  );

  clock_gate u_dynamic_gate (
    .clk         (clk_core),
    .enable      (load | change),
    .test_enable (test_mode),
    .gated_clk   (dynamic_clk)
  );

  always_ff @(posedge static_clk) begin
    word_q <= incoming[DISP_BITS-1:0];
    for (int k = 0; k < WAITS; k++) begin
      static_q[k] <= {incoming_wait[k][WAIT_COUNTED], incoming_wait[k][WAIT_EVENT +: EVENT_BITS]};
    end
  end

  always_ff @(posedge dynamic_clk) begin
    for (int k = 0; k < WAITS; k++) begin
      if (renew) begin
        dynamic_q[k] <= {incoming_wait[k][WAIT_VALID], incoming_wait[k][WAIT_VALUE +: GEN_BITS]};
      end else begin
        dynamic_q[k] <= {updated_wait[k][WAIT_VALID], updated_wait[k][WAIT_VALUE +: GEN_BITS]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= load | (valid & ~take);
    end
  end

  // Ready
  assign ready         = valid & ~|wait_valid;
  assign dispatch_word = word_q;

endmodule
