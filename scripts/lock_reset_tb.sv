// ============================================================================
// lock_reset_tb.sv                Lock-gated core reset through the register port
// ============================================================================

`timescale 1ns/1ps

module lock_reset_tb;

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0008;
  localparam logic [15:0] ADDRESS_PLL_DIV = 16'h000C;
  localparam int          RELEASES        = 4;
  localparam int          CLOSING_EDGES   = 2;
  localparam int          POLL_LIMIT      = 30;
  localparam int          RELEASE_CYCLES  = 50;
  localparam int          RUNT_EDGES      = 4;
  localparam logic [31:0] DIVIDERS [2]    = '{32'd8, 32'd10};

  // ==========================================================================
  // Block
  // ==========================================================================

  logic        clk_ref   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        clk_core_out;
  logic        decl_ready;
  logic [7:0]  disp_valid;
  logic [7:0]  prov_ready;
  logic [7:0]  scan_out;

  always #5 clk_ref = ~clk_ref;

  kinsale_tsu dut (
    .decl_valid   (1'b0),
    .decl_ready   (decl_ready),
    .decl_data    ('0),
    .disp0_valid  (disp_valid[0]),
    .disp0_ready  (1'b1),
    .disp0_data   (),
    .disp1_valid  (disp_valid[1]),
    .disp1_ready  (1'b1),
    .disp1_data   (),
    .disp2_valid  (disp_valid[2]),
    .disp2_ready  (1'b1),
    .disp2_data   (),
    .disp3_valid  (disp_valid[3]),
    .disp3_ready  (1'b1),
    .disp3_data   (),
    .disp4_valid  (disp_valid[4]),
    .disp4_ready  (1'b1),
    .disp4_data   (),
    .disp5_valid  (disp_valid[5]),
    .disp5_ready  (1'b1),
    .disp5_data   (),
    .disp6_valid  (disp_valid[6]),
    .disp6_ready  (1'b1),
    .disp6_data   (),
    .disp7_valid  (disp_valid[7]),
    .disp7_ready  (1'b1),
    .disp7_data   (),
    .prov0_valid  (1'b0),
    .prov0_ready  (prov_ready[0]),
    .prov0_data   ('0),
    .prov1_valid  (1'b0),
    .prov1_ready  (prov_ready[1]),
    .prov1_data   ('0),
    .prov2_valid  (1'b0),
    .prov2_ready  (prov_ready[2]),
    .prov2_data   ('0),
    .prov3_valid  (1'b0),
    .prov3_ready  (prov_ready[3]),
    .prov3_data   ('0),
    .prov4_valid  (1'b0),
    .prov4_ready  (prov_ready[4]),
    .prov4_data   ('0),
    .prov5_valid  (1'b0),
    .prov5_ready  (prov_ready[5]),
    .prov5_data   ('0),
    .prov6_valid  (1'b0),
    .prov6_ready  (prov_ready[6]),
    .prov6_data   ('0),
    .prov7_valid  (1'b0),
    .prov7_ready  (prov_ready[7]),
    .prov7_data   ('0),
    .clk_core_out (clk_core_out),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_ref      (clk_ref),
    .clk_test     (1'b0),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Bad input for the fault run
  initial
    if ($test$plusargs("force_lock_core"))
      force dut.u_clock_reset.lock_core = 1'b1;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Lock and core reset monitor
  // ==========================================================================

  wire clk_core   = dut.u_clock_reset.clk_core;
  wire core_reset = dut.core_reset;
  wire lock_core  = dut.u_clock_reset.lock_core;
  wire lock_raw   = dut.pll_lock;

  // The raw LOCK through two clk_core stages of the bench's own, so that a
  // fault in the RTL synchronizer cannot hide itself.
  logic [1:0] lock_stages;

  always @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      lock_stages <= '0;
    else
      lock_stages <= {lock_stages[0], lock_raw};

  wire lock_real = lock_stages[1];

  realtime lock_core_since = 0.0;
  realtime lock_raw_since  = 0.0;

  always @(posedge lock_core)
    lock_core_since = $realtime;

  always @(posedge lock_raw)
    lock_raw_since = $realtime;

  function automatic string since(logic level, realtime rise);
    return (level === 1'b1) ? $sformatf("since %.1f ns", rise) : "low";
  endfunction

  // Edges seen by the core flops, sampled before the flops update
  bit armed            = 1'b0;
  int lock_core_edges  = 0;
  int lock_real_edges  = 0;
  int unlocked_edges   = 0;

  always @(posedge rst_n)
    armed = 1'b1;

  // After a loss of lock the ports close on the first edge and the core
  // reset rises on the second, so the core may see two edges out of reset
  // with the lock already low.
  always @(posedge clk_core) begin
    lock_core_edges = (lock_core === 1'b1) ? lock_core_edges + 1 : 0;
    lock_real_edges = (lock_real === 1'b1) ? lock_real_edges + 1 : 0;
    if (armed && core_reset !== 1'b1 && !(lock_core === 1'b1 && lock_real === 1'b1))
      unlocked_edges++;
    else
      unlocked_edges = 0;
    if (unlocked_edges == CLOSING_EDGES + 1)
      fail($sformatf("core reset low at %.1f ns while LOCK is not synchronized on clk_core (lock_core %b, LOCK through two stages %b, raw LOCK %b)",
                     $realtime, lock_core, lock_real, lock_raw));
  end

  // Releases
  int   releases   = 0;
  logic reset_last = 1'bx;

  always @(core_reset) begin
    if (reset_last === 1'b1 && core_reset === 1'b0) begin
      releases++;
      $display("NOTE core reset released at %.1f ns, LOCK synchronized %s, raw LOCK %s",
               $realtime, since(lock_core, lock_core_since), since(lock_raw, lock_raw_since));
      if (lock_core_edges < 2 || lock_real_edges < 2)
        fail($sformatf("core reset released at %.1f ns before LOCK had been synchronized for one clk_core edge (lock_core high for %0d edges, LOCK through two stages for %0d)",
                       $realtime, lock_core_edges, lock_real_edges));
    end
    reset_last = core_reset;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_ref);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(posedge clk_ref);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %h", address));
    read_data = reg_rdata;
    @(negedge clk_ref);
    reg_req   = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: address %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      reg_access(1'b0, ADDRESS_STATUS, '0, data);
      if ((data & mask) === value)
        return;
    end
    fail($sformatf("STATUS never showed %s (last read %h)", what, data));
  endtask

  task automatic enable_and_run(input int release_number);
    reg_write_word(ADDRESS_CONTROL, 32'h1);
    for (int cycle = 0; cycle < RELEASE_CYCLES && releases < release_number; cycle++)
      @(posedge clk_ref);
    if (releases < release_number)
      fail($sformatf("core reset release %0d did not happen", release_number));
    wait_status(32'h3, 32'h3, "LOCK and CORE_RUNNING");
  endtask

  // A loss of 0.5 ns that starts 0.2 ns after a clk_core edge, which no
  // clock edge samples. The catch must still hold the core, whose reset
  // rises within RUNT_EDGES clk_core edges.
  task automatic runt_loss();
    int edges = 0;
    @(posedge clk_core);
    #0.2;
    cluster_pll_ctrl::lock_glitch = 1'b1;
    #0.5;
    cluster_pll_ctrl::lock_glitch = 1'b0;
    while (core_reset !== 1'b1 && edges < RUNT_EDGES + 4) begin
      @(posedge clk_core);
      #0.1;
      edges++;
    end
    $display("NOTE core reset %b %0d clk_core edges after a loss of 0.5 ns", core_reset, edges);
    if (core_reset !== 1'b1 || edges > RUNT_EDGES)
      fail($sformatf("core reset %b %0d clk_core edges after a loss of 0.5 ns, at most %0d expected",
                     core_reset, edges, RUNT_EDGES));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin

    // Power-up, with nothing programmed
    repeat (5) @(posedge clk_ref);
    if (core_reset !== 1'b1)
      fail($sformatf("core reset is %b with rst_n low", core_reset));
    rst_n = 1'b1;

    if (lock_raw !== 1'b0)
      fail("LOCK was already up when ENABLE was tried");
    reg_write_word(ADDRESS_CONTROL, 32'h1);
    reg_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "ENABLE written before LOCK");
    wait_status(32'h1, 32'h1, "LOCK after power-up");
    if (releases != 0)
      fail("core reset released before ENABLE was set");
    enable_and_run(1);

    // Loss of lock while the core runs
    cluster_pll_ctrl::drop_lock = 1'b1;
    wait_status(32'h3, 32'h0, "the loss of lock");
    reg_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "ENABLE after the loss of lock");
    cluster_pll_ctrl::drop_lock = 1'b0;
    wait_status(32'h1, 32'h1, "LOCK again after the drop");
    enable_and_run(2);

    // Loss shorter than a clk_core period, between two of its edges
    runt_loss();
    wait_status(32'h303, 32'h301, "LOCK_LOST and CORE_RESET_SEEN after a loss shorter than a clk_core period");
    reg_expect(ADDRESS_CONTROL, 32'h1, 32'h0, "ENABLE after a loss shorter than a clk_core period");
    reg_write_word(ADDRESS_STATUS, 32'h300);
    enable_and_run(3);

    // Divider change
    reg_write_word(ADDRESS_CONTROL, 32'h0);
    wait_status(32'h2, 32'h0, "CORE_RUNNING low after ENABLE 0");
    foreach (DIVIDERS[step]) begin
      reg_write_word(ADDRESS_PLL_DIV, DIVIDERS[step]);
      reg_expect(ADDRESS_PLL_DIV, 32'hFF, DIVIDERS[step], "PLL_DIV");
      wait_status(32'h1, 32'h0, $sformatf("LOCK low after PLL_DIV %0d", DIVIDERS[step]));
      wait_status(32'h1, 32'h1, $sformatf("LOCK at PLL_DIV %0d", DIVIDERS[step]));
    end
    enable_and_run(4);

    if (releases != RELEASES)
      fail($sformatf("%0d core reset releases, expected %0d", releases, RELEASES));
    finish_run();
  end

endmodule
