// ============================================================================
// decl_assembly.sv                Wait assembly of one task
// ============================================================================

module decl_assembly
  import kinsale_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_mode,

  // Broadcast register B0
  input  logic [1:0]   bcast_valid,
  input  logic [27:0]  bcast_tag,

  // Renamed references
  output logic         result_ready,
  input  logic         result_valid,
  input  logic         result_last,
  input  logic         result_provide,
  input  logic [1:0]   result_index,
  input  logic [15:0]  result_wait,
  input  logic [3:0]   result_generation,

  // Descriptor of the oldest task in the pipeline
  output logic         descriptor_pop,
  input  logic [67:0]  head_descriptor,

  // Tail table
  output logic [13:0]  lookup_tag,
  input  logic [7:0]   lookup_match,
  input  logic [7:0]   entry_clear,
  input  logic [7:0]   entry_alloc,

  // Assembled task
  input  logic         place,
  output logic         task_complete,
  output logic [7:0]   wait_valid,
  output logic [7:0]   wait_counted,
  output logic [63:0]  wait_match,
  output logic [119:0] wait_body,
  output logic [3:0]   wait_count,
  output logic [31:0]  wait_select,
  output logic [15:0]  task_generation,
  output logic [63:0]  task_descriptor,
  output logic [3:0]   task_hint,
  output logic [3:0]   provision_valid,
  output logic [55:0]  provision_tag
);

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Two renamed references wait here while the task ahead is placed, so that
  // result_ready can come from a flop. Their waits take B0 like the others.
  logic        skid_last       [2];
  logic        skid_provide    [2];
  logic [1:0]  skid_index      [2];
  logic [15:0] skid_wait       [2];
  logic [3:0]  skid_generation [2];
  logic [15:0] skid_wait_now   [2];
  logic [15:0] result_wait_now;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write;
  logic        skid_read;
  logic        pop;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid_update
    decl_wait_update u_update (
      .wait_in     (skid_wait[entry]),
      .bcast_valid (bcast_valid),
      .bcast_tag   (bcast_tag),
      .wait_out    (skid_wait_now[entry])
    );
  end

  decl_wait_update u_result_update (
    .wait_in     (result_wait),
    .bcast_valid (bcast_valid),
    .bcast_tag   (bcast_tag),
    .wait_out    (result_wait_now)
  );

  // Skid pointers
  assign pop             = (skid_count != 2'd0) & (~task_complete | place);
  assign skid_count_next = skid_count + {1'b0, result_valid} - {1'b0, pop};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      skid_count   <= '0;
      skid_write   <= 1'b0;
      skid_read    <= 1'b0;
      result_ready <= 1'b1;
    end else begin
      skid_count   <= skid_count_next;
      skid_write   <= skid_write ^ result_valid;
      skid_read    <= skid_read ^ pop;
      result_ready <= skid_count_next != 2'd2;
    end
  end

  // Skid entries
  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (result_valid && skid_write == 1'(entry)) begin
        skid_last[entry]       <= result_last;
        skid_provide[entry]    <= result_provide;
        skid_index[entry]      <= result_index;
        skid_wait[entry]       <= result_wait_now;
        skid_generation[entry] <= result_generation;
      end else begin
        skid_wait[entry]       <= skid_wait_now[entry];
      end
    end
  end

  // Oldest reference
  logic        head_last;
  logic        head_provide;
  logic [1:0]  head_index;
  logic [2:0]  head_slot;
  logic [15:0] head_wait;
  logic [3:0]  head_generation;

  assign head_last       = skid_last[skid_read];
  assign head_provide    = skid_provide[skid_read];
  assign head_index      = skid_index[skid_read];
  assign head_slot       = {head_provide, head_index};
  assign head_wait       = skid_wait_now[skid_read];
  assign head_generation = skid_generation[skid_read];
  assign descriptor_pop  = pop & head_last;

  // --------------------------------------------------------------------------
  // Tail match of the entering wait
  // --------------------------------------------------------------------------

  // A wait on the task that is placed on this edge takes the tail entry that
  // this task receives, because the table does not hold it yet. The tag is
  // taken before the broadcast compare, which changes only counted waits.
  logic       follows;
  logic [7:0] head_match;
  logic [9:0] provision_event [4];

  assign lookup_tag = skid_wait[skid_read][13:0];

  always_comb begin
    follows = 1'b0;
    for (int slot = 0; slot < 4; slot++)
      if (provision_valid[slot]
          && {task_generation[4*slot +: 4], provision_event[slot]} == lookup_tag)
        follows = 1'b1;
  end

  assign head_match = (lookup_match & ~entry_clear) | (entry_alloc & {8{follows}});

  // --------------------------------------------------------------------------
  // Assembly buffer
  // --------------------------------------------------------------------------

  // Slots by reference, required 0 to 3 then provided 0 to 3
  logic [7:0][14:0] wait_body_q;
  logic [7:0][7:0]  wait_match_q;
  logic [15:0]      wait_updated [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_wait_update
    decl_wait_update u_update (
      .wait_in     ({wait_valid[slot], wait_body_q[slot]}),
      .bcast_valid (bcast_valid),
      .bcast_tag   (bcast_tag),
      .wait_out    (wait_updated[slot])
    );
  end

  // Valid bits and provisions
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      task_complete   <= 1'b0;
      wait_valid      <= '0;
      task_generation <= '0;
      provision_valid <= '0;
    end else begin
      if (place) begin
        task_complete   <= 1'b0;
        wait_valid      <= '0;
        task_generation <= '0;
        provision_valid <= '0;
      end else begin
        for (int slot = 0; slot < 8; slot++)
          wait_valid[slot] <= wait_updated[slot][WAIT_VALID];
      end
      if (pop) begin
        wait_valid[head_slot] <= head_wait[WAIT_VALID];
        // Constant selects only. A variable part-select write reaches the
        // flattened netlist as a select that starts below bit 0, which one
        // simulator reads wrongly.
        if (head_provide) begin
          provision_valid[head_index] <= 1'b1;
          for (int slot = 0; slot < 4; slot++)
            if (head_index == 2'(slot))
              task_generation[4*slot +: 4] <= head_generation;
        end
        if (head_last)
          task_complete <= 1'b1;
      end
    end
  end

  // Wait bodies, tail matches and descriptor
  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (pop && head_slot == 3'(slot)) begin
        wait_body_q[slot]  <= head_wait[14:0];
        wait_match_q[slot] <= head_match;
      end else begin
        wait_body_q[slot]  <= wait_updated[slot][14:0];
        wait_match_q[slot] <= wait_match_q[slot] & ~entry_clear;
      end
    end
    if (descriptor_pop) begin
      task_descriptor <= head_descriptor[63:0];
      task_hint       <= head_descriptor[67:64];
    end
    if (pop && head_provide)
      provision_event[head_index] <= head_wait[WAIT_EVENT +: 10];
  end

  // Outputs
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      wait_counted[slot]       = wait_body_q[slot][WAIT_COUNTED];
      wait_match[8*slot +: 8]  = wait_match_q[slot];
      wait_body[15*slot +: 15] = wait_body_q[slot];
    end
    for (int slot = 0; slot < 4; slot++)
      provision_tag[14*slot +: 14] = {task_generation[4*slot +: 4], provision_event[slot]};
  end

  // --------------------------------------------------------------------------
  // Packing for the append word
  // --------------------------------------------------------------------------

  // Field k of the append word takes the k-th wait left in slot order. The
  // choice is made from the waits of the next cycle and held in flops, to
  // keep it off the placement path.
  logic [7:0]  kept_valid;
  logic [2:0]  rank [8];
  logic [31:0] select_next;
  logic [3:0]  count_next;

  always_comb begin
    for (int slot = 0; slot < 8; slot++)
      kept_valid[slot] = (pop && head_slot == 3'(slot)) ? head_wait[WAIT_VALID]
                                                          : wait_updated[slot][WAIT_VALID];
    for (int slot = 0; slot < 8; slot++) begin
      rank[slot] = '0;
      for (int lower = 0; lower < slot; lower++)
        rank[slot] = rank[slot] + {2'd0, kept_valid[lower]};
    end
    select_next = '0;
    count_next  = '0;
    for (int slot = 0; slot < 8; slot++) begin
      count_next = count_next + {3'd0, kept_valid[slot]};
      if (kept_valid[slot] && rank[slot] < 3'(WAITS))
        select_next[8*rank[slot][1:0] + slot] = 1'b1;
    end

    // The first wait of the next task enters as the task ahead leaves
    if (place) begin
      select_next                    = '0;
      select_next[{2'd0, head_slot}] = pop & head_wait[WAIT_VALID];
      count_next                     = {3'd0, pop & head_wait[WAIT_VALID]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      wait_count  <= '0;
      wait_select <= '0;
    end else begin
      wait_count  <= count_next;
      wait_select <= select_next;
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

  for (genvar slot = 0; slot < 8; slot++) begin : g_counted_range
    counted_in_range: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
      !(wait_valid[slot] && wait_body_q[slot][WAIT_COUNTED])
      || wait_body_q[slot][WAIT_VALUE +: 4] inside {[4'd1:4'd8]})
      else $error("counted wait out of range");
  end

  place_only_complete: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !place || task_complete)
    else $error("task placed before it is assembled");

  skid_no_overflow: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !(result_valid && skid_count == 2'd2))
    else $error("skid buffer overflow");

endmodule
