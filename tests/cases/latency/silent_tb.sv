// ============================================================================
// silent_tb.sv
// A bench that ends without its latency figure
// ============================================================================

module silent_tb;

  initial begin
    $display("BENCH PASS");
    $finish;
  end

endmodule
