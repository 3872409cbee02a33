// ============================================================================
// scan_shift_tb.sv                Scan shift through every chain of a netlist
// ============================================================================

// Shifts a pseudo-random stream into every chain of a bank or top-level
// netlist and checks each bit at the chain's output, its length later and
// inverted where the chain inverts. Lengths and inversions come as plusargs
// (+lengthK, +invertedK), and the chain count, the module and the level as
// defines (SCAN_CHAINS, SCAN_DESIGN, SCAN_TOP_LEVEL), from the chain trace
// of the same netlist. The delay at which the output follows the input is
// also measured on its own and must equal the traced length. On the top,
// LOCK_LOST is loaded and captured at the chain places that the trace gives,
// with the second stages of both synchronizers that set it (+lock_lost_*,
// +lock_lost_sync_*, +catch_sync_*).
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int EXTRA  = 16;
  localparam int WINDOW = 64;

  logic                clock       = 1'b0;
  logic [CHAINS-1:0]   scan_in     = '0;
  logic [CHAINS-1:0]   scan_out;
  int                  length      [CHAINS];
  bit                  inverted    [CHAINS];
  logic                sent        [CHAINS][$];
  logic                received    [CHAINS][$];
  logic [31:0]         state       [CHAINS];
  int                  longest        = 0;
  int                  checked        = 0;
  int                  failures       = 0;
  int                  misplaced      = 0;
  int                  exit_faults    = 0;
  int                  capture_faults = 0;
  int                  status_faults  = 0;

  // Shift clock, 100 MHz, held low once shifting ends
  bit shifting = 1'b1;

  always #5 clock = shifting ? ~clock : 1'b0;

