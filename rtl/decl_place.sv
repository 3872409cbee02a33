// ============================================================================
// decl_place.sv                   Placement rule and append register A0
// ============================================================================

module decl_place
  import kinsale_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_mode,

  // Broadcast register B0
  input  logic [1:0]   bcast_valid,
  input  logic [27:0]  bcast_tag,

  // Assembled task
  input  logic         task_complete,
  input  logic [7:0]   wait_valid,
  input  logic [7:0]   wait_counted,
  input  logic [63:0]  wait_match,
  input  logic [119:0] wait_body,
  input  logic [3:0]   wait_count,
  input  logic [31:0]  wait_select,
  input  logic [15:0]  task_generation,
  input  logic [63:0]  task_descriptor,
  input  logic [3:0]   task_hint,

  // Tail table
  input  logic [7:0]   entry_valid,
  input  logic [23:0]  entry_bank,
  input  logic [47:0]  entry_queue,
  input  logic [7:0]   entry_full,

  // Empty queues and credits
  input  logic [7:0]   candidate_valid,
  input  logic [47:0]  candidate_queue,
  input  logic [7:0]   credit_valid,

  // Decision
  output logic         place,
  output logic         place_chain,
  output logic [7:0]   place_entry,
  output logic [2:0]   place_bank,
  output logic [7:0]   place_bank_select,
  output logic [5:0]   place_queue,

  // Append register A0
  output logic [7:0]   append_valid,
  output logic [149:0] append_word
);

  // --------------------------------------------------------------------------
  // Task shape
  // --------------------------------------------------------------------------

  // The decision reads the waits as they stand at the start of the cycle. A
  // wait that B0 clears in this cycle leaves the append word but still counts
  // here, which can only delay a task or send it to an empty queue.
  logic       no_wait;
  logic       leavable;
  logic       chain_shape;
  logic [7:0] covers;
  logic [7:0] chain_fit;

  assign no_wait     = wait_count == 4'd0;
  assign leavable    = wait_count <= 4'(WAITS);
  assign chain_shape = wait_count != 4'd0 && wait_count <= 4'd3
                       && (wait_valid & wait_counted) == 8'd0;

  // Tail entries that hold every wait
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      covers[entry] = 1'b1;
      for (int slot = 0; slot < 8; slot++)
        if (wait_valid[slot] && !wait_match[8*slot + entry])
          covers[entry] = 1'b0;
    end
  end

  assign chain_fit   = entry_valid & ~entry_full & covers & {8{chain_shape}};
  assign place_entry = chain_fit & (~chain_fit + 8'd1);

  // --------------------------------------------------------------------------
  // Bank search
  // --------------------------------------------------------------------------

  logic [2:0] chain_bank;
  logic [5:0] chain_queue;
  logic [7:0] entry_credit;
  logic       hinted;
  logic [2:0] hint_bank;
  logic [7:0] eligible;
  logic [2:0] last_bank;
  logic [2:0] search_bank;
  logic       search_found;
  logic [2:0] bank;
  logic       bank_ready;

  // Queue of the chosen tail
  always_comb begin
    chain_bank  = '0;
    chain_queue = '0;
    for (int entry = 0; entry < 8; entry++)
      if (place_entry[entry]) begin
        chain_bank  = chain_bank  | entry_bank[3*entry +: 3];
        chain_queue = chain_queue | entry_queue[6*entry +: 6];
      end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++)
      entry_credit[entry] = credit_valid[entry_bank[3*entry +: 3]];
  end

  assign hinted    = no_wait & task_hint[3];
  assign hint_bank = task_hint[2:0];
  assign eligible  = candidate_valid & credit_valid;

  // Round robin from the bank after the last one searched for
  always_comb begin
    search_bank  = '0;
    search_found = 1'b0;
    for (int step = 8; step >= 1; step--)
      if (eligible[3'(last_bank + 3'(step))]) begin
        search_bank  = last_bank + 3'(step);
        search_found = 1'b1;
      end
  end

  // Rules in order
  assign place_chain = chain_fit != 8'd0;

  always_comb begin
    if (place_chain) begin
      bank        = chain_bank;
      place_queue = chain_queue;
      bank_ready  = (place_entry & entry_credit) != 8'd0;
    end else if (hinted) begin
      bank        = hint_bank;
      place_queue = candidate_queue[6*hint_bank +: 6];
      bank_ready  = eligible[hint_bank];
    end else begin
      bank        = search_bank;
      place_queue = candidate_queue[6*search_bank +: 6];
      bank_ready  = search_found;
    end
  end

  assign place             = task_complete & leavable & bank_ready;
  assign place_bank        = bank;
  assign place_bank_select = place ? 8'd1 << bank : 8'd0;

  // Search pointer
  always_ff @(posedge clk_core) begin
    if (core_reset)
      last_bank <= 3'd7;
    else if (place && !place_chain && !hinted)
      last_bank <= search_bank;
  end

  // --------------------------------------------------------------------------
  // Append register A0
  // --------------------------------------------------------------------------

  // The waits are packed into the four fields in slot order and then take
  // B0 of this cycle. From A0 on, the bank's landing compare takes over.
  logic [15:0] field [WAITS];
  logic [15:0] field_now [WAITS];
  logic [63:0] packed_waits;

  always_comb begin
    for (int index = 0; index < WAITS; index++) begin
      field[index] = '0;
      for (int slot = 0; slot < 8; slot++)
        if (wait_select[8*index + slot])
          field[index] = field[index] | {1'b1, wait_body[15*slot +: 15]};
    end
  end

  for (genvar index = 0; index < WAITS; index++) begin : g_field
    decl_wait_update u_update (
      .wait_in     (field[index]),
      .bcast_valid (bcast_valid),
      .bcast_tag   (bcast_tag),
      .wait_out    (field_now[index])
    );

    // A counted wait of eight releases is written as 0
    always_comb begin
      packed_waits[16*index +: 16] = field_now[index];
      if (field_now[index][WAIT_COUNTED])
        packed_waits[16*index + WAIT_VALUE + 3] = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      append_valid <= '0;
    else
      append_valid <= place_bank_select;
  end

  // The word is loaded in every cycle, because only the valid bits tell a
  // bank to take it.
  always_ff @(posedge clk_core) begin
    append_word[APP_QUEUE +: 6]  <= place_queue;
    append_word[APP_DESC  +: 64] <= task_descriptor;
    append_word[APP_GENS  +: 16] <= task_generation;
    append_word[APP_WAITS +: 64] <= packed_waits;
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

  waits_at_launch: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !place || wait_count <= 4'(WAITS))
    else $error("task leaves with more than four waits");

  chain_without_counted: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !(place && place_chain) || ((wait_valid & wait_counted) == 8'd0 && wait_count <= 4'd3))
    else $error("chained task with a counted wait or more than three waits");

endmodule
