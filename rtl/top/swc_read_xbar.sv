// ============================================================================
// swc_read_xbar.sv
// Bank read addresses and bank to port read crossbar
// ============================================================================

module swc_read_xbar (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0][7:0]  port_row,
  input  logic [7:0]       bank_valid,
  input  logic [7:0][2:0]  bank_port,
  input  logic [7:0]       port_grant,
  input  logic [7:0][2:0]  port_bank,
  output logic [7:0]       bank_rd_en,
  output logic [7:0][7:0]  bank_rd_row,
  input  logic [7:0][63:0] bank_rd_data,
  output logic [7:0]       port_valid,
  output logic [7:0][63:0] port_data
);

  logic [2:0][7:0]      grant_delay;
  logic [2:0][7:0][2:0] bank_delay;

  // Read address register per bank
  always_ff @(posedge clk) begin
    if (rst)
      bank_rd_en <= '0;
    else
      bank_rd_en <= bank_valid;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++)
      bank_rd_row[bank] <= port_row[bank_port[bank]];
  end

  // Bank select follows the macro and its read register
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_delay <= '0;
      bank_delay  <= '0;
    end else begin
      grant_delay <= {grant_delay[1:0], port_grant};
      bank_delay  <= {bank_delay[1:0], port_bank};
    end
  end

  // Read crossbar register per port
  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= '0;
    else
      port_valid <= grant_delay[2];
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++)
      port_data[port] <= bank_rd_data[bank_delay[2][port]];
  end

endmodule
