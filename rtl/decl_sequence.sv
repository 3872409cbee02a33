// ============================================================================
// decl_sequence.sv                Event references of a task, one a cycle
// ============================================================================

module decl_sequence
  import kinsale_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_reset,

  // Oldest task of the input buffer
  input  logic         head_valid,
  input  logic [155:0] head_task,
  output logic         head_pop,

  // Reference register
  input  logic         reference_take,
  output logic         reference_valid,
  output logic         reference_last,
  output logic         reference_empty,
  output logic         reference_provide,
  output logic [1:0]   reference_index,
  output logic [9:0]   reference_event
);

  // References in order required 0 to 3, then provided 0 to 3. Provided
  // event 3 is always the last one, so it needs no issued bit.
  logic [7:0] reference_mask;
  logic [6:0] issued;
  logic [7:0] pending;
  logic [7:0] select;
  logic [2:0] position;
  logic       last;
  logic       load;

  // Next reference of the oldest task
  assign reference_mask = {head_task[DECL_PROV_MASK +: 4], head_task[DECL_REQ_MASK +: 4]};
  assign pending        = reference_mask & ~{1'b0, issued};
  assign select         = pending & (~pending + 8'd1);
  assign last           = (pending & ~select) == 8'd0;

  always_comb begin
    position = '0;
    for (int slot = 0; slot < 8; slot++)
      if (select[slot])
        position = 3'(slot);
  end

  // A task without references passes as one empty reference
  assign load     = head_valid & (~reference_valid | reference_take);
  assign head_pop = load & last;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      issued          <= '0;
      reference_valid <= 1'b0;
    end else begin
      if (head_pop)
        issued <= '0;
      else if (load)
        issued <= issued | select[6:0];
      if (load)
        reference_valid <= 1'b1;
      else if (reference_take)
        reference_valid <= 1'b0;
    end
  end

  // Reference register
  always_ff @(posedge clk_core) begin
    if (load) begin
      reference_last       <= last;
      reference_empty      <= reference_mask == 8'd0;
      reference_provide    <= position[2];
      reference_index      <= position[1:0];
      reference_event      <= head_task[DECL_REQ + 10*position +: 10];
    end
  end

endmodule
