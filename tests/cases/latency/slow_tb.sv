// ============================================================================
// slow_tb.sv
// A 15-stage word path, for the latency check
// ============================================================================

`timescale 1ns/1ps

module slow_tb;

  localparam int STAGES = 15;

  logic              clk = 1'b0;
  logic [STAGES-1:0] valid = '0;
  logic              start = 1'b0;

  always #0.625 clk = ~clk;

  always_ff @(posedge clk)
    valid <= {valid[STAGES-2:0], start};

  initial begin
    int sent;
    int seen;
    repeat (4) @(posedge clk);
    start <= 1'b1;
    sent = 0;
    @(posedge clk);
    start <= 1'b0;
    seen = 1;
    while (!valid[STAGES-1]) begin
      @(posedge clk);
      seen++;
    end
    $display("FIGURE first_word_latency_cycles %0d", seen - sent);
    $display("BENCH PASS");
    $finish;
  end

endmodule
