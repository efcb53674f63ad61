// ============================================================================
// swc_bank_sched.sv
// Write and read grants of eight ports to eight banks
// ============================================================================

module swc_bank_sched (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      wr_req,
  input  logic [7:0][2:0] wr_bank,
  input  logic [7:0]      rd_req,
  input  logic [7:0][2:0] rd_bank,
  output logic [7:0]      wr_grant,
  output logic [7:0]      rd_grant,
  output logic [7:0]      bank_wr_valid,
  output logic [7:0][2:0] bank_wr_port,
  output logic [7:0]      bank_rd_valid,
  output logic [7:0][2:0] bank_rd_port
);

  logic [2:0] rotate;

  // Priority rotation, one step per cycle
  always_ff @(posedge clk) begin
    if (rst)
      rotate <= '0;
    else
      rotate <= rotate + 3'd1;
  end

  // Per-bank arbitration
  // Bank b first serves port b - rotate. That port's next request is bank
  // b + 1, which first serves the same port in the next cycle, so a port
  // that has fallen into the rotation keeps its slot on every bank.
  always_comb begin
    logic [2:0] port;
    wr_grant      = '0;
    rd_grant      = '0;
    bank_wr_valid = '0;
    bank_wr_port  = '0;
    bank_rd_valid = '0;
    bank_rd_port  = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int step = 0; step < 8; step++) begin
        port = 3'(bank) - rotate + 3'(step);
        if (!bank_wr_valid[bank] && wr_req[port] && wr_bank[port] == 3'(bank)) begin
          bank_wr_valid[bank] = 1'b1;
          bank_wr_port[bank]  = port;
        end
        if (!bank_rd_valid[bank] && rd_req[port] && rd_bank[port] == 3'(bank)) begin
          bank_rd_valid[bank] = 1'b1;
          bank_rd_port[bank]  = port;
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_wr_valid[bank])
        wr_grant[bank_wr_port[bank]] = 1'b1;
      if (bank_rd_valid[bank])
        rd_grant[bank_rd_port[bank]] = 1'b1;
    end
  end

endmodule
