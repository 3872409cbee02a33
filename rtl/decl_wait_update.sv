// ============================================================================
// decl_wait_update.sv             Broadcast compare of one wait
// ============================================================================

module decl_wait_update
  import kinsale_pkg::*;
(
  input  logic [15:0] wait_in,
  input  logic [1:0]  bcast_valid,
  input  logic [27:0] bcast_tag,
  output logic [15:0] wait_out
);

  logic [1:0] event_hit;
  logic [1:0] tag_hit;
  logic [1:0] releases;
  logic [3:0] needed;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      event_hit[port] = bcast_valid[port]
                        && bcast_tag[14*port +: 10] == wait_in[WAIT_EVENT +: 10];
      tag_hit[port]   = event_hit[port]
                        && bcast_tag[14*port+10 +: 4] == wait_in[WAIT_VALUE +: 4];
    end
  end

  // A counted wait holds the releases still needed, from 1 to 8
  assign releases = {1'b0, event_hit[0]} + {1'b0, event_hit[1]};
  assign needed   = wait_in[WAIT_VALUE +: 4] - {2'd0, releases};

  always_comb begin
    wait_out = wait_in;
    if (wait_in[WAIT_COUNTED]) begin
      wait_out[WAIT_VALUE +: 4] = needed;
      if (wait_in[WAIT_VALUE +: 4] <= {2'd0, releases})
        wait_out[WAIT_VALID] = 1'b0;
    end else if (|tag_hit) begin
      wait_out[WAIT_VALID] = 1'b0;
    end
  end

endmodule
