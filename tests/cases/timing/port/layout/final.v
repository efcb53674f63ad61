// ============================================================================
// final.v
// Small partition netlist for the timing check cases
// ============================================================================

module swc_port (core_clk, rx_clk0, tx_clk, adm_valid, ing_valid);
  input  core_clk;
  input  rx_clk0;
  input  tx_clk;
  input  adm_valid;
  output ing_valid;

  wire core_leaf;
  wire rx_leaf;
  wire tx_leaf;
  wire wg0_q, wg0_d, wg1_q, wg1_d;
  wire ws0_1, ws1_1, ws0_2, ws1_2;
  wire tg0_q, tg0_d, tg1_q, tg1_d;
  wire ts0_1, ts1_1, ts0_2, ts1_2;
  wire adm_q, ing_d;

  // Clock leaves
  BUFx4_ASAP7_75t_R clk_core (.A(core_clk), .Y(core_leaf));
  BUFx4_ASAP7_75t_R clk_rx (.A(rx_clk0), .Y(rx_leaf));
  BUFx4_ASAP7_75t_R clk_tx (.A(tx_clk), .Y(tx_leaf));

  // Write pointer, rx to core
  DFFHQNx1_ASAP7_75t_R \u_buffer.wr_gray[0]$_DFF_P_  (.CLK(rx_leaf), .D(wg0_d), .QN(wg0_q));
  DFFHQNx1_ASAP7_75t_R \u_buffer.wr_gray[1]$_DFF_P_  (.CLK(rx_leaf), .D(wg1_d), .QN(wg1_q));
  INVx1_ASAP7_75t_R wg0_inv (.A(wg1_q), .Y(wg0_d));
  INVx1_ASAP7_75t_R wg1_inv (.A(wg0_q), .Y(wg1_d));
  DFFHQNx1_ASAP7_75t_R \u_buffer.u_wr_gray_sync.stage1[0]$_DFF_P_  (.CLK(core_leaf), .D(wg0_q), .QN(ws0_1));
  DFFHQNx1_ASAP7_75t_R \u_buffer.u_wr_gray_sync.stage1[1]$_DFF_P_  (.CLK(core_leaf), .D(wg1_q), .QN(ws1_1));
  DFFHQNx1_ASAP7_75t_R \u_buffer.u_wr_gray_sync.stage2[0]$_DFF_P_  (.CLK(core_leaf), .D(ws0_1), .QN(ws0_2));
  DFFHQNx1_ASAP7_75t_R \u_buffer.u_wr_gray_sync.stage2[1]$_DFF_P_  (.CLK(core_leaf), .D(ws1_1), .QN(ws1_2));

  // Write pointer, core to tx
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.write_gray[0]$_DFF_P_  (.CLK(core_leaf), .D(tg0_d), .QN(tg0_q));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.write_gray[1]$_DFF_P_  (.CLK(core_leaf), .D(tg1_d), .QN(tg1_q));
  INVx1_ASAP7_75t_R tg0_inv (.A(tg1_q), .Y(tg0_d));
  INVx1_ASAP7_75t_R tg1_inv (.A(tg0_q), .Y(tg1_d));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_sync_write_pointer.stage1[0]$_DFF_P_  (.CLK(tx_leaf), .D(tg0_q), .QN(ts0_1));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_sync_write_pointer.stage1[1]$_DFF_P_  (.CLK(tx_leaf), .D(tg1_q), .QN(ts1_1));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_sync_write_pointer.stage2[0]$_DFF_P_  (.CLK(tx_leaf), .D(ts0_1), .QN(ts0_2));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_sync_write_pointer.stage2[1]$_DFF_P_  (.CLK(tx_leaf), .D(ts1_1), .QN(ts1_2));

  // Port registers
  DFFHQNx1_ASAP7_75t_R \u_ingress.adm_valid_reg$_DFF_P_  (.CLK(core_leaf), .D(adm_valid), .QN(adm_q));
  INVx1_ASAP7_75t_R ing_inv (.A(adm_q), .Y(ing_d));
  DFFHQNx1_ASAP7_75t_R \u_ingress.ing_valid_reg$_DFF_P_  (.CLK(core_leaf), .D(ing_d), .QN(ing_valid));
endmodule
