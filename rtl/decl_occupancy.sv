// ============================================================================
// decl_occupancy.sv               Queue occupancy and append credits
// ============================================================================

module decl_occupancy
  import kinsale_pkg::BANKS, kinsale_pkg::CREDITS;
#(
  parameter int QUEUES = kinsale_pkg::QUEUES
) (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_mode,

  // Bank reports
  input  logic [7:0]  dequeue_valid,
  input  logic [47:0] dequeue_queue,
  input  logic [7:0]  append_credit,

  // Append register A0 and the placement of this cycle
  input  logic [7:0]  append_valid,
  input  logic [5:0]  append_queue,
  input  logic        place,
  input  logic [7:0]  place_bank,

  // Per bank
  output logic [7:0]  candidate_valid,
  output logic [47:0] candidate_queue,
  output logic [7:0]  credit_valid
);

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // Counters take an append from A0, one edge after the placement, and the
  // empty queues found from them are one edge old as well. The two lowest
  // are kept, so that the bank of the task in A0 can offer the second when
  // that task took the lowest, without waiting a cycle for the counters.
  logic [BANKS-1:0][QUEUES-1:0][3:0] occupancy;
  logic [QUEUES-1:0]                 empty_next  [BANKS];
  logic [QUEUES-1:0]                 up          [BANKS];
  logic [QUEUES-1:0]                 down        [BANKS];
  logic [7:0]                        lowest_valid;
  logic [7:0]                        second_valid;
  logic [7:0]                        second_found;
  logic [5:0]                        lowest_queue [BANKS];
  logic [5:0]                        lowest_next  [BANKS];
  logic [5:0]                        second_queue [BANKS];
  logic [5:0]                        second_next  [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lowest_next[bank] = '0;
      for (int queue = QUEUES - 1; queue >= 0; queue--) begin
        up[bank][queue]   = append_valid[bank] && append_queue == 6'(queue)
                            && !(dequeue_valid[bank] && dequeue_queue[6*bank +: 6] == 6'(queue));
        down[bank][queue] = dequeue_valid[bank] && dequeue_queue[6*bank +: 6] == 6'(queue)
                            && !(append_valid[bank] && append_queue == 6'(queue));
        empty_next[bank][queue] = up[bank][queue]   ? 1'b0
                                : down[bank][queue] ? occupancy[bank][queue] == 4'd1
                                :                     occupancy[bank][queue] == 4'd0;
        if (empty_next[bank][queue])
          lowest_next[bank] = 6'(queue);
      end
    end
  end

  // Second lowest empty queue
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      second_next[bank]  = '0;
      second_found[bank] = 1'b0;
      for (int queue = QUEUES - 1; queue >= 0; queue--)
        if (empty_next[bank][queue] && 6'(queue) != lowest_next[bank]) begin
          second_next[bank]  = 6'(queue);
          second_found[bank] = 1'b1;
        end
    end
  end

  // Counters and lowest empty queue. An append and a dequeue of one queue
  // in the same cycle set neither up nor down, so the two never meet and
  // one adder of +1 or -1 serves both.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      occupancy    <= '0;
      lowest_valid <= '0;
      second_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int queue = 0; queue < QUEUES; queue++)
          occupancy[bank][queue] <= occupancy[bank][queue]
                                    + {{3{down[bank][queue]}}, up[bank][queue] | down[bank][queue]};
        lowest_valid[bank] <= empty_next[bank] != '0;
        second_valid[bank] <= second_found[bank];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    lowest_queue <= lowest_next;
    second_queue <= second_next;
  end

  // Candidates. A0 holds the only placement that the registered queues have
  // not seen. If it took the lowest empty queue of its bank, the second is
  // offered; a chained append leaves the lowest empty queue as it was.
  logic [7:0] lowest_taken;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lowest_taken[bank]           = append_valid[bank] && append_queue == lowest_queue[bank];
      candidate_valid[bank]        = lowest_taken[bank] ? second_valid[bank] : lowest_valid[bank];
      candidate_queue[6*bank +: 6] = lowest_taken[bank] ? second_queue[bank] : lowest_queue[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [2:0] credit      [BANKS];
  logic [2:0] credit_next [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_next[bank]  = credit[bank] + {2'd0, append_credit[bank]}
                           - {2'd0, place && place_bank[bank]};
      credit_valid[bank] = credit[bank] != 3'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      for (int bank = 0; bank < BANKS; bank++)
        credit[bank] <= 3'(CREDITS);
    end else begin
      credit <= credit_next;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks start when a reset of two cycles or more ends, because
  // from an arbitrary power-up state the registers and the inputs hold
  // anything until then, and the registered reset itself can be high
  // for a single cycle. Scan shift leaves the registers arbitrary again,
  // so test mode stops the checks until the next such reset. Only the
  // checks read test_mode here.
  logic [1:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (test_mode) begin
      reset_cycles <= '0;
      checks_armed <= 1'b0;
    end else if (core_reset) begin
      reset_cycles <= (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
    end else begin
      checks_armed <= checks_armed | (reset_cycles == 2'd2);
      reset_cycles <= '0;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_checks
    append_with_credit: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
      !(place && place_bank[bank]) || credit[bank] != 3'd0)
      else $error("append without credit");

    credit_in_range: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
      credit_next[bank] <= 3'(CREDITS))
      else $error("credit returned beyond the start value");

    append_to_open_queue: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
      !append_valid[bank] || append_queue < 6'(QUEUES)
                             && occupancy[bank][append_queue[$clog2(QUEUES)-1:0]] != 4'd8)
      else $error("append to a full queue");

    candidate_empty: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
      !candidate_valid[bank]
      || occupancy[bank][candidate_queue[6*bank+:$clog2(QUEUES)]] == 4'd0
         && !(append_valid[bank] && append_queue == candidate_queue[6*bank +: 6]))
      else $error("offered queue is not empty");

    dequeue_from_used_queue: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
      !dequeue_valid[bank] || dequeue_queue[6*bank +: 6] < 6'(QUEUES)
                              && occupancy[bank][dequeue_queue[6*bank+:$clog2(QUEUES)]] != 4'd0)
      else $error("dequeue from an empty queue");
  end

endmodule
