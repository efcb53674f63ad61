// ============================================================================
// swc_bank_ram.sv
// One buffer bank, 256 x 64, two macros deep
// ============================================================================

module swc_bank_ram (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        wr_en,
  input  logic [7:0]  wr_row,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_row,
  output logic [63:0] rd_data
);

  logic        wr_lo;
  logic        wr_hi;
  logic        rd_lo;
  logic        rd_hi;
  logic [63:0] lo_data;
  logic [63:0] hi_data;
  logic        macro_valid;
  logic        macro_high;

  // Half select
  assign wr_lo = wr_en & ~wr_row[7];
  assign wr_hi = wr_en & wr_row[7];
  assign rd_lo = rd_en & ~rd_row[7];
  assign rd_hi = rd_en & rd_row[7];

  // Rows 0 to 127
  fakeregfile_128x64 u_lo (
    .rclk      (clk),
    .ren_in    (rd_lo),
    .raddr_in  (rd_row[6:0]),
    .rdata_out (lo_data),
    .wclk      (clk),
    .wen_in    (wr_lo),
    .waddr_in  (wr_row[6:0]),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // Rows 128 to 255
  fakeregfile_128x64 u_hi (
    .rclk      (clk),
    .ren_in    (rd_hi),
    .raddr_in  (rd_row[6:0]),
    .rdata_out (hi_data),
    .wclk      (clk),
    .wen_in    (wr_hi),
    .waddr_in  (wr_row[6:0]),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // Read register
  always_ff @(posedge clk) begin
    macro_valid <= rd_en;
    macro_high  <= rd_row[7];
  end

  always_ff @(posedge clk) begin
    if (macro_valid)
      rd_data <= macro_high ? hi_data : lo_data;
  end

endmodule
