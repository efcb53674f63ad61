// ============================================================================
// final.v
// Small top netlist for the timing check cases: u_port1's adm_valid
// comes from an input port through a buffer, with no boundary register
// ============================================================================

module swc_top (core_clk, p0_rx_clk0, p0_tx_clk, p1_rx_clk0, p1_tx_clk, test_in, flag);
  input  core_clk;
  input  p0_rx_clk0;
  input  p0_tx_clk;
  input  p1_rx_clk0;
  input  p1_tx_clk;
  input  test_in;
  output flag;

  wire root, trunk, boundary;
  wire ing0, ing0_q, adm0_d, adm0;
  wire ing1, ing1_q, adm1_d, adm1;

  // Clock trunk
  BUFx4_ASAP7_75t_R clk_root (.A(core_clk), .Y(root));
  BUFx4_ASAP7_75t_R clk_trunk (.A(root), .Y(trunk));
  BUFx4_ASAP7_75t_R clk_boundary (.A(trunk), .Y(boundary));

  // Partitions
  swc_port u_port0 (.core_clk(trunk), .rx_clk0(p0_rx_clk0), .tx_clk(p0_tx_clk), .adm_valid(adm0), .ing_valid(ing0));
  swc_port u_port1 (.core_clk(trunk), .rx_clk0(p1_rx_clk0), .tx_clk(p1_tx_clk), .adm_valid(adm1), .ing_valid(ing1));

  // Boundary registers
  DFFHQNx1_ASAP7_75t_R \u_bnd0.ing_reg$_DFF_P_  (.CLK(boundary), .D(ing0), .QN(ing0_q));
  INVx1_ASAP7_75t_R adm0_inv (.A(ing0_q), .Y(adm0_d));
  DFFHQNx1_ASAP7_75t_R \u_bnd0.adm_reg$_DFF_P_  (.CLK(boundary), .D(adm0_d), .QN(adm0));
  DFFHQNx1_ASAP7_75t_R \u_bnd1.ing_reg$_DFF_P_  (.CLK(boundary), .D(ing1), .QN(ing1_q));
  INVx1_ASAP7_75t_R adm1_inv (.A(ing1_q), .Y(adm1_d));
  BUFx2_ASAP7_75t_R adm1_buf (.A(test_in), .Y(adm1));
  AND2x2_ASAP7_75t_R flag_and (.A(adm0), .B(adm1), .Y(flag));
endmodule
