// ============================================================================
// swc_port.sv
// Port partition: receive, transmit, registers
// ============================================================================

module swc_port (
  // Clocks and lanes
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [66:0] rx_data0,
  input  logic [66:0] rx_data1,
  input  logic [66:0] rx_data2,
  input  logic [66:0] rx_data3,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [66:0] tx_data0,
  output logic [66:0] tx_data1,
  output logic [66:0] tx_data2,
  output logic [66:0] tx_data3,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out,

  // Ingress stream
  output logic        ing_valid,
  output logic [63:0] ing_data,
  output logic        ing_sop,
  output logic        ing_eop,
  output logic [2:0]  ing_dest,
  output logic [1:0]  ing_prio,
  output logic        ing_restart,
  output logic [5:0]  ing_len,
  output logic        ing_bad,
  input  logic        ing_credit,

  // Admission result
  input  logic        adm_valid,
  input  logic [1:0]  adm_code,

  // Egress stream
  input  logic        egr_valid,
  input  logic [63:0] egr_data,
  input  logic        egr_sop,
  input  logic        egr_eop,
  input  logic [7:0]  egr_cell,
  input  logic [1:0]  egr_prio,
  input  logic        egr_replay,
  input  logic [5:0]  egr_len,
  input  logic        egr_bad,
  output logic        egr_credit,
  output logic [3:0]  egr_pause,
  output logic        egr_rpl_valid,
  output logic [7:0]  egr_rpl_cell,
  output logic [5:0]  egr_rpl_len,

  // Cell returns
  output logic        ret_valid,
  output logic [7:0]  ret_cell,

  // Configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // Elastic buffer entries per lane
  localparam int EB_DEPTH = 6;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic tx_rst;

  swc_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  swc_reset_sync u_tx_reset (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .rst   (tx_rst)
  );

  assign scan_out = '0;

  // ==========================================================================
  // Input pin registers
  // ==========================================================================

  logic        ing_credit_q;
  logic        adm_valid_q;
  logic [1:0]  adm_code_q;
  logic        egr_valid_q;
  logic [63:0] egr_data_q;
  logic        egr_sop_q;
  logic        egr_eop_q;
  logic [7:0]  egr_cell_q;
  logic [1:0]  egr_prio_q;
  logic        egr_replay_q;
  logic [5:0]  egr_len_q;
  logic        egr_bad_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ing_credit_q <= 1'b0;
      adm_valid_q  <= 1'b0;
      adm_code_q   <= '0;
      egr_valid_q  <= 1'b0;
      egr_data_q   <= '0;
      egr_sop_q    <= 1'b0;
      egr_eop_q    <= 1'b0;
      egr_cell_q   <= '0;
      egr_prio_q   <= '0;
      egr_replay_q <= 1'b0;
      egr_len_q    <= '0;
      egr_bad_q    <= 1'b0;
      cfg_valid_q  <= 1'b0;
      cfg_write_q  <= 1'b0;
      cfg_addr_q   <= '0;
      cfg_wdata_q  <= '0;
    end else begin
      ing_credit_q <= ing_credit;
      adm_valid_q  <= adm_valid;
      adm_code_q   <= adm_code;
      egr_valid_q  <= egr_valid;
      egr_data_q   <= egr_data;
      egr_sop_q    <= egr_sop;
      egr_eop_q    <= egr_eop;
      egr_cell_q   <= egr_cell;
      egr_prio_q   <= egr_prio;
      egr_replay_q <= egr_replay;
      egr_len_q    <= egr_len;
      egr_bad_q    <= egr_bad;
      cfg_valid_q  <= cfg_valid;
      cfg_write_q  <= cfg_write;
      cfg_addr_q   <= cfg_addr;
      cfg_wdata_q  <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic        rx_ing_valid;
  logic [63:0] rx_ing_data;
  logic        rx_ing_sop;
  logic        rx_ing_eop;
  logic [2:0]  rx_ing_dest;
  logic [1:0]  rx_ing_prio;
  logic        rx_ing_restart;
  logic [5:0]  rx_ing_len;
  logic        rx_ing_bad;
  logic        ack_valid;
  logic [3:0]  ack_stype0;
  logic [5:0]  ack_id;
  logic        ack_more;
  logic        ack_ready;
  logic        rcs_valid;
  logic [3:0]  rcs_stype0;
  logic [5:0]  rcs_param0;
  logic        link_up;
  logic [3:0]  lanes_ready;
  logic        rt_we;
  logic [7:0]  rt_addr;
  logic [3:0]  rt_wdata;
  logic [7:0]  rt_raddr;
  logic [3:0]  rt_rdata;
  logic        ev_rx_pkt;
  logic        ev_rx_nack;
  logic        ev_rx_retry;
  logic        ev_route_miss;

  swc_port_rx #(
    .EB_DEPTH (EB_DEPTH)
  ) u_rx (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .rx_clk        ({rx_clk3, rx_clk2, rx_clk1, rx_clk0}),
    .rx_rst_n      ({rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0}),
    .rx_data0      (rx_data0),
    .rx_data1      (rx_data1),
    .rx_data2      (rx_data2),
    .rx_data3      (rx_data3),
    .ing_credit    (ing_credit_q),
    .adm_valid     (adm_valid_q),
    .adm_code      (adm_code_q),
    .ack_ready     (ack_ready),
    .rt_we         (rt_we),
    .rt_addr       (rt_addr),
    .rt_wdata      (rt_wdata),
    .rt_raddr      (rt_raddr),
    .ing_valid     (rx_ing_valid),
    .ing_data      (rx_ing_data),
    .ing_sop       (rx_ing_sop),
    .ing_eop       (rx_ing_eop),
    .ing_dest      (rx_ing_dest),
    .ing_prio      (rx_ing_prio),
    .ing_restart   (rx_ing_restart),
    .ing_len       (rx_ing_len),
    .ing_bad       (rx_ing_bad),
    .ack_valid     (ack_valid),
    .ack_stype0    (ack_stype0),
    .ack_id        (ack_id),
    .ack_more      (ack_more),
    .rcs_valid     (rcs_valid),
    .rcs_stype0    (rcs_stype0),
    .rcs_param0    (rcs_param0),
    .link_up       (link_up),
    .lanes_ready   (lanes_ready),
    .rt_rdata      (rt_rdata),
    .ev_rx_pkt     (ev_rx_pkt),
    .ev_rx_nack    (ev_rx_nack),
    .ev_rx_retry   (ev_rx_retry),
    .ev_route_miss (ev_route_miss)
  );

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  logic        egress_credit;
  logic [3:0]  egress_pause;
  logic        egress_rpl_valid;
  logic [7:0]  egress_rpl_cell;
  logic [5:0]  egress_rpl_len;
  logic        egress_ret_valid;
  logic [7:0]  egress_ret_cell;
  logic        item_valid;
  logic        item_control;
  logic [3:0]  item_stype1;
  logic [63:0] item_data;
  logic        item_ready;
  logic        ev_tx_pkt;
  logic        ev_tx_retry;
  logic        ev_tx_nack;

  swc_egress_ctrl u_egress (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .egr_valid     (egr_valid_q),
    .egr_data      (egr_data_q),
    .egr_sop       (egr_sop_q),
    .egr_eop       (egr_eop_q),
    .egr_cell      (egr_cell_q),
    .egr_prio      (egr_prio_q),
    .egr_replay    (egr_replay_q),
    .egr_len       (egr_len_q),
    .egr_bad       (egr_bad_q),
    .egr_credit    (egress_credit),
    .egr_pause     (egress_pause),
    .egr_rpl_valid (egress_rpl_valid),
    .egr_rpl_cell  (egress_rpl_cell),
    .egr_rpl_len   (egress_rpl_len),
    .ret_valid     (egress_ret_valid),
    .ret_cell      (egress_ret_cell),
    .rcs_valid     (rcs_valid),
    .rcs_stype0    (rcs_stype0),
    .rcs_param0    (rcs_param0),
    .item_valid    (item_valid),
    .item_control  (item_control),
    .item_stype1   (item_stype1),
    .item_data     (item_data),
    .item_ready    (item_ready),
    .ev_tx_pkt     (ev_tx_pkt),
    .ev_tx_retry   (ev_tx_retry),
    .ev_tx_nack    (ev_tx_nack)
  );

  logic        fifo_ready;
  logic        fifo_wr_ready;
  logic [1:0]  fifo_wr_lane;
  logic [4:0]  fifo_level;
  logic        fifo_wr_valid;
  logic [1:0]  fifo_wr_sync;
  logic [63:0] fifo_wr_payload;
  logic        fifo_wr_in_packet;

  swc_tx_link u_tx_link (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .item_valid        (item_valid),
    .item_control      (item_control),
    .item_stype1       (item_stype1),
    .item_data         (item_data),
    .item_ready        (item_ready),
    .ack_valid         (ack_valid),
    .ack_stype0        (ack_stype0),
    .ack_id            (ack_id),
    .ack_more          (ack_more),
    .ack_ready         (ack_ready),
    .fifo_ready        (fifo_ready),
    .fifo_wr_ready     (fifo_wr_ready),
    .fifo_wr_lane      (fifo_wr_lane),
    .fifo_level        (fifo_level),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_sync      (fifo_wr_sync),
    .fifo_wr_payload   (fifo_wr_payload),
    .fifo_wr_in_packet (fifo_wr_in_packet)
  );

  swc_tx_fifo u_tx_fifo (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .test_mode    (test_mode),
    .wr_valid     (fifo_wr_valid),
    .wr_sync      (fifo_wr_sync),
    .wr_payload   (fifo_wr_payload),
    .wr_in_packet (fifo_wr_in_packet),
    .wr_ready     (fifo_wr_ready),
    .wr_lane      (fifo_wr_lane),
    .ready        (fifo_ready),
    .level        (fifo_level),
    .tx_clk       (tx_clk),
    .tx_rst       (tx_rst),
    .tx_data0     (tx_data0),
    .tx_data1     (tx_data1),
    .tx_data2     (tx_data2),
    .tx_data3     (tx_data3)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        regs_ack;
  logic [31:0] regs_rdata;

  swc_port_regs u_regs (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .cfg_valid     (cfg_valid_q),
    .cfg_write     (cfg_write_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_wdata     (cfg_wdata_q),
    .cfg_ack       (regs_ack),
    .cfg_rdata     (regs_rdata),
    .rt_we         (rt_we),
    .rt_addr       (rt_addr),
    .rt_wdata      (rt_wdata),
    .rt_raddr      (rt_raddr),
    .rt_rdata      (rt_rdata),
    .link_up       (link_up),
    .lanes_ready   (lanes_ready),
    .ev_rx_pkt     (ev_rx_pkt),
    .ev_rx_nack    (ev_rx_nack),
    .ev_rx_retry   (ev_rx_retry),
    .ev_route_miss (ev_route_miss),
    .ev_tx_pkt     (ev_tx_pkt),
    .ev_tx_retry   (ev_tx_retry),
    .ev_tx_nack    (ev_tx_nack)
  );

  // ==========================================================================
  // Output pin registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ing_valid     <= 1'b0;
      ing_data      <= '0;
      ing_sop       <= 1'b0;
      ing_eop       <= 1'b0;
      ing_dest      <= '0;
      ing_prio      <= '0;
      ing_restart   <= 1'b0;
      ing_len       <= '0;
      ing_bad       <= 1'b0;
      egr_credit    <= 1'b0;
      egr_pause     <= '0;
      egr_rpl_valid <= 1'b0;
      egr_rpl_cell  <= '0;
      egr_rpl_len   <= '0;
      ret_valid     <= 1'b0;
      ret_cell      <= '0;
      cfg_ack       <= 1'b0;
      cfg_rdata     <= '0;
    end else begin
      ing_valid     <= rx_ing_valid;
      ing_data      <= rx_ing_data;
      ing_sop       <= rx_ing_sop;
      ing_eop       <= rx_ing_eop;
      ing_dest      <= rx_ing_dest;
      ing_prio      <= rx_ing_prio;
      ing_restart   <= rx_ing_restart;
      ing_len       <= rx_ing_len;
      ing_bad       <= rx_ing_bad;
      egr_credit    <= egress_credit;
      egr_pause     <= egress_pause;
      egr_rpl_valid <= egress_rpl_valid;
      egr_rpl_cell  <= egress_rpl_cell;
      egr_rpl_len   <= egress_rpl_len;
      ret_valid     <= egress_ret_valid;
      ret_cell      <= egress_ret_cell;
      cfg_ack       <= regs_ack;
      cfg_rdata     <= regs_rdata;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A check starts once the core reset has been held for eight cycles:
  // from a random power-up state the counters hold arbitrary values until
  // then, and the reset synchronizer can give a shorter run of ones. The flag
  // loads nothing but the checks.
  bit [7:0] core_reset_history = '0;
  bit       core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    core_reset_history <= {core_reset_history[6:0], core_rst};
    if (&core_reset_history) core_reset_seen <= 1'b1;
  end

  cfg_answer_is_pulse : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen)
    cfg_ack |=> !cfg_ack);

endmodule
