// ============================================================================
// swc_top_regs.sv
// Core side of the APB crossing and top registers
// ============================================================================

module swc_top_regs (
  input  logic                  clk,
  input  logic                  rst,

  // Crossing from the APB domain
  input  logic                  req,
  input  logic                  req_write,
  input  logic [13:0]           req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  ack,
  output logic [31:0]           ack_rdata,
  output logic                  core_ready,

  // Switch core settings and status
  output logic                  cfg_enable,
  output logic [3:0][8:0]       cfg_watermark,
  output logic [5:0]            cfg_skid_retry,
  output logic [7:0][3:0][8:0]  cfg_out_cap,
  input  logic [8:0]            st_free_cells,
  input  logic [5:0]            st_skid_max,

  // Port configuration buses
  output logic [7:0]            cfg_valid,
  output logic [7:0]            cfg_write,
  output logic [7:0][9:0]       cfg_addr,
  output logic [7:0][31:0]      cfg_wdata,
  input  logic [7:0]            cfg_ack,
  input  logic [7:0][31:0]      cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5357_4301;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    PORT,
    ACK
  } state_t;

  logic              req_sync;
  logic [4:0]        ready_count;
  logic              armed;
  state_t            state;

  logic              write_q;
  logic [13:0]       addr_q;
  logic [31:0]       wdata_q;

  logic              sel_id;
  logic              sel_control;
  logic [3:0]        sel_watermark;
  logic              sel_skid_retry;
  logic              sel_free;
  logic              sel_skid_max;
  logic [31:0]       sel_out_cap;
  logic [7:0]        port_start;

  logic [8:0]        free_q;
  logic [5:0]        skid_max_q;
  logic [31:0]       top_rdata;
  logic [7:0]        port_done;
  logic [7:0][31:0]  port_rdata;
  logic [31:0]       port_rdata_any;

  // Request synchronizer
  swc_sync2 u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  // Core ready
  // Held low for 24 cycles after any core reset, so the APB side samples it
  // even when the reset itself was shorter than its stated width.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= '0;
      core_ready  <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 5'd1;
      core_ready  <= ready_count == 5'd23;
    end
  end

  // A request left raised from before a core reset is never served. A new
  // one is taken only after the request has been seen low with the
  // synchronizer refilled.
  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (core_ready && !req_sync)
      armed <= 1'b1;
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (armed && req_sync)
            state <= DECODE;
        end

        DECODE: begin
          if (addr_q[13])
            state <= PORT;
          else
            state <= ACCESS;
        end

        ACCESS: begin
          state <= ACK;
          ack   <= 1'b1;
        end

        PORT: begin
          if (|port_done) begin
            state <= ACK;
            ack   <= 1'b1;
          end
        end

        ACK: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          ack   <= 1'b0;
        end
      endcase
    end
  end

  // Request capture
  // The APB side holds these fields while the request is raised.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else if (state == IDLE && armed && req_sync) begin
      write_q <= req_write;
      addr_q  <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  // Address decode
  // Word address bits [13:0] are byte address bits [15:2].
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_id          <= 1'b0;
      sel_control     <= 1'b0;
      sel_watermark   <= '0;
      sel_skid_retry  <= 1'b0;
      sel_free        <= 1'b0;
      sel_skid_max    <= 1'b0;
      sel_out_cap     <= '0;
      port_start      <= '0;
    end else begin
      sel_id          <= 1'b0;
      sel_control     <= 1'b0;
      sel_watermark   <= '0;
      sel_skid_retry  <= 1'b0;
      sel_free        <= 1'b0;
      sel_skid_max    <= 1'b0;
      sel_out_cap     <= '0;
      port_start      <= '0;
      if (state == DECODE) begin
        if (addr_q[13])
          port_start[addr_q[12:10]] <= 1'b1;
        if (addr_q[13:4] == '0) begin
          sel_id          <= addr_q[3:0] == 4'd0;
          sel_control     <= addr_q[3:0] == 4'd1;
          sel_skid_retry  <= addr_q[3:0] == 4'd8;
          sel_free        <= addr_q[3:0] == 4'd12;
          sel_skid_max    <= addr_q[3:0] == 4'd13;
          for (int p = 0; p < 4; p++)
            sel_watermark[p] <= addr_q[3:0] == 4'(4 + p);
        end
        if (addr_q[13:5] == 9'd2)
          sel_out_cap[addr_q[4:0]] <= 1'b1;
      end
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable      <= 1'b1;
      cfg_watermark   <= {9'd0, 9'd5, 9'd10, 9'd15};
      cfg_skid_retry  <= 6'd12;
      for (int o = 0; o < 8; o++)
        for (int p = 0; p < 4; p++)
          cfg_out_cap[o][p] <= 9'(96 + 10 * p);
    end else if (state == ACCESS && write_q) begin
      if (sel_control)
        cfg_enable <= wdata_q[0];
      for (int p = 0; p < 4; p++)
        if (sel_watermark[p])
          cfg_watermark[p] <= wdata_q[8:0];
      if (sel_skid_retry)
        cfg_skid_retry <= wdata_q[5:0];
      for (int o = 0; o < 8; o++)
        for (int p = 0; p < 4; p++)
          if (sel_out_cap[4 * o + p])
            cfg_out_cap[o][p] <= wdata_q[8:0];
    end
  end

  // Status inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q      <= '0;
      skid_max_q  <= '0;
    end else begin
      free_q      <= st_free_cells;
      skid_max_q  <= st_skid_max;
    end
  end

  // Read selection
  always_comb begin
    top_rdata = '0;
    if (sel_id)
      top_rdata = top_rdata | ID_VALUE;
    if (sel_control)
      top_rdata = top_rdata | 32'(cfg_enable);
    for (int p = 0; p < 4; p++)
      if (sel_watermark[p])
        top_rdata = top_rdata | 32'(cfg_watermark[p]);
    if (sel_skid_retry)
      top_rdata = top_rdata | 32'(cfg_skid_retry);
    if (sel_free)
      top_rdata = top_rdata | 32'(free_q);
    if (sel_skid_max)
      top_rdata = top_rdata | 32'(skid_max_q);
    for (int o = 0; o < 8; o++)
      for (int p = 0; p < 4; p++)
        if (sel_out_cap[4 * o + p])
          top_rdata = top_rdata | 32'(cfg_out_cap[o][p]);
  end

  always_comb begin
    port_rdata_any = '0;
    for (int n = 0; n < 8; n++)
      if (port_done[n])
        port_rdata_any = port_rdata_any | port_rdata[n];
  end

  // Answer register
  // Left out of the core reset on purpose. The APB side may still see the
  // acknowledge of an access that completed just before a core reset, and
  // this value must stay the answer of that access until it is taken.
  always_ff @(posedge clk) begin
    if (state == ACCESS)
      ack_rdata <= write_q ? '0 : top_rdata;
    else if (state == PORT && |port_done)
      ack_rdata <= write_q ? '0 : port_rdata_any;
  end

  // Port bus masters
  for (genvar n = 0; n < 8; n++) begin : g_port
    swc_cfg_master u_cfg (
      .clk       (clk),
      .rst       (rst),
      .start     (port_start[n]),
      .write     (write_q),
      .addr      (addr_q[9:0]),
      .wdata     (wdata_q),
      .done      (port_done[n]),
      .rdata     (port_rdata[n]),
      .cfg_valid (cfg_valid[n]),
      .cfg_write (cfg_write[n]),
      .cfg_addr  (cfg_addr[n]),
      .cfg_wdata (cfg_wdata[n]),
      .cfg_ack   (cfg_ack[n]),
      .cfg_rdata (cfg_rdata[n])
    );
  end

endmodule
