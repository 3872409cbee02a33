// ============================================================================
// sched_bank.sv                   Bank partition of the task scheduler
// ============================================================================

module sched_bank
  import kinsale_pkg::*;
#(
  parameter int QUEUES = kinsale_pkg::QUEUES
) (
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   link_open,
  input  logic                   append_valid,
  input  logic [APPEND_BITS-1:0] append_word,
  output logic                   append_credit,
  input  logic [1:0]             bcast_valid,
  input  logic [2*TAG_BITS-1:0]  bcast_tag,
  output logic                   dequeue_valid,
  output logic [QUEUE_BITS-1:0]  dequeue_queue,
  output logic                   disp_valid,
  input  logic                   disp_ready,
  output logic [DISP_BITS-1:0]   disp_data,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  localparam int INDEX_BITS = $clog2(QUEUES);
  localparam int COPY_HEADS = 8;
  localparam int COPIES     = (QUEUES + COPY_HEADS - 1) / COPY_HEADS;
  localparam int ENTRY_BITS = DISP_BITS + WAITS*WAIT_BITS;
  localparam int BODY_BITS  = DISP_BITS + (WAITS-1)*WAIT_BITS;

  // Input registers
  logic                   reset;
  logic                   link_open_q;
  logic                   ports_open;
  logic                   append_valid_q;
  logic [APPEND_BITS-1:0] append_word_q;
  logic [1:0]             bcast_valid_q [COPIES];
  logic [2*TAG_BITS-1:0]  bcast_tag_q   [COPIES];
  logic                   append_clk;
  logic                   bcast_clk;

  // Landing
  logic [QUEUE_BITS-1:0]  arrive_number;
  logic [INDEX_BITS-1:0]  arrive_queue;
  logic [QUEUES-1:0]      arrive;
  logic [WAIT_BITS-1:0]   landing_wait [WAITS];
  logic [WAITS-1:0]       landing_valid;
  logic [WAITS-1:0]       landing_counted;
  logic [WAIT_BITS-1:0]   body_wait    [WAITS-1];
  logic [WAITS-2:0]       first_free;
  logic [ENTRY_BITS-1:0]  landing_entry;
  logic [BODY_BITS-1:0]   body_entry;
  logic [QUEUES-1:0]      land_idle;
  logic [QUEUES-1:0]      land_head;
  logic                   body_landing;
  logic [QUEUES-1:0]      load;

  // Heads and body
  logic [QUEUES-1:0]      head_valid;
  logic [QUEUES-1:0]      head_ready;
  logic [DISP_BITS-1:0]   head_word [QUEUES];
  logic [QUEUES-1:0]      body_empty;
  logic [QUEUES-1:0]      refilling;
  logic [QUEUES-1:0]      refill_done;
  logic [ENTRY_BITS-1:0]  refill_entry;

  // Select and dispatch
  logic [QUEUES-1:0]      grant;
  logic                   any_ready;
  logic                   dispatch_load;
  logic                   take_any;
  logic [QUEUES-1:0]      take;
  logic [DISP_BITS-1:0]   dispatch_next;
  logic [INDEX_BITS-1:0]  grant_index;
  logic                   dispatch_clk;
  logic                   disp_valid_q;
  logic                   dequeue_valid_q;
  logic                   append_credit_q;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Reset and link state pass one register each, so the link still closes
  // one edge before the reset takes the bank.
  always_ff @(posedge clk_core) begin
    reset       <= core_reset;
    link_open_q <= link_open;
  end

  // Port qualifier for the valid and credit outputs, out of scan and clear
  // in test mode. The registers behind those outputs hold shift data until
  // the reset has taken them, so the outputs stay masked until one edge
  // after the reset ends. The top holds core_reset high when test mode
  // ends.
  always_ff @(posedge clk_core or posedge test_mode) begin
    if (test_mode) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= ~reset & ~core_reset;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      append_valid_q <= 1'b0;
    end else begin
      append_valid_q <= append_valid;
    end
  end

  clock_gate u_append_gate (
    .clk         (clk_core),
    .enable      (append_valid),
    .test_enable (test_mode),
    .gated_clk   (append_clk)
  );

  always_ff @(posedge append_clk) begin
    append_word_q <= append_word;
  end

  // The broadcast register is copied for every eight heads, because one
  // copy would drive all wait compares of the bank. The tags hold while no
  // provide arrives, which keeps the comparators still.
  clock_gate u_bcast_gate (
    .clk         (clk_core),
    .enable      (|bcast_valid),
    .test_enable (test_mode),
    .gated_clk   (bcast_clk)
  );

  for (genvar c = 0; c < COPIES; c++) begin : g_bcast
    always_ff @(posedge clk_core) begin
      if (reset) begin
        bcast_valid_q[c] <= 2'b00;
      end else begin
        bcast_valid_q[c] <= bcast_valid;
      end
    end

    always_ff @(posedge bcast_clk) begin
      bcast_tag_q[c] <= bcast_tag;
    end
  end

  // ==========================================================================
  // Landing
  // ==========================================================================

  assign arrive_number = append_word_q[APP_QUEUE +: QUEUE_BITS];
  assign arrive_queue  = arrive_number[INDEX_BITS-1:0];

  for (genvar q = 0; q < QUEUES; q++) begin : g_arrive
    assign arrive[q] = append_valid_q & (arrive_number == QUEUE_BITS'(q));
  end

  // Arrival compare
  for (genvar k = 0; k < WAITS; k++) begin : g_landing_wait
    bank_wait_compare u_compare (
      .wait_in     (append_word_q[APP_WAITS + k*WAIT_BITS +: WAIT_BITS]),
      .bcast_valid (bcast_valid_q[0]),
      .bcast_tag   (bcast_tag_q[0]),
      .wait_out    (landing_wait[k]),
      .changed     ()
    );
    assign landing_entry[DISP_BITS + k*WAIT_BITS +: WAIT_BITS] = landing_wait[k];
    assign landing_valid[k]   = landing_wait[k][WAIT_VALID];
    assign landing_counted[k] = landing_wait[k][WAIT_COUNTED];
  end

  assign landing_entry[DISP_BITS-1:0] = append_word_q[APP_DESC +: DISP_BITS];

  // Body entries keep three waits. The append word may carry a body task's
  // waits in any places, so the last wait moves to the first empty one.
  assign first_free[0] = ~landing_valid[0];
  assign first_free[1] = landing_valid[0] & ~landing_valid[1];
  assign first_free[2] = landing_valid[0] & landing_valid[1] & ~landing_valid[2];

  for (genvar k = 0; k < WAITS - 1; k++) begin : g_body_wait
    assign body_wait[k] = (landing_valid[WAITS-1] & first_free[k]) ? landing_wait[WAITS-1] : landing_wait[k];
    assign body_entry[DISP_BITS + k*WAIT_BITS +: WAIT_BITS] = body_wait[k];
  end

  assign body_entry[DISP_BITS-1:0] = landing_entry[DISP_BITS-1:0];

  // Head landing: an empty queue, or a leaving head with an empty body
  for (genvar q = 0; q < QUEUES; q++) begin : g_land
    assign land_idle[q] = arrive[q] & body_empty[q] & ~(head_valid[q] | refilling[q]);
    assign land_head[q] = land_idle[q] | (arrive[q] & body_empty[q] & take[q]);
    assign load[q]      = land_head[q] | refill_done[q];
  end

  assign body_landing = append_valid_q & ~|land_head;

  // ==========================================================================
  // Heads
  // ==========================================================================

  for (genvar q = 0; q < QUEUES; q++) begin : g_head
    bank_head #(
      .ENTRY_BITS (ENTRY_BITS)
    ) u_head (
      .clk_core      (clk_core),
      .test_mode     (test_mode),
      .reset         (reset),
      .bcast_valid   (bcast_valid_q[q / COPY_HEADS]),
      .bcast_tag     (bcast_tag_q[q / COPY_HEADS]),
      .load          (load[q]),
      .take          (take[q]),
      .from_refill   (refill_done[q]),
      .landing_entry (landing_entry),
      .refill_entry  (refill_entry),
      .valid         (head_valid[q]),
      .ready         (head_ready[q]),
      .dispatch_word (head_word[q])
    );
  end

  // ==========================================================================
  // Body
  // ==========================================================================

  bank_body #(
    .QUEUES     (QUEUES),
    .INDEX_BITS (INDEX_BITS),
    .ENTRY_BITS (ENTRY_BITS),
    .BODY_BITS  (BODY_BITS)
  ) u_body (
    .clk_core      (clk_core),
    .test_mode     (test_mode),
    .reset         (reset),
    .bcast_valid   (bcast_valid_q[0]),
    .bcast_tag     (bcast_tag_q[0]),
    .arrive_valid  (append_valid_q),
    .arrive        (arrive),
    .arrive_queue  (arrive_queue),
    .land_idle     (land_idle),
    .body_landing  (body_landing),
    .landing_data  (body_entry),
    .take          (take),
    .grant_valid   (any_ready),
    .take_queue    (grant_index),
    .body_empty    (body_empty),
    .refilling     (refilling),
    .refill_done   (refill_done),
    .refill_entry  (refill_entry),
    .append_credit (append_credit_q)
  );

  assign append_credit = append_credit_q & ports_open;

  // ==========================================================================
  // Select and dispatch
  // ==========================================================================

  bank_select #(
    .QUEUES (QUEUES)
  ) u_select (
    .clk_core  (clk_core),
    .test_mode (test_mode),
    .reset     (reset),
    .ready     (head_ready),
    .advance   (take_any),
    .grant     (grant),
    .any_ready (any_ready)
  );

  // disp_ready enables the dispatch register directly.
  assign dispatch_load = link_open_q & (~disp_valid_q | disp_ready);
  assign take_any      = dispatch_load & any_ready;
  assign take          = grant & {QUEUES{dispatch_load}};

  always_comb begin
    dispatch_next = '0;
    grant_index   = '0;
    for (int q = 0; q < QUEUES; q++) begin
      dispatch_next = dispatch_next | ({DISP_BITS{grant[q]}} & head_word[q]);
      grant_index   = grant_index   | ({INDEX_BITS{grant[q]}} & INDEX_BITS'(q));
    end
  end

  clock_gate u_dispatch_gate (
    .clk         (clk_core),
    .enable      (take_any),
    .test_enable (test_mode),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    disp_data <= dispatch_next;
  end

  // A closed link drops the dispatch valid, one edge ahead of the reset.
  always_ff @(posedge clk_core) begin
    if (reset | ~link_open_q) begin
      disp_valid_q <= 1'b0;
    end else if (dispatch_load) begin
      disp_valid_q <= any_ready;
    end
  end

  assign disp_valid = disp_valid_q & ports_open;

  // Dequeue report
  always_ff @(posedge clk_core) begin
    if (reset) begin
      dequeue_valid_q <= 1'b0;
    end else begin
      dequeue_valid_q <= take_any;
    end
  end

  assign dequeue_valid = dequeue_valid_q & ports_open;

  always_ff @(posedge clk_core) begin
    dequeue_queue <= QUEUE_BITS'(grant_index);
  end

  // Scan chains are stitched in the layout
  assign scan_out = 4'b0000;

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

  a_arrive_queue: assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !append_valid_q || arrive_number < QUEUE_BITS'(QUEUES));

  a_body_waits: assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !body_landing || ~&landing_valid);

  a_body_tag_waits: assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !body_landing || ~|(landing_valid & landing_counted));

endmodule
