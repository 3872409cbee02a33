// ============================================================================
// kinsale_pkg.sv                  Shared widths and word fields
// ============================================================================

package kinsale_pkg;

  // Sizes
  localparam int EVENTS         = 1024;
  localparam int EVENT_BITS     = 10;
  localparam int GEN_BITS       = 4;
  localparam int TAG_BITS       = EVENT_BITS + GEN_BITS;
  localparam int BANKS          = 8;
  localparam int QUEUES         = kinsale_config_pkg::QUEUES;
  localparam int QUEUE_BITS     = 6;
  localparam int WAITS          = 4;
  localparam int WAIT_BITS      = 16;
  localparam int CREDITS        = 4;

  // Link words
  localparam int DECL_BITS      = 160;
  localparam int DISP_BITS      = 80;
  localparam int APPEND_BITS    = 150;

  // Declaration word fields
  localparam int DECL_ENTRY     = 0;
  localparam int DECL_ARG       = 32;
  localparam int DECL_REQ       = 64;
  localparam int DECL_PROV      = 104;
  localparam int DECL_REQ_MASK  = 144;
  localparam int DECL_PROV_MASK = 148;
  localparam int DECL_HINT      = 152;
  localparam int DECL_HINT_OK   = 155;

  // Append word fields
  localparam int APP_QUEUE      = 0;
  localparam int APP_DESC       = 6;
  localparam int APP_GENS       = 70;
  localparam int APP_WAITS      = 86;

  // Wait fields
  localparam int WAIT_EVENT     = 0;
  localparam int WAIT_VALUE     = 10;
  localparam int WAIT_COUNTED   = 14;
  localparam int WAIT_VALID     = 15;

endpackage
