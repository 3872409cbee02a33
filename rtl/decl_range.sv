// ============================================================================
// decl_range.sv                   Counted range lookup of one event
// ============================================================================

module decl_range (
  input  logic [9:0]  event_number,
  input  logic [39:0] range_base,
  input  logic [39:0] range_size,
  input  logic [15:0] range_capacity,
  output logic        counted,
  output logic [3:0]  capacity
);

  logic [9:0] base;
  logic [9:0] size;
  logic [3:0] limit;
  logic [9:0] offset;

  // Range 0 is looked at last so that the lowest-numbered range wins
  always_comb begin
    counted  = 1'b0;
    capacity = 4'd8;
    for (int range = 3; range >= 0; range--) begin
      base   = range_base[10*range +: 10];
      size   = range_size[10*range +: 10];
      limit  = range_capacity[4*range +: 4];
      offset = event_number - base;
      if (event_number >= base && offset < size && limit != 4'd0) begin
        counted  = 1'b1;
        capacity = limit > 4'd8 ? 4'd8 : limit;
      end
    end
  end

endmodule
