// ============================================================================
// swc_port_regs.sv
// Port registers on the configuration bus
// ============================================================================

module swc_port_regs (
  input  logic        core_clk,
  input  logic        core_rst,

  // Configuration bus (pin registers)
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Route table
  output logic        rt_we,
  output logic [7:0]  rt_addr,
  output logic [3:0]  rt_wdata,
  output logic [7:0]  rt_raddr,
  input  logic [3:0]  rt_rdata,

  // Status and events
  input  logic        link_up,
  input  logic [3:0]  lanes_ready,
  input  logic        ev_rx_pkt,
  input  logic        ev_rx_nack,
  input  logic        ev_rx_retry,
  input  logic        ev_route_miss,
  input  logic        ev_tx_pkt,
  input  logic        ev_tx_retry,
  input  logic        ev_tx_nack
);

  // Word addresses
  localparam logic [9:0] ADDR_LINK       = 10'h100;
  localparam logic [9:0] ADDR_RX_PKTS    = 10'h104;
  localparam logic [9:0] ADDR_RX_CRC_ERR = 10'h105;
  localparam logic [9:0] ADDR_RX_RETRY   = 10'h106;
  localparam logic [9:0] ADDR_ROUTE_MISS = 10'h107;
  localparam logic [9:0] ADDR_TX_PKTS    = 10'h108;
  localparam logic [9:0] ADDR_TX_RETRY   = 10'h109;
  localparam logic [9:0] ADDR_TX_NACK    = 10'h10A;

  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];
  logic                access_route;
  logic                route_read;
  logic                other_read;
  logic [31:0]         other_data;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  assign events = {ev_tx_nack, ev_tx_retry, ev_tx_pkt, ev_route_miss, ev_rx_retry, ev_rx_nack, ev_rx_pkt};

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_rst)
        counter[index] <= '0;
      else if (events[index])
        counter[index] <= counter[index] + 32'd1;
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  assign access_route = cfg_addr[9:8] == 2'b00;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rt_we      <= 1'b0;
      rt_addr    <= '0;
      rt_wdata   <= '0;
      rt_raddr   <= '0;
      route_read <= 1'b0;
      other_read <= 1'b0;
      other_data <= '0;
    end else begin
      rt_we      <= cfg_valid & cfg_write & access_route;
      rt_addr    <= cfg_addr[7:0];
      rt_wdata   <= cfg_wdata[3:0];
      route_read <= cfg_valid & ~cfg_write & access_route;
      other_read <= cfg_valid & (cfg_write | ~access_route);
      if (cfg_valid)
        rt_raddr <= cfg_addr[7:0];

      other_data <= '0;
      if (cfg_valid && !cfg_write) begin
        case (cfg_addr)
          ADDR_LINK:       other_data <= {24'd0, lanes_ready, 3'd0, link_up};
          ADDR_RX_PKTS:    other_data <= counter[0];
          ADDR_RX_CRC_ERR: other_data <= counter[1];
          ADDR_RX_RETRY:   other_data <= counter[2];
          ADDR_ROUTE_MISS: other_data <= counter[3];
          ADDR_TX_PKTS:    other_data <= counter[4];
          ADDR_TX_RETRY:   other_data <= counter[5];
          ADDR_TX_NACK:    other_data <= counter[6];
          default:         other_data <= '0;
        endcase
      end
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  // A route read waits one more cycle for the table, every other access is
  // answered on the cycle after its decode.
  logic route_answer;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      route_answer <= 1'b0;
      cfg_ack      <= 1'b0;
      cfg_rdata    <= '0;
    end else begin
      route_answer <= route_read;
      cfg_ack      <= other_read | route_answer;
      if (route_answer)
        cfg_rdata <= {28'd0, rt_rdata};
      else if (other_read)
        cfg_rdata <= other_data;
      else
        cfg_rdata <= '0;
    end
  end

endmodule
