// ============================================================================
// swc_write_xbar.sv
// Port to bank write crossbar with bank registers
// ============================================================================

module swc_write_xbar (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0][63:0] port_data,
  input  logic [7:0][7:0]  port_row,
  input  logic [7:0]       bank_valid,
  input  logic [7:0][2:0]  bank_port,
  output logic [7:0]       bank_wr_en,
  output logic [7:0][7:0]  bank_wr_row,
  output logic [7:0][63:0] bank_wr_data
);

  // Crossbar register per bank
  always_ff @(posedge clk) begin
    if (rst)
      bank_wr_en <= '0;
    else
      bank_wr_en <= bank_valid;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_wr_row[bank]  <= port_row[bank_port[bank]];
      bank_wr_data[bank] <= port_data[bank_port[bank]];
    end
  end

endmodule
