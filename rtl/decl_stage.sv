// ============================================================================
// decl_stage.sv                   Declaration stage of the top level
// ============================================================================

module decl_stage
  import kinsale_pkg::APP_QUEUE, kinsale_pkg::DECL_ENTRY, kinsale_pkg::DECL_HINT;
#(
  parameter int QUEUES = kinsale_pkg::QUEUES
) (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic         link_open,
  input  logic         ports_open,
  output logic         clearing,

  // Declaration link
  input  logic         decl_valid,
  output logic         decl_ready,
  input  logic [159:0] decl_data,

  // Broadcast register B0
  input  logic [1:0]   bcast_valid,
  input  logic [27:0]  bcast_tag,
  output logic         wq_almost_full,
  output logic [3:0]   wq_level,

  // Counted ranges
  input  logic [39:0]  range_base,
  input  logic [39:0]  range_size,
  input  logic [15:0]  range_capacity,

  // Banks
  output logic [7:0]   append_valid,
  output logic [149:0] append_word,
  input  logic [7:0]   dequeue_valid,
  input  logic [47:0]  dequeue_queue,
  input  logic [7:0]   append_credit,

  output logic         task_accepted
);

  // --------------------------------------------------------------------------
  // Input buffer and reference register
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic [155:0] head_task;
  logic         head_pop;

  decl_input u_input (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .link_open     (link_open),
    .ports_open    (ports_open),
    .clearing      (clearing),
    .decl_valid    (decl_valid),
    .decl_ready    (decl_ready),
    .decl_data     (decl_data),
    .task_accepted (task_accepted),
    .head_valid    (head_valid),
    .head_task     (head_task),
    .head_pop      (head_pop)
  );

  logic        reference_take;
  logic        reference_valid;
  logic        reference_last;
  logic        reference_empty;
  logic        reference_provide;
  logic [1:0]  reference_index;
  logic [9:0]  reference_event;

  decl_sequence u_sequence (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .head_valid           (head_valid),
    .head_task            (head_task),
    .head_pop             (head_pop),
    .reference_take       (reference_take),
    .reference_valid      (reference_valid),
    .reference_last       (reference_last),
    .reference_empty      (reference_empty),
    .reference_provide    (reference_provide),
    .reference_index      (reference_index),
    .reference_event      (reference_event)
  );

  // Descriptors go around the rename pipeline
  logic        descriptor_pop;
  logic [67:0] head_descriptor;

  decl_descriptor u_descriptor (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .push            (head_pop),
    .push_descriptor ({head_task[DECL_HINT +: 4], head_task[DECL_ENTRY +: 64]}),
    .pop             (descriptor_pop),
    .head_descriptor (head_descriptor)
  );

  // --------------------------------------------------------------------------
  // Event file and rename
  // --------------------------------------------------------------------------

  // Broadcast alignment. The reference register reads both macros on the
  // edge after cycle n, and that read includes every provide of B0 up to
  // cycle n. The data and rename stages apply B0 of each later cycle to the
  // provide byte, so the rename in cycle c sees B0 up to c - 1. Its wait
  // takes B0 of cycle c on entering the skid buffer, then B0 of every cycle
  // until the cycle of its placement. B0 of the cycle in A0 meets the task
  // in the bank's landing compare.
  logic [7:0] read_declared;
  logic [7:0] read_provided;
  logic       update_enable;
  logic       update_write;
  logic [9:0] update_event;
  logic [7:0] update_declared;
  logic       forward_load;
  logic [9:0] forward_event;
  logic [7:0] forward_in;
  logic [7:0] forward_out;

  event_file u_event_file (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .clearing        (clearing),
    .bcast_valid     (bcast_valid),
    .bcast_tag       (bcast_tag),
    .wq_almost_full  (wq_almost_full),
    .wq_level        (wq_level),
    .read_enable     (reference_valid & ~reference_empty),
    .read_event      (reference_event),
    .read_declared   (read_declared),
    .read_provided   (read_provided),
    .update_enable   (update_enable),
    .update_write    (update_write),
    .update_event    (update_event),
    .update_declared (update_declared),
    .forward_load    (forward_load),
    .forward_event   (forward_event),
    .forward_in      (forward_in),
    .forward_out     (forward_out)
  );

  logic        result_ready;
  logic        result_valid;
  logic        result_last;
  logic        result_provide;
  logic [1:0]  result_index;
  logic [15:0] result_wait;
  logic [3:0]  result_generation;

  decl_rename u_rename (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .reference_valid      (reference_valid),
    .reference_last       (reference_last),
    .reference_empty      (reference_empty),
    .reference_provide    (reference_provide),
    .reference_index      (reference_index),
    .reference_event      (reference_event),
    .reference_take       (reference_take),
    .range_base           (range_base),
    .range_size           (range_size),
    .range_capacity       (range_capacity),
    .bcast_valid          (bcast_valid),
    .bcast_tag            (bcast_tag),
    .read_declared        (read_declared),
    .read_provided        (read_provided),
    .update_enable        (update_enable),
    .update_write         (update_write),
    .update_event         (update_event),
    .update_declared      (update_declared),
    .forward_load         (forward_load),
    .forward_event        (forward_event),
    .forward_in           (forward_in),
    .forward_out          (forward_out),
    .result_ready         (result_ready),
    .result_valid         (result_valid),
    .result_last          (result_last),
    .result_provide       (result_provide),
    .result_index         (result_index),
    .result_wait          (result_wait),
    .result_generation    (result_generation)
  );

  // --------------------------------------------------------------------------
  // Assembly
  // --------------------------------------------------------------------------

  logic [13:0]  lookup_tag;
  logic [7:0]   lookup_match;
  logic [7:0]   entry_clear;
  logic [7:0]   entry_alloc;
  logic         place;
  logic         task_complete;
  logic [7:0]   wait_valid;
  logic [7:0]   wait_counted;
  logic [63:0]  wait_match;
  logic [119:0] wait_body;
  logic [3:0]   wait_count;
  logic [31:0]  wait_select;
  logic [15:0]  task_generation;
  logic [63:0]  task_descriptor;
  logic [3:0]   task_hint;
  logic [3:0]   provision_valid;
  logic [55:0]  provision_tag;

  decl_assembly u_assembly (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .test_mode         (test_mode),
    .bcast_valid       (bcast_valid),
    .bcast_tag         (bcast_tag),
    .result_ready      (result_ready),
    .result_valid      (result_valid),
    .result_last       (result_last),
    .result_provide    (result_provide),
    .result_index      (result_index),
    .result_wait       (result_wait),
    .result_generation (result_generation),
    .descriptor_pop    (descriptor_pop),
    .head_descriptor   (head_descriptor),
    .lookup_tag        (lookup_tag),
    .lookup_match      (lookup_match),
    .entry_clear       (entry_clear),
    .entry_alloc       (entry_alloc),
    .place             (place),
    .task_complete     (task_complete),
    .wait_valid        (wait_valid),
    .wait_counted      (wait_counted),
    .wait_match        (wait_match),
    .wait_body         (wait_body),
    .wait_count        (wait_count),
    .wait_select       (wait_select),
    .task_generation   (task_generation),
    .task_descriptor   (task_descriptor),
    .task_hint         (task_hint),
    .provision_valid   (provision_valid),
    .provision_tag     (provision_tag)
  );

  // --------------------------------------------------------------------------
  // Placement
  // --------------------------------------------------------------------------

  // Dequeue reports are registered once more here, which only makes the
  // stage's view of a queue more pessimistic for one cycle. The tail table
  // registers its own matches of them.
  logic [7:0]  dequeue_valid_q;
  logic [47:0] dequeue_queue_q;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      dequeue_valid_q <= '0;
    else
      dequeue_valid_q <= dequeue_valid;
  end

  always_ff @(posedge clk_core) begin
    dequeue_queue_q <= dequeue_queue;
  end

  logic        place_chain;
  logic [7:0]  place_entry;
  logic [2:0]  place_bank;
  logic [7:0]  place_bank_select;
  logic [5:0]  place_queue;
  logic [7:0]  entry_valid;
  logic [23:0] entry_bank;
  logic [47:0] entry_queue;
  logic [7:0]  entry_full;
  logic [7:0]  candidate_valid;
  logic [47:0] candidate_queue;
  logic [7:0]  credit_valid;

  decl_tail_table u_tail_table (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .dequeue_valid   (dequeue_valid),
    .dequeue_queue   (dequeue_queue),
    .place           (place),
    .place_chain     (place_chain),
    .place_entry     (place_entry),
    .place_bank      (place_bank),
    .place_queue     (place_queue),
    .provision_valid (provision_valid),
    .provision_tag   (provision_tag),
    .entry_valid     (entry_valid),
    .entry_bank      (entry_bank),
    .entry_queue     (entry_queue),
    .entry_full      (entry_full),
    .entry_clear     (entry_clear),
    .entry_alloc     (entry_alloc),
    .lookup_tag      (lookup_tag),
    .lookup_match    (lookup_match)
  );

  decl_occupancy #(
    .QUEUES (QUEUES)
  ) u_occupancy (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .dequeue_valid   (dequeue_valid_q),
    .dequeue_queue   (dequeue_queue_q),
    .append_credit   (append_credit),
    .append_valid    (append_valid),
    .append_queue    (append_word[APP_QUEUE +: 6]),
    .place           (place),
    .place_bank      (place_bank_select),
    .candidate_valid (candidate_valid),
    .candidate_queue (candidate_queue),
    .credit_valid    (credit_valid)
  );

  decl_place u_place (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .test_mode         (test_mode),
    .bcast_valid       (bcast_valid),
    .bcast_tag         (bcast_tag),
    .task_complete     (task_complete),
    .wait_valid        (wait_valid),
    .wait_counted      (wait_counted),
    .wait_match        (wait_match),
    .wait_body         (wait_body),
    .wait_count        (wait_count),
    .wait_select       (wait_select),
    .task_generation   (task_generation),
    .task_descriptor   (task_descriptor),
    .task_hint         (task_hint),
    .entry_valid       (entry_valid),
    .entry_bank        (entry_bank),
    .entry_queue       (entry_queue),
    .entry_full        (entry_full),
    .candidate_valid   (candidate_valid),
    .candidate_queue   (candidate_queue),
    .credit_valid      (credit_valid),
    .place             (place),
    .place_chain       (place_chain),
    .place_entry       (place_entry),
    .place_bank        (place_bank),
    .place_bank_select (place_bank_select),
    .place_queue       (place_queue),
    .append_valid      (append_valid),
    .append_word       (append_word)
  );

endmodule
