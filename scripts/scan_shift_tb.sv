// ============================================================================
// scan_shift_tb.sv                Scan flush through the bank's chains
// ============================================================================

// Shifts a pseudo-random stream into every chain of a bank netlist and
// checks each bit at the chain's output, its length later and inverted
// where the chain inverts. Lengths and inversions come as plusargs
// (+lengthK, +invertedK) from the chain trace of the same netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA  = 16;

  logic         clk_core = 1'b0;
  logic [3:0]   scan_in  = '0;
  logic [3:0]   scan_out;
  int           length   [CHAINS];
  bit           inverted [CHAINS];
  logic         sent     [CHAINS][$];
  logic [31:0]  state    [CHAINS];
  int           checked  = 0;
  int           failures = 0;
  int           cycles   = 0;

  sched_bank dut (
    .clk_core      (clk_core),
    .core_reset    (1'b0),
    .link_open     (1'b0),
    .append_valid  (1'b0),
    .append_word   ('0),
    .append_credit (),
    .bcast_valid   ('0),
    .bcast_tag     ('0),
    .dequeue_valid (),
    .dequeue_queue (),
    .disp_valid    (),
    .disp_ready    (1'b0),
    .disp_data     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk_core = ~clk_core;

  initial begin
    static int longest = 0;
    int        given_length;
    int        given_inversion;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), given_inversion)) begin
        $error("no length or inversion given for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      length[chain]   = given_length;
      inverted[chain] = given_inversion[0];
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1234_5678 * (chain + 1) + 1;
    end

    // Drive a bit before each rising edge and read the outputs just
    // before the next one, after the chain has had its length of edges.
    for (cycles = 0; cycles < 2 * longest + EXTRA; cycles++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycles >= length[chain]) begin
          automatic logic expected = sent[chain].pop_front() ^ inverted[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            failures++;
            if (failures <= 10)
              $error("chain %0d, cycle %0d: scan_out %b, expected %b",
                     chain, cycles, scan_out[chain], expected);
          end
        end
        state[chain] = {state[chain][30:0],
                        state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    $display("FIGURE scan_bits_checked %0d", checked);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, output %s", chain, length[chain],
               inverted[chain] ? "inverted" : "true");
    if (failures == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d of %0d bits wrong", failures, checked);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
