// ============================================================================
// decl_descriptor.sv              Descriptors of tasks in the rename pipeline
// ============================================================================

module decl_descriptor (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_mode,

  // Task leaving the input buffer
  input  logic        push,
  input  logic [67:0] push_descriptor,

  // Task entering the assembly buffer
  input  logic        pop,
  output logic [67:0] head_descriptor
);

  // Up to five last references of tasks are on their way to the assembly
  // buffer (reference register, data and rename stages, two skid entries).
  // With all five there the skid buffer is full and nothing moves, so no
  // task is pushed into a full buffer.
  localparam int DEPTH = 5;

  logic [67:0]      descriptor [DEPTH];
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [2:0]       count;

  // The free slot is written in every cycle and push only moves the pointer
  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < DEPTH; slot++)
      if (write_slot[slot] && count != 3'(DEPTH))
        descriptor[slot] <= push_descriptor;
  end

  // Pointers and count
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      count      <= '0;
    end else begin
      if (push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (pop)
        read_slot  <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Oldest descriptor
  always_comb begin
    head_descriptor = '0;
    for (int slot = 0; slot < DEPTH; slot++)
      if (read_slot[slot])
        head_descriptor = head_descriptor | descriptor[slot];
  end

  // The checks start when a reset of two cycles or more ends, because
  // from an arbitrary power-up state the registers and the inputs hold
  // anything until then, and the registered reset itself can be high
  // for a single cycle. Scan shift leaves the registers arbitrary again,
  // so test mode stops the checks until the next such reset. Only the
  // checks read test_mode here.
  logic [1:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (test_mode) begin
      reset_cycles <= '0;
      checks_armed <= 1'b0;
    end else if (core_reset) begin
      reset_cycles <= (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
    end else begin
      checks_armed <= checks_armed | (reset_cycles == 2'd2);
      reset_cycles <= '0;
    end
  end

  descriptor_no_overflow: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !push || count != 3'(DEPTH))
    else $error("descriptor buffer overflow");

  descriptor_no_underflow: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !pop || count != 3'd0)
    else $error("descriptor taken from an empty buffer");

endmodule
