// ============================================================================
// head_wait_pkg.sv                Worst head wait of a testbench run
// ============================================================================

package head_wait_pkg;

  localparam int BOUND = kinsale_config_pkg::QUEUES - 1;

  int selects     = 0;
  int worst       = 0;
  int worst_bank  = -1;
  int worst_queue = -1;

  function automatic void note(int count, int bank, int queue);
    if (count > worst) begin
      worst       = count;
      worst_bank  = bank;
      worst_queue = queue;
    end
  endfunction

  // The testbench calls this ahead of its verdict, which must stay the
  // last line of a run. Sign-off's bench lists leave the check out, because
  // it is bound inside the design, and the line then says so.
  function automatic void report();
    if (selects == 0)
      $display("HEAD WAIT not checked: no bank select carries the check in this build");
    else if (worst == 0)
      $display("HEAD WAIT worst 0 of %0d (no ready head waited, %0d banks)", BOUND, selects);
    else
      $display("HEAD WAIT worst %0d of %0d (bank %0d queue %0d)", worst, BOUND, worst_bank, worst_queue);
  endfunction

endpackage
