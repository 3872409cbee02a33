// ============================================================================
// reg_port.sv                     Register port and reference domain registers
// ============================================================================

module reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        pll_lock,
  input  logic        core_reset,
  input  logic        core_running,
  input  logic        core_lock_lost,
  input  logic        lock_caught,
  output logic        enable,
  output logic [7:0]  pll_divider,
  output logic [39:0] range_base,
  output logic [39:0] range_size,
  output logic [15:0] range_capacity,

  output logic        core_request,
  output logic        core_write,
  output logic [1:0]  core_index,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0008;
  localparam logic [15:0] ADDRESS_PLL_DIV = 16'h000C;
  localparam logic [11:0] PAGE_RANGE      = 12'h001;
  localparam logic [11:0] PAGE_CORE       = 12'h010;

  localparam logic [31:0] ID_VALUE        = 32'h4B54_5355;
  localparam logic [7:0]  DIVIDER_RESET   = 8'd10;
  localparam int          RANGES          = 4;
  localparam int          RANGE_BITS      = 24;

  // --------------------------------------------------------------------------
  // Port capture
  // --------------------------------------------------------------------------

  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [23:0] wdata_q;

  always_ff @(posedge clk) begin
    if (reset)
      request_q <= 1'b0;
    else
      request_q <= reg_req;
    write_q   <= reg_write;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata[23:0];
  end

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic lock_ref;
  logic core_reset_ref;
  logic core_running_ref;
  logic acknowledge_ref;
  logic lock_lost_ref;

  sync_bit u_lock_sync (
    .clk (clk),
    .d   (pll_lock),
    .q   (lock_ref)
  );

  sync_bit u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_reset_ref)
  );

  sync_bit u_core_running_sync (
    .clk (clk),
    .d   (core_running),
    .q   (core_running_ref)
  );

  sync_bit u_acknowledge_sync (
    .clk (clk),
    .d   (core_acknowledge),
    .q   (acknowledge_ref)
  );

  sync_bit u_lock_lost_sync (
    .clk (clk),
    .d   (core_lock_lost),
    .q   (lock_lost_ref)
  );

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  // A request stays visible in request_q for two cycles after reg_ack, the
  // ack cycle and the cycle in which the requester sees it, so neither may
  // start an access.
  logic ack_q;
  logic ack_delayed;
  logic core_request_q;
  logic start;
  logic core_address;
  logic range_address;
  logic local_start;
  logic core_start;
  logic core_done;

  assign start         = request_q & ~ack_q & ~ack_delayed & ~core_request_q;
  assign core_address  = address_q[15:4] == PAGE_CORE && address_q[1:0] == 2'b00;
  assign range_address = address_q[15:4] == PAGE_RANGE && address_q[1:0] == 2'b00;
  assign local_start   = start & ~core_address;
  assign core_start    = start & core_address & ~acknowledge_ref;
  assign core_done     = core_request_q & acknowledge_ref;

  // --------------------------------------------------------------------------
  // Local registers
  // --------------------------------------------------------------------------

  logic                  enable_q;
  logic                  reset_seen;
  logic [7:0]            divider_q;
  logic [RANGE_BITS-1:0] range_q [RANGES];
  logic                  local_write;
  logic [1:0]            range_index;

  assign local_write = local_start & write_q;
  assign range_index = address_q[3:2];

  // ENABLE stays out of scan and is clear while test_mode is high, so the
  // core domain never sees an ENABLE made of shift data before the first
  // reference edge resets this domain. Every loss of lock clears it, whether
  // LOCK, the catch or the core's own flag shows it, so it never reads 1
  // with the core held.
  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      enable_q <= 1'b0;
    end else if (reset) begin
      enable_q <= 1'b0;
    end else if (!lock_ref || lock_caught || lock_lost_ref) begin
      enable_q <= 1'b0;
    end else if (local_write && address_q == ADDRESS_CONTROL) begin
      enable_q <= wdata_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b0;
      divider_q  <= DIVIDER_RESET;
      for (int range = 0; range < RANGES; range++)
        range_q[range] <= '0;
    end else begin
      // Set wins over the clear while the core is still in reset.
      if (core_reset_ref)
        reset_seen <= 1'b1;
      else if (local_write && address_q == ADDRESS_STATUS && wdata_q[8])
        reset_seen <= 1'b0;

      if (local_write && address_q == ADDRESS_PLL_DIV && !enable_q)
        divider_q <= wdata_q[7:0];

      if (local_write && range_address && !enable_q)
        range_q[range_index] <= wdata_q[RANGE_BITS-1:0];
    end
  end

  // LOCK_LOST is set by the catch and by the core's hold after a loss of
  // lock, both armed only while ENABLE is 1. Like reset_seen it is a scan
  // flop, so it holds shift data in test mode. This domain's reset follows
  // every exit from test mode for two reference edges, which clears it and
  // flushes the scanned second stages of both synchronizers. Their first
  // stages are out of scan and take the catch and the core flag, which test
  // mode clears.
  logic lock_lost_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lock_lost_q <= 1'b0;
    end else if (lock_caught || lock_lost_ref) begin
      lock_lost_q <= 1'b1;
    end else if (local_write && address_q == ADDRESS_STATUS && wdata_q[9]) begin
      lock_lost_q <= 1'b0;
    end
  end

  assign enable      = enable_q;
  assign pll_divider = divider_q;

  always_comb begin
    for (int range = 0; range < RANGES; range++) begin
      range_base[range*10 +: 10]    = range_q[range][9:0];
      range_size[range*10 +: 10]    = range_q[range][19:10];
      range_capacity[range*4 +: 4]  = range_q[range][23:20];
    end
  end

  // --------------------------------------------------------------------------
  // Local read data
  // --------------------------------------------------------------------------

  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (address_q == ADDRESS_ID)
      local_data = ID_VALUE;
    else if (address_q == ADDRESS_CONTROL)
      local_data[0] = enable_q;
    else if (address_q == ADDRESS_STATUS)
      local_data = {22'd0, lock_lost_q, reset_seen, 6'd0, core_running_ref, lock_ref};
    else if (address_q == ADDRESS_PLL_DIV)
      local_data[7:0] = divider_q;
    else if (range_address)
      local_data[RANGE_BITS-1:0] = range_q[range_index];
  end

  // --------------------------------------------------------------------------
  // Core handshake
  // --------------------------------------------------------------------------

  // Four-phase handshake with the core domain: core_request rises, the core
  // raises core_acknowledge with its data held, core_request falls, then
  // core_acknowledge falls. A core reset only lowers the acknowledge, which
  // leaves both sides in a consistent phase.
  logic       core_write_q;
  logic [1:0] core_index_q;

  always_ff @(posedge clk) begin
    if (reset)
      core_request_q <= 1'b0;
    else if (core_start)
      core_request_q <= 1'b1;
    else if (core_done)
      core_request_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_start) begin
      core_write_q <= write_q;
      core_index_q <= address_q[3:2];
    end
  end

  assign core_request = core_request_q;
  assign core_write   = core_write_q;
  assign core_index   = core_index_q;

  // --------------------------------------------------------------------------
  // Acknowledge and read data
  // --------------------------------------------------------------------------

  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q       <= 1'b0;
      ack_delayed <= 1'b0;
      rdata_q     <= '0;
    end else begin
      ack_q       <= local_start | core_done;
      ack_delayed <= ack_q;
      if (local_start && !write_q)
        rdata_q <= local_data;
      else if (core_done && !core_write_q)
        rdata_q <= core_read_data;
      else
        rdata_q <= '0;
    end
  end

  // Port qualifier, out of scan and clear in test mode. ack_q holds shift
  // data until the first reference edge after test mode, so reg_ack is
  // masked until one edge after this domain's reset ends.
  logic ack_open_q;

  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      ack_open_q <= 1'b0;
    end else begin
      ack_open_q <= ~reset;
    end
  end

  assign reg_ack   = ack_q & ack_open_q;
  assign reg_rdata = rdata_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks start when a reset of two cycles or more ends, because
  // from an arbitrary power-up state the registers and the inputs hold
  // anything until then, and the registered reset itself can be high
  // for a single cycle. Scan shift leaves the registers arbitrary again,
  // so test mode stops the checks until the next such reset.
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

  ack_one_cycle: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed) !(ack_q && $past(ack_q))
  );

  enable_needs_lock: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed) !(enable_q && !$past(lock_ref))
  );

endmodule
