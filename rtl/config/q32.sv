// ============================================================================
// q32.sv                          Derivative configuration: 32 queues per bank
// ============================================================================

package kinsale_config_pkg;

  localparam int QUEUES = 32;

endpackage
