// ============================================================================
// core_regs.sv                    Core domain counters and handshake
// ============================================================================

module core_regs
  import kinsale_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             core_request,
  input  logic             core_write,
  input  logic [1:0]       core_index,
  output logic             core_acknowledge,
  output logic [31:0]      core_read_data,

  input  logic             task_accepted,
  input  logic [BANKS-1:0] dispatch_valid,
  input  logic [BANKS-1:0] dispatch_ready,
  input  logic [1:0]       bcast_valid,
  input  logic [3:0]       wq_level
);

  localparam logic [1:0] INDEX_TASKS_DECLARED   = 2'd0;
  localparam logic [1:0] INDEX_TASKS_DISPATCHED = 2'd1;
  localparam logic [1:0] INDEX_PROVIDES         = 2'd2;
  localparam logic [1:0] INDEX_WQ_HIGH_WATER    = 2'd3;

  // --------------------------------------------------------------------------
  // Event capture
  // --------------------------------------------------------------------------

  logic             accepted_q;
  logic [BANKS-1:0] dispatched_q;
  logic [3:0]       dispatch_count_q;
  logic [1:0]       broadcast_count_q;
  logic [3:0]       level_q;
  logic [3:0]       dispatch_count;

  always_comb begin
    dispatch_count = '0;
    for (int bank = 0; bank < BANKS; bank++)
      dispatch_count = dispatch_count + 4'(dispatched_q[bank]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_q        <= 1'b0;
      dispatched_q      <= '0;
      dispatch_count_q  <= '0;
      broadcast_count_q <= '0;
      level_q           <= '0;
    end else begin
      accepted_q        <= task_accepted;
      dispatched_q      <= dispatch_valid & dispatch_ready;
      dispatch_count_q  <= dispatch_count;
      broadcast_count_q <= 2'(bcast_valid[0]) + 2'(bcast_valid[1]);
      level_q           <= wq_level;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic request_core;
  logic acknowledge_q;
  logic perform;
  logic clear_high_water;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (core_request),
    .q   (request_core)
  );

  // core_write and core_index are held by the reference side from before the
  // request rises until after the acknowledge falls.
  assign perform          = request_core & ~acknowledge_q & ~reset;
  assign clear_high_water = perform & core_write & core_index == INDEX_WQ_HIGH_WATER;

  always_ff @(posedge clk) begin
    if (reset)
      acknowledge_q <= 1'b0;
    else if (perform)
      acknowledge_q <= 1'b1;
    else if (!request_core)
      acknowledge_q <= 1'b0;
  end

  assign core_acknowledge = acknowledge_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] tasks_declared;
  logic [31:0] tasks_dispatched;
  logic [31:0] provides;
  logic [3:0]  high_water;

  top_counter u_tasks_declared (
    .clk       (clk),
    .reset     (reset),
    .increment ({3'd0, accepted_q}),
    .value     (tasks_declared)
  );

  top_counter u_tasks_dispatched (
    .clk       (clk),
    .reset     (reset),
    .increment (dispatch_count_q),
    .value     (tasks_dispatched)
  );

  top_counter u_provides (
    .clk       (clk),
    .reset     (reset),
    .increment ({2'd0, broadcast_count_q}),
    .value     (provides)
  );

  always_ff @(posedge clk) begin
    if (reset)
      high_water <= '0;
    else if (clear_high_water)
      high_water <= '0;
    else if (level_q > high_water)
      high_water <= level_q;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // A core reset can start while the reference side still takes the value,
  // so the read data register has no reset.
  logic [31:0] read_data_q;

  always_ff @(posedge clk) begin
    if (perform) begin
      case (core_index)
        INDEX_TASKS_DECLARED:   read_data_q <= tasks_declared;
        INDEX_TASKS_DISPATCHED: read_data_q <= tasks_dispatched;
        INDEX_PROVIDES:         read_data_q <= provides;
        default:                read_data_q <= {28'd0, high_water};
      endcase
    end
  end

  assign core_read_data = read_data_q;

endmodule
