// ============================================================================
// swc_lane_rx.sv
// Lane receive: capture, descrambler and elastic buffer
// ============================================================================

module swc_lane_rx #(
  parameter int EB_DEPTH = 8
) (
  input  logic        test_mode,

  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [66:0] rx_data,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [65:0] rd_data,
  output logic        rd_ready
);

  import swc_pkg::SYNC_DATA;
  import swc_pkg::SYNC_CONTROL;

  logic rx_rst;

  swc_reset_sync u_rx_reset (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .rst   (rx_rst)
  );

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------

  logic [66:0] capture;

  always_ff @(posedge rx_clk) begin
    if (rx_rst)
      capture <= '0;
    else
      capture <= rx_data;
  end

  // --------------------------------------------------------------------------
  // Header check, inversion and descrambler
  // --------------------------------------------------------------------------

  logic        header_valid;
  logic        header_control;
  logic [63:0] scrambled;
  logic [57:0] history;
  logic [121:0] window;
  logic [63:0] payload;

  assign header_valid   = (capture[66:65] == SYNC_DATA) | (capture[66:65] == SYNC_CONTROL);
  assign header_control = (capture[66:65] == SYNC_CONTROL);
  assign scrambled      = capture[64] ? ~capture[63:0] : capture[63:0];

  // window[58 + i] is scrambled bit i of this block, window[57:0] the last
  // 58 bits of the blocks before it, newest at the top.
  assign window = {scrambled, history};

  for (genvar i = 0; i < 64; i++) begin : g_descramble
    assign payload[i] = window[i + 58] ^ window[i + 19] ^ window[i];
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst)
      history <= '0;
    else
      history <= scrambled[63:6];
  end

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------

  logic        wr_valid;
  logic [65:0] wr_data;
  logic        wr_ready;
  logic        wr_full;
  logic        overflow;

  // The descrambled block is written straight from the capture register.
  // Every received acknowledgment passes here, and each lane clock cycle
  // saved returns buffer cells sooner.
  always_ff @(posedge rx_clk) begin
    if (rx_rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= 1'b1;
  end

  assign wr_data = {header_valid, header_control, payload};

  // A block lost to a full buffer is reported by clearing the header valid
  // flag of the next one written, which takes the link down.
  always_ff @(posedge rx_clk) begin
    if (rx_rst | ~wr_ready)
      overflow <= 1'b0;
    else if (wr_valid & wr_full)
      overflow <= 1'b1;
    else if (wr_valid)
      overflow <= 1'b0;
  end

  logic [65:0] buffer_data;

  assign buffer_data = {wr_data[65] & ~overflow, wr_data[64:0]};

  swc_elastic_buffer #(
    .DEPTH (EB_DEPTH),
    .WIDTH (66)
  ) u_buffer (
    .test_mode (test_mode),
    .wr_clk    (rx_clk),
    .wr_rst    (rx_rst),
    .wr_valid  (wr_valid),
    .wr_data   (buffer_data),
    .wr_ready  (wr_ready),
    .wr_full   (wr_full),
    .rd_clk    (core_clk),
    .rd_rst    (core_rst),
    .rd_pop    (rd_pop),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_ready  (rd_ready)
  );

endmodule
