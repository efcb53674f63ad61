// ============================================================================
// swc_slot_ram.sv
// 256 slots of 16 bits in one 64x64 macro
// ============================================================================

module swc_slot_ram (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        wr_en,
  input  logic [7:0]  wr_slot,
  input  logic [15:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_slot,
  output logic [15:0] rd_data
);

  logic [63:0] wr_mask;
  logic [63:0] macro_data;
  logic        macro_valid;
  logic [1:0]  macro_lane;

  // Slot s sits in row s[7:2], bits 16 s[1:0] and up
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      wr_mask[16 * lane +: 16] = {16{wr_slot[1:0] == 2'(lane)}};
  end

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_slot[7:2]),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_slot[7:2]),
    .wdata_in  ({4{wr_data}}),
    .wmask_in  (wr_mask)
  );

  // Read register
  always_ff @(posedge clk) begin
    macro_valid <= rd_en;
    macro_lane  <= rd_slot[1:0];
  end

  always_ff @(posedge clk) begin
    if (macro_valid)
      rd_data <= macro_data[16 * macro_lane +: 16];
  end

endmodule
