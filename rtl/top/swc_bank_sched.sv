// ============================================================================
// swc_bank_sched.sv
// Write slots and read grants of eight ports to eight banks
// ============================================================================

module swc_bank_sched (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      rd_req,
  input  logic [7:0][2:0] rd_bank,
  output logic [2:0]      slot,
  output logic [7:0]      rd_grant,
  output logic [7:0]      bank_rd_valid,
  output logic [7:0][2:0] bank_rd_port
);

  // Slot counter
  // Port p owns the write side of bank slot + p in every cycle, so writes
  // need no arbitration. The same count rotates the read priority.
  always_ff @(posedge clk) begin
    if (rst)
      slot <= '0;
    else
      slot <= slot + 3'd1;
  end

  // Per-bank read arbitration
  // Bank b first serves port b - slot. That port's next request is bank
  // b + 1, which first serves the same port in the next cycle, so a port
  // that has fallen into the rotation keeps its place on every bank.
  always_comb begin
    logic [2:0] port;
    rd_grant      = '0;
    bank_rd_valid = '0;
    bank_rd_port  = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int step = 0; step < 8; step++) begin
        port = 3'(bank) - slot + 3'(step);
        if (!bank_rd_valid[bank] && rd_req[port] && rd_bank[port] == 3'(bank)) begin
          bank_rd_valid[bank] = 1'b1;
          bank_rd_port[bank]  = port;
        end
      end
    end
    for (int bank = 0; bank < 8; bank++)
      if (bank_rd_valid[bank])
        rd_grant[bank_rd_port[bank]] = 1'b1;
  end

endmodule
