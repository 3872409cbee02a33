// ============================================================================
// clock_reset.sv                  Clock roots, resets and core run control
// ============================================================================

module clock_reset (
  input  logic clk_pll,
  input  logic clk_ref,
  input  logic clk_test,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pll_lock,
  input  logic enable,
  input  logic clearing,
  output logic clk_core,
  output logic clk_ref_root,
  output logic ref_reset,
  output logic core_reset,
  output logic link_open,
  output logic core_running,
  output logic drain,
  output logic ports_open,
  output logic lock_lost,
  output logic caught_ref
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  clock_mux u_core_clock_mux (
    .clk_functional (clk_pll),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .clk_out        (clk_core)
  );

  clock_mux u_ref_clock_mux (
    .clk_functional (clk_ref),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .clk_out        (clk_ref_root)
  );

  // --------------------------------------------------------------------------
  // Reference domain reset
  // --------------------------------------------------------------------------

  logic ref_released;

  reset_sync u_ref_reset_sync (
    .clk       (clk_ref_root),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .released  (ref_released),
    .reset     (ref_reset)
  );

  // --------------------------------------------------------------------------
  // Lock catch
  // --------------------------------------------------------------------------

  // The arm is ENABLE's own flop, not a registered copy. It also falls at
  // once with the reference reset and with test_mode, and its fall clears the
  // catch asynchronously.
  logic arm;
  logic caught;

  assign arm = enable & ~ref_reset & ~test_mode;

  lock_catch u_lock_catch (
    .clk    (clk_ref_root),
    .lock   (pll_lock),
    .arm    (arm),
    .caught (caught)
  );

  sync_bit u_catch_sync (
    .clk (clk_ref_root),
    .d   (caught),
    .q   (caught_ref)
  );

  // --------------------------------------------------------------------------
  // Lock, enable and reset synchronizers
  // --------------------------------------------------------------------------

  // The core follows the reference domain's reset through its own
  // synchronizer, so that run and link_open change on clk_core edges alone
  // and the core is released only after that reset has cleared ENABLE.
  // Only test_mode clears the stages asynchronously.
  // A caught loss holds the core through the same synchronizer and flag as a
  // sampled one, even when no clk_core edge saw the lock output low.
  logic test_clear_n;
  logic lock_uncaught;
  logic lock_synced;
  logic enable_synced;
  logic released;
  logic lock_core;
  logic enable_core;

  assign test_clear_n  = ~test_mode;
  assign lock_uncaught = pll_lock & ~caught;

  sync_bit_clear u_lock_sync (
    .clk     (clk_core),
    .clear_n (test_clear_n),
    .d       (lock_uncaught),
    .q       (lock_synced)
  );

  sync_bit_clear u_enable_sync (
    .clk     (clk_core),
    .clear_n (test_clear_n),
    .d       (enable),
    .q       (enable_synced)
  );

  sync_bit_clear u_release_sync (
    .clk     (clk_core),
    .clear_n (test_clear_n),
    .d       (ref_released),
    .q       (released)
  );

  assign lock_core   = lock_synced & released;
  assign enable_core = enable_synced & released;

  // --------------------------------------------------------------------------
  // Run, link and core reset
  // --------------------------------------------------------------------------

  logic run;
  logic run_delayed;
  logic core_reset_q;
  logic link_open_q;
  logic drain_q;

  // lock_lost keeps the core in reset until ENABLE has been cleared, so every
  // loss of lock needs software to set ENABLE again. It also clears ENABLE
  // after a loss that only this domain sampled, shorter than the catch takes.
  assign run = lock_core & enable_core & ~lock_lost;

  // link_open falls as soon as run falls, so the port flops close on the
  // next edge and core_reset rises on the edge after that. It rises only
  // from a flop, after the event file clearing. The drain starts once the
  // core reset is up, when every port including the banks' has closed.
  //
  // These registers stay out of scan and take their reset state while
  // test_mode is high, so the core leaves test mode in reset whatever the
  // order in which test_mode and rst_n fall. Each input equals the reset
  // state when test_mode falls, because the synchronizers are still clear.
  always_ff @(posedge clk_core or posedge test_mode) begin
    if (test_mode) begin
      lock_lost    <= 1'b0;
      run_delayed  <= 1'b0;
      core_reset_q <= 1'b1;
      link_open_q  <= 1'b0;
      drain_q      <= 1'b0;
    end else begin
      lock_lost    <= enable_core & (lock_lost | ~lock_core);
      run_delayed  <= run;
      core_reset_q <= ~run_delayed;
      link_open_q  <= run & run_delayed & ~core_reset_q & ~clearing;
      drain_q      <= lock_core & ~enable_core & core_reset_q;
    end
  end

  // Port qualifier for decl_ready and prov_ready, out of scan and clear in
  // test mode. The port registers hold shift data until the first
  // functional edge, so they are masked until one edge after the core runs
  // or drains.
  logic ports_open_q;

  always_ff @(posedge clk_core or posedge test_mode) begin
    if (test_mode) begin
      ports_open_q <= 1'b0;
    end else begin
      ports_open_q <= ~core_reset_q | drain_q;
    end
  end

  reset_select u_core_reset_select (
    .functional_reset (core_reset_q),
    .test_reset       (~rst_n),
    .test_mode        (test_mode),
    .reset            (core_reset)
  );

  assign link_open    = run & link_open_q;
  assign core_running = link_open_q;
  assign drain        = drain_q;
  assign ports_open   = ports_open_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  link_closed_in_reset: assert property (
    @(posedge clk_core) disable iff (test_mode || !rst_n) !(core_reset_q && link_open)
  );

  // Test mode sets core_reset_q asynchronously, and it can start and end
  // between two clk_core edges while clk_test is still. The first edge after
  // it is left out of the check on the reset's rise.
  logic test_mode_seen;

  always_ff @(posedge clk_core or posedge test_mode) begin
    if (test_mode)
      test_mode_seen <= 1'b1;
    else
      test_mode_seen <= 1'b0;
  end

  link_closed_before_reset: assert property (
    @(posedge clk_core) disable iff (test_mode || !rst_n)
      !(core_reset_q && !$past(core_reset_q) && $past(link_open) && !test_mode_seen)
  );

endmodule
