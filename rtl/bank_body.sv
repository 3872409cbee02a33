// ============================================================================
// bank_body.sv                    Queue bodies, refill and append credits
// ============================================================================

module bank_body
  import kinsale_pkg::*;
#(
  parameter int QUEUES     = 32,
  parameter int INDEX_BITS = $clog2(QUEUES),
  parameter int ENTRY_BITS = DISP_BITS + WAITS*WAIT_BITS,
  parameter int BODY_BITS  = DISP_BITS + (WAITS-1)*WAIT_BITS
) (
  input  logic                  clk_core,
  input  logic                  test_mode,
  input  logic                  reset,
  input  logic [1:0]            bcast_valid,
  input  logic [2*TAG_BITS-1:0] bcast_tag,
  input  logic                  arrive_valid,
  input  logic [QUEUES-1:0]     arrive,
  input  logic [INDEX_BITS-1:0] arrive_queue,
  input  logic [QUEUES-1:0]     land_idle,
  input  logic                  body_landing,
  input  logic [BODY_BITS-1:0]  landing_data,
  input  logic [QUEUES-1:0]     take,
  input  logic                  grant_valid,
  input  logic [INDEX_BITS-1:0] take_queue,
  output logic [QUEUES-1:0]     body_empty,
  output logic [QUEUES-1:0]     refilling,
  output logic [QUEUES-1:0]     refill_done,
  output logic [ENTRY_BITS-1:0] refill_entry,
  output logic                  append_credit
);

  localparam int SLOTS      = 7;
  localparam int ROW_BITS   = 8;
  localparam int WIDE_BITS  = ROW_BITS + 2;
  localparam int PLACE_BITS = INDEX_BITS + 3;
  localparam int DESC_BITS  = 64;
  localparam int BODY_WAITS = WAITS - 1;

  logic [2:0]            read_slot_q [QUEUES];
  logic [2:0]            count_q     [QUEUES];
  logic [QUEUES-1:0]     refilling_q;
  logic [QUEUES-1:0]     refill_start;
  logic [2:0]            count_take  [QUEUES];
  logic [2:0]            count_hold  [QUEUES];
  logic [PLACE_BITS-1:0] landing_place;
  logic [PLACE_BITS-1:0] fetch_place;

  logic [2:0]            arrive_read_slot;
  logic [2:0]            fetch_read_slot;
  logic [2:0]            arrive_count;
  logic [3:0]            slot_sum;
  logic [2:0]            landing_slot;

  logic                  fetch_valid_q;
  logic [INDEX_BITS-1:0] fetch_queue_q;
  logic [2:0]            fetch_slot;
  logic                  read_valid_q;
  logic [INDEX_BITS-1:0] read_queue_q;

  logic                  claim_valid;
  logic [BODY_BITS-1:0]  claim_data;
  logic                  buffer_write;
  logic [PLACE_BITS-1:0] buffer_place;
  logic [BODY_BITS-1:0]  buffer_data;

  logic [WIDE_BITS-1:0]  fetch_row;
  logic [WIDE_BITS-1:0]  buffer_row;
  logic                  sram_enable;
  logic [WIDE_BITS-1:0]  sram_row;
  logic [ROW_BITS-1:0]   sram_address;
  logic [BODY_BITS-1:0]  sram_read;
  logic [BODY_BITS-1:0]  refill_body;
  logic [WAIT_BITS-1:0]  snooped_wait [BODY_WAITS];

  logic                  head_credit_q;
  logic [2:0]            credit_owed_q;
  logic [2:0]            credit_total;

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign body_empty[q]   = (count_q[q] == 3'd0);
    assign refill_start[q] = take[q] & ~body_empty[q];
    assign refill_done[q]  = read_valid_q & (read_queue_q == INDEX_BITS'(q));

    // Both counts are ready before the take, which hangs on disp_ready. A
    // task that arrives as the head leaves over an empty body lands in the
    // head.
    assign count_take[q] = body_empty[q] ? 3'd0 : count_q[q] - 3'd1 + {2'b00, arrive[q]};
    assign count_hold[q] = count_q[q] + {2'b00, arrive[q] & ~land_idle[q]};

    always_ff @(posedge clk_core) begin
      if (reset) begin
        read_slot_q[q] <= 3'd0;
        count_q[q]     <= 3'd0;
        refilling_q[q] <= 1'b0;
      end else begin
        if (refill_start[q]) begin
          read_slot_q[q] <= (read_slot_q[q] == 3'(SLOTS - 1)) ? 3'd0 : read_slot_q[q] + 3'd1;
        end
        count_q[q]     <= take[q] ? count_take[q] : count_hold[q];
        refilling_q[q] <= refill_start[q] | (refilling_q[q] & ~refill_done[q]);
      end
    end
  end

  assign refilling = refilling_q;

  // ==========================================================================
  // Body landing slot
  // ==========================================================================

  // A head leaving in this cycle moves both pointers by one, so the old
  // pair gives the same slot.
  always_comb begin
    arrive_read_slot = '0;
    arrive_count     = '0;
    for (int q = 0; q < QUEUES; q++) begin
      arrive_read_slot = arrive_read_slot | ({3{arrive[q]}} & read_slot_q[q]);
      arrive_count     = arrive_count     | ({3{arrive[q]}} & count_q[q]);
    end
  end

  assign slot_sum      = {1'b0, arrive_read_slot} + {1'b0, arrive_count};
  assign landing_slot  = (slot_sum >= 4'(SLOTS)) ? 3'(slot_sum - 4'(SLOTS)) : slot_sum[2:0];
  assign landing_place = {arrive_queue, landing_slot};

  // ==========================================================================
  // Refill pipeline
  // ==========================================================================

  // Fetch: the cycle after the take. The read pointer has already moved on,
  // so the slot to read is the one before it. The fetch queue follows every
  // grant, taken or not, which keeps disp_ready off its enable.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      fetch_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      fetch_valid_q <= |refill_start;
      read_valid_q  <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_valid) begin
      fetch_queue_q <= take_queue;
    end
    read_queue_q <= fetch_queue_q;
  end

  // An AND-OR select, like the landing slot's, so that a queue number above
  // the last queue reads zero and not an unknown.
  always_comb begin
    fetch_read_slot = '0;
    for (int q = 0; q < QUEUES; q++) begin
      fetch_read_slot = fetch_read_slot | ({3{fetch_queue_q == INDEX_BITS'(q)}} & read_slot_q[q]);
    end
  end

  assign fetch_slot  = (fetch_read_slot == 3'd0) ? 3'(SLOTS - 1) : fetch_read_slot - 3'd1;
  assign fetch_place = {fetch_queue_q, fetch_slot};

  // Append buffer
  bank_append_buffer #(
    .ENTRIES    (CREDITS),
    .PLACE_BITS (PLACE_BITS),
    .BODY_BITS  (BODY_BITS)
  ) u_buffer (
    .clk_core      (clk_core),
    .test_mode     (test_mode),
    .reset         (reset),
    .arrive        (arrive_valid),
    .body_landing  (body_landing),
    .landing_place (landing_place),
    .landing_data  (landing_data),
    .lookup        (fetch_valid_q),
    .lookup_place  (fetch_place),
    .claim_valid   (claim_valid),
    .claim_data    (claim_data),
    .write         (buffer_write),
    .write_place   (buffer_place),
    .write_data    (buffer_data)
  );

  // Queue macros
  // A refill read takes the port even when the buffer holds its entry, so
  // the drain never waits on the place compare.
  assign fetch_row    = WIDE_BITS'(fetch_queue_q) * WIDE_BITS'(SLOTS) + WIDE_BITS'(fetch_slot);
  assign buffer_row   = WIDE_BITS'(buffer_place[PLACE_BITS-1:3]) * WIDE_BITS'(SLOTS) + WIDE_BITS'(buffer_place[2:0]);
  assign sram_enable  = fetch_valid_q | buffer_write;
  assign sram_row     = fetch_valid_q ? fetch_row : buffer_row;
  assign sram_address = sram_row[ROW_BITS-1:0];

  queue_sram u_descriptor_sram (
    .clk         (clk_core),
    .test_enable (test_mode),
    .enable      (sram_enable),
    .write       (buffer_write),
    .address     (sram_address),
    .write_data  (buffer_data[DESC_BITS-1:0]),
    .read_data   (sram_read[DESC_BITS-1:0])
  );

  queue_sram u_wait_sram (
    .clk         (clk_core),
    .test_enable (test_mode),
    .enable      (sram_enable),
    .write       (buffer_write),
    .address     (sram_address),
    .write_data  (buffer_data[BODY_BITS-1:DESC_BITS]),
    .read_data   (sram_read[BODY_BITS-1:DESC_BITS])
  );

  // Refill snoop
  assign refill_body = claim_valid ? claim_data : sram_read;

  for (genvar k = 0; k < BODY_WAITS; k++) begin : g_snoop
    bank_wait_compare u_compare (
      .wait_in     (refill_body[DISP_BITS + k*WAIT_BITS +: WAIT_BITS]),
      .bcast_valid (bcast_valid),
      .bcast_tag   (bcast_tag),
      .wait_out    (snooped_wait[k]),
      .changed     ()
    );
    assign refill_entry[DISP_BITS + k*WAIT_BITS +: WAIT_BITS] = snooped_wait[k];
  end

  assign refill_entry[DISP_BITS-1:0]          = refill_body[DISP_BITS-1:0];
  assign refill_entry[ENTRY_BITS-1:BODY_BITS] = '0;

  // ==========================================================================
  // Append credits
  // ==========================================================================

  // A head landing, a drained entry and a refill served from the buffer can
  // free up to three credits in one cycle, and the port sends one a cycle.
  // Head landings count one cycle late, because they hang on the select.
  assign credit_total = credit_owed_q + {2'b00, head_credit_q} + {2'b00, buffer_write} + {2'b00, claim_valid};

  always_ff @(posedge clk_core) begin
    if (reset) begin
      head_credit_q <= 1'b0;
      credit_owed_q <= 3'd0;
      append_credit <= 1'b0;
    end else begin
      head_credit_q <= arrive_valid & ~body_landing;
      credit_owed_q <= credit_total - {2'b00, credit_total != 3'd0};
      append_credit <= (credit_total != 3'd0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start when a reset of two cycles or more ends, because
  // from an arbitrary power-up state the registers and the inputs hold
  // anything until then, and the registered reset itself can be high
  // for a single cycle. Scan shift leaves the registers arbitrary again,
  // so test mode stops the checks until the next such reset.
  logic [1:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (test_mode) begin
      reset_cycles <= '0;
      checks_armed <= 1'b0;
    end else if (reset) begin
      reset_cycles <= (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
    end else begin
      checks_armed <= checks_armed | (reset_cycles == 2'd2);
      reset_cycles <= '0;
    end
  end

  a_queue_not_full: assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !arrive_valid || arrive_count != 3'(SLOTS));

  a_row_range: assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !sram_enable || sram_row < WIDE_BITS'(256));

  a_credit_bound: assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    credit_total <= 3'(CREDITS));

endmodule
