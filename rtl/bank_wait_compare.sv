// ============================================================================
// bank_wait_compare.sv            One wait against both broadcast ports
// ============================================================================

module bank_wait_compare
  import kinsale_pkg::*;
(
  input  logic [WAIT_BITS-1:0]  wait_in,
  input  logic [1:0]            bcast_valid,
  input  logic [2*TAG_BITS-1:0] bcast_tag,
  output logic [WAIT_BITS-1:0]  wait_out,
  output logic                  changed
);

  logic                  valid;
  logic                  counted;
  logic [GEN_BITS-1:0]   value;
  logic [EVENT_BITS-1:0] wait_event;
  logic [1:0]            event_hit;
  logic [1:0]            tag_hit;
  logic                  any_hit;
  logic                  both_hit;
  logic [2:0]            remaining;
  logic [2:0]            less_one;
  logic [2:0]            less_two;
  logic [2:0]            count_left;
  logic                  count_done;
  logic                  satisfied;

  assign valid      = wait_in[WAIT_VALID];
  assign counted    = wait_in[WAIT_COUNTED];
  assign value      = wait_in[WAIT_VALUE +: GEN_BITS];
  assign wait_event = wait_in[WAIT_EVENT +: EVENT_BITS];

  // Port compare
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign event_hit[port] = bcast_valid[port] & (bcast_tag[port*TAG_BITS +: EVENT_BITS] == wait_event);
    assign tag_hit[port]   = event_hit[port] & (bcast_tag[port*TAG_BITS + EVENT_BITS +: GEN_BITS] == value);
  end

  // Counted wait
  // The count runs modulo eight, because a value of 0 stands for eight
  // releases. Both results come from the stored count, so the hits only
  // select between them.
  assign any_hit    = |event_hit;
  assign both_hit   = &event_hit;
  assign remaining  = value[2:0];
  assign less_one   = remaining - 3'd1;
  assign less_two   = remaining - 3'd2;
  assign count_left = both_hit ? less_two : (any_hit ? less_one : remaining);
  assign count_done = (any_hit & (remaining == 3'd1)) | (both_hit & (remaining == 3'd2));

  // Result
  assign satisfied = counted ? count_done : |tag_hit;
  assign changed   = valid & (counted ? any_hit : |tag_hit);

  assign wait_out[WAIT_VALID]               = valid & ~satisfied;
  assign wait_out[WAIT_COUNTED]             = counted;
  assign wait_out[WAIT_VALUE +: GEN_BITS]   = counted ? {1'b0, count_left} : value;
  assign wait_out[WAIT_EVENT +: EVENT_BITS] = wait_event;

endmodule
