// ============================================================================
// lock_catch.sv                   Loss-of-lock catch cell wrapper
// ============================================================================

module lock_catch (
  input  logic clk,
  input  logic lock,
  input  logic arm,
  output logic caught
);

  logic arm_n;
  logic set_n;
  logic caught_n;

  // The lock output reaches the set pin through the set gate alone, so its
  // net takes no buffer or inverter pair in synthesis. The layout keeps the
  // stub from the PLL's pin to the gate free of them too.
  (* dont_touch = "true" *)
  logic lock_stub;

  assign lock_stub = lock;

  // Set gate
  INVx2_ASAP7_75t_R u_arm_inverter (
    .A (arm),
    .Y (arm_n)
  );

  OR2x2_ASAP7_75t_R u_set_gate (
    .A (lock_stub),
    .B (arm_n),
    .Y (set_n)
  );

  // Catch flop
  // D takes the flop's own state, so only the set and the clear move it.
  // The kit's set wins over its reset.
  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .CLK    (clk),
    .D      (caught),
    .RESETN (arm),
    .SETN   (set_n),
    .QN     (caught_n)
  );

  INVx2_ASAP7_75t_R u_output_inverter (
    .A (caught_n),
    .Y (caught)
  );

endmodule
