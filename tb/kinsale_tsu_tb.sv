// ============================================================================
// kinsale_tsu_tb.sv               Self-checking testbench of the scheduler
// ============================================================================

`timescale 1ns/1ps

module kinsale_tsu_tb;

  import kinsale_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [15:0] ADDR_ID         = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL    = 16'h0004;
  localparam bit [15:0] ADDR_STATUS     = 16'h0008;
  localparam bit [15:0] ADDR_PLL_DIV    = 16'h000C;
  localparam bit [15:0] ADDR_RANGE      = 16'h0010;
  localparam bit [15:0] ADDR_DECLARED   = 16'h0100;
  localparam bit [15:0] ADDR_DISPATCHED = 16'h0104;
  localparam bit [15:0] ADDR_PROVIDES   = 16'h0108;
  localparam bit [15:0] ADDR_HIGH_WATER = 16'h010C;

  localparam bit [31:0] ID_VALUE        = 32'h4B54_5355;

  localparam int CORES       = 16;
  localparam int QUEUES      = kinsale_pkg::QUEUES;
  localparam int PORT_CLEAR  = 5;     // clk_core edges from a fall of LOCK or ENABLE to closed ports
  localparam int WAIT_LIMIT  = 20000; // clk_core cycles any single wait may take

  // Edges after a fall of rst_n on which the ports close. The reference
  // reset rises on the second clk_ref edge after the fall, and the core
  // follows it, so the clk_core edges count from that clk_ref edge.
  localparam int RESET_EDGE  = 2;     // clk_ref: the reference reset rises
  localparam int READY_CLOSE = 3;     // clk_core: decl_ready and provN_ready
  localparam int VALID_CLOSE = 4;     // clk_core: dispN_valid, and provN_ready in the drain
  localparam int ACK_CLOSE   = 3;     // clk_ref: reg_ack

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk_ref   = 1'b0;
  logic          clk_test  = 1'b0;
  logic          rst_n     = 1'b1;
  logic          test_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [7:0]    scan_in   = 8'd0;
  wire  [7:0]    scan_out;

  logic          decl_valid = 1'b0;
  wire           decl_ready;
  logic [159:0]  decl_data  = '0;

  wire  [7:0]    disp_valid;
  logic [7:0]    disp_ready = '0;
  wire  [79:0]   disp_data  [8];

  logic [7:0]    prov_valid = '0;
  wire  [7:0]    prov_ready;
  logic [13:0]   prov_data  [8] = '{default: '0};

  logic          reg_req   = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr  = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  wire           clk_core_out;
  wire           clk = clk_core_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  kinsale_tsu dut (
    .decl_valid   (decl_valid),
    .decl_ready   (decl_ready),
    .decl_data    (decl_data),
    .disp0_valid  (disp_valid[0]), .disp0_ready (disp_ready[0]), .disp0_data (disp_data[0]),
    .disp1_valid  (disp_valid[1]), .disp1_ready (disp_ready[1]), .disp1_data (disp_data[1]),
    .disp2_valid  (disp_valid[2]), .disp2_ready (disp_ready[2]), .disp2_data (disp_data[2]),
    .disp3_valid  (disp_valid[3]), .disp3_ready (disp_ready[3]), .disp3_data (disp_data[3]),
    .disp4_valid  (disp_valid[4]), .disp4_ready (disp_ready[4]), .disp4_data (disp_data[4]),
    .disp5_valid  (disp_valid[5]), .disp5_ready (disp_ready[5]), .disp5_data (disp_data[5]),
    .disp6_valid  (disp_valid[6]), .disp6_ready (disp_ready[6]), .disp6_data (disp_data[6]),
    .disp7_valid  (disp_valid[7]), .disp7_ready (disp_ready[7]), .disp7_data (disp_data[7]),
    .prov0_valid  (prov_valid[0]), .prov0_ready (prov_ready[0]), .prov0_data (prov_data[0]),
    .prov1_valid  (prov_valid[1]), .prov1_ready (prov_ready[1]), .prov1_data (prov_data[1]),
    .prov2_valid  (prov_valid[2]), .prov2_ready (prov_ready[2]), .prov2_data (prov_data[2]),
    .prov3_valid  (prov_valid[3]), .prov3_ready (prov_ready[3]), .prov3_data (prov_data[3]),
    .prov4_valid  (prov_valid[4]), .prov4_ready (prov_ready[4]), .prov4_data (prov_data[4]),
    .prov5_valid  (prov_valid[5]), .prov5_ready (prov_ready[5]), .prov5_data (prov_data[5]),
    .prov6_valid  (prov_valid[6]), .prov6_ready (prov_ready[6]), .prov6_data (prov_data[6]),
    .prov7_valid  (prov_valid[7]), .prov7_ready (prov_ready[7]), .prov7_data (prov_data[7]),
    .clk_core_out (clk_core_out),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_ref      (clk_ref),
    .clk_test     (clk_test),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks, random numbers, cycle count
  // ==========================================================================

  real     period_ns     = 10.0;
  int      pll_div       = 10;
  int      seed          = 1;
  string   test_name     = "workload";
  longint  cycle         = 0;
  bit      test_clock_on = 1'b0;

  // The first clk_ref period is 10 ps longer than the others. Until PLL_DIV
  // leaves reset on the third clk_ref edge, the PLL model runs with whatever
  // divider the register holds, and the phase that it keeps afterwards would
  // rest on that value and on the order of two events at one time. The
  // model's edges measure out the first period, so the last of them falls
  // 10 ps after the third clk_ref edge for every divider below 256. From any
  // start, clk_core then rises 10 ps more than half a period after every
  // clk_ref edge at DIV 10.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0) clk_ref = 1'b1;
    #(period_ns / 2.0 + 0.01) clk_ref = 1'b0;
    forever #(period_ns / 2.0) clk_ref = ~clk_ref;
  end

  initial begin
    forever begin
      #(period_ns / 2.0);
      if (test_clock_on)
        clk_test = ~clk_test;
      else
        clk_test = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Last clk_core period seen
  realtime clk_last_edge = 0.0;
  realtime clk_period    = 0.0;

  always @(posedge clk) begin
    clk_period    = $realtime - clk_last_edge;
    clk_last_edge = $realtime;
  end

  function automatic real core_period_ns();
    return period_ns / real'(pll_div);
  endfunction

  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int n);
    if (n <= 1)
      return 0;
    return int'(random_word() % n);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ==========================================================================
  // Model and verdict
  // ==========================================================================

  kinsale_model model;
  bit           run_over         = 1'b0;
  int           total_declared   = 0;
  int           total_dispatched = 0;
  int           total_provides   = 0;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic end_run();
    if (run_over)
      return;
    run_over = 1;
    $display("NOTE %s: %0d tasks declared, %0d dispatched, %0d provides, %0d discarded by core resets, %0d cycles",
             test_name, total_declared, total_dispatched, total_provides, model.discarded_count, cycle);
    $display("NOTE %s: checked %0d plain waits, %0d counted waits, %0d ninth-generation stalls, holder peak %0d, %0d hints, %0d appends",
             test_name, model.plain_waits, model.counted_waits, model.ninth_stalls, model.holder_peak,
             model.hint_checks, model.placement_checks);
    head_wait_pkg::report();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", model.errors, test_name);
      $error("%0d errors", model.errors);
    end
    $finish;
  endtask

  // Watchdog on simulated time
  real watchdog_us = 200.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going at %0t", test_name, $time));
    end_run();
  end

  // ==========================================================================
  // Link agents
  // ==========================================================================

  // Controls
  bit           links_on             = 1'b0;
  int           ready_percent    [8] = '{default: 100};
  bit           cluster_hold     [8] = '{default: 0};
  int           latency_min          = 2;
  int           latency_max          = 20;
  int           declare_gap          = 0;
  int           provide_gap          = 0;
  bit           shuffle_provides     = 1;
  bit           declare_pause        = 1'b0;

  // Declaration link
  int           declare_queue    [$];
  int           declare_current  = -1;

  // Clusters
  int           core_task        [8][$];
  longint       core_done        [8][$];
  int           port_task        [8][$];
  int           port_slot        [8][$];
  int           port_current_task[8] = '{default: 0};
  int           port_current_slot[8] = '{default: 0};
  bit           port_busy        [8] = '{default: 0};
  int           parked           [$];

  // Dispatch link monitor
  bit           disp_pending     [8] = '{default: 0};
  logic [79:0]  disp_held        [8] = '{default: 0};
  longint       bank_log         [8][$];

  // Counts
  int           running_declared   = 0;
  int           running_dispatched = 0;
  int           running_provides   = 0;
  longint       last_transfer      = 0;

  // Checks switched by the runs
  bit           x_check_on           = 1'b0;
  bit           closed_check         = 1'b0;
  bit           provide_closed_check = 1'b0;
  bit           reset_window         = 1'b0;
  longint       clearing_from        = -1;
  longint       clearing_until       = -1;
  bit           decl_ready_seen      = 1'b0;
  longint       decl_ready_first     = -1;
  int           x_reports            = 0;
  longint       last_open            = 0;
  longint       last_link_open       = 0;

  // Falls of rst_n, with the edges of each clock counted from the fall. A
  // fall that a run places in traffic is also judged before the closing
  // edges. In a fall from the drain, provN_ready closes with dispN_valid.
  bit           judge_next_fall      = 1'b0;
  bit           drain_next_fall      = 1'b0;
  bit           fall_judged          = 1'b0;
  bit           fall_draining        = 1'b0;
  bit           fall_power_up        = 1'b0;
  int           fall_core_edges      = -1;
  int           fall_ref_edges       = -1;
  bit           fall_seen            = 1'b0;
  bit           fall_waiting         = 1'b0;
  bit [8:0]     fall_idle            = '0;
  bit [8:0]     fall_ports           = '0;
  int           fall_dispatches      = 0;
  int           fall_offers          = 0;
  int           fall_drops           = 0;

  function automatic void finish_core(int number);
    tsu_task t;
    int      port;
    t = model.tasks[number];
    if (t.parked) begin
      parked.push_back(number);
      return;
    end
    port = t.provide_port >= 0 ? t.provide_port : t.bank;
    for (int k = 0; k < 4; k++)
      if (t.provided_mask[k]) begin
        port_task[port].push_back(number);
        port_slot[port].push_back(k);
      end
  endfunction

  function automatic void release_task(tsu_task t);
    t.parked = 0;
    foreach (parked[i])
      if (parked[i] == t.id) begin
        parked.delete(i);
        finish_core(t.id);
        return;
      end
  endfunction

  function automatic void all_ports_closed(string where);
    if (decl_ready !== 1'b0 || disp_valid !== 8'd0)
      fail($sformatf("%s: decl_ready %b, disp_valid %b while the core is held", where, decl_ready, disp_valid));
  endfunction

  // Fall of rst_n outside test mode, or the end of test mode with rst_n low
  always @(negedge rst_n or negedge test_mode) begin
    if (!rst_n && !test_mode) begin
      fall_power_up   = !fall_seen;
      fall_seen       = 1'b1;
      fall_waiting    = 1'b1;
      fall_core_edges = -1;
      fall_ref_edges  = 0;
      fall_judged     = judge_next_fall;
      fall_draining   = drain_next_fall;
      judge_next_fall = 0;
      drain_next_fall = 0;
      fall_idle       = '0;
      fall_ports      = '0;
      fall_dispatches = 0;
      fall_offers     = 0;
      fall_drops      = 0;
    end
  end

  // Each monitor sees the outputs as the edge before left them. At power-up
  // provN_ready is known one edge later than decl_ready, because its flop
  // takes the drain state, which is unknown until then. A ready output that
  // is high and takes no transfer stays high on the next edge while its
  // port is open, so a run's own fall in traffic also shows the edge before
  // the close.
  function automatic void judge_fall();
    logic [8:0] ready;
    logic [8:0] valid;
    int         prov_close;
    string      name;
    ready      = {prov_ready, decl_ready};
    valid      = {prov_valid, decl_valid};
    prov_close = fall_draining || fall_power_up ? VALID_CLOSE : READY_CLOSE;
    if (!rst_n && fall_core_edges > READY_CLOSE && decl_ready !== 1'b0)
      fail($sformatf("decl_ready %b after clk_core edge %0d from the fall of rst_n, low from edge %0d on",
                     decl_ready, fall_core_edges - 1, READY_CLOSE));
    if (!rst_n && fall_core_edges > prov_close && prov_ready !== 8'd0)
      fail($sformatf("prov_ready %b after clk_core edge %0d from the fall of rst_n, low from edge %0d on",
                     prov_ready, fall_core_edges - 1, prov_close));
    if (!rst_n && fall_core_edges > VALID_CLOSE && disp_valid !== 8'd0)
      fail($sformatf("disp_valid %b after clk_core edge %0d from the fall of rst_n, low from edge %0d on",
                     disp_valid, fall_core_edges - 1, VALID_CLOSE));
    if (fall_draining && fall_core_edges <= VALID_CLOSE && prov_ready !== 8'hFF)
      fail($sformatf("prov_ready %b after clk_core edge %0d from a fall of rst_n in the drain, high until edge %0d",
                     prov_ready, fall_core_edges - 1, VALID_CLOSE));
    if (!fall_judged || fall_draining)
      return;
    if (fall_core_edges >= 2 && fall_core_edges <= READY_CLOSE)
      for (int i = 0; i < 9; i++)
        if (fall_idle[i]) begin
          if (fall_core_edges == READY_CLOSE)
            fall_ports[i] = 1'b1;
          name = i == 0 ? "decl_ready" : $sformatf("prov%0d_ready", i - 1);
          if (ready[i] !== 1'b1)
            fail($sformatf("%s fell on clk_core edge %0d from the fall of rst_n without a transfer, on edge %0d expected",
                           name, fall_core_edges - 1, READY_CLOSE));
        end
    if (fall_core_edges < READY_CLOSE)
      for (int i = 0; i < 9; i++)
        fall_idle[i] = ready[i] === 1'b1 && valid[i] === 1'b0;
  endfunction

  always @(posedge clk) begin
    int      number;
    int      index;
    tsu_task t;

    // Fall of rst_n
    if (fall_core_edges >= 0 && !test_mode) begin
      fall_core_edges++;
      judge_fall();
    end

    // Unknown control outputs
    if (x_check_on && !test_mode) begin
      if ($isunknown(decl_ready) || $isunknown(disp_valid) || $isunknown(prov_ready)) begin
        x_reports++;
        if (x_reports <= 4)
          fail($sformatf("unknown control output: decl_ready %b disp_valid %b prov_ready %b",
                         decl_ready, disp_valid, prov_ready));
      end
      for (int b = 0; b < 8; b++)
        if (disp_valid[b] === 1'b1 && $isunknown(disp_data[b])) begin
          x_reports++;
          if (x_reports <= 4)
            fail($sformatf("disp%0d_data unknown while valid: %h", b, disp_data[b]));
        end
    end

    // Core held or clearing
    if (closed_check)
      all_ports_closed("held core");
    if (provide_closed_check && prov_ready !== 8'd0)
      fail($sformatf("prov_ready %b while lock is lost", prov_ready));
    if (cycle >= clearing_from && cycle <= clearing_until
        && (decl_ready !== 1'b0 || prov_ready !== 8'd0 || disp_valid !== 8'd0))
      fail($sformatf("ports open %0d cycles after ENABLE, before the event file can be cleared: decl_ready %b prov_ready %b",
                     cycle - clearing_from + 8, decl_ready, prov_ready));
    if (decl_ready !== 1'b0 || disp_valid !== 8'd0)
      last_link_open = cycle;
    if (decl_ready !== 1'b0 || disp_valid !== 8'd0 || prov_ready !== 8'd0)
      last_open = cycle;
    if (decl_ready === 1'b1 && !decl_ready_seen) begin
      decl_ready_seen  = 1;
      decl_ready_first = cycle;
    end

    if (links_on && !test_mode && !run_over) begin

      // Dispatch links, before the provides of the same edge
      for (int b = 0; b < 8; b++) begin

        // A task that a cluster took is never offered again
        if (disp_valid[b] === 1'b1 && !$isunknown(disp_data[b][31:0])) begin
          number = model.task_of_entry(disp_data[b][31:0]);
          if (number >= 0 && model.tasks[number].dispatched_at >= 0)
            fail($sformatf("disp%0d_valid offers task %0d again, taken by bank %0d at cycle %0d",
                           b, number, model.tasks[number].bank, model.tasks[number].dispatched_at));
          if (fall_core_edges >= 1 && fall_core_edges <= VALID_CLOSE + 1)
            fall_offers++;
        end

        if (disp_pending[b]) begin
          if (fall_judged && !fall_draining && fall_core_edges == VALID_CLOSE)
            fall_dispatches++;
          if (disp_valid[b] !== 1'b1) begin
            if (fall_judged && fall_core_edges >= 1 && fall_core_edges <= VALID_CLOSE)
              fail($sformatf("disp%0d_valid fell on clk_core edge %0d from the fall of rst_n without a transfer, on edge %0d expected",
                             b, fall_core_edges - 1, VALID_CLOSE));
            else if (!reset_window)
              fail($sformatf("disp%0d_valid fell without a transfer", b));
            else begin
              all_ports_closed($sformatf("disp%0d_valid cleared by a core reset", b));
              if (prov_ready !== 8'd0)
                fail($sformatf("prov_ready %b on the edge at which disp%0d_valid was cleared", prov_ready, b));
              closed_check = 1;
            end
          end else if (disp_data[b] !== disp_held[b] && !reset_window)
            fail($sformatf("disp%0d_data changed before the transfer", b));
        end
        if (disp_valid[b] === 1'b1 && disp_ready[b]) begin
          number = model.dispatch(b, disp_data[b], cycle);
          total_dispatched++;
          running_dispatched++;
          bank_log[b].push_back(cycle);
          last_transfer = cycle;
          if (number >= 0) begin
            t = model.tasks[number];
            core_task[b].push_back(number);
            core_done[b].push_back(cycle + (t.latency >= 0 ? t.latency : between(latency_min, latency_max)));
          end
        end
        disp_pending[b] = disp_valid[b] === 1'b1 && !disp_ready[b];
        disp_held[b]    = disp_data[b];
      end

      // Provide links
      for (int p = 0; p < 8; p++)
        if (port_busy[p] && prov_valid[p] && prov_ready[p] === 1'b1) begin
          model.provide(model.tasks[port_current_task[p]], port_current_slot[p], cycle);
          if (fall_draining && (fall_waiting || fall_core_edges >= 1 && fall_core_edges <= VALID_CLOSE))
            fall_drops++;
          port_busy[p] = 0;
          total_provides++;
          running_provides++;
          last_transfer = cycle;
        end

      // Declaration link
      if (declare_current >= 0 && decl_valid && decl_ready === 1'b1) begin
        model.declare(model.tasks[declare_current], cycle);
        declare_current = -1;
        total_declared++;
        running_declared++;
        last_transfer = cycle;
      end

      // Cores
      for (int c = 0; c < 8; c++)
        for (int i = core_task[c].size() - 1; i >= 0; i--)
          if (core_done[c][i] <= cycle) begin
            number = core_task[c][i];
            core_task[c].delete(i);
            core_done[c].delete(i);
            finish_core(number);
          end

      // Drive the next cycle
      if (declare_current < 0 && declare_queue.size() != 0 && !declare_pause && !chance(declare_gap)) begin
        declare_current = declare_queue.pop_front();
      end
      if (declare_current >= 0) begin
        decl_valid <= 1'b1;
        decl_data  <= model.tasks[declare_current].word();
      end else begin
        decl_valid <= 1'b0;
        decl_data  <= {random_word(), random_word(), random_word(), random_word(), random_word()};
      end

      for (int p = 0; p < 8; p++) begin
        if (!port_busy[p] && port_task[p].size() != 0 && !chance(provide_gap)) begin
          index = shuffle_provides ? below(port_task[p].size()) : 0;
          port_current_task[p] = port_task[p][index];
          port_current_slot[p] = port_slot[p][index];
          port_task[p].delete(index);
          port_slot[p].delete(index);
          port_busy[p] = 1;
        end
        if (port_busy[p]) begin
          t = model.tasks[port_current_task[p]];
          prov_valid[p] <= 1'b1;
          prov_data[p]  <= {t.generation[port_current_slot[p]], t.provided[port_current_slot[p]]};
        end else begin
          prov_valid[p] <= 1'b0;
          prov_data[p]  <= 14'(random_word());
        end
      end

      for (int c = 0; c < 8; c++)
        disp_ready[c] <= !cluster_hold[c] && core_task[c].size() < CORES && chance(ready_percent[c]);
    end
  end

  // Register port monitor
  bit reg_ack_last   = 1'b0;
  bit reg_req_last   = 1'b0;
  bit reg_write_last = 1'b0;

  always @(posedge clk_ref) begin
    if (x_check_on && !test_mode) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      else if (reg_ack && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata unknown with reg_ack: %h", reg_rdata));
    end
    if (x_check_on && !test_mode && reg_ack === 1'b1) begin
      if (reg_ack_last)
        fail("reg_ack high for two cycles");
      if (!reg_req_last)
        fail("reg_ack without a request");
      if (reg_write_last && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %h with the acknowledge of a write", reg_rdata));
    end

    // Fall of rst_n, at power-up too
    if (fall_ref_edges >= 0 && !test_mode) begin
      fall_ref_edges++;
      if (fall_waiting && fall_ref_edges == RESET_EDGE) begin
        fall_waiting    = 1'b0;
        fall_core_edges = 0;
      end
      if (!rst_n && fall_ref_edges > ACK_CLOSE && reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b after clk_ref edge %0d from the fall of rst_n, low from edge %0d on",
                       reg_ack, fall_ref_edges - 1, ACK_CLOSE));
    end

    reg_ack_last   = reg_ack === 1'b1;
    reg_req_last   = reg_req;
    reg_write_last = reg_write;
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic ref_cycles(int n);
    repeat (n) @(negedge clk_ref);
  endtask

  function automatic bit clusters_idle();
    if (parked.size() != 0)
      return 0;
    for (int c = 0; c < 8; c++)
      if (core_task[c].size() != 0 || port_task[c].size() != 0 || port_busy[c])
        return 0;
    return 1;
  endfunction

  function automatic bit drained();
    return declare_queue.size() == 0 && declare_current < 0
           && model.dispatched_count == model.declared_count && clusters_idle();
  endfunction

  task automatic stuck(string what);
    int shown;
    fail($sformatf("no progress while waiting for %s (declared %0d, dispatched %0d, parked %0d)",
                   what, model.declared_count, model.dispatched_count, parked.size()));
    shown = 0;
    foreach (model.epoch_tasks[i]) begin
      tsu_task t;
      t = model.tasks[model.epoch_tasks[i]];
      if (t.dispatched_at < 0 && shown < 6) begin
        shown++;
        $display("NOTE   waiting: task %0d declared at %0d, %0d plain waits, %0d counted references",
                 t.id, t.declared_at, t.wait_task.size(), t.counted_event.size());
      end
    end
    end_run();
  endtask

  task automatic drain(int limit = WAIT_LIMIT);
    longint start;
    start = cycle;
    while (!drained()) begin
      @(negedge clk);
      if (cycle - last_transfer > 3000 && cycle - start > 3000) begin
        stuck("the drain");
        return;
      end
      if (cycle - start > limit) begin
        stuck("the drain (time)");
        return;
      end
    end
  endtask

  task automatic wait_declared(tsu_task t);
    longint start;
    start = cycle;
    while (t.declared_at < 0) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stuck($sformatf("declaration of task %0d", t.id));
        return;
      end
    end
  endtask

  task automatic wait_dispatched(tsu_task t);
    longint start;
    start = cycle;
    while (t.dispatched_at < 0) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stuck($sformatf("dispatch of task %0d", t.id));
        return;
      end
    end
  endtask

  task automatic wait_queue(int depth);
    longint start;
    start = cycle;
    while (declare_queue.size() > depth) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stuck("the declaration link");
        return;
      end
    end
  endtask

  task automatic wait_provided(tsu_task t);
    longint start;
    start = cycle;
    for (int k = 0; k < 4; k++)
      while (t.provided_mask[k] && t.provided_at[k] < 0 && !run_over) begin
        @(negedge clk);
        if (cycle - start > WAIT_LIMIT) begin
          stuck($sformatf("the provisions of task %0d", t.id));
          return;
        end
      end
  endtask

  function automatic bit is_parked(tsu_task t);
    foreach (parked[i])
      if (parked[i] == t.id)
        return 1;
    return 0;
  endfunction

  task automatic wait_parked(tsu_task t);
    longint start;
    start = cycle;
    while (!is_parked(t) && !run_over) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stuck($sformatf("task %0d to finish in its cluster", t.id));
        return;
      end
    end
  endtask

  task automatic wait_clusters_idle();
    longint start;
    start = cycle;
    while (!clusters_idle()) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stuck("the clusters to drain");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Tasks
  // ==========================================================================

  function automatic tsu_task new_task();
    tsu_task t;
    t = model.create();
    for (int k = 0; k < 8; k++)
      t.filler[k] = 10'(random_word());
    t.hint_filler = 3'(random_word());
    return t;
  endfunction

  function automatic void require(tsu_task t, int e);
    for (int k = 0; k < 4; k++)
      if (!t.required_mask[k]) begin
        t.required[k]      = 10'(e);
        t.required_mask[k] = 1'b1;
        return;
      end
    $fatal(1, "task %0d requires more than four events", t.id);
  endfunction

  function automatic void provide(tsu_task t, int e);
    for (int k = 0; k < 4; k++)
      if (!t.provided_mask[k]) begin
        t.provided[k]      = 10'(e);
        t.provided_mask[k] = 1'b1;
        return;
      end
    $fatal(1, "task %0d provides more than four events", t.id);
  endfunction

  function automatic void hint(tsu_task t, int bank);
    t.hint_valid = 1'b1;
    t.hint       = 3'(bank);
  endfunction

  function automatic void push(tsu_task t);
    declare_queue.push_back(t.id);
  endfunction

  function automatic tsu_task producer(int e, int bank = -1);
    tsu_task t;
    t = new_task();
    provide(t, e);
    if (bank >= 0)
      hint(t, bank);
    return t;
  endfunction

  // Random traffic
  int  plain_pool    [$];
  int  counted_pool  [$];
  int  counted_percent = 0;
  int  hint_percent    = 20;
  int  slow_percent    = 0;
  int  slow_latency    = 300;
  int  max_required    = 4;
  int  max_provided    = 4;
  bit  traffic_on      = 1'b0;

  function automatic bit provides_counted(tsu_task t, int e);
    for (int k = 0; k < 4; k++)
      if (t.provided_mask[k] && t.provided[k] == e)
        return 1;
    return 0;
  endfunction

  function automatic tsu_task random_task();
    tsu_task t;
    int      e;
    int      k;
    t = new_task();
    repeat (below(max_required + 1)) begin
      k = below(4);
      if (t.required_mask[k])
        continue;
      if (counted_pool.size() != 0 && chance(counted_percent))
        e = counted_pool[below(counted_pool.size())];
      else
        e = plain_pool[below(plain_pool.size())];
      t.required[k]      = 10'(e);
      t.required_mask[k] = 1'b1;
    end
    repeat (below(max_provided + 1)) begin
      k = below(4);
      if (t.provided_mask[k])
        continue;
      if (counted_pool.size() != 0 && chance(counted_percent))
        e = counted_pool[below(counted_pool.size())];
      else
        e = plain_pool[below(plain_pool.size())];
      // Two holder slots of one counted event in one task can wait on each other
      if (model.range_of(e) >= 0 && provides_counted(t, e))
        continue;
      t.provided[k]      = 10'(e);
      t.provided_mask[k] = 1'b1;
    end
    if (chance(hint_percent))
      hint(t, below(8));
    if (chance(slow_percent))
      t.latency = slow_latency;
    return t;
  endfunction

  always @(negedge clk)
    if (traffic_on && declare_queue.size() < 3)
      push(random_task());

  // ==========================================================================
  // Register port
  // ==========================================================================

  // With keep, the next request follows in the cycle after the acknowledge
  bit reg_held = 1'b0;

  // The clk_ref edge on which the last acknowledge rose
  realtime ack_rose = 0.0;

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input bit keep = 1'b0);
    int waited;
    if (!reg_held)
      @(negedge clk_ref);
    reg_held  = 1'b0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    read_data = 32'd0;
    forever begin
      @(posedge clk_ref);
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 300) begin
        fail($sformatf("no acknowledge for a %s of address %h", write ? "write" : "read", address));
        @(negedge clk_ref);
        reg_req = 1'b0;
        end_run();
        return;
      end
    end
    read_data = reg_rdata;
    ack_rose  = $realtime - period_ns;
    @(negedge clk_ref);
    if (keep) begin
      reg_held = 1'b1;
      return;
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 16'(random_word());
    reg_wdata = random_word();
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data, input bit keep = 1'b0);
    reg_access(1'b0, address, 32'd0, data, keep);
  endtask

  task automatic reg_write_word(input bit [15:0] address, input bit [31:0] data, input bit keep = 1'b0);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored, keep);
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] mask, input bit [31:0] value,
                            input string what, input bit keep = 1'b0);
    bit [31:0] data;
    reg_read(address, data, keep);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: address %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input int limit, input string what);
    bit [31:0] data;
    int        polls;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) == value)
        return;
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS %h never showed %s", data, what));
        return;
      end
    end
  endtask

  // Write of STATUS, then a read of the whole register
  task automatic write_status(input bit [31:0] data, input bit [31:0] others, input string what);
    reg_write_word(ADDR_STATUS, data);
    model.status_write(data);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(others), $sformatf("%s, %h written", what, data));
  endtask

  // ==========================================================================
  // Bring-up, resets and counters
  // ==========================================================================

  bit [31:0] range_value [4]  = '{default: 0};

  // Only a divider other than the reset value is written, so that a run at
  // DIV 10 keeps its register accesses and its random sequence.
  task automatic program_divider();
    if (pll_div == 10)
      return;
    reg_write_word(ADDR_PLL_DIV, 32'(pll_div));
    reg_expect(ADDR_PLL_DIV, 32'hFF, 32'(pll_div), "PLL_DIV written before ENABLE");

    // STATUS can show the old lock for two clk_ref edges after the write
    ref_cycles(4);
  endtask

  task automatic program_ranges();
    for (int r = 0; r < 4; r++) begin
      reg_write_word(ADDR_RANGE + 16'(4 * r), range_value[r], 1'b1);
      model.set_range(r, range_value[r]);
      reg_expect(ADDR_RANGE + 16'(4 * r), 32'h00FF_FFFF, range_value[r], $sformatf("RANGE%0d", r));
    end
  endtask

  // First task of an epoch: declared in the first cycle that decl_ready is high
  function automatic tsu_task opening_task();
    tsu_task t;
    t = new_task();
    require(t, 17);
    require(t, 1001);
    provide(t, 18);
    provide(t, 1002);
    hint(t, below(8));
    return t;
  endfunction

  task automatic enable_core(tsu_task first = null, bit [31:0] clear_word = 32'h100);
    longint acknowledged;
    decl_ready_seen = 0;
    reg_write_word(ADDR_CONTROL, 32'd1);
    acknowledged   = cycle;
    if (clk_period < 0.99 * core_period_ns() || clk_period > 1.01 * core_period_ns())
      fail($sformatf("clk_core period %.3f ns at ENABLE, %.3f ns expected with PLL_DIV %0d",
                     clk_period, core_period_ns(), pll_div));
    clearing_from  = acknowledged + 8;
    clearing_until = acknowledged + 100;
    closed_check   = 0;
    reset_window   = 0;
    reg_expect(ADDR_DECLARED, 32'hFFFF_FFFF, 32'h0, "TASKS_DECLARED while the event file is cleared");
    reg_expect(ADDR_STATUS, 32'h203, model.status(32'h1), "CORE_RUNNING while the event file is cleared");
    while (!decl_ready_seen) begin
      @(negedge clk);
      if (cycle > acknowledged + 600) begin
        fail("decl_ready did not rise after ENABLE");
        end_run();
        return;
      end
    end
    if (decl_ready_first < acknowledged + 100)
      fail($sformatf("decl_ready rose %0d cycles after ENABLE, before the event file can be cleared",
                     decl_ready_first - acknowledged));
    if (first != null) begin
      cycles(2);
      if (first.declared_at != decl_ready_first)
        fail($sformatf("the first declaration after reset was taken at cycle %0d, decl_ready rose at %0d",
                       first.declared_at, decl_ready_first));
    end
    wait_status(32'h3, 32'h3, 40, "LOCK and CORE_RUNNING after ENABLE");
    write_status(clear_word, clear_word[8] ? 32'h003 : 32'h103, "STATUS cleared while running");
  endtask

  // The core registers return to 0 at every core reset, as the counts here do
  task automatic check_counters();
    bit [31:0] data [3];
    drain();
    reg_read(ADDR_DECLARED, data[0]);
    reg_read(ADDR_DISPATCHED, data[1]);
    reg_read(ADDR_PROVIDES, data[2]);
    if (data[0] != 32'(running_declared))
      fail($sformatf("TASKS_DECLARED reads %0d, %0d tasks were accepted", data[0], running_declared));
    if (data[1] != 32'(running_dispatched))
      fail($sformatf("TASKS_DISPATCHED reads %0d, %0d tasks were dispatched", data[1], running_dispatched));
    if (data[2] != 32'(running_provides))
      fail($sformatf("PROVIDES reads %0d, %0d provides were accepted", data[2], running_provides));
  endtask

  task automatic power_on();
    bit [31:0] data;
    links_on     = 0;
    x_check_on   = 0;
    closed_check = 0;

    // A falling edge after time 0, so that every asynchronous reset sees it
    // whatever the simulator's start state
    #1;
    rst_n        = 1'b0;
    model.reference_reset();
    ref_cycles(8);
    links_on = 1;

    // A request held across the end of reset is taken in the first cycle
    fork
      reg_read(ADDR_ID, data);
      begin
        ref_cycles(1);
        #(between(1, 9000) * 1ps);
        rst_n = 1'b1;
        ref_cycles(4);
        x_check_on   = 1;
        closed_check = 1;
      end
    join
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h in the first access after reset", data));
    reg_expect(ADDR_STATUS, 32'h302, model.status(32'h100), "CORE_RESET_SEEN, CORE_RUNNING and LOCK_LOST after rst_n");
  endtask

  task automatic bring_up();
    tsu_task first;
    power_on();
    program_divider();
    program_ranges();
    wait_status(32'h1, 32'h1, 40, "LOCK");
    first = opening_task();
    push(first);
    enable_core(first);
  endtask

  // Drop lock at a random phase, relock, drain the clusters and start again.
  // A timed loss falls within 1 ns after a rising clk_ref edge.
  task automatic lock_loss(int hold_ns, bit [31:0] clear_word = 32'h100, bit timed = 1'b0);
    longint dropped;
    if (timed)
      @(posedge clk_ref);
    #(between(timed ? 100 : 0, 999) * 1ps);
    reset_window = 1;
    cluster_pll_ctrl::drop_lock = 1'b1;
    dropped = cycle;
    model.lock_loss(1'b1);
    fork
      begin
        cycles(PORT_CLEAR);
        closed_check         = 1;
        provide_closed_check = 1;
      end
      if (timed) begin
        repeat (3)
          @(posedge clk_ref);
        reg_expect(ADDR_STATUS, 32'h200, 32'h200, "LOCK_LOST at the fourth clk_ref edge after a loss of lock");
      end
    join
    #(hold_ns * 1ns);
    if (last_open > dropped + 3)
      fail($sformatf("link ports still open %0d edges after LOCK fell", last_open - dropped + 1));
    cluster_pll_ctrl::drop_lock = 1'b0;
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "LOCK and CORE_RUNNING while lock is lost");
    #((26.0 * period_ns) * 1ns);
    provide_closed_check = 0;
    wait_status(32'h1, 32'h1, 40, "LOCK after relock");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after a loss of lock");
    model.enable_low();
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after a loss of lock");
    restart(clear_word);
  endtask

  // Lock pulled low for less than a clk_ref period, either between two
  // rising clk_ref edges or across one of them. glitch_edge is the rising
  // edge before the pulse or the one inside it.
  realtime glitch_edge = 0.0;

  task automatic lock_glitch(input bit across_edge, output longint dropped);
    if (across_edge) begin
      @(negedge clk_ref);
      #(between(0, 3000) * 1ps);
    end else begin
      @(posedge clk_ref);
      glitch_edge = $realtime;
      #(between(1000, 3000) * 1ps);
    end
    cluster_pll_ctrl::lock_glitch = 1'b1;
    dropped = cycle;
    if (across_edge) begin
      @(posedge clk_ref);
      glitch_edge = $realtime;
    end
    #(between(2000, 4000) * 1ps);
    cluster_pll_ctrl::lock_glitch = 1'b0;
  endtask

  // Last rise of prov_ready from all 0. The drain opens a few clk_core
  // cycles after ENABLE falls in the core domain, and so marks the clk_ref
  // edge at which ENABLE fell.
  realtime     drain_opened      = 0.0;
  logic [7:0]  prov_ready_before = 8'd0;

  always @(prov_ready) begin
    if (prov_ready_before === 8'd0 && prov_ready !== 8'd0)
      drain_opened = $realtime;
    prov_ready_before = prov_ready;
  end

  function automatic int edges_to_drain(realtime start, string what);
    realtime after;
    int      edges;
    after = drain_opened - start;
    edges = after > 0.0 ? int'($floor(after / period_ns)) : -1;
    if (edges < 0 || after - edges * period_ns < 2.0 * core_period_ns()
        || after - edges * period_ns > period_ns - core_period_ns()) begin
      fail($sformatf("%s: prov_ready rose %.3f ns after the clk_ref edge at %.3f ns, no edge of the ENABLE fall can be told",
                     what, after, start));
      return -1;
    end
    return edges;
  endfunction

  // Loss of lock that LOCK in STATUS never shows. The block clears ENABLE
  // and sets LOCK_LOST all the same, and a clear of bit 9 then succeeds.
  task automatic short_loss();
    longint    dropped;
    bit [31:0] data;
    reset_window = 1;
    lock_glitch(1'b0, dropped);
    model.lock_loss(1'b1);
    cycles(PORT_CLEAR);
    closed_check = 1;
    if (last_open > dropped + 3)
      fail($sformatf("link ports still open %0d edges after a short loss of lock", last_open - dropped + 1));
    for (int i = 0; i < 8; i++) begin
      reg_read(ADDR_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("STATUS %h shows a loss of lock between two clk_ref edges", data));
    end
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after a loss too short for LOCK");
    model.enable_low();
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after a loss too short for LOCK");
    write_status(32'h200, 32'h101, "STATUS after a loss too short for LOCK");
  endtask

  // ENABLE written 0 while the core runs. write_delay is the number of
  // clk_ref edges from the first edge that sees a write request to the edge
  // at which the write takes effect.
  int write_delay = -1;

  task automatic measure_write_delay();
    realtime request_edge;
    reset_window = 1;
    drain_opened = 0.0;
    @(posedge clk_ref);
    request_edge = $realtime + period_ns;
    reg_write_word(ADDR_CONTROL, 32'h0);
    cycles(PORT_CLEAR);
    closed_check = 1;
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE written 0");
    write_delay = edges_to_drain(request_edge, "ENABLE written 0");
    model.enable_low();
    wait_status(32'h303, model.status(32'h101), 40, "CORE_RESET_SEEN and no CORE_RUNNING after ENABLE was written 0");
    restart();
  endtask

  // A clear on the last clk_ref edge at which the synchronized catch or core
  // flag is 1 leaves LOCK_LOST set, and a clear one edge later clears it.
  // After a loss across a clk_ref edge the hardware clears ENABLE, the catch
  // and the flag fall within that clk_ref period and their synchronizers
  // pass them two edges on.
  // The first loss finds the edge, the next two place a clear on either side.
  task automatic lock_lost_boundary();
    longint dropped;
    int     enable_edge;
    int     measured;
    int     target;
    for (int attempt = 0; attempt < 3; attempt++) begin
      reset_window = 1;
      drain_opened = 0.0;
      lock_glitch(1'b1, dropped);
      model.lock_loss(1'b1);
      if (attempt > 0) begin
        target = enable_edge + 1 + attempt;
        repeat (target - write_delay - 1)
          @(posedge clk_ref);
        reg_write_word(ADDR_STATUS, 32'h200);
        if (attempt == 2)
          model.enable_low();
        model.status_write(32'h200);
      end
      ref_cycles(4);
      closed_check = 1;
      measured = edges_to_drain(glitch_edge, "loss of lock across a clk_ref edge");
      if (attempt == 0) begin
        enable_edge = measured;
        $display("NOTE a write takes effect %0d clk_ref edges after its request is first seen, the hardware clears ENABLE %0d edges after a loss across an edge",
                 write_delay, enable_edge);
      end else if (measured != enable_edge)
        fail($sformatf("ENABLE fell %0d clk_ref edges after a loss across an edge, %0d the first time",
                       measured, enable_edge));
      reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after a loss across a clk_ref edge");
      model.enable_low();
      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101),
                 attempt == 0 ? "STATUS after a loss across a clk_ref edge"
                              : $sformatf("STATUS after a clear %0d clk_ref edges after the fall of ENABLE", attempt + 1));
      write_status(32'h200, 32'h101, "STATUS after a loss across a clk_ref edge");
      restart();
    end
  endtask

  task automatic enable_clear();
    longint acknowledged;
    reset_window   = 1;
    reg_write_word(ADDR_CONTROL, 32'd0);
    acknowledged = cycle;
    cycles(PORT_CLEAR);
    if (last_link_open > acknowledged + 3)
      fail($sformatf("decl_ready or dispN_valid still high %0d edges after the acknowledge of ENABLE = 0",
                     last_link_open - acknowledged + 1));
    closed_check = 1;
    wait_status(32'h303, model.status(32'h101), 40, "CORE_RESET_SEEN and no CORE_RUNNING after ENABLE was cleared");
    model.enable_low();
    restart();
  endtask

  // Rising clk_ref edges counted from start to at
  function automatic int edge_of(realtime at, realtime start);
    return int'($floor((at - start) / period_ns + 0.5));
  endfunction

  // rst_n falls offset ns after a rising clk_ref edge, clear of the
  // clk_core edges, and the monitors judge its edges. Some clusters hold
  // their dispatches across the close. With early_read, an ID read raised
  // before the first clk_ref edge after the fall is acknowledged on the edge
  // before the register port closes. The next read is raised so that its
  // acknowledge would rise on the closing edge. The reset holds it, and it
  // is acknowledged once the domain has left reset, two clk_ref edges after
  // rst_n rises.
  task automatic reset_pin(bit status_first = 1'b0, bit early_read = 1'b0, bit draining = 1'b0,
                           real offset = -1.0);
    bit [31:0] data;
    realtime   ref_edge;
    realtime   fall;
    realtime   after_core;
    realtime   rise_edge;
    realtime   rise;
    bit        held [8];
    bit        pausing;
    int        parity;
    string     where;
    if (offset < 0.0)
      offset = between(100, 9800) * 0.001;
    held    = cluster_hold;
    pausing = declare_pause;
    parity  = below(2);
    if (!draining) begin
      for (int c = 0; c < 8; c++)
        cluster_hold[c] = held[c] || c % 2 == parity;
      declare_pause = pausing || !early_read;
      cycles(20);
    end
    @(posedge clk_ref);
    ref_edge = $realtime;
    fall     = clear_of_core(ref_edge + offset);
    judge_next_fall = 1;
    drain_next_fall = draining;
    where           = draining ? " in the drain" : "";
    fork
      begin
        #(fall - $realtime);
        after_core   = fall - core_edge_before(fall);
        reset_window = 1;
        x_check_on   = 0;
        rst_n        = 1'b0;
        model.reference_reset();
      end
      if (early_read) begin
        repeat (ACK_CLOSE - 3)
          @(posedge clk_ref);
        @(negedge clk_ref);
        reg_req   = 1'b1;
        reg_write = 1'b0;
        reg_addr  = ADDR_ID;
        while ($realtime < ref_edge + ACK_CLOSE * period_ns)
          @(posedge clk_ref);
        if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
          fail($sformatf("an ID read in flight at the fall of rst_n: reg_ack %b, reg_rdata %h after clk_ref edge %0d from the fall",
                         reg_ack, reg_rdata, ACK_CLOSE - 1));
        @(negedge clk_ref);
        reg_req = 1'b0;
      end
    join

    while ($realtime < ref_edge + (ACK_CLOSE - 2) * period_ns)
      @(posedge clk_ref);
    fork
      reg_read(status_first ? ADDR_STATUS : ADDR_ID, data);
      begin
        wait (fall_core_edges > VALID_CLOSE + 1);
        cluster_hold  = held;
        declare_pause = pausing;
        closed_check  = 1;
        if (!draining && (fall_ports == '0 || fall_dispatches == 0))
          fail($sformatf("rst_n fell with ready ports %b and %0d waiting dispatches to judge before the close",
                         fall_ports, fall_dispatches));
        $display("NOTE rst_n fell %.3f ns after a clk_ref edge and %.3f ns after a clk_core edge%s: judged decl_ready %b, prov_ready %b and %0d waiting dispatches, checked %0d offers, dropped %0d provides",
                 fall - ref_edge, after_core, where, fall_ports[0], fall_ports[8:1],
                 fall_dispatches, fall_offers, fall_drops);
        ref_cycles(between(2, 6));
        @(posedge clk_ref);
        rise_edge = $realtime;
        rise      = clear_of_core(rise_edge + between(100, 9800) * 0.001);
        #(rise - $realtime);
        rst_n = 1'b1;
        ref_cycles(4);
        x_check_on = 1;
      end
    join
    if (edge_of(ack_rose, rise_edge) != 4)
      fail($sformatf("a read held in reset was acknowledged on clk_ref edge %0d after rst_n rose, edge 4 expected",
                     edge_of(ack_rose, rise_edge)));
    if (status_first && (data & 32'h202) !== 32'h0)
      fail($sformatf("STATUS reads %h in the first access after rst_n, CORE_RUNNING and LOCK_LOST 0 expected", data));
    if (!status_first && data !== ID_VALUE)
      fail($sformatf("ID reads %h in the first access after rst_n", data));
    restart_after_reset();
  endtask

  task automatic restart_after_reset();
    reg_expect(ADDR_STATUS, 32'h302, model.status(32'h100), "CORE_RESET_SEEN, CORE_RUNNING and LOCK_LOST after rst_n");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after rst_n");
    reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd10, "PLL_DIV after rst_n");
    program_divider();
    program_ranges();
    wait_status(32'h1, 32'h1, 40, "LOCK after rst_n");
    restart();
  endtask

  // Clusters drain while the core is held, then the next epoch starts
  task automatic restart(bit [31:0] clear_word = 32'h100);
    tsu_task first;
    wait_clusters_idle();
    @(posedge clk);
    if (prov_ready !== 8'hFF)
      fail($sformatf("prov_ready %b while the core is held with LOCK 1", prov_ready));
    model.core_reset();
    running_declared   = 0;
    running_dispatched = 0;
    running_provides   = 0;
    if (declare_current < 0) begin
      first = opening_task();
      declare_queue.push_front(first.id);
    end else
      first = model.tasks[declare_current];
    enable_core(first, clear_word);
  endtask

  task automatic finish_run();
    bit [31:0] data;
    traffic_on = 0;
    drain();
    model.final_check();
    check_counters();
    reg_read(ADDR_HIGH_WATER, data);
    $display("NOTE %s: WQ_HIGH_WATER %0d", test_name, data);
    end_run();
  endtask

  // ==========================================================================
  // Provide-to-dispatch measurement without contention
  // ==========================================================================

  int latency_event = 900;

  // The consumer is appended behind a producer that its cluster holds back.
  task automatic measure(input int bank, input int port, output int cycles_taken);
    tsu_task p;
    tsu_task c;
    cluster_hold[bank] = 1;
    cycles(2);
    p = producer(latency_event, bank);
    p.parked       = 1;
    p.provide_port = port;
    c = new_task();
    require(c, latency_event);
    c.expect_bank = bank;
    latency_event = latency_event == 931 ? 900 : latency_event + 1;
    push(p);
    push(c);
    wait_declared(c);
    cycles(20);
    cluster_hold[bank] = 0;
    wait_dispatched(p);
    while (parked.size() == 0 && !run_over)
      @(negedge clk);
    cycles(20);
    release_task(p);
    wait_dispatched(c);
    cycles_taken = int'(c.dispatched_at - p.provided_at[0]);
    drain();
  endtask

  task automatic measure_all(output int worst);
    int taken;
    string line;
    for (int c = 0; c < 8; c++)
      ready_percent[c] = 100;
    worst = 0;
    for (int bank = 0; bank < 8; bank++) begin
      line = "";
      for (int port = 0; port < 8; port++) begin
        measure(bank, port, taken);
        line = {line, $sformatf(" %2d", taken)};
        if (taken > worst)
          worst = taken;
        if (taken > 10)
          fail($sformatf("provide on prov%0d reached the dispatch of bank %0d after %0d cycles, limit 10",
                         port, bank, taken));
      end
      $display("NOTE provide to dispatch, bank %0d, ports 0 to 7:%s", bank, line);
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  function automatic int stream_event(int number, int k);
    return ((number * 4 + k) * 37) % 896;
  endfunction

  task automatic run_workload();
    tsu_task stream [$];
    tsu_task t;
    int      source;
    int      slow;
    int      count;
    int      first;
    int      last;
    int      worst;
    real     per_task;
    bit      excluded [int];

    range_value[0] = {8'd0, 4'd1, 10'd2, 10'd960};    // two locks, capacity 1
    range_value[1] = {8'd0, 4'd2, 10'd2, 10'd964};    // capacity 2
    range_value[2] = 32'd0;
    range_value[3] = 32'd0;
    latency_min = 4;
    latency_max = 40;
    bring_up();
    for (int c = 0; c < 8; c++)
      ready_percent[c] = 90;

    // Sustained stream of eight-event tasks
    count = 640;
    for (int i = 0; i < count; i++) begin
      t = new_task();
      for (int k = 0; k < 4; k++)
        provide(t, stream_event(i, k));
      slow = i - ((i + 32 - 7) % 32);
      if (i % 32 == 7) begin
        t.latency = 400;
        excluded[i] = 1;
        for (int k = 0; k < 4; k++)
          require(t, 944 + k);
      end else if (i % 16 == 3 || i % 16 == 11) begin
        // Lock holders wait on a slow task, as in the capacity stall case
        t.provided[3] = 10'(i % 16 == 3 ? 960 + (i / 16) % 2 : 964 + (i / 16) % 2);
        excluded[i] = 1;
        require(t, slow >= 0 ? stream_event(slow, i % 4) : 950);
        for (int k = 0; k < 3; k++)
          require(t, 948 + k);
      end else if (i % 4 == 0) begin
        // Three waits on one recent task, which may still be a tail
        source = i - between(1, 6);
        while (source >= 0 && excluded.exists(source))
          source--;
        for (int k = 0; k < 3; k++)
          require(t, source >= 0 ? stream_event(source, k) : 940 + k);
        require(t, 952 + i % 4);
      end else begin
        for (int k = 0; k < 4; k++) begin
          source = i - between(8, 64);
          while (source >= 0 && excluded.exists(source))
            source--;
          require(t, source >= 0 ? stream_event(source, below(4)) : 944 + k);
        end
      end
      stream.push_back(t);
    end
    foreach (stream[i])
      push(stream[i]);
    wait_declared(stream[count - 1]);

    first    = 64;
    last     = count - 64;
    per_task = real'(stream[last].declared_at - stream[first].declared_at) / real'(last - first);
    $display("FIGURE cycles_per_task %.2f", per_task);
    if (per_task > 8.0)
      fail($sformatf("%.2f cycles per eight-event task, limit 8.0", per_task));

    // Single-provision tasks, one reference each
    latency_min = 2;
    latency_max = 12;
    for (int i = 0; i < 480; i++) begin
      t = new_task();
      provide(t, (i * 113) % 896);
      if (i % 8 == 7)
        require(t, ((i - 3) * 113) % 896);
      push(t);
    end
    drain();
    check_counters();

    measure_all(worst);
    $display("FIGURE provide_dispatch_cycles %0d", worst);
    finish_run();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    int      worst;
    tsu_task p [8];
    tsu_task c [8];
    tsu_task h;
    tsu_task w;
    tsu_task t_flood;
    int      taken;
    int      slowest;

    range_value[0] = {8'd0, 4'd1, 10'd1, 10'd1000};
    range_value[1] = 32'd0;
    range_value[2] = 32'd0;
    range_value[3] = 32'd0;
    bring_up();
    measure_all(worst);
    $display("NOTE worst provide to dispatch without contention: %0d cycles", worst);

    // Provides on all eight ports in one cycle, consumers in every bank
    for (int b = 0; b < 8; b++)
      cluster_hold[b] = 1;
    cycles(2);
    for (int b = 0; b < 8; b++) begin
      p[b] = producer(940 + b, b);
      p[b].parked       = 1;
      p[b].provide_port = 7 - b;
      c[b] = new_task();
      require(c[b], 940 + b);
      c[b].expect_bank = b;
      push(p[b]);
      push(c[b]);
    end
    wait_declared(c[7]);
    cycles(20);
    for (int b = 0; b < 8; b++)
      cluster_hold[b] = 0;
    for (int b = 0; b < 8; b++)
      wait_dispatched(p[b]);
    cycles(30);
    for (int b = 0; b < 8; b++)
      release_task(p[b]);
    slowest = 0;
    for (int b = 0; b < 8; b++) begin
      wait_dispatched(c[b]);
      taken = int'(c[b].dispatched_at - p[b].provided_at[0]);
      if (taken > slowest)
        slowest = taken;
    end
    $display("NOTE eight provides in one cycle: last dependent dispatched after %0d cycles", slowest);
    // Two grants a cycle: the last pair is broadcast three cycles after the first
    if (slowest > worst + 3)
      fail($sformatf("eight provides in one cycle took %0d cycles to reach their dispatches, %0d expected",
                     slowest, worst + 3));
    drain();

    // Every port busy: two grants a cycle, round robin
    begin
      tsu_task flood [$];
      longint  previous [8];
      int      widest;
      longint  first;
      longint  last;
      flood.delete();
      for (int b = 0; b < 8; b++)
        cluster_hold[b] = 1;
      for (int i = 0; i < 96; i++) begin
        t_flood = producer(64 + i, i % 8);
        t_flood.parked = 1;
        flood.push_back(t_flood);
        push(t_flood);
      end
      for (int b = 0; b < 8; b++)
        cluster_hold[b] = 0;
      drain_declarations();
      while (parked.size() < 96 && !run_over)
        @(negedge clk);
      shuffle_provides = 0;
      foreach (flood[i])
        release_task(flood[i]);
      drain();
      shuffle_provides = 1;
      first  = flood[0].provided_at[0];
      last   = first;
      widest = 0;
      for (int b = 0; b < 8; b++)
        previous[b] = -1;
      foreach (flood[i]) begin
        if (flood[i].provided_at[0] < first)
          first = flood[i].provided_at[0];
        if (flood[i].provided_at[0] > last)
          last = flood[i].provided_at[0];
      end
      for (int i = 0; i < 96; i++) begin
        int port;
        port = flood[i].bank;
        if (previous[port] >= 0 && flood[i].provided_at[0] - previous[port] > widest)
          widest = int'(flood[i].provided_at[0] - previous[port]);
        previous[port] = flood[i].provided_at[0];
      end
      $display("NOTE 96 provides on eight ports in %0d cycles, widest gap on one port %0d cycles",
               last - first + 1, widest);
      if (last - first + 1 > 48 + 8)
        fail($sformatf("96 provides took %0d cycles, two a cycle allow 48", last - first + 1));
      // A waiting input register is granted within four cycles
      if (widest > 6)
        fail($sformatf("a provide port waited %0d cycles with every port busy", widest));
    end

    // Two busy ports are both granted in every cycle. Their provides go to
    // one event file row, so the write queue merges each pair into one row.
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++) begin
        tsu_task pair [4];
        longint  first;
        longint  last;
        for (int i = 0; i < 4; i++) begin
          pair[i] = new_task();
          for (int k = 0; k < 4; k++)
            provide(pair[i], 200 + 4 * (i % 2) + k);
          pair[i].parked       = 1;
          pair[i].latency      = 1;
          pair[i].provide_port = i < 2 ? a : b;
          push(pair[i]);
        end
        foreach (pair[i])
          wait_parked(pair[i]);
        foreach (pair[i])
          release_task(pair[i]);
        foreach (pair[i])
          wait_provided(pair[i]);
        first = pair[0].provided_at[0];
        last  = first;
        foreach (pair[i])
          for (int k = 0; k < 4; k++) begin
            if (pair[i].provided_at[k] < first)
              first = pair[i].provided_at[k];
            if (pair[i].provided_at[k] > last)
              last = pair[i].provided_at[k];
          end
        if (last - first + 1 > 10)
          fail($sformatf("ports %0d and %0d took %0d cycles for eight provides each", a, b, last - first + 1));
      end
    drain();

    // Counted wait: a holder at capacity 1 released by the first
    h = producer(1000, 3);
    h.parked = 1;
    push(h);
    wait_dispatched(h);
    w = producer(1000);
    push(w);
    wait_declared(w);
    cycles(30);
    release_task(h);
    wait_dispatched(w);
    taken = int'(w.dispatched_at - h.provided_at[0]);
    $display("NOTE release to the dispatch of a counted waiter: %0d cycles", taken);
    if (taken > 10)
      fail($sformatf("release reached the counted waiter after %0d cycles, limit 10", taken));
    finish_run();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    int target;
    for (int e = 0; e < 64; e++)
      plain_pool.push_back((e * 67) % 880);
    range_value[0] = {8'd0, 4'(between(1, 2)), 10'd6, 10'd900};
    range_value[1] = {8'd0, 4'(between(1, 3)), 10'd6, 10'd903};    // overlaps range 0
    range_value[2] = {8'd0, 4'd12, 10'd2, 10'd910};                 // capacity above 8
    range_value[3] = {8'd0, 4'd0, 10'd4, 10'd920};                  // off
    for (int e = 900; e < 912; e++)
      counted_pool.push_back(e);
    for (int e = 920; e < 924; e++)
      plain_pool.push_back(e);
    counted_percent = 18;
    hint_percent    = 30;
    slow_percent    = 3;
    slow_latency    = 200;
    latency_min     = 1;
    latency_max     = 50;
    declare_gap     = 15;
    provide_gap     = 10;
    bring_up();
    for (int c = 0; c < 8; c++)
      ready_percent[c] = between(50, 95);

    target = total_declared + 1400;
    traffic_on = 1;
    while (total_declared < target && !run_over) begin
      cycles(between(100, 400));
      // A cluster stops taking tasks for a while
      if (chance(40)) begin
        int c;
        c = below(8);
        cluster_hold[c] = 1;
        cycles(between(50, 300));
        cluster_hold[c] = 0;
      end
      if (chance(20))
        declare_gap = between(0, 40);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: chains
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Appends around a refill
  // --------------------------------------------------------------------------

  // Timing seen at the ports, measured once: a push at a negedge is accepted
  // push_lag edges later, a released cluster takes its dispatch word
  // release_lag edges later, and a task lands landing_lag edges after its
  // acceptance (two edges before an idle bank's dispatch).
  int push_lag;
  int release_lag;
  int landing_lag;

  task automatic calibrate_links();
    tsu_task t;
    longint  pushed;
    longint  released;
    drain();
    t = producer(790, 0);
    pushed = cycle;
    push(t);
    wait_dispatched(t);
    push_lag    = int'(t.declared_at - pushed);
    landing_lag = int'(t.dispatched_at - 2 - t.declared_at);
    cluster_hold[0] = 1;
    t = producer(791, 0);
    push(t);
    drain_declarations();
    released = cycle;
    cluster_hold[0] = 0;
    wait_dispatched(t);
    release_lag = int'(t.dispatched_at - released);
    drain();
    $display("NOTE push to acceptance %0d, acceptance to landing %0d, release to dispatch %0d edges",
             push_lag, landing_lag, release_lag);
  endtask

  // Until the last declaration has landed
  task automatic settle_declarations();
    wait_queue(0);
    while (declare_current >= 0 && !run_over)
      @(negedge clk);
    cycles(landing_lag + 4);
  endtask

  // Bank b holds a word in its dispatch register, a ready head and one body
  // entry behind it. Its cluster is released one edge after bank b - 1, and
  // a task for the same queue lands offset edges after the second edge
  // that follows the head's departure.
  task automatic refill_trial(int offset);
    tsu_task held      [8];
    tsu_task head_task [8];
    tsu_task body_task [8];
    tsu_task late      [8];
    longint  release_at;
    longint  push_at   [8];
    int      pending;

    for (int bank = 0; bank < 8; bank++)
      cluster_hold[bank] = 1;
    for (int bank = 0; bank < 8; bank++) begin
      held[bank] = producer(800 + bank, bank);
      held[bank].latency = 2;
      push(held[bank]);
    end
    settle_declarations();
    for (int bank = 0; bank < 8; bank++) begin
      head_task[bank] = producer(808 + bank, bank);
      head_task[bank].latency     = 2;
      head_task[bank].expect_bank = bank;
      push(head_task[bank]);
    end
    for (int bank = 0; bank < 8; bank++) begin
      body_task[bank] = new_task();
      require(body_task[bank], 808 + bank);
      provide(body_task[bank], 816 + bank);
      body_task[bank].expect_bank = bank;
      body_task[bank].latency     = 2;
      push(body_task[bank]);
      late[bank] = new_task();
      require(late[bank], 816 + bank);
      late[bank].expect_bank = bank;
    end
    settle_declarations();

    release_at = cycle + 4;
    if (landing_lag + push_lag - release_lag - 2 - offset > 0)
      release_at += landing_lag + push_lag - release_lag - 2 - offset;
    for (int bank = 0; bank < 8; bank++)
      push_at[bank] = release_at + bank + release_lag + 2 + offset - landing_lag - push_lag;
    pending = 16;
    while (pending > 0 && !run_over) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (cycle == release_at + bank) begin
          cluster_hold[bank] = 0;
          pending--;
        end
        if (cycle == push_at[bank]) begin
          push(late[bank]);
          pending--;
        end
      end
      @(negedge clk);
    end
    for (int bank = 0; bank < 8; bank++) begin
      wait_dispatched(late[bank]);
      wait_provided(held[bank]);
      wait_provided(head_task[bank]);
      wait_provided(body_task[bank]);
    end
    for (int bank = 0; bank < 8; bank++)
      if (late[bank].declared_at != push_at[bank] + push_lag)
        fail($sformatf("bank %0d: the appended task was accepted at cycle %0d, pushed for cycle %0d",
                       bank, late[bank].declared_at, push_at[bank] + push_lag));
  endtask

  // Tasks that wait on a held provision fill the low queues of every bank,
  // one more in each bank per step, so that the trials reach every queue.
  task automatic refill_window();
    tsu_task keeper;
    tsu_task filler;
    calibrate_links();
    keeper = producer(792);
    keeper.parked = 1;
    push(keeper);
    wait_parked(keeper);
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue > 0) begin
        for (int bank = 0; bank < 8; bank++) begin
          filler = new_task();
          require(filler, 792);
          push(filler);
        end
        settle_declarations();
      end
      for (int offset = -1; offset <= 1; offset++)
        refill_trial(offset);
    end
    release_task(keeper);
    drain();
  endtask

  task automatic run_chains();
    tsu_task a;
    tsu_task b;
    tsu_task chain [9];
    int      e;
    int      fresh;

    range_value[0] = 32'd0;
    range_value[1] = 32'd0;
    range_value[2] = 32'd0;
    range_value[3] = 32'd0;
    latency_min = 3;
    latency_max = 30;
    bring_up();

    // A then B back to back in every bank, B with one to eight references
    fresh = 100;
    for (int gap = 0; gap < 3; gap++)
      for (int references = 1; references <= 8; references++)
        for (int bank = 0; bank < 8; bank++) begin
          a = new_task();
          for (int k = 0; k <= (references + bank) % 4; k++)
            provide(a, fresh + k);
          hint(a, bank);
          b = new_task();
          for (int k = 0; k < references && k < 4; k++)
            require(b, fresh + (k % ((references + bank) % 4 + 1)));
          for (int k = 4; k < references; k++)
            provide(b, 600 + (fresh + k) % 200);
          fresh = fresh >= 480 ? 100 : fresh + 4;
          push(a);
          wait_queue(0);
          repeat (gap) begin
            declare_pause = 1;
            cycles(1);
          end
          declare_pause = 0;
          push(b);
          wait_queue(0);
        end
    drain();

    // Nine tasks on one event: first with the cluster stopped, then running
    for (int round = 0; round < 2; round++) begin
      e = 700 + round;
      cluster_hold[5] = round == 0;
      for (int i = 0; i < 9; i++) begin
        chain[i] = new_task();
        if (i > 0)
          require(chain[i], e);
        provide(chain[i], e);
        if (i == 0)
          hint(chain[i], 5);
        push(chain[i]);
      end
      if (round == 0) begin
        cycles(200);
        cluster_hold[5] = 0;
      end
      drain();
      for (int i = 1; i < 9; i++)
        if (chain[i].dispatched_at <= chain[i - 1].provided_at[0])
          fail($sformatf("chain task %0d dispatched before task %0d provided", i, i - 1));
    end

    // A queue of eight: the ninth link of a chain starts another queue
    cluster_hold[2] = 1;
    for (int i = 0; i < 10; i++) begin
      chain[i % 9] = new_task();
      if (i > 0)
        require(chain[i % 9], 740 + i - 1);
      if (i < 9)
        provide(chain[i % 9], 740 + i);
      if (i == 0)
        hint(chain[i % 9], 2);
      else if (i < 8)
        chain[i % 9].expect_bank = 2;
      push(chain[i % 9]);
    end
    drain_declarations();
    cycles(50);
    cluster_hold[2] = 0;
    drain();

    // A task appended while the only body entry of its queue is read into
    // the head, around the cycle in which the head leaves, in every queue
    refill_window();

    // Long chains through every bank, appended while heads leave
    for (int bank = 0; bank < 8; bank++) begin
      e = 720 + bank;
      for (int i = 0; i < 20; i++) begin
        a = new_task();
        if (i > 0)
          require(a, e);
        provide(a, e);
        if (i == 0)
          hint(a, bank);
        a.latency = between(1, 6);
        push(a);
      end
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: counted
  // ==========================================================================

  task automatic run_counted();
    tsu_task h0;
    tsu_task h1;
    tsu_task h2;
    tsu_task x;
    tsu_task p [4];
    tsu_task t;
    tsu_task slow;
    tsu_task short_holder [$];
    tsu_task u;
    int      offset;

    range_value[0] = {8'd0, 4'd1, 10'd4, 10'd800};    // 800 to 803, capacity 1
    range_value[1] = {8'd0, 4'd2, 10'd4, 10'd804};    // 804 to 807, capacity 2
    range_value[2] = {8'd0, 4'd3, 10'd2, 10'd808};    // 808 and 809, capacity 3
    range_value[3] = 32'd0;
    latency_min = 2;
    latency_max = 20;
    bring_up();

    // Holder, provide-only task, second holder at capacity 1
    h0 = new_task();
    require(h0, 50);
    provide(h0, 800);
    provide(h0, 51);
    h0.latency = 150;
    x = producer(800);
    h1 = new_task();
    provide(h1, 800);
    provide(h1, 52);
    require(h1, 51);
    push(h0);
    push(x);
    push(h1);
    drain();

    // Five waits: four plain requirements and a provision at capacity. Each
    // round leaves a different wait for last, so a dropped wait shows.
    for (int last = 0; last < 5; last++) begin
      tsu_task source [5];
      h0 = producer(801, 2);
      h0.parked = 1;
      push(h0);
      for (int i = 0; i < 4; i++) begin
        p[i] = producer(60 + i, i + 4);
        p[i].parked = 1;
        push(p[i]);
      end
      t = new_task();
      for (int i = 0; i < 4; i++)
        require(t, 60 + i);
      provide(t, 801);
      push(t);
      u = producer(70, 1);
      push(u);
      wait_dispatched(p[3]);
      while (parked.size() < 5 && !run_over)
        @(negedge clk);
      cycles(30);
      if (t.dispatched_at >= 0)
        fail("task with five waits dispatched while all five are outstanding");
      for (int i = 0; i < 4; i++)
        source[i] = p[i];
      source[4] = h0;
      for (int i = 1; i <= 5; i++) begin
        if (i == 5)
          cycles(40);
        release_task(source[(last + i) % 5]);
        cycles(between(0, 12));
      end
      drain();
    end

    // A tag wait on a tail and a counted wait: never appended
    h0 = producer(803, 5);
    h0.parked = 1;
    push(h0);
    wait_dispatched(h0);
    cluster_hold[6] = 1;
    cycles(2);
    p[0] = producer(90, 6);
    p[0].latency = 2;
    push(p[0]);
    t = new_task();
    require(t, 90);
    provide(t, 803);
    push(t);
    drain_declarations();
    cluster_hold[6] = 0;
    cycles(80);
    release_task(h0);
    drain();

    // Four waits on one tail go to an empty queue, and all four are kept
    for (int round = 0; round < 4; round++) begin
      cluster_hold[round] = 1;
      cycles(2);
      p[0] = new_task();
      for (int i = 0; i < 4; i++)
        provide(p[0], 92 + i);
      hint(p[0], round);
      push(p[0]);
      t = new_task();
      for (int i = 0; i < 4; i++)
        require(t, 92 + i);
      push(t);
      drain_declarations();
      provide_gap = 90;
      cluster_hold[round] = 0;
      drain();
      provide_gap = 0;
    end

    // Release around the declaration of a waiter, never counted twice
    for (offset = -10; offset <= 14; offset++) begin
      h0 = producer(802, 0);
      h0.parked = 1;
      push(h0);
      wait_dispatched(h0);
      h1 = producer(802);
      h1.latency = 60;
      push(h1);
      wait_declared(h1);
      h2 = new_task();
      provide(h2, 802);
      provide(h2, 200 + (offset & 15));
      x = new_task();
      require(x, 802);
      if (offset < 0) begin
        release_task(h0);
        cycles(-offset);
        push(h2);
      end else begin
        push(h2);
        cycles(offset);
        release_task(h0);
      end
      push(x);
      drain();
    end

    // Two releases in one cycle count twice, wherever the waiter is
    for (offset = -6; offset <= 10; offset += 2) begin
      h0 = producer(804, 1);
      h1 = producer(804, 6);
      h0.parked = 1;
      h1.parked = 1;
      push(h0);
      push(h1);
      wait_dispatched(h0);
      wait_dispatched(h1);
      while (parked.size() < 2 && !run_over)
        @(negedge clk);
      h2 = producer(804);
      h2.parked = 1;
      push(h2);
      wait_declared(h2);
      x = new_task();
      provide(x, 804);
      provide(x, 210 + offset + 6);
      if (offset < 0) begin
        release_task(h0);
        release_task(h1);
        cycles(-offset);
        push(x);
      end else begin
        push(x);
        cycles(offset);
        release_task(h0);
        release_task(h1);
      end
      wait_declared(x);
      cycles(60);
      if (h0.provided_at[0] != h1.provided_at[0])
        $display("NOTE two releases %0d cycles apart", h1.provided_at[0] - h0.provided_at[0]);
      if (x.dispatched_at < 0)
        fail($sformatf("holder needing two releases not dispatched 60 cycles after two releases in one cycle (offset %0d)",
                       offset));
      release_task(h2);
      drain();
    end

    // Capacity 2 at a required-only reference and at provisions
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 5; i++) begin
        t = new_task();
        if (i % 2 == 0)
          provide(t, 805);
        else
          require(t, 805);
        t.latency = between(5, 40);
        push(t);
      end
      cycles(between(0, 30));
    end
    drain();

    // A slow holder of generation 0 while seven short holders cycle
    slow = producer(806, 4);
    slow.latency = 1500;
    push(slow);
    wait_dispatched(slow);
    for (int i = 0; i < 7; i++) begin
      t = producer(806);
      t.parked = 1;
      short_holder.push_back(t);
      push(t);
    end
    u = producer(71, 6);
    push(u);
    wait_dispatched(u);
    if (u.declared_at > short_holder[6].declared_at + 20)
      fail($sformatf("a plain task waited %0d cycles behind eight outstanding slots of another event",
                     u.declared_at - short_holder[6].declared_at));
    for (int round = 0; round < 24; round++) begin
      x = short_holder[0];
      release_task(x);
      short_holder.delete(0);
      t = producer(806);
      t.parked = 1;
      short_holder.push_back(t);
      push(t);
      wait_declared(t);
      if (x.provided_at[0] >= 0 && t.declared_at > x.provided_at[0] + 30)
        fail($sformatf("holder declared %0d cycles after a slot of its event was freed",
                       t.declared_at - x.provided_at[0]));
      cycles(between(5, 25));
      if (slow.provided_at[0] >= 0)
        break;
    end
    foreach (short_holder[i])
      release_task(short_holder[i]);
    drain();
    if (slow.generation[0] != 4'd0)
      fail($sformatf("first holder of counted event 806 got generation %0d", slow.generation[0]));

    // Random counted traffic
    for (int e = 0; e < 16; e++)
      plain_pool.push_back(300 + 8 * e);
    for (int e = 800; e < 810; e++)
      counted_pool.push_back(e);
    counted_percent = 35;
    hint_percent    = 10;
    latency_min     = 1;
    latency_max     = 60;
    traffic_on      = 1;
    cycles(5000);
    finish_run();
  endtask

  // ==========================================================================
  // Run: eventfile
  // ==========================================================================

  task automatic run_eventfile();
    int      free_event [3] = '{341, 682, 645};
    tsu_task first [4];
    tsu_task holder [$];
    tsu_task flood [$];
    tsu_task t;
    tsu_task c;
    tsu_task p;
    tsu_task q;
    int      offset;

    range_value[0] = {8'd0, 4'd2, 10'd8, 10'd640};    // one macro row, capacity 2
    range_value[1] = 32'd0;
    range_value[2] = 32'd0;
    range_value[3] = 32'd0;
    latency_min = 2;
    latency_max = 10;

    // First declarations straight after the clearing, dependent at once
    power_on();
    program_divider();
    program_ranges();
    wait_status(32'h1, 32'h1, 40, "LOCK");
    first[0] = new_task();
    require(first[0], 5);
    require(first[0], 643);
    provide(first[0], 6);
    provide(first[0], 640);
    first[1] = new_task();
    require(first[1], 6);
    provide(first[1], 5);
    first[2] = new_task();
    require(first[2], 5);
    require(first[2], 6);
    provide(first[2], 641);
    first[3] = new_task();
    require(first[3], 640);
    foreach (first[i])
      push(first[i]);
    enable_core(first[0]);
    drain();

    // Ninth generation declared while the write queue is full
    for (int round = 0; round < 6; round++) begin
      holder.delete();
      for (int g = 0; g < 8; g++) begin
        t = producer(400 + round, g);
        t.parked = 1;
        holder.push_back(t);
        push(t);
      end
      flood.delete();
      for (int i = 0; i < 48; i++) begin
        t = producer(8 * (i + 1) + round % 8, i % 8);
        t.parked = 1;
        flood.push_back(t);
        push(t);
      end
      drain_declarations();
      t = producer(400 + round);
      push(t);
      c = new_task();
      require(c, 400 + round);
      push(c);
      cycles(between(0, 4));
      foreach (flood[i])
        release_task(flood[i]);
      cycles(round);
      foreach (holder[i]) begin
        release_task(holder[i]);
        if (chance(50))
          cycles(1);
      end
      drain();
    end

    // Provision-only tasks on one macro row, then on random events
    latency_min = 1;
    latency_max = 4;
    for (int i = 0; i < 320; i++) begin
      t = producer(128 + i % 8);
      if (i % 16 == 15) begin
        c = new_task();
        require(c, 128 + (i + 3) % 8);
        push(t);
        push(c);
      end else
        push(t);
    end
    drain();
    for (int i = 0; i < 320; i++) begin
      t = producer(below(600));
      if (i % 16 == 15) begin
        c = new_task();
        require(c, t.provided[0]);
        push(t);
        push(c);
      end else
        push(t);
    end
    drain();

    // References to one event one to four references apart, so that each
    // reads the event file before the writes of the ones ahead have landed.
    // Three provisions and a requirement, of a plain and of a counted event.
    for (int distance = 1; distance <= 4; distance++)
      for (int counted = 0; counted < 2; counted++) begin
        tsu_task step [4];
        int      e;
        e = counted ? 644 + distance % 4 : 260 + distance;
        for (int i = 0; i < 4; i++) begin
          if (i < 3)
            step[i] = producer(e);
          else begin
            step[i] = new_task();
            require(step[i], e);
          end
          step[i].parked = i < 2;
          if (i > 0)
            for (int f = 1; f < distance; f++)
              push(producer(270 + 4 * i + f));
          push(step[i]);
        end
        wait_declared(step[3]);
        cycles(40);
        release_task(step[0]);
        cycles(10);
        release_task(step[1]);
        drain();
      end

    // Two provides to one row in one cycle
    for (int round = 0; round < 8; round++) begin
      p = producer(200 + 8 * round, round);
      q = producer(201 + 8 * round, (round + 3) % 8);
      p.parked = 1;
      q.parked = 1;
      push(p);
      push(q);
      c = new_task();
      require(c, 200 + 8 * round);
      require(c, 201 + 8 * round);
      push(c);
      wait_dispatched(p);
      wait_dispatched(q);
      wait_declared(c);
      cycles(between(0, 6));
      release_task(p);
      release_task(q);
      drain();
      if (p.provided_at[0] != q.provided_at[0])
        $display("NOTE row provides %0d cycles apart", p.provided_at[0] - q.provided_at[0]);
    end

    // A provide and a declaration of the same event around one cycle
    for (offset = -6; offset <= 10; offset++) begin
      for (int counted = 0; counted < 2; counted++) begin
        p = producer(counted ? 642 : 250, (offset + 8) % 8);
        p.parked = 1;
        push(p);
        wait_dispatched(p);
        if (counted) begin
          q = producer(642);
          q.latency = 30;
          push(q);
          wait_declared(q);
        end
        c = new_task();
        require(c, counted ? 642 : 250);
        provide(c, counted ? 642 : 250);
        if (offset < 0) begin
          release_task(p);
          cycles(-offset);
          push(c);
        end else begin
          push(c);
          cycles(offset);
          release_task(p);
        end
        drain();
        if (counted == 0 && offset >= 0 && offset <= 2)
          $display("NOTE provide at cycle %0d, declaration at cycle %0d", p.provided_at[0], c.declared_at);
      end
    end

    // A provision held at Decode, on a ninth generation or on a counted event
    // with all eight slots taken, is freed by a provide that shares its
    // broadcast cycle with one of another event. The links of each pair take
    // both orders, so that the freeing provide meets either broadcast port,
    // and the two plain events hold every event bit at 0 and at 1.
    foreach (free_event[i])
      for (int port = 0; port < 8; port++) begin
        tsu_task slot_holder [8];
        tsu_task other;
        tsu_task ninth;
        for (int g = 0; g < 8; g++) begin
          slot_holder[g] = producer(free_event[i]);
          slot_holder[g].parked = model.range_of(free_event[i]) < 0 || g < 2;
          push(slot_holder[g]);
        end
        slot_holder[0].provide_port = port;
        other = producer(300 + port);
        other.parked       = 1;
        other.provide_port = (port + 4) % 8;
        push(other);
        ninth = producer(free_event[i]);
        push(ninth);
        wait_parked(slot_holder[0]);
        wait_parked(other);
        wait_declared(ninth);
        cycles(8);
        release_task(slot_holder[0]);
        release_task(other);
        wait_dispatched(ninth);
        if (slot_holder[0].provided_at[0] != other.provided_at[0])
          fail($sformatf("event %0d: the freeing provide and its companion were taken %0d cycles apart",
                         free_event[i], other.provided_at[0] - slot_holder[0].provided_at[0]));
        for (int g = 1; g < 8; g++)
          if (slot_holder[g].parked) begin
            wait_parked(slot_holder[g]);
            release_task(slot_holder[g]);
          end
        drain();
      end
    finish_run();
  endtask

  task automatic drain_declarations();
    wait_queue(0);
    while (declare_current >= 0 && !run_over)
      @(negedge clk);
    cycles(30);
  endtask

  // ==========================================================================
  // Timed losses of lock
  // ==========================================================================

  // Last rising edge of clk_ref
  realtime ref_rose = 0.0;

  always @(posedge clk_ref)
    ref_rose = $realtime;

  // The PLL model lowers its lock output for width ns, delay ns after the
  // next rising edge of clk_ref, or of clk_core with on_core set
  task automatic request_loss(bit on_core, realtime delay, realtime width);
    cluster_pll_ctrl::loss_on_clk = on_core;
    cluster_pll_ctrl::loss_delay  = delay;
    cluster_pll_ctrl::loss_width  = width;
    cluster_pll_ctrl::loss_requests++;
  endtask

  // clk_core edges follow the last one seen, at the divider's period
  function automatic realtime core_edge_before(realtime at);
    realtime period;
    period = core_period_ns();
    return clk_last_edge + $floor((at - clk_last_edge) / period) * period;
  endfunction

  // A fall within 50 ps of a clk_core edge is moved 100 ps later, so that no
  // outcome rests on the order of two events at one time
  function automatic realtime clear_of_core(realtime at);
    realtime offset;
    offset = at - core_edge_before(at);
    if (offset < 0.05 || offset > core_period_ns() - 0.05)
      return at + 0.1;
    return at;
  endfunction

  localparam int LOSS_KINDS     = 4;
  localparam int LOSS_CORE_GAP  = 0;
  localparam int LOSS_REF_EDGE  = 1;
  localparam int LOSS_CORE_EDGE = 2;
  localparam int LOSS_LONG      = 3;

  string loss_name [LOSS_KINDS] = '{
    "a 0.2 ns loss between two clk_core edges and two clk_ref edges",
    "a loss between two clk_core edges across a clk_ref edge",
    "a loss across a clk_core edge between two clk_ref edges",
    "a loss longer than a clk_ref period"
  };

  // Started on a falling edge of clk_ref. The loss across a clk_ref edge is
  // centred on the second rising edge, between the clk_core edges around it.
  // The loss across a clk_core edge ends just before that clk_ref edge, where
  // the core's flag alone would set LOCK_LOST an edge later than the catch.
  task automatic start_loss(int kind);
    realtime period;
    realtime rising;
    realtime centre;
    realtime room;
    period = core_period_ns();
    rising = $realtime + period_ns / 2.0;
    centre = rising + period_ns;
    case (kind)
      LOSS_CORE_GAP:
        request_loss(1'b1, (period - 0.2) / 2.0, 0.2);
      LOSS_REF_EDGE: begin
        room = centre - core_edge_before(centre);
        if (period - room < room)
          room = period - room;
        room = room - 0.05;
        if (room < 0.1) begin
          fail($sformatf("a clk_core edge %.3f ns from a clk_ref edge leaves no room for a loss between two of them",
                         room + 0.05));
          end_run();
        end
        request_loss(1'b0, period_ns - room, 2.0 * room);
      end
      LOSS_CORE_EDGE:
        request_loss(1'b0, core_edge_before(centre - 0.45) - 0.3 - rising, 0.6);
      default:
        request_loss(1'b0, clear_of_core(rising + 3.0) - rising, 2.5 * period_ns);
    endcase
  endtask

  // STATUS and CONTROL as each clk_ref edge after the fall left them. A read
  // returns the register as it stood when its acknowledge rose, and one read
  // in three edges gets through the port, so each loss is repeated six times
  // with the reads shifted by an edge or a register each time.
  localparam int WATCH_EDGES = 12;

  bit [31:0] status_after  [int];
  bit [31:0] control_after [int];
  realtime   watch_fell;
  realtime   watch_width;
  realtime   watch_edge;

  function automatic void file_read(bit [15:0] address, realtime rose, bit [31:0] data, string what);
    int edge_number;
    edge_number = int'($floor((rose - watch_edge) / period_ns + 0.5)) - 1;
    if (address == ADDR_STATUS) begin
      if (status_after.exists(edge_number) && status_after[edge_number] !== data)
        fail($sformatf("%s: STATUS of edge %0d read %h and %h in two repeats", what, edge_number,
                       status_after[edge_number], data));
      status_after[edge_number] = data;
    end else begin
      if (control_after.exists(edge_number) && control_after[edge_number] !== data)
        fail($sformatf("%s: CONTROL of edge %0d read %h and %h in two repeats", what, edge_number,
                       control_after[edge_number], data));
      control_after[edge_number] = data;
    end
  endfunction

  task automatic watch_once(int kind, int offset, bit control_first, bit enabled);
    realtime   fell_before;
    longint    dropped;
    realtime   rose    [$];
    bit [15:0] address [$];
    bit [31:0] data    [$];
    bit [31:0] value;
    fell_before  = cluster_pll_ctrl::loss_fell;
    reset_window = 1;
    drain_opened = 0.0;
    @(negedge clk_ref);
    fork
      begin
        ref_cycles(2);
        start_loss(kind);
        wait (cluster_pll_ctrl::loss_fell != fell_before);
        dropped     = cycle;
        watch_edge  = ref_rose;
        watch_fell  = cluster_pll_ctrl::loss_fell;
        watch_width = cluster_pll_ctrl::loss_width;
        model.lock_loss(enabled);
        if (enabled) begin
          cycles(PORT_CLEAR);
          if (last_open > dropped + 3)
            fail($sformatf("%s: link ports still open %0d clk_core edges after the fall",
                           loss_name[kind], last_open - dropped + 1));
          closed_check = 1;
        end
      end
      begin
        ref_cycles(offset);
        for (int i = 0; i < 5; i++) begin
          address.push_back(((i % 2) == 1) != control_first ? ADDR_CONTROL : ADDR_STATUS);
          reg_read(address[i], value, i < 4);
          rose.push_back(ack_rose);
          data.push_back(value);
        end
      end
    join
    foreach (rose[i])
      file_read(address[i], rose[i], data[i], loss_name[kind]);
    if (enabled && edges_to_drain(watch_edge, loss_name[kind]) != 3)
      fail($sformatf("%s: prov_ready shows ENABLE cleared %0d clk_ref edges after the fall, 3 expected",
                     loss_name[kind], edges_to_drain(watch_edge, loss_name[kind])));
  endtask

  // With ENABLE 1, LOCK_LOST is set and ENABLE cleared on the third edge after
  // the fall, as in simulation without wire delay, and CORE_RESET_SEEN on the
  // same edge or the next. With ENABLE 0 nothing changes. LOCK follows the
  // lock output two edges late throughout.
  task automatic watch_loss(int kind, bit enabled);
    int        reset_seen;
    bit        lock;
    realtime   sampled;
    bit [31:0] status;
    bit [31:0] control;
    string     what;
    what = $sformatf("%s with ENABLE %0d", loss_name[kind], enabled);
    status_after.delete();
    control_after.delete();
    for (int attempt = 0; attempt < 6; attempt++) begin
      watch_once(kind, attempt % 3, attempt >= 3, enabled);
      if (enabled) begin
        model.enable_low();
        restart(32'h300);
      end
    end

    reset_seen = -1;
    for (int e = 1; e <= WATCH_EDGES; e++) begin
      if (!status_after.exists(e) || !control_after.exists(e)) begin
        fail($sformatf("%s: no read of STATUS and CONTROL at edge %0d", what, e));
        continue;
      end
      status  = status_after[e];
      control = control_after[e];
      sampled = watch_edge + (e - 1) * period_ns;
      lock    = e == 1 || sampled < watch_fell || sampled >= watch_fell + watch_width;
      if (status[8] && reset_seen < 0)
        reset_seen = e;
      if (status[0] !== lock || status[9] !== (enabled && e >= 3) || (status & ~32'h303) != 0
          || (!enabled && status[8:1] !== 8'h80) || (reset_seen >= 0 && !status[8])
          || (reset_seen >= 0 && status[1]) || (e == 1 && status[1] !== enabled)
          || (e > 1 && status[1] && !status_after[e - 1][1]))
        fail($sformatf("%s: STATUS reads %h at clk_ref edge %0d after the fall", what, status, e));
      if (control !== 32'(enabled && e < 3))
        fail($sformatf("%s: CONTROL reads %h at clk_ref edge %0d after the fall", what, control, e));
    end
    if (enabled && reset_seen != 3 && reset_seen != 4)
      fail($sformatf("%s: CORE_RESET_SEEN set at clk_ref edge %0d after the fall, LOCK_LOST at edge 3",
                     what, reset_seen));
    $display("NOTE %s: falls %.3f ns after a clk_ref edge, %.3f ns long, CORE_RESET_SEEN from edge %0d",
             what, watch_fell - watch_edge, watch_width, reset_seen);
  endtask

  // ENABLE written 1 while the lock output is low, before LOCK shows it: the
  // write is taken, the arm rises into the loss and the catch sets at once.
  // LOCK clears ENABLE on the second edge after the write, and the catch sets
  // LOCK_LOST on the third.
  task automatic enable_into_loss();
    realtime   write_edge;
    realtime   fall;
    bit [31:0] data;
    @(posedge clk_ref);
    write_edge = $realtime + 2.0 * period_ns;
    fall       = clear_of_core(write_edge - 1.0);
    fork
      reg_write_word(ADDR_CONTROL, 32'h1, 1'b1);
      begin
        @(negedge clk_ref);
        request_loss(1'b0, fall - (write_edge - period_ns), 2.0);
      end
    join
    if (ack_rose != write_edge)
      fail($sformatf("ENABLE written 1 at %.3f ns, the loss was placed for %.3f ns", ack_rose, write_edge));
    model.lock_loss(1'b1);
    reg_read(ADDR_STATUS, data, 1'b1);
    if ((data & 32'h303) !== 32'h101)
      fail($sformatf("STATUS reads %h two edges after ENABLE was written 1 in a loss", data));
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL five edges after ENABLE was written 1 in a loss", 1'b1);
    reg_expect(ADDR_STATUS, 32'h303, 32'h301, "STATUS eight edges after ENABLE was written 1 in a loss");
    model.enable_low();
    restart(32'h300);
  endtask

  // A loss of lock on either side of the window of a write of ENABLE 0, and
  // a clear of bit 9 or a write of ENABLE 1 in the access that follows it at
  // once, on the third edge after the write
  task automatic window_loss(bit early, bit next_enable);
    realtime   write_edge;
    realtime   fall;
    bit [31:0] data;
    string     what;
    what = $sformatf("a loss %s the edge of a write of ENABLE 0, then %s", early ? "1.5 ns before" : "0.5 ns after",
                     next_enable ? "ENABLE written 1" : "bit 9 cleared");
    reset_window = 1;
    @(posedge clk_ref);
    write_edge = $realtime + 2.0 * period_ns;
    fall       = clear_of_core(write_edge + (early ? -1.5 : 0.5));
    fork
      reg_write_word(ADDR_CONTROL, 32'h0, 1'b1);
      begin
        @(negedge clk_ref);
        request_loss(1'b0, fall - (write_edge - period_ns), early ? 1.0 : 2.0);
      end
    join
    if (ack_rose != write_edge)
      fail($sformatf("%s: the write took effect at %.3f ns, the loss was placed for %.3f ns", what, ack_rose, write_edge));
    model.lock_loss(early);
    model.enable_low();

    if (next_enable) begin
      closed_check = 0;
      reg_write_word(ADDR_CONTROL, 32'h1, 1'b1);
    end else begin
      reg_write_word(ADDR_STATUS, 32'h200, 1'b1);
      model.status_write(32'h200);
    end
    if (ack_rose != write_edge + 3.0 * period_ns)
      fail($sformatf("%s: the next access took effect %.1f clk_ref periods after the write, 3 expected",
                     what, (ack_rose - write_edge) / period_ns));
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'(next_enable), what, 1'b1);
    reg_expect(ADDR_STATUS, 32'h301, model.status(32'h101), what);

    if (next_enable) begin
      wait_status(32'h2, 32'h2, 60, $sformatf("CORE_RUNNING after %s", what));
      reg_write_word(ADDR_CONTROL, 32'h0);
      wait_status(32'h303, model.status(32'h101), 40, "CORE_RESET_SEEN and no CORE_RUNNING after ENABLE was cleared");
    end
    closed_check = 1;
    restart(32'h300);
  endtask

  // A core register access raised 0.5 ns after a loss of lock. The core is
  // in reset before the register port takes the request, so the access is
  // not acknowledged, and only rst_n frees the port.
  task automatic core_access_at_loss();
    realtime rising;
    realtime fall;
    reset_window = 1;
    drain_opened = 0.0;
    @(negedge clk_ref);
    rising = $realtime + period_ns / 2.0;
    fall   = core_edge_before(rising + period_ns / 2.0 - 0.5) + (core_period_ns() - 0.2) / 2.0;
    request_loss(1'b0, fall - rising, 0.2);
    model.lock_loss(1'b1);
    @(negedge clk_ref);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ADDR_DISPATCHED;
    repeat (40) begin
      @(posedge clk_ref);
      if (reg_ack === 1'b1) begin
        fail("core register acknowledged after a loss of lock reset the core");
        break;
      end
    end
    if (edges_to_drain(rising, "core access at a loss of lock") != 3)
      fail($sformatf("core access at a loss of lock: prov_ready shows ENABLE cleared %0d clk_ref edges after the fall, 3 expected",
                     edges_to_drain(rising, "core access at a loss of lock")));
    reset_pin(1'b1, 1'b0, 1'b1);
  endtask

  // A minimum rst_n pulse, alone or with a loss of lock inside it or at its
  // fall, sets nothing that outlasts the reset
  task automatic reset_with_loss(bit at_fall, bit loss = 1'b1);
    bit [31:0] data;
    realtime   rising;
    realtime   reset_fall;
    string     what;
    what = !loss   ? "a minimum rst_n pulse"
         : at_fall ? "a loss of lock at the fall of rst_n" : "a loss of lock inside a minimum rst_n pulse";
    reset_window = 1;
    @(negedge clk_ref);
    rising     = $realtime + period_ns / 2.0;
    reset_fall = rising + 2.3;
    if (loss) begin
      if (at_fall)
        request_loss(1'b0, clear_of_core(reset_fall - 0.5) - rising, 2.0);
      else
        request_loss(1'b0, clear_of_core(reset_fall + 5.0) - rising, 9.0);
      model.lock_loss(1'b1);
    end
    #(reset_fall - $realtime);
    x_check_on = 0;
    rst_n      = 1'b0;
    model.reference_reset();

    // The core closes its ports after the reference reset rises, which can
    // be after a minimum pulse has ended. The count of this fall has begun
    // by the next clk_ref edge, whatever the order of the processes at the
    // fall.
    fork
      begin
        @(posedge clk_ref);
        wait (!fall_waiting && fall_core_edges > VALID_CLOSE);
        closed_check = 1;
      end
    join_none

    // The read is raised after the first clk_ref edge, so that the register
    // port closes before it can acknowledge it
    fork
      begin
        @(posedge clk_ref);
        reg_read(ADDR_STATUS, data);
      end
      begin
        #(reset_fall + 2.0 * period_ns - $realtime);
        rst_n = 1'b1;
        ref_cycles(4);
        x_check_on = 1;
      end
    join
    if ((data & 32'h302) !== 32'h100)
      fail($sformatf("STATUS reads %h in the first access after %s, CORE_RESET_SEEN alone expected", data, what));
    restart_after_reset();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic heavy_traffic(int shortest = 300, int longest = 700);
    for (int c = 0; c < 8; c++)
      ready_percent[c] = between(60, 100);
    traffic_on = 1;
    cycles(between(shortest, longest));
  endtask

  localparam int RESET_FALLS = 6;

  task automatic run_resets();
    tsu_task   old_task [$];
    tsu_task   fresh [$];
    tsu_task   c;
    tsu_task   t;
    bit [31:0] clear_word [3] = '{32'h100, 32'h300, 32'h200};

    for (int e = 0; e < 48; e++)
      plain_pool.push_back(11 * e);
    range_value[0] = {8'd0, 4'd2, 10'd4, 10'd980};
    range_value[1] = 32'd0;
    range_value[2] = 32'd0;
    range_value[3] = 32'd0;
    for (int e = 980; e < 984; e++)
      counted_pool.push_back(e);
    counted_percent = 10;
    hint_percent    = 40;
    latency_min     = 1;
    latency_max     = 40;
    bring_up();

    // Loss of lock at random phases, in the middle of traffic on every link.
    // Each restart clears CORE_RESET_SEEN, LOCK_LOST or both.
    for (int round = 0; round < 3; round++) begin
      heavy_traffic();
      lock_loss(between(20, 200), clear_word[round]);
      traffic_on = 0;
      drain();
      if (round == 0) begin
        write_status(32'h0, 32'h003, "STATUS after a loss of lock");
        write_status(32'h200, 32'h003, "STATUS after a loss of lock");
      end
      if (round == 2)
        write_status(32'h100, 32'h003, "STATUS after a loss of lock");
    end

    // Old tasks still running through a loss of lock, then the same events again
    traffic_on = 0;
    drain();
    old_task.delete();
    for (int i = 0; i < 8; i++) begin
      t = producer(500 + i, i);
      t.latency = 200 + 40 * i;
      old_task.push_back(t);
      push(t);
    end
    foreach (old_task[i])
      wait_dispatched(old_task[i]);
    lock_loss(100, 32'h100, 1'b1);
    write_status(32'h200, 32'h003, "STATUS after a timed loss of lock");
    foreach (old_task[i])
      if (old_task[i].provided_at[0] < 0)
        fail($sformatf("provide of a task from before the loss of lock was not taken while the core was held"));
    fresh.delete();
    for (int i = 0; i < 8; i++) begin
      t = producer(500 + i, 7 - i);
      t.parked = 1;
      fresh.push_back(t);
      push(t);
      c = new_task();
      require(c, 500 + i);
      push(c);
    end
    cycles(300);
    foreach (fresh[i])
      release_task(fresh[i]);
    drain();

    // Loss of lock between two clk_ref edges, in the middle of traffic
    heavy_traffic();
    short_loss();
    restart();
    traffic_on = 0;
    drain();

    // Loss of lock across one clk_ref edge: the hardware clears ENABLE
    heavy_traffic();
    begin
      longint dropped;
      reset_window = 1;
      lock_glitch(1'b1, dropped);
      model.lock_loss(1'b1);
      cycles(PORT_CLEAR);
      closed_check = 1;
      if (last_open > dropped + 3)
        fail($sformatf("link ports still open %0d edges after a loss across a clk_ref edge", last_open - dropped + 1));
      ref_cycles(8);
      reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after a loss across a clk_ref edge");
      model.enable_low();
      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after a loss across a clk_ref edge");
      restart(32'h300);
    end
    traffic_on = 0;
    drain();

    // ENABLE cleared in the middle of traffic
    heavy_traffic();
    enable_clear();
    traffic_on = 0;
    drain();

    // Timed losses of lock, each read at every clk_ref edge after the fall
    for (int kind = 0; kind < LOSS_KINDS; kind++)
      watch_loss(kind, 1'b1);

    // The same with ENABLE 0, where they set nothing
    reset_window = 1;
    reg_write_word(ADDR_CONTROL, 32'h0);
    cycles(PORT_CLEAR);
    closed_check = 1;
    wait_status(32'h303, model.status(32'h101), 40, "CORE_RESET_SEEN and no CORE_RUNNING after ENABLE was cleared");
    model.enable_low();
    for (int kind = 0; kind < LOSS_KINDS; kind++)
      watch_loss(kind, 1'b0);
    enable_into_loss();

    // Losses on either side of the window of a write of ENABLE 0
    window_loss(1'b1, 1'b0);
    window_loss(1'b1, 1'b1);
    window_loss(1'b0, 1'b1);

    // A core access in flight at a loss, and losses at rst_n
    core_access_at_loss();
    reset_with_loss(1'b0);
    reset_with_loss(1'b1);
    heavy_traffic(100, 200);
    reset_with_loss(1'b0, 1'b0);
    traffic_on = 0;
    drain();

    // rst_n in the middle of traffic, at phases spread over a clk_ref
    // period, with a read in flight at every other fall
    for (int fall = 0; fall < RESET_FALLS; fall++) begin
      heavy_traffic(100, 200);
      reset_pin(1'b0, fall % 2 == 0, 1'b0, period_ns * (fall + 0.05 + 0.85 * below(1000) / 1000.0) / RESET_FALLS);
    end
    heavy_traffic(100, 200);
    traffic_on = 0;
    drain();

    // rst_n while the clusters drain after ENABLE was written 0, with
    // provides of parked tasks released at the fall
    heavy_traffic(100, 200);
    old_task.delete();
    for (int i = 0; i < 8; i++) begin
      t = producer(600 + i, i);
      t.parked = 1;
      old_task.push_back(t);
      push(t);
    end
    foreach (old_task[i])
      wait_parked(old_task[i]);
    reset_window = 1;
    reg_write_word(ADDR_CONTROL, 32'd0);
    while (prov_ready !== 8'hFF)
      @(negedge clk);
    fork
      reset_pin(1'b0, 1'b1, 1'b1);
      begin
        @(negedge rst_n);
        foreach (old_task[i])
          release_task(old_task[i]);
      end
    join
    if (fall_drops == 0)
      fail("no provide was taken in the drain between the fall of rst_n and the close");
    heavy_traffic(100, 200);
    traffic_on = 0;
    drain();

    // rst_n after a short loss, STATUS read as it ends
    heavy_traffic();
    short_loss();
    reset_pin(1'b1, 1'b0, 1'b1);
    heavy_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  // Edges of clk_core_out in sixteen clk_ref periods
  task automatic check_ratio(int divider);
    longint start;
    ref_cycles(1);
    start = cycle;
    ref_cycles(16);
    if (cycle - start < 16 * divider - 1 || cycle - start > 16 * divider + 1)
      fail($sformatf("divider %0d: clk_core_out gave %0d edges in 16 clk_ref periods",
                     divider, cycle - start));
  endtask

  task automatic run_registers();
    int        lockable [3];
    int        ignored_div;
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] status;
    tsu_task   first;
    bit [15:0] unmapped [6];

    range_value[0] = {8'd0, 4'd3, 10'd16, 10'd960};
    range_value[1] = {8'd0, 4'd9, 10'd1023, 10'd5};
    range_value[2] = {8'd0, 4'd0, 10'd12, 10'd100};
    range_value[3] = {8'd0, 4'd15, 10'd0, 10'd1023};
    for (int e = 0; e < 40; e++)
      plain_pool.push_back(3 + 7 * e);
    lockable    = '{6, 12, pll_div};
    ignored_div = pll_div == 8 ? 9 : 8;

    power_on();

    // ENABLE is not taken before lock
    reg_read(ADDR_STATUS, status);
    if (!status[0]) begin
      reg_write_word(ADDR_CONTROL, 32'd1);
      reg_read(ADDR_STATUS, status);
      if (!status[0])
        reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE written before lock");
    end else
      $display("NOTE lock came before the first STATUS read");

    // Reset values
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd10, "PLL_DIV after reset");
    reg_expect(ADDR_STATUS, 32'h202, 32'h0, "CORE_RUNNING and LOCK_LOST after reset");

    // Read-only and unmapped addresses
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    for (int address = 16'h0020; address < 16'h0100; address += 4) begin
      reg_write_word(16'(address), 32'hFFFF_FFFF);
      reg_expect(16'(address), 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    unmapped = '{16'h0200, 16'h1008, 16'h4004, 16'h800C, 16'hFFFC, 16'hC000};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end

    // Requests back to back, each in the cycle after the last acknowledge
    begin
      bit [31:0] burst [8];
      reg_read(ADDR_ID, burst[0], 1'b1);
      reg_write_word(ADDR_RANGE + 16'd8, 32'h0012_3456, 1'b1);
      reg_read(ADDR_RANGE + 16'd8, burst[1], 1'b1);
      reg_read(ADDR_PLL_DIV, burst[2], 1'b1);
      reg_write_word(ADDR_RANGE + 16'd8, 32'h0065_4321, 1'b1);
      reg_read(ADDR_CONTROL, burst[3], 1'b1);
      reg_read(ADDR_RANGE + 16'd8, burst[4], 1'b1);
      reg_read(16'h0040, burst[5], 1'b1);
      reg_read(ADDR_ID, burst[6]);
      if (burst[0] !== ID_VALUE || burst[6] !== ID_VALUE)
        fail($sformatf("ID reads %h and %h in a burst", burst[0], burst[6]));
      if (burst[1][23:0] !== 24'h12_3456 || burst[4][23:0] !== 24'h65_4321)
        fail($sformatf("RANGE2 reads %h and %h right after its writes", burst[1], burst[4]));
      if (burst[2][7:0] !== 8'd10 || burst[3][0] !== 1'b0 || burst[5] !== 32'd0)
        fail($sformatf("PLL_DIV %h, CONTROL %h, unmapped %h in a burst", burst[2], burst[3], burst[5]));
    end

    // Range registers
    for (int r = 0; r < 4; r++) begin
      reg_write_word(ADDR_RANGE + 16'(4 * r), 32'h00A5_5A5A ^ (32'(r) << 20));
      reg_expect(ADDR_RANGE + 16'(4 * r), 32'h00FF_FFFF, 32'h00A5_5A5A ^ (32'(r) << 20), "RANGE written");
    end

    // clk_core is the divider times clk_ref
    wait_status(32'h1, 32'h1, 40, "LOCK");
    check_ratio(10);

    // Dividers that cannot lock: 5, and 10 with one of the high bits added.
    // STATUS polls, then 6, 12 and the run's divider without rst_n.
    reg_write_word(ADDR_PLL_DIV, 32'd5);
    reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd5, "PLL_DIV written");
    for (int i = 0; i < 10; i++) begin
      ref_cycles(8);
      reg_expect(ADDR_STATUS, 32'h203, 32'h0, "LOCK and LOCK_LOST with divider 5");
    end
    reg_write_word(ADDR_CONTROL, 32'd1);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE written without lock");
    for (int bit_number = 4; bit_number < 8; bit_number++) begin
      reg_write_word(ADDR_PLL_DIV, 32'd10 | (32'd1 << bit_number));
      ref_cycles(36);
      reg_expect(ADDR_STATUS, 32'h203, 32'h0, $sformatf("LOCK and LOCK_LOST with divider %0d", 10 | (1 << bit_number)));
    end
    foreach (lockable[i]) begin
      reg_write_word(ADDR_PLL_DIV, 32'(lockable[i]));
      reg_expect(ADDR_PLL_DIV, 32'hFF, 32'(lockable[i]), "PLL_DIV written back");
      wait_status(32'h1, 32'h1, 40, $sformatf("LOCK with divider %0d", lockable[i]));
      check_ratio(lockable[i]);
    end

    // Losses of lock with ENABLE 0 leave LOCK_LOST clear
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after divider writes");
    begin
      longint dropped;
      lock_glitch(1'b0, dropped);
      model.lock_loss(1'b0);
      lock_glitch(1'b1, dropped);
      model.lock_loss(1'b0);
      ref_cycles(8);
      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after short losses of lock with ENABLE 0");
      cluster_pll_ctrl::drop_lock = 1'b1;
      model.lock_loss(1'b0);
      ref_cycles(between(2, 20));
      cluster_pll_ctrl::drop_lock = 1'b0;
      reg_expect(ADDR_STATUS, 32'h201, 32'h0, "LOCK and LOCK_LOST while lock is lost with ENABLE 0");
      wait_status(32'h1, 32'h1, 60, "LOCK after a loss with ENABLE 0");
      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after a loss of lock with ENABLE 0");
    end

    // Bring the core up with the ranges in use
    program_ranges();
    first = opening_task();
    push(first);
    enable_core(first);
    reg_write_word(ADDR_HIGH_WATER, 32'h0);

    // Writes during traffic that ENABLE must keep out
    counted_pool.push_back(960);
    counted_pool.push_back(961);
    counted_pool.push_back(1020);
    counted_percent = 15;
    traffic_on = 1;
    cycles(300);
    reg_write_word(ADDR_PLL_DIV, 32'(ignored_div));
    reg_write_word(ADDR_RANGE, 32'h0);
    reg_write_word(ADDR_RANGE + 16'd12, 32'h0);
    reg_write_word(ADDR_STATUS, 32'h3);
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_PLL_DIV, 32'hFF, 32'(pll_div), "PLL_DIV written while ENABLE is 1");
    reg_expect(ADDR_RANGE, 32'h00FF_FFFF, range_value[0], "RANGE0 written while ENABLE is 1");
    reg_expect(ADDR_RANGE + 16'd12, 32'h00FF_FFFF, range_value[3], "RANGE3 written while ENABLE is 1");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
    for (int i = 0; i < 6; i++) begin
      cycles(150);
      reg_expect(ADDR_STATUS, 32'h303, model.status(32'h003), "STATUS during traffic");
      reg_read(ADDR_DECLARED, previous);
      reg_read(ADDR_DECLARED, data);
      if (data < previous)
        fail($sformatf("TASKS_DECLARED went from %0d to %0d", previous, data));
    end
    traffic_on = 0;
    drain();
    check_counters();

    // Core registers after the core ran
    reg_read(ADDR_HIGH_WATER, data);
    if (data == 0 || data > 15)
      fail($sformatf("WQ_HIGH_WATER %0d after traffic", data));
    reg_write_word(ADDR_HIGH_WATER, 32'h1234);
    reg_expect(ADDR_HIGH_WATER, 32'hFFFF_FFFF, 32'h0, "WQ_HIGH_WATER after a write, idle");
    reg_read(ADDR_DECLARED, previous);
    reg_write_word(ADDR_DECLARED, 32'h0);
    reg_expect(ADDR_DECLARED, 32'hFFFF_FFFF, previous, "TASKS_DECLARED after a write");
    for (int address = 16'h0110; address < 16'h0200; address += 4)
      reg_expect(16'(address), 32'hFFFF_FFFF, 32'h0, "unmapped core address");
    foreach (unmapped[i])
      reg_expect(unmapped[i] | 16'h0104, 32'hFFFF_FFFF, 32'h0, "unmapped address above a core register");

    // A short loss, the edge of a write, and clears at the last edge of a loss
    short_loss();
    restart();
    measure_write_delay();
    lock_lost_boundary();

    // ENABLE cleared: the core is held and says so
    reset_window = 1;
    reg_write_word(ADDR_CONTROL, 32'h0);
    cycles(PORT_CLEAR);
    closed_check = 1;
    wait_status(32'h303, model.status(32'h101), 40, "core reset after ENABLE was cleared");

    // A core access while the core is in reset is not acknowledged
    @(negedge clk_ref);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ADDR_DISPATCHED;
    repeat (40) begin
      @(posedge clk_ref);
      if (reg_ack === 1'b1)
        fail("core register acknowledged while the core is in reset");
    end

    // rst_n between the edges of both clocks, with the core draining
    #(clear_of_core($realtime + 2.3) - $realtime);
    reset_window    = 1;
    x_check_on      = 0;
    drain_next_fall = 1;
    rst_n           = 1'b0;
    model.reference_reset();
    ref_cycles(3);
    reg_req      = 1'b0;
    ref_cycles(2);
    rst_n        = 1'b1;
    ref_cycles(4);
    x_check_on   = 1;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_n");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after rst_n");
    program_divider();
    program_ranges();
    wait_status(32'h1, 32'h1, 40, "LOCK after rst_n");
    restart();
    reg_expect(ADDR_STATUS, 32'h303, model.status(32'h3), "STATUS after the restart");
    finish_run();
  endtask

  // ==========================================================================
  // Run: appends
  // ==========================================================================

  task automatic run_appends();
    tsu_task t;
    tsu_task link;
    tsu_task burst [$];
    tsu_task order [$];
    int      bank;
    int      e;

    range_value[0] = 32'd0;
    range_value[1] = 32'd0;
    range_value[2] = 32'd0;
    range_value[3] = 32'd0;
    latency_min = 1;
    latency_max = 3;
    bring_up();

    for (int round = 0; round < 4; round++) begin
      bank = (3 * round + 2) % 8;
      cluster_hold[bank] = 1;
      cycles(2);

      // Every queue of one bank, one of them with a short chain
      burst.delete();
      for (int i = 0; i < QUEUES; i++) begin
        t = producer(100 + (i + 30 * round) % 400, bank);
        burst.push_back(t);
        push(t);
      end
      e = 600 + 10 * round;
      link = producer(e, bank);
      push(link);
      for (int i = 1; i < 6; i++) begin
        t = new_task();
        require(t, e);
        provide(t, e);
        t.expect_bank = bank;
        push(t);
      end
      drain_declarations();

      // The cluster takes them back to back while the chain grows behind the tail
      bank_log[bank].delete();
      cluster_hold[bank] = 0;
      for (int i = 0; i < 24; i++) begin
        t = new_task();
        require(t, e);
        provide(t, e);
        push(t);
        if (chance(30))
          cycles(1);
      end
      drain();
      for (int i = 1; i < CORES; i++)
        if (bank_log[bank][i] != bank_log[bank][i - 1] + 1) begin
          fail($sformatf("bank %0d left a gap of %0d cycles in a burst of ready heads", bank,
                         bank_log[bank][i] - bank_log[bank][i - 1]));
          break;
        end
    end

    // Body appends while every cycle of the queue macros goes to a refill
    begin
      tsu_task tail [16];
      cluster_hold[5] = 1;
      cycles(2);
      for (int q = 0; q < 16; q++) begin
        t = producer(700 + q, 5);
        push(t);
        tail[q] = new_task();
        require(tail[q], 700 + q);
        provide(tail[q], 720 + q);
        tail[q].expect_bank = 5;
        push(tail[q]);
      end
      drain_declarations();
      cluster_hold[5] = 0;
      for (int q = 8; q < 16; q++) begin
        t = new_task();
        require(t, 720 + q);
        provide(t, 740 + q);
        t.expect_bank = 5;
        push(t);
      end
      drain();
    end

    // Eight chains appended into one bank while it dispatches every cycle
    cluster_hold[4] = 1;
    cycles(2);
    // The chain heads are the eight latest appends, so the tail table holds them
    for (int i = 0; i < 12; i++) begin
      t = producer(820 + i, 4);
      push(t);
    end
    for (int j = 0; j < 8; j++) begin
      t = producer(800 + j, 4);
      push(t);
    end
    for (int i = 0; i < 7; i++) begin
      if (i == 3) begin
        drain_declarations();
        cluster_hold[4] = 0;
      end
      for (int j = 0; j < 8; j++) begin
        t = new_task();
        require(t, 800 + j);
        provide(t, 800 + j);
        t.latency = 1;
        if (i < 3)
          t.expect_bank = 4;
        push(t);
      end
    end
    drain();

    // More tasks for one bank than it has queues
    cluster_hold[6] = 1;
    for (int i = 0; i < QUEUES + 20; i++) begin
      t = producer(300 + i, 6);
      push(t);
    end
    cycles(400);
    cluster_hold[6] = 0;
    drain();

    // A bank busy for a while starves no ready head
    begin
      tsu_task steady [$];
      longint  longest;
      cluster_hold[3] = 1;
      for (int i = 0; i < 12; i++) begin
        t = producer(880 + i % 16, 3);
        steady.push_back(t);
        push(t);
      end
      drain_declarations();
      cluster_hold[3]  = 0;
      ready_percent[3] = 50;
      for (int i = 0; i < 200; i++) begin
        t = producer(880 + (i + 12) % 16, 3);
        t.latency = 1;
        steady.push_back(t);
        push(t);
        cycles(2);
      end
      drain();
      ready_percent[3] = 100;
      longest = 0;
      foreach (steady[i])
        if (steady[i].dispatched_at - steady[i].declared_at > longest)
          longest = steady[i].dispatched_at - steady[i].declared_at;
      $display("NOTE longest wait of a ready task in a busy bank: %0d cycles", longest);
      if (longest > 200)
        fail($sformatf("a ready task waited %0d cycles in its bank", longest));
    end

    // A body entry is still in the append buffer when its head leaves, so
    // its refill is served from the buffer. Refills of seven queues ahead hold
    // the queue macros meanwhile, and zero to three other body appends land
    // first, so that the entry sits in each place of the buffer. It carries
    // three tag waits, on events whose bits take both values over the rounds.
    // Once it is served, another entry drains in the same cycle.
    calibrate_links();
    for (int round = 0; round < 32; round++) begin
      tsu_task lead    [8];
      tsu_task middle  [8];
      tsu_task leading [$];
      tsu_task last;
      tsu_task late;
      longint  release_at;
      longint  push_at;
      int      ahead;
      bank  = round % 8;
      ahead = round / 8;
      cluster_hold[bank] = 1;
      push(producer(870, bank));
      settle_declarations();

      // The first head has no event and no body, and takes the queue that
      // the word in the dispatch register left, so it leaves after the
      // others. The tail table holds the seven others and the last one.
      lead[0] = new_task();
      hint(lead[0], bank);
      push(lead[0]);
      for (int i = 1; i < 8; i++) begin
        lead[i] = producer(872 + i, bank);
        lead[i].latency = 1;
        push(lead[i]);
      end
      for (int i = 1; i < 8; i++) begin
        middle[i] = new_task();
        require(middle[i], 872 + i);
        provide(middle[i], 884 + i);
        middle[i].expect_bank = bank;
        middle[i].latency     = 1;
        push(middle[i]);
      end
      last = new_task();
      late = new_task();
      for (int k = 0; k < 3; k++) begin
        e = ((3 * bank + k) * 97 + 5) % 256 + 600;
        if (ahead % 2 == 1)
          e ^= 10'h3FF;
        provide(last, e);
        require(late, e);
      end
      hint(last, bank);
      last.latency     = 1;
      late.expect_bank = bank;
      push(last);
      leading.delete();
      for (int i = 1; i <= ahead; i++) begin
        t = new_task();
        require(t, 884 + i);
        t.expect_bank = bank;
        leading.push_back(t);
      end
      settle_declarations();

      // The heads leave one a cycle from release_lag edges after the
      // release, the one ahead of the buffered entry eighth. The other
      // appends land from the cycle after the first has left, then the entry.
      release_at = cycle + 4;
      if (landing_lag + push_lag - release_lag - 1 > 0)
        release_at += landing_lag + push_lag - release_lag - 1;
      push_at = release_at + release_lag + 1 - landing_lag - push_lag;
      while ((cycle <= release_at || cycle <= push_at) && !run_over) begin
        if (cycle == release_at)
          cluster_hold[bank] = 0;
        if (cycle == push_at) begin
          foreach (leading[i])
            push(leading[i]);
          push(late);
        end
        @(negedge clk);
      end
      drain();
    end

    // Tails in all eight entries of the tail table, each followed by a task
    // that requires one of its four provisions, in every slot and in eight
    // generations. Every bank holds a word in its dispatch register, so
    // the tails stay in their queues until the end.
    for (int b = 0; b < 8; b++)
      cluster_hold[b] = 1;
    for (int b = 0; b < 8; b++)
      push(producer(878, b));
    settle_declarations();
    for (int round = 0; round < 8; round++) begin
      for (int j = 0; j < 8; j++) begin
        t = new_task();
        for (int k = 0; k < 4; k++)
          provide(t, 880 + 4 * j + k);
        hint(t, j);
        push(t);
      end
      for (int j = 0; j < 8; j++) begin
        t = new_task();
        require(t, 880 + 4 * j + (j + round) % 4);
        t.expect_bank = j;
        push(t);
      end
    end
    settle_declarations();
    for (int b = 0; b < 8; b++)
      cluster_hold[b] = 0;
    drain();

    // Refills hold the queue macros of one bank for eight cycles while body
    // appends arrive one a cycle, so the append buffer fills and the fifth
    // append must wait for a credit. Heads land after them. The hinted
    // tasks at the end need every credit of every bank.
    for (int round = 0; round < 16; round++) begin
      tsu_task lead   [8];
      tsu_task middle [8];
      tsu_task follow [8];
      longint  release_at;
      longint  push_at;
      bank = round % 8;
      cluster_hold[bank] = 1;
      push(producer(830, bank));
      settle_declarations();
      for (int i = 0; i < 8; i++) begin
        lead[i] = producer(832 + i, bank);
        lead[i].latency = 30;
        push(lead[i]);
      end
      for (int i = 0; i < 8; i++) begin
        middle[i] = new_task();
        require(middle[i], 832 + i);
        provide(middle[i], 840 + i);
        middle[i].expect_bank = bank;
        middle[i].latency     = 1;
        push(middle[i]);
        follow[i] = new_task();
        require(follow[i], 840 + i);
        follow[i].expect_bank = bank;
        follow[i].latency     = 1;
      end
      settle_declarations();

      // The first append lands one cycle after the first head has left
      release_at = cycle + 4;
      if (landing_lag + push_lag - release_lag - 1 > 0)
        release_at += landing_lag + push_lag - release_lag - 1;
      push_at = release_at + release_lag + 1 - landing_lag - push_lag;
      while ((cycle <= release_at || cycle <= push_at) && !run_over) begin
        if (cycle == release_at)
          cluster_hold[bank] = 0;
        if (cycle == push_at) begin
          foreach (follow[i])
            push(follow[i]);
          for (int i = 0; i < 8; i++)
            push(producer(848 + i, bank));
        end
        @(negedge clk);
      end
      drain();
    end
    for (int i = 0; i < 64; i++)
      push(producer(856 + i, i % 8));
    drain();

    // Round robin over the banks for tasks without hint or wait
    order.delete();
    for (int i = 0; i < 16; i++) begin
      t = producer(350 + i);
      order.push_back(t);
      push(t);
    end
    drain();
    for (int i = 1; i < 16; i++)
      if (order[i].bank != (order[i - 1].bank + 1) % 8)
        fail($sformatf("task without hint or wait went to bank %0d after bank %0d",
                       order[i].bank, order[i - 1].bank));
    hint_cases();
    finish_run();
  endtask

  // ==========================================================================
  // Run: heads
  // ==========================================================================

  // Provision groups of a fill, released in the order of the fill
  localparam int GROUP_TAG_A = 0;
  localparam int GROUP_TAG_B = 1;
  localparam int GROUP_PAIR  = 2;
  localparam int GROUP_LOCK  = 3;

  tsu_task   group_source [2][3];
  int        group_event  [2][12];
  tsu_task   pair_holder  [4];
  tsu_task   lock_holder  [2];

  // A tag group comes from three producers, one released alone and two
  // together. The first two holders of the pair event release in one cycle.
  task automatic release_group(int group);
    case (group)
      GROUP_TAG_A, GROUP_TAG_B: begin
        release_task(group_source[group][0]);
        cycles(12);
        release_task(group_source[group][1]);
        release_task(group_source[group][2]);
      end
      GROUP_PAIR: begin
        release_task(pair_holder[0]);
        release_task(pair_holder[1]);
        wait_parked(pair_holder[2]);
        wait_parked(pair_holder[3]);
        release_task(pair_holder[2]);
        cycles(12);
        release_task(pair_holder[3]);
      end
      default: begin
        release_task(lock_holder[0]);
        wait_parked(lock_holder[1]);
        release_task(lock_holder[1]);
      end
    endcase
    cycles(16);
  endtask

  // Every head of every bank takes a task with four outstanding waits. The
  // wait released last moves through the four slots from fill to fill, as a
  // tag wait in even fills and a counted wait in odd ones.
  task automatic fill_heads(int fill);
    int      order [4];
    int      pair_event;
    int      lock_event;
    int      last_slot;
    int      group;
    tsu_task waiter [$];
    tsu_task t;

    case (fill % 4)
      0: order = '{GROUP_PAIR, GROUP_TAG_A, GROUP_LOCK, GROUP_TAG_B};
      1: order = '{GROUP_TAG_A, GROUP_PAIR, GROUP_TAG_B, GROUP_LOCK};
      2: order = '{GROUP_LOCK, GROUP_TAG_A, GROUP_PAIR, GROUP_TAG_B};
      default: order = '{GROUP_TAG_A, GROUP_LOCK, GROUP_TAG_B, GROUP_PAIR};
    endcase
    pair_event = 992 + (fill * 11 + 3) % 32;
    lock_event = 960 + (fill * 13 + 6) % 32;

    // Producers and the holders admitted at once, all kept by their clusters
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 3; p++) begin
        t = new_task();
        for (int k = 0; k < 4; k++) begin
          group_event[g][4 * p + k] = ((fill * 24 + 12 * g + 4 * p + k) * 37 + 100) % 944;
          provide(t, group_event[g][4 * p + k]);
        end
        t.parked       = 1;
        t.latency      = 1;
        t.provide_port = 3 * g + p;
        group_source[g][p] = t;
        push(t);
      end
    for (int i = 0; i < 4; i++) begin
      pair_holder[i] = producer(pair_event);
      pair_holder[i].parked       = 1;
      pair_holder[i].latency      = 1;
      pair_holder[i].provide_port = 6 + i % 2;
    end
    for (int i = 0; i < 2; i++) begin
      lock_holder[i] = producer(lock_event);
      lock_holder[i].parked       = 1;
      lock_holder[i].latency      = 1;
      lock_holder[i].provide_port = i;
    end
    push(pair_holder[0]);
    push(pair_holder[1]);
    push(lock_holder[0]);
    foreach (group_source[g, p])
      wait_parked(group_source[g][p]);
    wait_parked(pair_holder[1]);
    wait_parked(lock_holder[0]);
    cycles(10);

    // Holders at capacity wait for one and two releases. Each waiter then
    // needs three releases of the pair event and two of the lock event.
    push(pair_holder[2]);
    push(pair_holder[3]);
    push(lock_holder[1]);
    for (int w = 0; w < 8 * QUEUES - 3; w++) begin
      last_slot = ((w + 3) / 8 + fill / 2) % 4;
      t = new_task();
      for (int k = 0; k < 4; k++) begin
        group = order[(k - last_slot + 7) % 4];
        case (group)
          GROUP_TAG_A: require(t, group_event[0][(w + k) % 12]);
          GROUP_TAG_B: require(t, group_event[1][(w + 5 * k) % 12]);
          GROUP_PAIR:  require(t, pair_event);
          default:     require(t, lock_event);
        endcase
      end
      waiter.push_back(t);
      push(t);
    end
    wait_declared(waiter[$]);
    cycles(40);

    // One group at a time, the last one only after a pause
    for (int i = 0; i < 4; i++) begin
      if (i == 3) begin
        cycles(30);
        foreach (waiter[j])
          if (waiter[j].dispatched_at >= 0) begin
            fail($sformatf("fill %0d: task %0d dispatched before its last wait was released",
                           fill, waiter[j].id));
            break;
          end
      end
      release_group(order[i]);
    end
    drain();

    // All of them waited at once, so every bank must have held one in each head
    begin
      int held [8] = '{default: 0};
      waiter.push_back(pair_holder[2]);
      waiter.push_back(pair_holder[3]);
      waiter.push_back(lock_holder[1]);
      foreach (waiter[j])
        held[waiter[j].bank]++;
      for (int bank = 0; bank < 8; bank++)
        if (held[bank] != QUEUES)
          fail($sformatf("fill %0d: bank %0d held %0d waiting tasks, not one in each of its %0d heads",
                         fill, bank, held[bank], QUEUES));
    end
  endtask

  task automatic run_heads();
    range_value[0] = {8'd0, 4'd1, 10'd32, 10'd960};   // 960 to 991, capacity 1
    range_value[1] = {8'd0, 4'd2, 10'd32, 10'd992};   // 992 to 1023, capacity 2
    range_value[2] = 32'd0;
    range_value[3] = 32'd0;
    latency_min = 1;
    latency_max = 4;
    bring_up();
    drain();
    for (int fill = 0; fill < 8; fill++)
      fill_heads(fill);
    finish_run();
  endtask

  // ==========================================================================
  // Run: testmode
  // ==========================================================================

  task automatic run_testmode();
    tsu_task   first;
    longint    shift_start;
    longint    dropped;
    bit [31:0] data;
    for (int e = 0; e < 40; e++)
      plain_pool.push_back(5 + 13 * e);
    range_value[0] = {8'd0, 4'd1, 10'd2, 10'd1010};
    range_value[1] = 32'd0;
    range_value[2] = 32'd0;
    range_value[3] = 32'd0;
    counted_pool.push_back(1010);
    counted_pool.push_back(1011);
    counted_percent = 10;
    bring_up();
    heavy_traffic();
    traffic_on = 0;
    drain();

    for (int round = 0; round < 2; round++) begin
      // LOCK_LOST set by a short loss, for the end of test mode to clear
      reset_window = 1;
      lock_glitch(1'b0, dropped);
      model.lock_loss(1'b1);
      ref_cycles(6);
      reg_expect(ADDR_STATUS, 32'h302, model.status(32'h100), "CORE_RUNNING and LOCK_LOST before test mode");

      // Shift with random chain inputs
      links_on   = 0;
      x_check_on = 0;
      decl_valid = 1'b0;
      prov_valid = 8'd0;
      disp_ready = 8'd0;
      @(negedge clk_ref);
      test_mode     = 1'b1;
      scan_en       = 1'b1;
      test_clock_on = 1;
      for (int shift = 0; shift < 300; shift++) begin
        @(negedge clk_test);

        // The forwarded clock follows the test clock, one edge for each
        if (shift == 50)
          shift_start = cycle;
        if (shift == 250 && cycle - shift_start != 200)
          fail($sformatf("clk_core_out gave %0d edges in 200 clk_test periods of test mode",
                         cycle - shift_start));

        scan_in    = 8'(random_word());
        decl_data  = {random_word(), random_word(), random_word(), random_word(), random_word()};
        decl_valid = 1'(random_word());
        prov_valid = 8'(random_word());
        disp_ready = 8'(random_word());
        reg_req    = 1'b0;
      end

      // First round: rst_n reaches the logic directly in test mode
      @(negedge clk_test);
      decl_valid = 1'b0;
      prov_valid = 8'd0;
      disp_ready = 8'hFF;
      scan_en    = 1'b0;
      if (round == 0) begin
        rst_n = 1'b0;
        repeat (2)
          @(negedge clk_test);
        if (disp_valid !== 8'd0 || decl_ready !== 1'b0 || prov_ready !== 8'd0 || reg_ack !== 1'b0)
          fail($sformatf("outputs not reset by rst_n in test mode: disp_valid %b decl_ready %b prov_ready %b reg_ack %b",
                         disp_valid, decl_ready, prov_ready, reg_ack));
      end

      // Leave test mode and reset
      test_mode  = 1'b0;
      rst_n      = 1'b0;
      model.reference_reset();
      test_clock_on = 0;
      x_check_on = 0;
      fork
        begin
          repeat (40) begin
            @(posedge clk_core_out);
            if (disp_valid !== 8'd0)
              fail($sformatf("disp_valid %b in a functional cycle after test mode", disp_valid));
            if (decl_ready === 1'b1)
              fail("decl_ready high in a functional cycle after test mode");
          end
        end
      join_none
      ref_cycles(3);

      // STATUS read in the first cycle after the reset
      fork
        reg_read(ADDR_STATUS, data);
        begin
          ref_cycles(1);
          #(between(1, 9000) * 1ps);
          rst_n = 1'b1;
          ref_cycles(4);
        end
      join
      if ((data & 32'h202) !== 32'h0)
        fail($sformatf("STATUS reads %h in the first access after test mode, CORE_RUNNING and LOCK_LOST 0 expected", data));
      disp_ready = 8'd0;
      model.core_reset();
      links_on     = 1;
      x_check_on   = 1;
      closed_check = 1;
      running_declared   = 0;
      running_dispatched = 0;
      running_provides   = 0;
      reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after test mode");
      program_divider();
      program_ranges();
      wait_status(32'h1, 32'h1, 40, "LOCK after test mode");
      first = opening_task();
      push(first);
      enable_core(first);
      heavy_traffic();
      traffic_on = 0;
      drain();
    end

    // Loss of lock just before test mode, which is entered with no clk_test
    // edge, another loss in test mode, and an exit with rst_n high. The
    // catch is cleared as test mode starts, so nothing sets LOCK_LOST after
    // the exit.
    begin
      realtime rising;
      realtime fall;
      realtime exit_time;
      int      exit_edges;
      reset_window = 1;
      @(negedge clk_ref);
      rising = $realtime + period_ns / 2.0;
      fall   = clear_of_core(rising + 3.0);
      request_loss(1'b0, fall - rising, 0.5);
      #(fall + 0.2 - $realtime);
      links_on   = 0;
      x_check_on = 0;
      decl_valid = 1'b0;
      prov_valid = 8'd0;
      disp_ready = 8'd0;
      test_mode  = 1'b1;
      ref_cycles(2);
      request_loss(1'b0, 4.0, 3.0);
      ref_cycles(4);
      #1ns;
      test_mode = 1'b0;
      exit_time = $realtime;
      model.reference_reset();
      closed_check = 1;
      reg_read(ADDR_STATUS, data);

      // The reference reset synchronizer is clear from test mode, so the
      // domain leaves reset on the second clk_ref edge after the exit, and
      // a request raised at once is acknowledged on the fourth
      exit_edges = int'($ceil((ack_rose - exit_time) / period_ns));
      $display("NOTE first access after test mode with rst_n high: acknowledged on clk_ref edge %0d after the exit",
               exit_edges);
      if (exit_edges != 4)
        fail($sformatf("first access after test mode with rst_n high acknowledged on clk_ref edge %0d after the exit, 4 expected",
                       exit_edges));
      if ((data & 32'h202) !== 32'h0)
        fail($sformatf("STATUS reads %h in the first access after a loss just before test mode, CORE_RUNNING and LOCK_LOST 0 expected",
                       data));
      x_check_on = 1;
      for (int i = 0; i < 4; i++)
        reg_expect(ADDR_STATUS, 32'h302, 32'h100, "STATUS after a loss just before test mode");
      reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after a loss just before test mode");
      links_on = 1;
      model.core_reset();
      running_declared   = 0;
      running_dispatched = 0;
      running_provides   = 0;
      program_divider();
      program_ranges();
      wait_status(32'h1, 32'h1, 40, "LOCK after test mode");
      first = opening_task();
      push(first);
      enable_core(first);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: hints
  // ==========================================================================

  localparam int HINT_EVENT  = 500;
  localparam int HINT_POOL   = 400;   // first of the stream's events
  localparam int HINT_EVENTS = 48;
  localparam int HINT_STREAM = 1000;

  // Declarations offered one a cycle, each with at most one reference, must
  // be taken on consecutive edges
  task automatic check_back_to_back(string name, tsu_task group [$]);
    string gaps;
    bit    lost;
    gaps = "";
    lost = 0;
    for (int i = 1; i < group.size(); i++) begin
      gaps = {gaps, $sformatf(" %0d", group[i].declared_at - group[i - 1].declared_at)};
      if (group[i].declared_at != group[i - 1].declared_at + 1)
        lost = 1;
    end
    $display("NOTE %s: accepted with edge gaps%s", name, gaps);
    if (lost)
      fail($sformatf("%s: %0d declarations offered back to back were accepted with edge gaps%s, 1 expected",
                     name, group.size(), gaps));
  endtask

  // The cases run on their own in the hints run, and at the end of the
  // appends run, which sign-off's bench runs.
  task automatic run_hints();
    range_value[0] = 32'd0;
    range_value[1] = 32'd0;
    range_value[2] = 32'd0;
    range_value[3] = 32'd0;
    latency_min = 1;
    latency_max = 4;
    bring_up();
    hint_cases();
    finish_run();
  endtask

  task automatic hint_cases();
    int      idle_banks  [10] = '{0, 0, 1, 2, 3, 4, 5, 6, 7, 0};
    int      later_banks [8]  = '{4, 5, 6, 7, 0, 1, 2, 0};
    tsu_task group  [$];
    tsu_task stream [$];
    tsu_task t;
    tsu_task held;
    int      lost;

    // The stream is drawn before the cases, so that it does not depend on
    // the cycles that they take
    for (int i = 0; i < HINT_STREAM; i++) begin
      t = new_task();
      case (below(3))
        1:       require(t, HINT_POOL + below(HINT_EVENTS));
        2:       provide(t, HINT_POOL + below(HINT_EVENTS));
        default: ;
      endcase
      if (chance(30))
        hint(t, below(8));
      stream.push_back(t);
    end
    drain();
    cycles(20);

    // Idle block, two hinted tasks for bank 0 in a row
    for (int i = 0; i < 10; i++) begin
      t = new_task();
      hint(t, idle_banks[i]);
      group.push_back(t);
      push(t);
    end
    wait_declared(group[9]);
    check_back_to_back("idle block, hints 0 0 1 2 3 4 5 6 7 0", group);
    drain();
    $display("NOTE hints: bank 0 dispatched its first two tasks at cycles %0d and %0d",
             group[0].dispatched_at, group[1].dispatched_at);
    cycles(20);

    // Hinted task behind a chained append into its bank. The word held in
    // bank 3's dispatch register keeps the producer in its queue, so that
    // it is still a tail when its consumer is placed.
    cluster_hold[3] = 1;
    cycles(2);
    held = new_task();
    hint(held, 3);
    push(held);
    push(producer(HINT_EVENT, 3));
    drain_declarations();
    group.delete();
    t = new_task();
    require(t, HINT_EVENT);
    t.expect_bank = 3;
    group.push_back(t);
    t = new_task();
    hint(t, 3);
    group.push_back(t);
    foreach (later_banks[i]) begin
      t = new_task();
      hint(t, later_banks[i]);
      group.push_back(t);
    end
    foreach (group[i])
      push(group[i]);
    wait_declared(group[9]);
    check_back_to_back("chained append into bank 3, hints 3 4 5 6 7 0 1 2 0", group);
    cluster_hold[3] = 0;
    drain();

    // Stream of none or one reference. A lost cycle is counted, not judged,
    // because credits and queue use inside the banks cannot be told from
    // the ports.
    foreach (stream[i])
      push(stream[i]);
    wait_declared(stream[$]);
    lost = int'(stream[$].declared_at - stream[0].declared_at) - (stream.size() - 1);
    $display("NOTE hints: stream of %0d declarations with none or one reference, 30%% hinted, cycles lost %0d (%.1f per 1000)",
             stream.size(), lost, 1000.0 * real'(lost) / real'(stream.size()));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    model = new();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pll_div=%d", pll_div));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    repeat (4)
      void'(random_word());
    cluster_pll_ctrl::drop_lock = 1'b0;
    $display("NOTE run %s, seed %0d, clk_ref period %.2f ns, PLL_DIV %0d, clk_core period %.3f ns, %0d queues a bank",
             test_name, seed, period_ns, pll_div, core_period_ns(), QUEUES);

    case (test_name)
      "workload":  run_workload();
      "latency":   run_latency();
      "random":    run_random();
      "chains":    run_chains();
      "counted":   run_counted();
      "eventfile": run_eventfile();
      "resets":    run_resets();
      "registers": run_registers();
      "appends":   run_appends();
      "testmode":  run_testmode();
      "heads":     run_heads();
      "hints":     run_hints();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_run();
      end
    endcase
    end_run();
  end

endmodule
