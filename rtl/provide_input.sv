// ============================================================================
// provide_input.sv                Provide port registers and drain
// ============================================================================

module provide_input
  import kinsale_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_mode,
  input  logic                link_open,
  input  logic                ports_open,
  input  logic                drain,
  input  logic                prov_valid,
  output logic                prov_ready,
  input  logic [TAG_BITS-1:0] prov_data,
  output logic                request,
  output logic [TAG_BITS-1:0] request_tag,
  input  logic                grant
);

  // --------------------------------------------------------------------------
  // Two-entry buffer
  // --------------------------------------------------------------------------

  // Two entries let prov_ready come from a flop and still accept a provide
  // in every cycle in which the arbiter takes one. The head entry feeds the
  // arbiter straight from its flops.
  logic                head_valid;
  logic [TAG_BITS-1:0] head_tag;
  logic                tail_valid;
  logic [TAG_BITS-1:0] tail_tag;
  logic                ready_q;
  logic                drop_q;
  logic                push;
  logic                pop;
  logic                head_load;
  logic                tail_hold;
  logic                tail_load;
  logic                full_next;

  assign push      = prov_valid & prov_ready & ~drop_q;
  assign pop       = grant;
  assign head_load = pop | ~head_valid;
  assign tail_hold = tail_valid & ~pop;
  assign tail_load = push & head_valid & (tail_valid | ~pop);
  assign full_next = tail_valid & (push | ~pop) | head_valid & push & ~pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= tail_valid | push;
      tail_valid <= tail_load | tail_hold;
    end
  end

  // The tags load without prov_valid, which arrives late at the port. A
  // slot that ends up empty holds a stale tag.
  always_ff @(posedge clk) begin
    if (head_load)
      head_tag <= tail_valid ? tail_tag : prov_data;
    if (!tail_hold)
      tail_tag <= prov_data;
  end

  assign request     = head_valid;
  assign request_tag = head_tag;

  // --------------------------------------------------------------------------
  // Ready and drain
  // --------------------------------------------------------------------------

  // These two flops stay out of the core reset, because every provide is
  // taken and dropped while the core is held with the PLL locked. drop_q
  // marks the cycles whose ready was given by the drain.
  always_ff @(posedge clk) begin
    ready_q <= drain | (link_open & ~full_next);
    drop_q  <= drain;
  end

  // ports_open masks the ready flop until it has left test mode's shift
  // data behind.
  assign prov_ready = ready_q & ports_open;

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

  no_transfer_in_reset: assert property (
    @(posedge clk) !(reset && !drop_q && prov_valid && prov_ready)
  );

  no_push_when_full: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed) !(push && head_valid && tail_valid && !pop)
  );

  grant_only_on_request: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed) !(grant && !request)
  );

endmodule
