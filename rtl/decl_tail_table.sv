// ============================================================================
// decl_tail_table.sv              Queue tails with provisions
// ============================================================================

module decl_tail_table
  import kinsale_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_mode,

  // Dequeue reports
  input  logic [7:0]  dequeue_valid,
  input  logic [47:0] dequeue_queue,

  // Placement
  input  logic        place,
  input  logic        place_chain,
  input  logic [7:0]  place_entry,
  input  logic [2:0]  place_bank,
  input  logic [5:0]  place_queue,
  input  logic [3:0]  provision_valid,
  input  logic [55:0] provision_tag,

  // Entries
  output logic [7:0]  entry_valid,
  output logic [23:0] entry_bank,
  output logic [47:0] entry_queue,
  output logic [7:0]  entry_full,
  output logic [7:0]  entry_clear,
  output logic [7:0]  entry_alloc,

  // Lookup of one tag
  input  logic [13:0] lookup_tag,
  output logic [7:0]  lookup_match
);

  logic [2:0]  bank       [8];
  logic [5:0]  queue      [8];
  logic [3:0]  count      [8];
  logic [3:0]  tag_valid  [8];
  logic [13:0] tag        [8][4];
  logic [3:0]  count_left [8];
  logic [7:0]  dequeued;
  logic [7:0]  emptied;
  logic [7:0]  free_entry;
  logic [7:0]  alloc_index;
  logic [2:0]  victim;
  logic        has_free;

  // --------------------------------------------------------------------------
  // Dequeues
  // --------------------------------------------------------------------------

  // A report is matched to the entries when it arrives and counted on the
  // next edge, as the occupancy counters count it. An entry allocated on
  // that edge keeps the match only if it stays on the same queue.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      dequeued <= '0;
    end else begin
      for (int entry = 0; entry < 8; entry++)
        dequeued[entry] <= dequeue_valid[bank[entry]]
                           && dequeue_queue[6*bank[entry] +: 6] == queue[entry]
                           && !(entry_alloc[entry] && !place_chain);
    end
  end

  // An entry dies when its queue runs empty, because its task has then left,
  // and when another task is appended behind it.
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      count_left[entry] = count[entry] - {3'd0, dequeued[entry]};
      emptied[entry]    = count_left[entry] == 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  // A chained task takes over the entry of its predecessor. Others take the
  // lowest free entry, or else the entries in turn.
  assign free_entry = ~entry_valid & (entry_valid + 8'd1);
  assign has_free   = ~&entry_valid;

  always_comb begin
    if (place_chain)
      alloc_index = place_entry;
    else if (has_free)
      alloc_index = free_entry;
    else
      alloc_index = 8'd1 << victim;
  end

  assign entry_alloc = (place && provision_valid != 4'd0) ? alloc_index : 8'd0;
  assign entry_clear = (entry_valid & (emptied | (place && place_chain ? place_entry : 8'd0)))
                       | entry_alloc;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entry_valid <= '0;
      victim      <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_clear) | entry_alloc;
      if (place && provision_valid != 4'd0 && !place_chain && !has_free)
        victim <= victim + 3'd1;
    end
  end

  // Entry contents
  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (entry_alloc[entry]) begin
        bank[entry]      <= place_bank;
        queue[entry]     <= place_queue;
        count[entry]     <= (place_chain ? count_left[entry] : 4'd0) + 4'd1;
        tag_valid[entry] <= provision_valid;
        for (int slot = 0; slot < 4; slot++)
          tag[entry][slot] <= provision_tag[14*slot +: 14];
      end else begin
        count[entry]     <= count_left[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_bank[3*entry +: 3]  = bank[entry];
      entry_queue[6*entry +: 6] = queue[entry];
      entry_full[entry]         = count[entry] == 4'd8;
      lookup_match[entry]       = 1'b0;
      for (int slot = 0; slot < 4; slot++)
        if (entry_valid[entry] && tag_valid[entry][slot] && tag[entry][slot] == lookup_tag)
          lookup_match[entry] = 1'b1;
    end
  end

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

  tail_count_in_range: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !(place && place_chain) || (place_entry & entry_valid & ~entry_full) != 8'd0)
    else $error("chained append behind a full or missing tail");

endmodule
