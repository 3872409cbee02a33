// ============================================================================
// forward_lemma.sv                Third history entry already in the macro
// ============================================================================

// The stage comes flat from scripts/mutant_stage.tcl with the tracked macro
// model. The lemma: when the rename stage is loaded with a reference on an
// edge without a history update, and its event matches the third history
// entry alone, the byte read from the macro already holds that entry's
// write. It is checked for the tracked event, which is free, with the
// invariants that carry it. Each invariant is assumed for the cycles before
// and proven for the current one.
module forward_lemma (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic         link_open,
  input  logic         ports_open,
  input  logic         decl_valid,
  input  logic [159:0] decl_data,
  input  logic [1:0]   bcast_valid,
  input  logic [27:0]  bcast_tag,
  input  logic [39:0]  range_base,
  input  logic [39:0]  range_size,
  input  logic [15:0]  range_capacity,
  input  logic [7:0]   dequeue_valid,
  input  logic [47:0]  dequeue_queue,
  input  logic [7:0]   append_credit,
  input  logic [63:0]  declared_other_row,
  input  logic [63:0]  provided_other_row
);

  // Tracked event, and the byte that the provide macro keeps
  (* anyconst *) logic [9:0] tracked_event;
  (* anyconst *) logic [9:0] provided_event;

  logic         clearing;
  logic [1:0]   task_count;
  logic         reference_valid;
  logic         reference_take;
  logic         data_valid;
  logic         data_empty;
  logic [9:0]   data_event;
  logic [7:0]   data_byte;
  logic         forward_load;
  logic         update_enable;
  logic         rename_valid;
  logic         rename_empty;
  logic [9:0]   rename_event;
  logic [2:0]   forward_match;
  logic [7:0]   forward_in;
  logic [7:0]   forward_out;
  logic [2:0]   history_valid;
  logic [29:0]  history_event;
  logic [23:0]  history_byte;
  logic         declared_write;
  logic [7:0]   tracked_value;

  design_stage u_design (
    .clk_core                 (clk_core),
    .core_reset               (core_reset),
    .test_mode                (test_mode),
    .link_open                (link_open),
    .ports_open               (ports_open),
    .clearing                 (clearing),
    .decl_valid               (decl_valid),
    .decl_ready               (),
    .decl_data                (decl_data),
    .bcast_valid              (bcast_valid),
    .bcast_tag                (bcast_tag),
    .wq_almost_full           (),
    .wq_level                 (),
    .range_base               (range_base),
    .range_size               (range_size),
    .range_capacity           (range_capacity),
    .append_valid             (),
    .append_word              (),
    .dequeue_valid            (dequeue_valid),
    .dequeue_queue            (dequeue_queue),
    .append_credit            (append_credit),
    .task_accepted            (),
    .declared_tracked_address (tracked_event[9:3]),
    .declared_tracked_byte    (tracked_event[2:0]),
    .declared_other_row       (declared_other_row),
    .provided_tracked_address (provided_event[9:3]),
    .provided_tracked_byte    (provided_event[2:0]),
    .provided_other_row       (provided_other_row),
    .probe_task_count         (task_count),
    .probe_reference_valid    (reference_valid),
    .probe_reference_take     (reference_take),
    .probe_data_valid         (data_valid),
    .probe_data_empty         (data_empty),
    .probe_data_event         (data_event),
    .probe_data_byte          (data_byte),
    .probe_forward_load       (forward_load),
    .probe_update_enable      (update_enable),
    .probe_rename_valid       (rename_valid),
    .probe_rename_empty       (rename_empty),
    .probe_rename_event       (rename_event),
    .probe_forward_match      (forward_match),
    .probe_forward_in         (forward_in),
    .probe_forward_out        (forward_out),
    .probe_history_valid      (history_valid),
    .probe_history_event      (history_event),
    .probe_history_byte       (history_byte),
    .probe_declared_write     (declared_write),
    .probe_tracked_value      (tracked_value)
  );

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // History updates on the edge before the data stage's read and on the
  // read edge itself. Their writes reach the macro after the read.
  logic       last_update = 1'b0;
  logic [1:0] missed      = 2'd0;
  logic       hold_load   = 1'b0;

  always @(posedge clk_core) begin
    last_update <= update_enable;
    if (reference_take)
      missed <= {1'b0, update_enable} + {1'b0, last_update};
    if (forward_load)
      hold_load <= !update_enable;
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // Unpacked arrays of the RTL come flat with element 0 at the top
  logic [9:0] entry_event [3];
  logic [7:0] entry_byte  [3];
  logic [2:0] entry_match;
  logic [2:0] entry_newest;
  logic [7:0] value;
  logic       inv_clearing;
  logic       inv_history;
  logic       inv_data;
  logic       inv_rename;
  logic       invariants;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      entry_event[entry] = history_event[10*(2-entry) +: 10];
      entry_byte[entry]  = history_byte[8*(2-entry) +: 8];
      entry_match[entry] = history_valid[entry] && entry_event[entry] == tracked_event;
    end
    entry_newest = entry_match & ~{entry_match[1:0], 1'b0} & ~{entry_match[0], 2'b0};

    // Declaration byte of the tracked event, with the write on its way
    value = declared_write && entry_match[0] ? entry_byte[0] : tracked_value;

    inv_clearing = !clearing || (history_valid == 3'd0 && !declared_write && !data_valid
                                 && !rename_valid && !reference_valid && task_count == 2'd0);

    inv_history = 1'b1;
    for (int entry = 0; entry < 3; entry++)
      if (entry_newest[entry] && entry_byte[entry] != value)
        inv_history = 1'b0;

    inv_data = !(data_valid && !data_empty && data_event == tracked_event)
               || data_byte == value
               || (missed >= 2'd1 && entry_match[0])
               || (missed >= 2'd2 && entry_match[1]);

    inv_rename = !(rename_valid && !rename_empty && rename_event == tracked_event)
                 || forward_out == value;

    invariants = inv_clearing && inv_history && inv_data && inv_rename;
  end

  logic invariants_held = 1'b1;

  always @(posedge clk_core)
    invariants_held <= invariants_held && invariants;

  // --------------------------------------------------------------------------
  // Claims
  // --------------------------------------------------------------------------

  always @* begin
    assume (invariants_held);
    assert (invariants);
    if (rename_valid && !rename_empty && hold_load && forward_match == 3'b100
        && rename_event == tracked_event) begin
      assert (forward_out == forward_in);
      cover (1'b1);
    end
  end

endmodule
