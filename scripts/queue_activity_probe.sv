// ============================================================================
// queue_activity_probe.sv         Reads and writes of each queue macro
// ============================================================================

module queue_activity_probe (
  input logic clk,
  input logic enable,
  input logic write
);

  longint unsigned reads;
  longint unsigned writes;

  initial begin
    reads = 0;
    writes = 0;
  end

  always @(posedge clk) begin
    if (enable === 1'b1 && write === 1'b1) begin
      writes <= writes + 1;
    end else if (enable === 1'b1) begin
      reads <= reads + 1;
    end
  end

  final begin
    $display("QUEUE %m reads %0d writes %0d", reads, writes);
  end

endmodule

bind queue_sram queue_activity_probe u_activity (
  .clk    (clk),
  .enable (enable),
  .write  (write)
);
