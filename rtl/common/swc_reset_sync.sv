// ============================================================================
// swc_reset_sync.sv
// Reset input synchronizer, active-high output
// ============================================================================

module swc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The raw pin is sampled like data, so every flop of the domain sees a
  // synchronous reset that starts and ends on a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
