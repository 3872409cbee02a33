// ============================================================================
// q24.sv                          Released configuration: 24 queues per bank
// ============================================================================

package kinsale_config_pkg;

  localparam int QUEUES = 24;

endpackage
