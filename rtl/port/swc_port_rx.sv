// ============================================================================
// swc_port_rx.sv
// Receive side of the port partition
// ============================================================================

module swc_port_rx #(
  parameter int EB_DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,

  input  logic [3:0]  rx_clk,
  input  logic [3:0]  rx_rst_n,
  input  logic [66:0] rx_data0,
  input  logic [66:0] rx_data1,
  input  logic [66:0] rx_data2,
  input  logic [66:0] rx_data3,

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

  input  logic        adm_valid,
  input  logic [1:0]  adm_code,

  output logic        ack_valid,
  output logic [3:0]  ack_stype0,
  output logic [5:0]  ack_id,
  output logic        ack_more,
  input  logic        ack_ready,

  output logic        rcs_valid,
  output logic [3:0]  rcs_stype0,
  output logic [5:0]  rcs_param0,

  output logic        link_up,
  output logic [3:0]  lanes_ready,

  input  logic        rt_we,
  input  logic [7:0]  rt_addr,
  input  logic [3:0]  rt_wdata,
  input  logic [7:0]  rt_raddr,
  output logic [3:0]  rt_rdata,

  output logic        ev_rx_pkt,
  output logic        ev_rx_nack,
  output logic        ev_rx_retry,
  output logic        ev_route_miss
);

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [3:0][66:0] rx_data;
  logic [3:0]       lane_valid;
  logic [3:0][65:0] lane_data;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_pop;

  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    swc_lane_rx #(
      .EB_DEPTH (EB_DEPTH)
    ) u_lane_rx (
      .test_mode (test_mode),
      .rx_clk    (rx_clk[lane]),
      .rx_rst_n  (rx_rst_n[lane]),
      .rx_data   (rx_data[lane]),
      .core_clk  (core_clk),
      .core_rst  (core_rst),
      .rd_pop    (lane_pop[lane]),
      .rd_valid  (lane_valid[lane]),
      .rd_data   (lane_data[lane]),
      .rd_ready  (lane_ready[lane])
    );
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      lanes_ready <= '0;
    else
      lanes_ready <= lane_ready;
  end

  // --------------------------------------------------------------------------
  // Deskew
  // --------------------------------------------------------------------------

  logic        blk_valid;
  logic        blk_control;
  logic [63:0] blk_data;

  swc_lane_align #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane_align (
    .clk         (core_clk),
    .rst         (core_rst),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_ready  (lane_ready),
    .lane_pop    (lane_pop),
    .blk_valid   (blk_valid),
    .blk_control (blk_control),
    .blk_data    (blk_data),
    .link_up     (link_up)
  );

  // --------------------------------------------------------------------------
  // Link decode
  // --------------------------------------------------------------------------

  logic        pkt_valid;
  logic [63:0] pkt_data;
  logic        pkt_sop;
  logic        pkt_eop;
  logic        pkt_bad;
  logic        sym_restart;
  logic        sym_link_request;

  swc_rx_link u_rx_link (
    .clk              (core_clk),
    .rst              (core_rst),
    .blk_valid        (blk_valid),
    .blk_control      (blk_control),
    .blk_data         (blk_data),
    .link_up          (link_up),
    .pkt_valid        (pkt_valid),
    .pkt_data         (pkt_data),
    .pkt_sop          (pkt_sop),
    .pkt_eop          (pkt_eop),
    .pkt_bad          (pkt_bad),
    .rcs_valid        (rcs_valid),
    .rcs_stype0       (rcs_stype0),
    .rcs_param0       (rcs_param0),
    .sym_restart      (sym_restart),
    .sym_link_request (sym_link_request)
  );

  // --------------------------------------------------------------------------
  // Route lookup
  // --------------------------------------------------------------------------

  logic        routed_valid;
  logic [63:0] routed_data;
  logic        routed_sop;
  logic        routed_eop;
  logic        routed_bad;
  logic        route_valid;
  logic [2:0]  route_port;

  swc_route_lookup u_route_lookup (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .rt_we           (rt_we),
    .rt_addr         (rt_addr),
    .rt_wdata        (rt_wdata),
    .rt_raddr        (rt_raddr),
    .rt_rdata        (rt_rdata),
    .in_valid        (pkt_valid),
    .in_data         (pkt_data),
    .in_sop          (pkt_sop),
    .in_eop          (pkt_eop),
    .in_bad          (pkt_bad),
    .out_valid       (routed_valid),
    .out_data        (routed_data),
    .out_sop         (routed_sop),
    .out_eop         (routed_eop),
    .out_bad         (routed_bad),
    .out_route_valid (route_valid),
    .out_route_port  (route_port)
  );

  // --------------------------------------------------------------------------
  // Ingress control
  // --------------------------------------------------------------------------

  swc_ingress_ctrl u_ingress_ctrl (
    .clk              (core_clk),
    .rst              (core_rst),
    .in_valid         (routed_valid),
    .in_data          (routed_data),
    .in_sop           (routed_sop),
    .in_eop           (routed_eop),
    .in_bad           (routed_bad),
    .in_route_valid   (route_valid),
    .in_route_port    (route_port),
    .sym_restart      (sym_restart),
    .sym_link_request (sym_link_request),
    .ing_valid        (ing_valid),
    .ing_data         (ing_data),
    .ing_sop          (ing_sop),
    .ing_eop          (ing_eop),
    .ing_dest         (ing_dest),
    .ing_prio         (ing_prio),
    .ing_restart      (ing_restart),
    .ing_len          (ing_len),
    .ing_bad          (ing_bad),
    .ing_credit       (ing_credit),
    .adm_valid        (adm_valid),
    .adm_code         (adm_code),
    .ack_valid        (ack_valid),
    .ack_stype0       (ack_stype0),
    .ack_id           (ack_id),
    .ack_more         (ack_more),
    .ack_ready        (ack_ready),
    .ev_rx_pkt        (ev_rx_pkt),
    .ev_rx_nack       (ev_rx_nack),
    .ev_rx_retry      (ev_rx_retry),
    .ev_route_miss    (ev_route_miss)
  );

endmodule
