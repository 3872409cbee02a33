// ============================================================================
// head_wait_check.sv              Dispatches ahead of a ready queue head
// ============================================================================

module head_wait_check #(
  parameter int QUEUES = kinsale_config_pkg::QUEUES
) (
  input logic              clk_core,
  input logic              test_mode,
  input logic              reset,
  input logic [QUEUES-1:0] ready,
  input logic              advance,
  input logic [QUEUES-1:0] grant
);

  localparam int BOUND = head_wait_pkg::BOUND;

  int   bank;
  int   count [QUEUES];
  int   reset_cycles = 0;
  bit   armed        = 1'b0;
  bit   dispatch;

  // Bank number from the instance path (u_bank3)
  initial begin
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank")
        bank = path.substr(i + 6, path.len() - 1).atoi();
    end
    foreach (count[q])
      count[q] = 0;
    head_wait_pkg::selects++;
    if (QUEUES != BOUND + 1)
      $error("HEAD WAIT %m: select of %0d heads, configuration of %0d queues", QUEUES, BOUND + 1);
  end

  // ==========================================================================
  // Arming
  // ==========================================================================

  // Counting starts when a reset of two cycles or more ends, as for the
  // bank's own checks. From a random start or after scan shift the heads
  // and the select hold anything until then.
  always @(posedge clk_core) begin
    if (test_mode !== 1'b0) begin
      armed        = 1'b0;
      reset_cycles = 0;
    end else if (reset === 1'b1) begin
      reset_cycles = (reset_cycles == 2) ? 2 : reset_cycles + 1;
    end else if (reset === 1'b0) begin
      armed        = armed | (reset_cycles == 2);
      reset_cycles = 0;
    end else begin
      armed        = 1'b0;
      reset_cycles = 0;
    end

    // Dispatch of the granted head
    dispatch = armed && reset === 1'b0 && advance === 1'b1 && (|grant) === 1'b1;

    // Dispatches of other queues while ready
    for (int q = 0; q < QUEUES; q++) begin
      if (!armed || reset !== 1'b0 || ready[q] !== 1'b1) begin
        count[q] = 0;
      end else if (dispatch && grant[q]) begin
        count[q] = 0;
      end else if (dispatch) begin
        count[q]++;
        head_wait_pkg::note(count[q], bank, q);
        if (count[q] == BOUND + 1)
          $error("HEAD WAIT bank %0d queue %0d: ready through %0d dispatches of other queues, more than %0d",
                 bank, q, count[q], BOUND);
      end
    end
  end

endmodule

// The select's ports carry every head's ready and each dispatch. A flat
// bank netlist holds no select, so there the check is left out rather
// than failing to elaborate.
bind bank_select head_wait_check #(
  .QUEUES (QUEUES)
) u_head_wait (
  .clk_core  (clk_core),
  .test_mode (test_mode),
  .reset     (reset),
  .ready     (ready),
  .advance   (advance),
  .grant     (grant)
);
