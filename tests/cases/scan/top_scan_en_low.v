// ============================================================================
// top_scan_en_low.v
// Port 1 gets scan_en tied low
// ============================================================================

module swc_top (core_clk, p0_tx_clk, p1_tx_clk, scan_en, test_mode, scan_in, scan_out);
  input        core_clk;
  input        p0_tx_clk;
  input        p1_tx_clk;
  input        scan_en;
  input        test_mode;
  input  [4:0] scan_in;
  output [4:0] scan_out;

  wire trunk, scan_en_buf, test_mode_buf;
  wire t1, t2, t3, t4;
  wire [1:0] p0_in, p0_out, p1_in, p1_out;

  BUFx4_ASAP7_75t_R trunk_buf (.A(core_clk), .Y(trunk));
  BUFx2_ASAP7_75t_R enable_buf (.A(scan_en), .Y(scan_en_buf));
  BUFx2_ASAP7_75t_R mode_buf (.A(test_mode), .Y(test_mode_buf));

  // Chain 0, the top's own
  SDFHx1_ASAP7_75t_R \own_reg[0]$_DFF_P_  (.CLK(trunk), .D(1'b0), .SE(scan_en_buf), .SI(scan_in[0]), .QN(t1));
  SDFHx1_ASAP7_75t_R \own_reg[1]$_DFF_P_  (.CLK(trunk), .D(t1), .SE(scan_en_buf), .SI(t1), .QN(t2));
  HB1xp67_ASAP7_75t_R hold_own (.A(t2), .Y(t3));
  SDFHx1_ASAP7_75t_R \own_reg[2]$_DFF_P_  (.CLK(trunk), .D(1'b0), .SE(scan_en_buf), .SI(t3), .QN(t4));
  BUFx2_ASAP7_75t_R out_own (.A(t4), .Y(scan_out[0]));

  // Chains 1 and 2 through port 0
  BUFx2_ASAP7_75t_R in_p0_0 (.A(scan_in[1]), .Y(p0_in[0]));
  BUFx2_ASAP7_75t_R in_p0_1 (.A(scan_in[2]), .Y(p0_in[1]));
  swc_port u_port0 (.core_clk(trunk), .tx_clk(p0_tx_clk), .scan_en(scan_en_buf), .test_mode(test_mode_buf),
                    .scan_in(p0_in), .scan_out(p0_out));
  BUFx2_ASAP7_75t_R out_p0_0 (.A(p0_out[0]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R out_p0_1 (.A(p0_out[1]), .Y(scan_out[2]));

  // Chains 3 and 4 through port 1
  BUFx2_ASAP7_75t_R in_p1_0 (.A(scan_in[3]), .Y(p1_in[0]));
  BUFx2_ASAP7_75t_R in_p1_1 (.A(scan_in[4]), .Y(p1_in[1]));
  swc_port u_port1 (.core_clk(trunk), .tx_clk(p1_tx_clk), .scan_en(1'b0), .test_mode(test_mode_buf),
                    .scan_in(p1_in), .scan_out(p1_out));
  BUFx2_ASAP7_75t_R out_p1_0 (.A(p1_out[0]), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_R out_p1_1 (.A(p1_out[1]), .Y(scan_out[4]));
endmodule
