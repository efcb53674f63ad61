// ============================================================================
// chains.v
// Two stitched chains for the scan shift check
// ============================================================================

module swc_port (core_clk, tx_clk, scan_en, test_mode, scan_in, scan_out);
  input        core_clk;
  input        tx_clk;
  input        scan_en;
  input        test_mode;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire gated;
  wire a1, a2, a3, b1, b2, b3, b4;

  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(1'b0), .SE(test_mode), .GCLK(gated));

  // Chain 0, behind a clock gate
  SDFHx1_ASAP7_75t_R \chain0_reg[0]$_DFF_P_  (.CLK(gated), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a1));
  SDFHx1_ASAP7_75t_R \chain0_reg[1]$_DFF_P_  (.CLK(gated), .D(1'b0), .SE(scan_en), .SI(a1), .QN(a2));
  HB1xp67_ASAP7_75t_R hold0 (.A(a2), .Y(a3));
  SDFHx1_ASAP7_75t_R \chain0_reg[2]$_DFF_P_  (.CLK(gated), .D(1'b0), .SE(scan_en), .SI(a3), .QN(scan_out[0]));

  // Chain 1, on the tx clock, through an inverter pair
  SDFHx1_ASAP7_75t_L \chain1_reg[0]$_DFF_P_  (.CLK(tx_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
  INVx1_ASAP7_75t_SL flip (.A(b1), .Y(b2));
  INVx2_ASAP7_75t_R flip_back (.A(b2), .Y(b4));
  SDFHx1_ASAP7_75t_R \chain1_reg[1]$_DFF_P_  (.CLK(tx_clk), .D(1'b0), .SE(scan_en), .SI(b4), .QN(b3));
  BUFx2_ASAP7_75t_R drive (.A(b3), .Y(scan_out[1]));
endmodule
