// ============================================================================
// swc_write_xbar.sv
// Fixed-rotation port to bank write crossbar
// ============================================================================

module swc_write_xbar (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       port_valid,
  input  logic [7:0][63:0] port_data,
  input  logic [7:0][7:0]  port_row,
  output logic [7:0]       bank_wr_en,
  output logic [7:0][7:0]  bank_wr_row,
  output logic [7:0][63:0] bank_wr_data
);

  localparam int LANE_WIDTH = 1 + 8 + 64;

  logic [2:0] slot;

  // Slot count
  // A copy of the scheduler's count, equal to it from reset on. Each bit
  // selects 584 crossbar bits, which would otherwise load the count that
  // the read arbitration and the allocation start from.
  always_ff @(posedge clk) begin
    if (rst)
      slot <= '0;
    else
      slot <= slot + 3'd1;
  end

  // Rotation by the slot
  // Bank b takes port b - slot, whose slot in this cycle is bank b. The
  // rotation is built as three steps of 1, 2 and 4 places, one 2:1 select
  // per bit and step.
  logic [7:0][LANE_WIDTH-1:0] by_port;
  logic [7:0][LANE_WIDTH-1:0] step_one;
  logic [7:0][LANE_WIDTH-1:0] step_two;
  logic [7:0][LANE_WIDTH-1:0] by_bank;

  always_comb begin
    for (int port = 0; port < 8; port++)
      by_port[port] = {port_valid[port], port_row[port], port_data[port]};
    for (int bank = 0; bank < 8; bank++)
      step_one[bank] = slot[0] ? by_port[3'(bank) - 3'd1] : by_port[bank];
    for (int bank = 0; bank < 8; bank++)
      step_two[bank] = slot[1] ? step_one[3'(bank) - 3'd2] : step_one[bank];
    for (int bank = 0; bank < 8; bank++)
      by_bank[bank] = slot[2] ? step_two[3'(bank) - 3'd4] : step_two[bank];
  end

  // Crossbar register per bank
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_en <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++)
        bank_wr_en[bank] <= by_bank[bank][LANE_WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++)
      {bank_wr_row[bank], bank_wr_data[bank]} <= by_bank[bank][LANE_WIDTH-2:0];
  end

endmodule
