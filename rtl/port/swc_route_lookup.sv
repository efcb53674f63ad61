// ============================================================================
// swc_route_lookup.sv
// Route table and destination lookup
// ============================================================================

module swc_route_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        rt_we,
  input  logic [7:0]  rt_addr,
  input  logic [3:0]  rt_wdata,
  input  logic [7:0]  rt_raddr,
  output logic [3:0]  rt_rdata,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic        in_bad,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_sop,
  output logic        out_eop,
  output logic        out_bad,
  output logic        out_route_valid,
  output logic [2:0]  out_route_port
);

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  logic [3:0] entries [256];

  // Rows clock during reset too, so every entry clears to invalid
  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic       entry_clk;
    logic [3:0] entry_data;

    swc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (rst | (rt_we & (rt_addr == 8'(entry)))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst)
        entry_data <= '0;
      else
        entry_data <= rt_wdata;
    end

    assign entries[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rt_rdata <= '0;
    else
      rt_rdata <= entries[rt_raddr];
  end

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  // The table is read in the cycle that a write is presented, so the lookup
  // gets the old entry. The stream waits one cycle beside it.
  logic [3:0] route;

  assign route = entries[in_data[49:42]];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid       <= 1'b0;
      out_data        <= '0;
      out_sop         <= 1'b0;
      out_eop         <= 1'b0;
      out_bad         <= 1'b0;
      out_route_valid <= 1'b0;
      out_route_port  <= '0;
    end else begin
      out_valid       <= in_valid;
      out_data        <= in_data;
      out_sop         <= in_sop;
      out_eop         <= in_eop;
      out_bad         <= in_bad;
      out_route_valid <= route[3];
      out_route_port  <= route[2:0];
    end
  end

endmodule
