// ============================================================================
// unreset_tb.sv
// An output register without reset, for the reset check
// ============================================================================

`timescale 1ns/1ps

module unreset_tb;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic held;
  logic count;

  always #0.625 clk = ~clk;

  // count resets, held never does and stays unknown
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 1'b0;
    else
      count <= ~count;
    held <= held;
  end

  int unknown_cycles = 0;

  initial begin
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      if (cycle >= 300 && $isunknown({held, count})) begin
        if (unknown_cycles == 0)
          $display("X held: 1 of 1 bits unknown at cycle %0d", cycle);
        unknown_cycles++;
      end
    end
    $display("FIGURE x_output_cycles %0d", unknown_cycles);
    if (unknown_cycles != 0)
      $display("X_RESET FAIL outputs unknown in %0d of the last 100 cycles", unknown_cycles);
    else
      $display("X_RESET PASS every output bit known over the last 100 of 400 idle cycles");
    $finish;
  end

endmodule
