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
  localparam int PORT_CLEAR  = 5;     // clk_core edges from a fall of LOCK or ENABLE to closed ports
  localparam int WAIT_LIMIT  = 20000; // clk_core cycles any single wait may take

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
  int      seed          = 1;
  string   test_name     = "workload";
  longint  cycle         = 0;
  bit      test_clock_on = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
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

  always @(posedge clk) begin
    int      number;
    int      index;
    tsu_task t;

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
        if (disp_pending[b]) begin
          if (disp_valid[b] !== 1'b1) begin
            if (!reset_window)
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
  int reset_edges    = 0;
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
    // The register port is judged from the third edge of a reset on
    if (!rst_n && reset_edges >= 2 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b during rst_n", reg_ack));
    reset_edges    = rst_n ? 0 : reset_edges + 1;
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
                            input string what);
    bit [31:0] data;
    reg_read(address, data);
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

  // ==========================================================================
  // Bring-up, resets and counters
  // ==========================================================================

  bit [31:0] range_value [4]  = '{default: 0};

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

  task automatic enable_core(tsu_task first = null);
    longint acknowledged;
    decl_ready_seen = 0;
    reg_write_word(ADDR_CONTROL, 32'd1);
    acknowledged   = cycle;
    clearing_from  = acknowledged + 8;
    clearing_until = acknowledged + 100;
    closed_check   = 0;
    reset_window   = 0;
    reg_expect(ADDR_DECLARED, 32'hFFFF_FFFF, 32'h0, "TASKS_DECLARED while the event file is cleared");
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "CORE_RUNNING while the event file is cleared");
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
    reg_write_word(ADDR_STATUS, 32'h100);
    reg_expect(ADDR_STATUS, 32'h103, 32'h003, "CORE_RESET_SEEN cleared while running");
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
    reg_expect(ADDR_STATUS, 32'h102, 32'h100, "CORE_RESET_SEEN and CORE_RUNNING after rst_n");
  endtask

  task automatic bring_up();
    tsu_task first;
    power_on();
    program_ranges();
    wait_status(32'h1, 32'h1, 40, "LOCK");
    first = opening_task();
    push(first);
    enable_core(first);
  endtask

  // Drop lock at a random phase, relock, drain the clusters and start again
  task automatic lock_loss(int hold_ns);
    longint dropped;
    #(between(0, 999) * 1ps);
    reset_window = 1;
    cluster_pll_ctrl::drop_lock = 1'b1;
    dropped = cycle;
    cycles(PORT_CLEAR);
    closed_check         = 1;
    provide_closed_check = 1;
    #(hold_ns * 1ns);
    if (last_open > dropped + 3)
      fail($sformatf("link ports still open %0d edges after LOCK fell", last_open - dropped + 1));
    cluster_pll_ctrl::drop_lock = 1'b0;
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "LOCK and CORE_RUNNING while lock is lost");
    #((26.0 * period_ns) * 1ns);
    provide_closed_check = 0;
    wait_status(32'h1, 32'h1, 40, "LOCK after relock");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after a loss of lock");
    reg_expect(ADDR_STATUS, 32'h102, 32'h100, "CORE_RESET_SEEN and CORE_RUNNING after a loss of lock");
    restart();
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
    wait_status(32'h103, 32'h101, 40, "CORE_RESET_SEEN and no CORE_RUNNING after ENABLE was cleared");
    restart();
  endtask

  task automatic reset_pin();
    bit [31:0] data;
    longint    asserted;
    #(between(0, 9999) * 1ps);
    reset_window   = 1;
    x_check_on     = 0;
    rst_n          = 1'b0;
    asserted       = cycle;
    cycles(3);
    if (last_open > asserted + 1)
      fail($sformatf("link ports still open %0d edges after rst_n fell", last_open - asserted + 1));
    closed_check         = 1;
    provide_closed_check = 1;
    ref_cycles(between(2, 6));
    fork
      reg_read(ADDR_ID, data);
      begin
        #(between(1, 9999) * 1ps);
        rst_n = 1'b1;
        provide_closed_check = 0;
        ref_cycles(4);
        x_check_on = 1;
      end
    join
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h in the first access after rst_n", data));
    reg_expect(ADDR_STATUS, 32'h102, 32'h100, "CORE_RESET_SEEN and CORE_RUNNING after rst_n");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after rst_n");
    reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd10, "PLL_DIV after rst_n");
    program_ranges();
    wait_status(32'h1, 32'h1, 40, "LOCK after rst_n");
    restart();
  endtask

  // Clusters drain while the core is held, then the next epoch starts
  task automatic restart();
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
    enable_core(first);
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
    for (int queue = 0; queue < 24; queue++) begin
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
    finish_run();
  endtask

  task automatic drain_declarations();
    wait_queue(0);
    while (declare_current >= 0 && !run_over)
      @(negedge clk);
    cycles(30);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic heavy_traffic();
    for (int c = 0; c < 8; c++)
      ready_percent[c] = between(60, 100);
    traffic_on = 1;
    cycles(between(300, 700));
  endtask

  task automatic run_resets();
    tsu_task old_task [$];
    tsu_task fresh [$];
    tsu_task c;
    tsu_task t;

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

    // Loss of lock at random phases, in the middle of traffic on every link
    for (int round = 0; round < 3; round++) begin
      heavy_traffic();
      lock_loss(between(20, 200));
      traffic_on = 0;
      drain();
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
    lock_loss(100);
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

    // ENABLE cleared in the middle of traffic
    heavy_traffic();
    enable_clear();
    traffic_on = 0;
    drain();

    // rst_n in the middle of traffic
    heavy_traffic();
    reset_pin();
    heavy_traffic();
    traffic_on = 0;
    drain();
    heavy_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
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
    reg_expect(ADDR_STATUS, 32'h2, 32'h0, "CORE_RUNNING after reset");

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

    // A divider that cannot lock, STATUS polls, then 10 again without rst_n
    wait_status(32'h1, 32'h1, 40, "LOCK");
    reg_write_word(ADDR_PLL_DIV, 32'd5);
    reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd5, "PLL_DIV written");
    for (int i = 0; i < 10; i++) begin
      ref_cycles(8);
      reg_expect(ADDR_STATUS, 32'h3, 32'h0, "LOCK with divider 5");
    end
    reg_write_word(ADDR_CONTROL, 32'd1);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE written without lock");
    reg_write_word(ADDR_PLL_DIV, 32'd10);
    reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd10, "PLL_DIV written back");
    wait_status(32'h1, 32'h1, 40, "LOCK after the divider returned to 10");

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
    reg_write_word(ADDR_PLL_DIV, 32'd8);
    reg_write_word(ADDR_RANGE, 32'h0);
    reg_write_word(ADDR_RANGE + 16'd12, 32'h0);
    reg_write_word(ADDR_STATUS, 32'h3);
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd10, "PLL_DIV written while ENABLE is 1");
    reg_expect(ADDR_RANGE, 32'h00FF_FFFF, range_value[0], "RANGE0 written while ENABLE is 1");
    reg_expect(ADDR_RANGE + 16'd12, 32'h00FF_FFFF, range_value[3], "RANGE3 written while ENABLE is 1");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
    for (int i = 0; i < 6; i++) begin
      cycles(150);
      reg_expect(ADDR_STATUS, 32'h103, 32'h003, "STATUS during traffic");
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

    // ENABLE cleared: the core is held and says so
    reset_window = 1;
    reg_write_word(ADDR_CONTROL, 32'h0);
    cycles(PORT_CLEAR);
    closed_check = 1;
    wait_status(32'h103, 32'h101, 40, "core reset after ENABLE was cleared");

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
    reset_window = 1;
    x_check_on   = 0;
    rst_n        = 1'b0;
    ref_cycles(3);
    reg_req      = 1'b0;
    ref_cycles(2);
    rst_n        = 1'b1;
    ref_cycles(4);
    x_check_on   = 1;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_n");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after rst_n");
    program_ranges();
    wait_status(32'h1, 32'h1, 40, "LOCK after rst_n");
    restart();
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS after the restart");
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

      // Many ready heads and a few short chains in one bank
      burst.delete();
      for (int i = 0; i < 24; i++) begin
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
    for (int i = 0; i < 44; i++) begin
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

    // Refills hold the queue macros of one bank while body appends wait in
    // its append buffer and heads land beside them, so that entries drain,
    // refills are served from the buffer and heads land in the same cycles.
    // A credit lost on the way would leave the bank with fewer appends in
    // flight, and the hinted tasks at the end need all of them.
    for (int round = 0; round < 24; round++) begin
      tsu_task lead [8];
      tsu_task middle [8];
      tsu_task follow [$];
      int      offset;
      bank   = round % 8;
      offset = 3 * (round / 8) - 3;
      cluster_hold[bank] = 1;
      cycles(2);
      push(producer(830, bank));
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
      end
      drain_declarations();
      follow.delete();
      for (int i = 0; i < 8; i++) begin
        t = new_task();
        require(t, 840 + i);
        t.latency = 1;
        follow.push_back(t);
        follow.push_back(producer(848 + i, bank));
      end
      if (offset < 0) begin
        foreach (follow[i])
          push(follow[i]);
        cycles(-offset);
      end
      cluster_hold[bank] = 0;
      if (offset >= 0) begin
        cycles(offset);
        foreach (follow[i])
          push(follow[i]);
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

  localparam int HEADS       = 192;

  tsu_task   group_source [2][3];
  int        group_event  [2][12];
  tsu_task   pair_holder  [4];
  tsu_task   lock_holder  [2];

  // Tag groups come from three producers: one released alone, two together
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
    for (int w = 0; w < HEADS - 3; w++) begin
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
    tsu_task first;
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
      repeat (300) begin
        @(negedge clk_test);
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
      ref_cycles(4);
      rst_n = 1'b1;
      ref_cycles(4);
      disp_ready = 8'd0;
      model.core_reset();
      links_on     = 1;
      x_check_on   = 1;
      closed_check = 1;
      running_declared   = 0;
      running_dispatched = 0;
      running_provides   = 0;
      reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after test mode");
      program_ranges();
      wait_status(32'h1, 32'h1, 40, "LOCK after test mode");
      first = opening_task();
      push(first);
      enable_core(first);
      heavy_traffic();
      traffic_on = 0;
      drain();
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    model = new();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    repeat (4)
      void'(random_word());
    cluster_pll_ctrl::drop_lock = 1'b0;
    $display("NOTE run %s, seed %0d, clk_ref period %.2f ns", test_name, seed, period_ns);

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
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_run();
      end
    endcase
    end_run();
  end

endmodule