`ifdef SCAN_TOP_LEVEL

  // The reference clock runs at a rate unrelated to clk_test in shift, so
  // that a chain that still took the PLL or clk_ref would lose bits. It
  // returns to 100 MHz for the exit from test mode.
  logic        clk_ref   = 1'b0;
  realtime     ref_half  = 3.7;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic        clk_core_out;
  logic        decl_ready;
  logic        reg_req   = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  disp_valid;
  logic [7:0]  prov_ready;

  always #(ref_half) clk_ref = ~clk_ref;

  `SCAN_DESIGN dut (
    .clk_ref      (clk_ref),
    .clk_test     (clock),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .clk_core_out (clk_core_out),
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
    .reg_req      (reg_req),
    .reg_write    (1'b0),
    .reg_addr     (reg_addr),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // LOCK_LOST capture
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;

  int lock_lost_chain;
  int lock_lost_depth;
  int lock_lost_inverted;
  int sync_chain;
  int sync_depth;
  int sync_inverted;
  int catch_chain;
  int catch_depth;
  int catch_inverted;

  // Shifts every chain for the longest chain's length, with the random
  // stream everywhere but in lock_lost_q and the second stages of
  // u_lock_lost_sync and u_catch_sync, which end up holding the values
  // given. Returns the value that lock_lost_q held before the shift.
  task automatic shift_lock_lost(input logic lock_lost_value, input logic sync_value,
                                 output logic lock_lost_seen);
    lock_lost_seen = 1'bx;
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge clock);
      if (cycle == length[lock_lost_chain] - 1 - lock_lost_depth)
        lock_lost_seen = scan_out[lock_lost_chain] ^ inverted[lock_lost_chain]
                         ^ lock_lost_inverted[0];
      scan_en = 1'b1;
      rst_n   = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain);
      if (cycle == longest - 1 - lock_lost_depth)
        scan_in[lock_lost_chain] = lock_lost_value ^ lock_lost_inverted[0];
      if (cycle == longest - 1 - sync_depth)
        scan_in[sync_chain] = sync_value ^ sync_inverted[0];
      if (cycle == longest - 1 - catch_depth)
        scan_in[catch_chain] = sync_value ^ catch_inverted[0];
    end
  endtask

  // One capture edge in test mode, with rst_n as given until the next shift
  task automatic capture(input logic reset_n);
    @(negedge clock);
    scan_en = 1'b0;
    rst_n   = reset_n;
  endtask

  // The reference reset, which follows rst_n in test mode, must clear
  // LOCK_LOST even with both synchronizers' second stages at 1, and with
  // rst_n high they must set it. The last shift leaves all three at 1 for
  // the exit from test mode.
  task automatic capture_lock_lost();
    logic seen;
    if (!$value$plusargs("lock_lost_chain=%d", lock_lost_chain)
        || !$value$plusargs("lock_lost_depth=%d", lock_lost_depth)
        || !$value$plusargs("lock_lost_inverted=%d", lock_lost_inverted)
        || !$value$plusargs("lock_lost_sync_chain=%d", sync_chain)
        || !$value$plusargs("lock_lost_sync_depth=%d", sync_depth)
        || !$value$plusargs("lock_lost_sync_inverted=%d", sync_inverted)
        || !$value$plusargs("catch_sync_chain=%d", catch_chain)
        || !$value$plusargs("catch_sync_depth=%d", catch_depth)
        || !$value$plusargs("catch_sync_inverted=%d", catch_inverted)) begin
      $error("no chain place given for lock_lost_q or its synchronizers");
      capture_faults++;
      return;
    end
    $display("NOTE lock_lost_q on chain %0d, %0d flops after scan_in; u_lock_lost_sync.stage2 on chain %0d, %0d flops after scan_in; u_catch_sync.stage2 on chain %0d, %0d flops after scan_in",
             lock_lost_chain, lock_lost_depth, sync_chain, sync_depth, catch_chain, catch_depth);

    shift_lock_lost(1'b1, 1'b1, seen);
    capture(1'b0);
    shift_lock_lost(1'b0, 1'b1, seen);
    check_capture(1'b0, 1'b1, 1'b1, seen, 1'b0);
    capture(1'b1);
    shift_lock_lost(1'b1, 1'b1, seen);
    check_capture(1'b1, 1'b0, 1'b1, seen, 1'b1);
  endtask

  task automatic check_capture(input logic reset_n, input logic loaded, input logic sync_loaded,
                               input logic seen, input logic expected);
    $display("NOTE LOCK_LOST capture with rst_n %b, lock_lost_q %b and both stage2 %b loaded: captured %b, expected %b",
             reset_n, loaded, sync_loaded, seen, expected);
    if (seen !== expected) begin
      $error("LOCK_LOST captured %b with rst_n %b, expected %b", seen, reset_n, expected);
      capture_faults++;
    end
  endtask

  // STATUS read on the register port. The port watch below ignores the
  // acknowledge of this read.
  bit reading = 1'b0;

  task automatic read_lock_lost(input string order, input string moment);
    logic [31:0] data  = 'x;
    int          edges = 0;
    @(negedge clk_ref);
    reading  = 1'b1;
    reg_req  = 1'b1;
    reg_addr = ADDRESS_STATUS;
    while (reg_ack !== 1'b1 && edges < 16) begin
      @(negedge clk_ref);
      edges++;
    end
    if (reg_ack === 1'b1)
      data = reg_rdata;
    reg_req = 1'b0;
    repeat (3)
      @(negedge clk_ref);
    reading = 1'b0;
    $display("NOTE LOCK_LOST after test mode, order %s, %s: STATUS %h, bit 9 %b",
             order, moment, data, data[9]);
    if (data[9] !== 1'b0) begin
      $error("LOCK_LOST reads %b after test mode, order %s, %s", data[9], order, moment);
      status_faults++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Exit from test mode
  // --------------------------------------------------------------------------

  // The chains keep the random stream as shift data, and the block leaves
  // test mode in the order that +exit_order names:
  //   reset_first  rst_n falls with scan_en, +exit_edges shift edges
  //                follow (default 2), the shift clock stops and test_mode
  //                falls with rst_n still low
  //   together     rst_n and test_mode fall at the same time, with no
  //                shift edge in reset
  //   test_first   test_mode falls with rst_n high, and a reset of four
  //                clk_ref cycles follows 20 clk_ref cycles later
  // From just before test_mode falls until 40 clk_ref cycles after the
  // last reset ends, no dispatch valid, declaration ready or register
  // acknowledge may be high (the core is held with ENABLE 0), nor any
  // provide ready while rst_n is low or before the second clk_core edge
  // after test_mode falls. The clusters are always ready, so a dispatch
  // valid would be a transfer. Every value is watched, not only at clock
  // edges. The last shift loads 1 into LOCK_LOST and the second stages of
  // both its synchronizers, and STATUS must read bit 9 as 0 at the first
  // access after the last reset. In test_first it is also read before that reset, where
  // only the reset that follows test mode can have cleared it.
  bit watching         = 1'b0;
  int functional_edges = 0;

  always @(posedge clk_core_out)
    if (watching && !test_mode)
      functional_edges++;

  always @(watching or disp_valid or decl_ready or reg_ack or prov_ready or rst_n
           or functional_edges or reading) begin
    if (watching
        && (disp_valid !== '0 || decl_ready !== 1'b0 || (reg_ack !== 1'b0 && !reading)
            || ((!rst_n || functional_edges < 2) && prov_ready !== '0))) begin
      exit_faults++;
      if (exit_faults <= 10)
        $error("%0.1f ns, test_mode %b rst_n %b: disp_valid %b decl_ready %b reg_ack %b prov_ready %b",
               $realtime, test_mode, rst_n, disp_valid, decl_ready, reg_ack, prov_ready);
    end
  end

  task automatic leave_test_mode();
    int    edges;
    string order;
    if (!$value$plusargs("exit_edges=%d", edges))
      edges = 2;
    if (!$value$plusargs("exit_order=%s", order))
      order = "reset_first";
    if (order == "together")
      edges = 0;
    if (order != "reset_first" && order != "together" && order != "test_first") begin
      $error("unknown exit order %s", order);
      exit_faults++;
      return;
    end

    @(negedge clock);
    scan_en = 1'b0;
    if (order != "test_first")
      rst_n = 1'b0;
    repeat (edges)
      @(negedge clock);
    shifting = 1'b0;
    ref_half = 5.0;
    #2;
    watching = 1'b1;
    #1;
    test_mode = 1'b0;
    if (order == "test_first") begin
      fork
        repeat (20)
          @(posedge clk_ref);
        begin
          repeat (6)
            @(posedge clk_ref);
          read_lock_lost(order, "6 clk_ref edges after test_mode falls");
        end
      join
      rst_n = 1'b0;
    end
    repeat (4)
      @(posedge clk_ref);
    rst_n = 1'b1;
    repeat (40)
      @(posedge clk_ref);
    watching = 1'b0;
    $display("exit from test mode, order %s, %0d shift edges after scan_en falls: %0d functional edges, %0d port faults",
             order, edges, functional_edges, exit_faults);
    if (functional_edges == 0) begin
      $error("no clk_core_out edge after test mode");
      exit_faults++;
    end
    read_lock_lost(order, "first access after the last reset");
  endtask

`else

  `SCAN_DESIGN dut (
    .clk_core      (clock),
    .core_reset    (1'b0),
    .link_open     (1'b0),
    .append_valid  (1'b0),
    .append_word   ('0),
    .append_credit (),
    .bcast_valid   ('0),
    .bcast_tag     ('0),
    .dequeue_valid (),
    .dequeue_queue (),
    .disp_valid    (),
    .disp_ready    (1'b0),
    .disp_data     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`endif

  // Next bit of a chain's pseudo-random stream
  function automatic logic next_bit(int chain);
    state[chain] = {state[chain][30:0],
                    state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  // Smallest delay from 1 up at which every later output bit equals the
  // input bit that many cycles earlier, in either polarity, over at least
  // WINDOW bits. Returns -1 when none does.
  function automatic int measured_delay(int chain, output bit polarity);
    int cycles = received[chain].size();
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        automatic bit agrees = 1'b1;
        for (int cycle = delay; cycle < cycles && agrees; cycle++)
          agrees = received[chain][cycle] === (sent[chain][cycle - delay] ^ flip[0]);
        if (agrees) begin
          polarity = flip[0];
          return delay;
        end
      end
    end
    polarity = 1'b0;
    return -1;
  endfunction

  initial begin
    int        given_length;
    int        given_inversion;
    int        cycles;

    // Traced lengths and inversions
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), given_inversion)
          || given_length < 1) begin
        $error("no length or inversion given for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      length[chain]   = given_length;
      inverted[chain] = given_inversion[0];
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1234_5678 * (chain + 1) + 1;
    end
    cycles = 2 * longest + EXTRA;

    // Drive a bit before each rising edge and read the outputs just
    // before the next one, after the chain has had its length of edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // Every bit from the traced length on, then the measured delay
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong   = 0;
      automatic int unknown = 0;
      automatic int delay;
      automatic bit polarity;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        automatic logic expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
        automatic logic actual   = received[chain][cycle];
        checked++;
        if (actual !== expected) begin
          wrong++;
          unknown += $isunknown(actual);
          if (failures + wrong <= 10)
            $error("chain %0d, cycle %0d: scan_out %b, expected %b",
                   chain, cycle, actual, expected);
        end
      end
      failures += wrong;
      delay = measured_delay(chain, polarity);
      if (delay != length[chain] || polarity != inverted[chain]) begin
        misplaced++;
        if (delay < 0)
          $error("chain %0d: the output follows the input at no delay", chain);
        else
          $error("chain %0d: the output follows the input %0d cycles later%s, not %0d",
                 chain, delay, polarity ? " inverted" : "", length[chain]);
      end
      $display("chain %0d: %0d flops, %s measured, output %s, %0d bits checked, %0d wrong (%0d unknown)",
               chain, length[chain], delay < 0 ? "none" : $sformatf("%0d", delay),
               inverted[chain] ? "inverted" : "true", cycles - length[chain], wrong, unknown);
    end

    $display("FIGURE scan_bits_checked %0d", checked);

`ifdef SCAN_TOP_LEVEL
    capture_lock_lost();
    leave_test_mode();
`endif

    if (failures == 0 && misplaced == 0 && exit_faults == 0 && capture_faults == 0
        && status_faults == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d of %0d bits wrong, %0d chains not at their traced length%s%s", failures, checked,
             misplaced, exit_faults ? $sformatf(", %0d port faults after test mode", exit_faults) : "",
             capture_faults || status_faults
               ? $sformatf(", %0d wrong LOCK_LOST captures, %0d wrong LOCK_LOST reads after test mode",
                           capture_faults, status_faults)
               : "");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
