// ============================================================================
// decl_rename.sv                  Event file read and rename of references
// ============================================================================

module decl_rename
  import kinsale_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,

  // Reference register
  input  logic        reference_valid,
  input  logic        reference_last,
  input  logic        reference_empty,
  input  logic        reference_provide,
  input  logic [1:0]  reference_index,
  input  logic [9:0]  reference_event,
  output logic        reference_take,

  // Counted ranges
  input  logic [39:0] range_base,
  input  logic [39:0] range_size,
  input  logic [15:0] range_capacity,

  // Broadcast register B0
  input  logic [1:0]  bcast_valid,
  input  logic [27:0] bcast_tag,

  // Event file
  input  logic [7:0]  read_declared,
  input  logic [7:0]  read_provided,
  output logic        update_enable,
  output logic        update_write,
  output logic [9:0]  update_event,
  output logic [7:0]  update_declared,
  output logic        forward_load,
  output logic [9:0]  forward_event,
  output logic [7:0]  forward_in,
  input  logic [7:0]  forward_out,

  // Renamed references
  input  logic        result_ready,
  output logic        result_valid,
  output logic        result_last,
  output logic        result_provide,
  output logic [1:0]  result_index,
  output logic [15:0] result_wait,
  output logic [3:0]  result_generation
);

  // --------------------------------------------------------------------------
  // Data stage
  // --------------------------------------------------------------------------

  // The macros answer in the cycle after the read. A reference that cannot
  // move on keeps its bytes here and goes on taking the broadcast, because
  // the reference register reads again in every cycle.
  logic        data_valid;
  logic        data_fresh;
  logic        data_last;
  logic        data_empty;
  logic        data_provide;
  logic [1:0]  data_index;
  logic [9:0]  data_event;
  logic        data_counted;
  logic [3:0]  data_capacity;
  logic [7:0]  data_declared;
  logic [7:0]  data_provided;
  logic [7:0]  data_declared_now;
  logic [7:0]  data_provided_base;
  logic [7:0]  data_provided_now;

  logic        rename_valid;
  logic        rename_free;
  logic        rename_complete;

  decl_range u_range (
    .event_number   (data_event),
    .range_base     (range_base),
    .range_size     (range_size),
    .range_capacity (range_capacity),
    .counted        (data_counted),
    .capacity       (data_capacity)
  );

  // Macro bytes or held bytes
  assign data_declared_now  = data_fresh ? read_declared : data_declared;
  assign data_provided_base = data_fresh ? read_provided : data_provided;

  decl_snoop u_data_snoop (
    .event_number (data_event),
    .provided_in  (data_provided_base),
    .bcast_valid  (bcast_valid),
    .bcast_tag    (bcast_tag),
    .provided_out (data_provided_now)
  );

  // Data stage registers
  assign reference_take = ~data_valid | rename_free;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      data_valid <= 1'b0;
    else if (reference_take)
      data_valid <= reference_valid;
  end

  always_ff @(posedge clk_core) begin
    if (reference_take) begin
      data_fresh      <= 1'b1;
      data_last       <= reference_last;
      data_empty      <= reference_empty;
      data_provide    <= reference_provide;
      data_index      <= reference_index;
      data_event      <= reference_event;
    end else begin
      data_fresh      <= 1'b0;
      data_declared   <= data_declared_now;
      data_provided   <= data_provided_now;
    end
  end

  // --------------------------------------------------------------------------
  // Rename stage
  // --------------------------------------------------------------------------

  logic        rename_last;
  logic        rename_empty;
  logic        rename_provide;
  logic [1:0]  rename_index;
  logic [9:0]  rename_event;
  logic        rename_counted;
  logic [3:0]  rename_capacity;
  logic [7:0]  rename_declared;
  logic [7:0]  rename_provided;
  logic [7:0]  rename_provided_now;

  decl_snoop u_rename_snoop (
    .event_number (rename_event),
    .provided_in  (rename_provided),
    .bcast_valid  (bcast_valid),
    .bcast_tag    (bcast_tag),
    .provided_out (rename_provided_now)
  );

  // Rename stage registers
  assign rename_free = ~rename_valid | rename_complete;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      rename_valid <= 1'b0;
    else if (rename_free)
      rename_valid <= data_valid;
  end

  always_ff @(posedge clk_core) begin
    if (rename_free) begin
      rename_last       <= data_last;
      rename_empty      <= data_empty;
      rename_provide    <= data_provide;
      rename_index      <= data_index;
      rename_event      <= data_event;
      rename_counted    <= data_counted;
      rename_capacity   <= data_capacity;
      rename_declared   <= data_declared_now;
      rename_provided   <= data_provided_now;
    end else begin
      rename_provided   <= rename_provided_now;
    end
  end

  function automatic logic [2:0] slot_number(input logic [7:0] onehot);
    slot_number = '0;
    for (int slot = 0; slot < 8; slot++)
      if (onehot[slot])
        slot_number = slot_number | 3'(slot);
  endfunction

  // Declaration byte with the stage's own later writes
  logic [7:0] declared;
  logic [7:0] outstanding;

  assign forward_load  = rename_free;
  assign forward_event = data_event;
  assign forward_in    = rename_declared;
  assign declared      = forward_out;
  assign outstanding   = declared ^ rename_provided;

  // Plain event. The next slot of a Johnson count is its lowest bit equal to
  // bit 7, and the last generation sits one slot below it.
  logic [7:0] same;
  logic [7:0] next_slot;
  logic [7:0] last_slot;
  logic [3:0] next_generation;
  logic [3:0] last_generation;
  logic       last_outstanding;
  logic       next_busy;

  assign same             = declared ~^ {8{declared[7]}};
  assign next_slot        = same & (~same + 8'd1);
  assign last_slot        = {next_slot[0], next_slot[7:1]};
  assign next_generation  = {|(declared & next_slot), slot_number(next_slot)};
  assign last_generation  = {~|(declared & last_slot), slot_number(last_slot)};
  assign last_outstanding = |(outstanding & last_slot);
  assign next_busy        = |(outstanding & next_slot);

  // Counted event
  logic [7:0] free_slot;
  logic [3:0] holders;
  logic       all_busy;
  logic       over;
  logic [3:0] releases_needed;
  logic [3:0] holder_generation;

  always_comb begin
    holders = '0;
    for (int slot = 0; slot < 8; slot++)
      holders = holders + {3'd0, outstanding[slot]};
  end

  assign free_slot         = ~outstanding & (outstanding + 8'd1);
  assign all_busy          = &outstanding;
  assign over              = holders >= rename_capacity;
  assign releases_needed   = holders - rename_capacity + 4'd1;
  assign holder_generation = {|(declared & free_slot), slot_number(free_slot)};

  // A provision stalls here while its slot is taken and retries in every
  // cycle, with the provide byte following B0.
  logic stall;

  assign stall           = rename_provide & ~rename_empty & (rename_counted ? all_busy : next_busy);
  assign rename_complete = rename_valid & ~stall & result_ready;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  assign update_enable   = rename_complete & ~rename_empty;
  assign update_write    = rename_provide;
  assign update_event    = rename_event;
  assign update_declared = !rename_provide ? declared
                         : rename_counted  ? declared ^ free_slot
                         :                   declared ^ next_slot;

  // The event field of the wait carries the reference's event even when no
  // wait is given.
  always_comb begin
    result_wait                    = '0;
    result_wait[WAIT_EVENT +: 10]  = rename_event;
    if (rename_counted) begin
      result_wait[WAIT_VALID]      = over & ~rename_empty;
      result_wait[WAIT_COUNTED]    = 1'b1;
      result_wait[WAIT_VALUE +: 4] = releases_needed;
    end else begin
      result_wait[WAIT_VALID]      = last_outstanding & ~rename_provide & ~rename_empty;
      result_wait[WAIT_VALUE +: 4] = last_generation;
    end
  end

  assign result_valid      = rename_complete;
  assign result_last       = rename_last;
  assign result_provide    = rename_provide & ~rename_empty;
  assign result_index      = rename_index;
  assign result_generation = rename_counted ? holder_generation : next_generation;

endmodule
