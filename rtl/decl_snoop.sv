// ============================================================================
// decl_snoop.sv                   Broadcast update of one provide byte
// ============================================================================

module decl_snoop (
  input  logic [9:0]  event_number,
  input  logic [7:0]  provided_in,
  input  logic [1:0]  bcast_valid,
  input  logic [27:0] bcast_tag,
  output logic [7:0]  provided_out
);

  always_comb begin
    provided_out = provided_in;
    for (int port = 0; port < 2; port++)
      if (bcast_valid[port] && bcast_tag[14*port +: 10] == event_number)
        provided_out[bcast_tag[14*port+10 +: 3]] = ~bcast_tag[14*port+13];
  end

endmodule
