// ============================================================================
// swc_write_xbar.sv
// Fixed-rotation port to bank write crossbar
// ============================================================================

module swc_write_xbar (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0]       slot,
  input  logic [7:0]       port_valid,
  input  logic [7:0][63:0] port_data,
  input  logic [7:0][7:0]  port_row,
  output logic [7:0]       bank_wr_en,
  output logic [7:0][7:0]  bank_wr_row,
  output logic [7:0][63:0] bank_wr_data
);

  // Bank b takes port b - slot, whose slot in this cycle is bank b
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_en <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++)
        bank_wr_en[bank] <= port_valid[3'(bank) - slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_wr_row[bank]  <= port_row[3'(bank) - slot];
      bank_wr_data[bank] <= port_data[3'(bank) - slot];
    end
  end

endmodule
