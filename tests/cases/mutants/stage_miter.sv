// ============================================================================
// stage_miter.sv                  Declaration stage against a mutant
// ============================================================================

// Both stages come flat from scripts/mutant_stage.tcl with the free macro
// model. They share every input and the macro rows read, and must agree on
// their outputs and their macros' pins. The invariants below say where the
// two may differ: in the bytes of a data or rename stage that holds no
// reference or an empty one, and in the parts of a wait that is no longer
// valid. Each is assumed for the cycles before and proven for the current
// one, so a first failure of any of them is still found.
module stage_miter #(
  parameter bit ASSUME_FORWARD = 1'b0
) (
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
  input  logic [63:0]  declared_read_row,
  input  logic [63:0]  provided_read_row
);

  // --------------------------------------------------------------------------
  // Both stages
  // --------------------------------------------------------------------------

  // Index 0 is the design, 1 the mutant
  // Outputs and macro pins
  logic [1:0][165:0]  ports;
  logic [1:0][287:0]  pins;

  // Forwarding
  logic [1:0]         forward_load;
  logic [1:0]         update_enable;
  logic [1:0][2:0]    forward_match;
  logic [1:0][7:0]    forward_in;
  logic [1:0][7:0]    forward_out;

  // Data and rename stages
  logic [1:0]         data_valid;
  logic [1:0]         data_fresh;
  logic [1:0]         data_empty;
  logic [1:0][7:0]    data_declared;
  logic [1:0][7:0]    data_provided;
  logic [1:0]         rename_valid;
  logic [1:0]         rename_empty;
  logic [1:0][7:0]    rename_declared;
  logic [1:0][7:0]    rename_provided;

  // Macro read data and its overlay
  logic [1:0][63:0]   declared_row;
  logic [1:0][63:0]   provided_row;
  logic [1:0][2:0]    read_byte;
  logic [1:0][7:0]    overlay_mask;
  logic [1:0][7:0]    overlay_value;

  // Assembly
  logic [1:0][31:0]   skid_wait;
  logic [1:0][7:0]    skid_generation;
  logic [1:0][1:0]    skid_provide;
  logic [1:0][7:0]    wait_valid;
  logic [1:0][119:0]  wait_body;
  logic [1:0][63:0]   wait_match;
  logic [1:0][31:0]   wait_select;

  design_stage u_design (
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .test_mode             (test_mode),
    .link_open             (link_open),
    .ports_open            (ports_open),
    .clearing              (ports[0][0]),
    .decl_valid            (decl_valid),
    .decl_ready            (ports[0][1]),
    .decl_data             (decl_data),
    .bcast_valid           (bcast_valid),
    .bcast_tag             (bcast_tag),
    .wq_almost_full        (ports[0][2]),
    .wq_level              (ports[0][6:3]),
    .range_base            (range_base),
    .range_size            (range_size),
    .range_capacity        (range_capacity),
    .append_valid          (ports[0][14:7]),
    .append_word           (ports[0][164:15]),
    .dequeue_valid         (dequeue_valid),
    .dequeue_queue         (dequeue_queue),
    .append_credit         (append_credit),
    .task_accepted         (ports[0][165]),
    .declared_read_row     (declared_read_row),
    .provided_read_row     (provided_read_row),
    .declared_pins         (pins[0][143:0]),
    .provided_pins         (pins[0][287:144]),
    .probe_forward_load    (forward_load[0]),
    .probe_update_enable   (update_enable[0]),
    .probe_forward_match   (forward_match[0]),
    .probe_forward_in      (forward_in[0]),
    .probe_forward_out     (forward_out[0]),
    .probe_data_valid      (data_valid[0]),
    .probe_data_fresh      (data_fresh[0]),
    .probe_data_empty      (data_empty[0]),
    .probe_data_declared   (data_declared[0]),
    .probe_data_provided   (data_provided[0]),
    .probe_rename_valid    (rename_valid[0]),
    .probe_rename_empty    (rename_empty[0]),
    .probe_rename_declared (rename_declared[0]),
    .probe_rename_provided (rename_provided[0]),
    .probe_declared_row    (declared_row[0]),
    .probe_provided_row    (provided_row[0]),
    .probe_read_byte       (read_byte[0]),
    .probe_overlay_mask    (overlay_mask[0]),
    .probe_overlay_value   (overlay_value[0]),
    .probe_skid_wait       (skid_wait[0]),
    .probe_skid_generation (skid_generation[0]),
    .probe_skid_provide    (skid_provide[0]),
    .probe_wait_valid      (wait_valid[0]),
    .probe_wait_body       (wait_body[0]),
    .probe_wait_match      (wait_match[0]),
    .probe_wait_select     (wait_select[0])
  );

  mutant_stage u_mutant (
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .test_mode             (test_mode),
    .link_open             (link_open),
    .ports_open            (ports_open),
    .clearing              (ports[1][0]),
    .decl_valid            (decl_valid),
    .decl_ready            (ports[1][1]),
    .decl_data             (decl_data),
    .bcast_valid           (bcast_valid),
    .bcast_tag             (bcast_tag),
    .wq_almost_full        (ports[1][2]),
    .wq_level              (ports[1][6:3]),
    .range_base            (range_base),
    .range_size            (range_size),
    .range_capacity        (range_capacity),
    .append_valid          (ports[1][14:7]),
    .append_word           (ports[1][164:15]),
    .dequeue_valid         (dequeue_valid),
    .dequeue_queue         (dequeue_queue),
    .append_credit         (append_credit),
    .task_accepted         (ports[1][165]),
    .declared_read_row     (declared_read_row),
    .provided_read_row     (provided_read_row),
    .declared_pins         (pins[1][143:0]),
    .provided_pins         (pins[1][287:144]),
    .probe_forward_load    (forward_load[1]),
    .probe_update_enable   (update_enable[1]),
    .probe_forward_match   (forward_match[1]),
    .probe_forward_in      (forward_in[1]),
    .probe_forward_out     (forward_out[1]),
    .probe_data_valid      (data_valid[1]),
    .probe_data_fresh      (data_fresh[1]),
    .probe_data_empty      (data_empty[1]),
    .probe_data_declared   (data_declared[1]),
    .probe_data_provided   (data_provided[1]),
    .probe_rename_valid    (rename_valid[1]),
    .probe_rename_empty    (rename_empty[1]),
    .probe_rename_declared (rename_declared[1]),
    .probe_rename_provided (rename_provided[1]),
    .probe_declared_row    (declared_row[1]),
    .probe_provided_row    (provided_row[1]),
    .probe_read_byte       (read_byte[1]),
    .probe_overlay_mask    (overlay_mask[1]),
    .probe_overlay_value   (overlay_value[1]),
    .probe_skid_wait       (skid_wait[1]),
    .probe_skid_generation (skid_generation[1]),
    .probe_skid_provide    (skid_provide[1]),
    .probe_wait_valid      (wait_valid[1]),
    .probe_wait_body       (wait_body[1]),
    .probe_wait_match      (wait_match[1]),
    .probe_wait_select     (wait_select[1])
  );

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  logic inv_fresh;
  logic inv_held;
  logic inv_rename;
  logic inv_skid;
  logic inv_slots;
  logic inv_select;
  logic invariants;

  // Unpacked arrays of the RTL come flat with element 0 at the top
  always_comb begin
    inv_fresh  = !(data_valid[0] && data_fresh[0] && !data_empty[0])
                 || ({declared_row[0], provided_row[0], read_byte[0], overlay_mask[0], overlay_value[0]}
                     == {declared_row[1], provided_row[1], read_byte[1], overlay_mask[1], overlay_value[1]});
    inv_held   = !(data_valid[0] && !data_fresh[0] && !data_empty[0])
                 || {data_declared[0], data_provided[0]} == {data_declared[1], data_provided[1]};
    inv_rename = !(rename_valid[0] && !rename_empty[0])
                 || {rename_declared[0], rename_provided[0], forward_out[0]}
                    == {rename_declared[1], rename_provided[1], forward_out[1]};
    inv_skid   = 1'b1;
    for (int entry = 0; entry < 2; entry++) begin
      if (skid_wait[0][16*(1-entry)+15] && skid_wait[0][16*(1-entry) +: 16] != skid_wait[1][16*(1-entry) +: 16])
        inv_skid = 1'b0;
      if (skid_provide[0][1-entry] && skid_generation[0][4*(1-entry) +: 4] != skid_generation[1][4*(1-entry) +: 4])
        inv_skid = 1'b0;
    end
    inv_slots  = 1'b1;
    inv_select = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      if (wait_valid[0][slot] && (wait_body[0][15*slot +: 15] != wait_body[1][15*slot +: 15]
                                  || wait_match[0][8*slot +: 8] != wait_match[1][8*slot +: 8]))
        inv_slots = 1'b0;
      for (int field = 0; field < 4; field++)
        if (wait_select[0][8*field + slot] && !wait_valid[0][slot])
          inv_select = 1'b0;
    end
    invariants = inv_fresh && inv_held && inv_rename && inv_skid && inv_slots && inv_select;
  end

  // Held in every cycle before this one
  logic invariants_held = 1'b1;

  always @(posedge clk_core)
    invariants_held <= invariants_held && invariants;

  // --------------------------------------------------------------------------
  // Forwarding lemma
  // --------------------------------------------------------------------------

  // Rename stage loaded on an edge without a history update
  logic hold_load = 1'b0;

  always @(posedge clk_core)
    if (forward_load[0])
      hold_load <= !update_enable[0];

  // --------------------------------------------------------------------------
  // Claims
  // --------------------------------------------------------------------------

  always @* begin
    assume (invariants_held);
    if (ASSUME_FORWARD && rename_valid[0] && !rename_empty[0] && hold_load && forward_match[0] == 3'b100)
      assume (forward_out[0] == forward_in[0]);
    assert (invariants);
    assert (ports[0] == ports[1]);
    assert (pins[0] == pins[1]);
  end

endmodule
