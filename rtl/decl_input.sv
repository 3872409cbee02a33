// ============================================================================
// decl_input.sv                   Declaration link input buffer
// ============================================================================

module decl_input (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic         link_open,
  input  logic         ports_open,
  input  logic         clearing,

  // Declaration link
  input  logic         decl_valid,
  output logic         decl_ready,
  input  logic [159:0] decl_data,
  output logic         task_accepted,

  // Oldest task
  output logic         head_valid,
  output logic [155:0] head_task,
  input  logic         head_pop
);

  // Two entries let decl_ready come from a flop and still take a task in
  // every cycle.
  logic [155:0] task_entry [2];
  logic [1:0]   task_count;
  logic [1:0]   task_count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         push;
  logic         ready_q;

  // ports_open masks the ready flop until it has left test mode's shift
  // data behind.
  assign decl_ready      = ready_q & ports_open;

  // Count and pointers
  assign push            = decl_valid & decl_ready;
  assign task_count_next = task_count + {1'b0, push} - {1'b0, head_pop};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      task_count    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready_q       <= 1'b0;
      task_accepted <= 1'b0;
    end else begin
      task_count    <= task_count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ head_pop;
      ready_q       <= link_open & ~clearing & (task_count_next != 2'd2);
      task_accepted <= push;
    end
  end

  // The free entry takes the link word in every cycle that decl_ready is
  // high, and decl_valid moves only the count and the pointers, which keeps
  // its load small. Reserved bits 159:156 are not kept.
  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < 2; entry++)
      if (ready_q && write_pointer == 1'(entry))
        task_entry[entry] <= decl_data[155:0];
  end

  // Oldest task
  assign head_valid = task_count != 2'd0;
  assign head_task  = task_entry[read_pointer];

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

  decl_no_overflow: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !(push && task_count == 2'd2 && !head_pop))
    else $error("declaration taken into a full buffer");

endmodule
