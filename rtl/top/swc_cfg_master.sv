// ============================================================================
// swc_cfg_master.sv
// Configuration bus master of one port
// ============================================================================

module swc_cfg_master (
  input  logic        clk,
  input  logic        rst,

  // From the register block
  input  logic        start,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,

  // Partition pins
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  logic busy;
  logic ack_in;

  // Request registers
  always_ff @(posedge clk) begin
    if (rst)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else if (start) begin
      cfg_write <= write;
      cfg_addr  <= addr;
      cfg_wdata <= wdata;
    end
  end

  // Answer registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_in <= 1'b0;
      rdata  <= '0;
    end else begin
      ack_in <= cfg_ack;
      if (cfg_ack)
        rdata <= cfg_rdata;
    end
  end

  // An acknowledge outside an access is ignored
  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (ack_in)
      busy <= 1'b0;
  end

  assign done = busy & ack_in;

endmodule
