// ============================================================================
// lock_lost_cones.sv              Changed cones of LOCK_LOST on the base
// ============================================================================

// The logic that the LOCK_LOST change adds to the released netlist, written
// over the base's own nets: three decodes of the register port, found by
// their function, and the inverted outputs (QN) of the flip-flops, which
// give no other. The three new registers are spare flops of the layout,
// outside this module.
module lock_lost_cones (
  input  logic status_address,
  input  logic access_start,
  input  logic local_write,
  input  logic write_n,
  input  logic wdata_9_n,
  input  logic reset,
  input  logic lock_lost_core_n,
  input  logic lost_stage1_n,
  input  logic lost_stage2_n,
  input  logic lock_lost_n,
  input  logic rdata_9_next,

  output logic lost_stage1_d,
  output logic lost_stage2_d,
  output logic lock_lost_d,
  output logic rdata_9_d
);

  logic status_clear;
  logic status_read;

  // Synchronizer of the core's hold flag
  assign lost_stage1_d = ~lock_lost_core_n;
  assign lost_stage2_d = ~lost_stage1_n;

  // Register accesses to STATUS
  assign status_clear = local_write & status_address & ~wdata_9_n;
  assign status_read  = access_start & status_address & write_n;

  // LOCK_LOST: set wins over the clear, reset clears
  assign lock_lost_d = ~reset & (~lost_stage2_n | (~lock_lost_n & ~status_clear));

  // Read data bit 9, which the base leaves 0 on a STATUS read
  assign rdata_9_d = rdata_9_next | (~reset & status_read & ~lock_lost_n);

endmodule
