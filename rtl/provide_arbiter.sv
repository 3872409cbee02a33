// ============================================================================
// provide_arbiter.sv              Two-grant round robin and broadcast register
// ============================================================================

module provide_arbiter
  import kinsale_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,
  input  logic [BANKS-1:0]          request,
  input  logic [BANKS*TAG_BITS-1:0] request_tag,
  input  logic                      wq_almost_full,
  output logic [BANKS-1:0]          grant,
  output logic [1:0]                bcast_valid,
  output logic [2*TAG_BITS-1:0]     bcast_tag
);

  // --------------------------------------------------------------------------
  // Priority order
  // --------------------------------------------------------------------------

  // priority_mask marks the ports after the last grant. The ports it marks
  // go first, in the low half of ordered, and the others follow in the high
  // half, so the first two set bits of ordered are the two choices.
  logic [BANKS-1:0]   priority_mask;
  logic [2*BANKS-1:0] ordered;

  assign ordered = {request & ~priority_mask, request & priority_mask};

  // --------------------------------------------------------------------------
  // First and second grant
  // --------------------------------------------------------------------------

  logic [2*BANKS-1:0] one_below;
  logic [2*BANKS-1:0] two_below;
  logic [2*BANKS-1:0] first_ordered;
  logic [2*BANKS-1:0] second_ordered;
  logic [BANKS-1:0]   first_choice;
  logic [BANKS-1:0]   second_choice;
  logic               first_found;
  logic               second_found;
  logic               withhold;

  always_comb begin
    logic seen_one;
    logic seen_two;
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int position = 0; position < 2*BANKS; position++) begin
      one_below[position] = seen_one;
      two_below[position] = seen_two;
      seen_two = seen_two | (seen_one & ordered[position]);
      seen_one = seen_one | ordered[position];
    end
  end

  assign first_ordered  = ordered & ~one_below;
  assign second_ordered = ordered & one_below & ~two_below;
  assign first_choice   = first_ordered[BANKS-1:0] | first_ordered[2*BANKS-1:BANKS];
  assign second_choice  = second_ordered[BANKS-1:0] | second_ordered[2*BANKS-1:BANKS];
  assign first_found    = first_choice != '0;
  assign second_found   = second_choice != '0;

  // wq_almost_full comes from the far end of the spine, so it acts on the
  // last gate of the grant rather than on the requests.
  assign withhold = wq_almost_full;
  assign grant    = withhold ? '0 : first_choice | second_choice;

  // --------------------------------------------------------------------------
  // Priority update
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] last_grant;
  logic [BANKS-1:0] mask_next;

  assign last_grant = second_found ? second_choice : first_choice;

  always_comb begin
    logic granted_below;
    granted_below = 1'b0;
    for (int port = 0; port < BANKS; port++) begin
      mask_next[port] = granted_below;
      granted_below = granted_below | last_grant[port];
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast register B0
  // --------------------------------------------------------------------------

  logic [TAG_BITS-1:0] first_tag;
  logic [TAG_BITS-1:0] second_tag;

  always_comb begin
    logic [TAG_BITS-1:0] port_tag;
    first_tag  = '0;
    second_tag = '0;
    for (int port = 0; port < BANKS; port++) begin
      port_tag   = request_tag[port*TAG_BITS +: TAG_BITS];
      first_tag  = first_tag  | ({TAG_BITS{first_choice[port]}}  & port_tag);
      second_tag = second_tag | ({TAG_BITS{second_choice[port]}} & port_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
      bcast_valid   <= '0;
    end else begin
      bcast_valid <= {second_found & ~withhold, first_found & ~withhold};
      if (first_found && !withhold)
        priority_mask <= mask_next;
    end
  end

  // Tags load only with a request, so an idle bus does not toggle the spine.
  always_ff @(posedge clk) begin
    if (first_found)
      bcast_tag[TAG_BITS-1:0] <= first_tag;
    if (second_found)
      bcast_tag[2*TAG_BITS-1:TAG_BITS] <= second_tag;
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

  always_ff @(posedge clk) begin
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

  at_most_two_grants: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed) $countones(grant) <= 2
  );

  grants_only_to_requests: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed) (grant & ~request) == '0
  );

  no_grant_when_queue_full: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed) !(wq_almost_full && grant != '0)
  );

endmodule
