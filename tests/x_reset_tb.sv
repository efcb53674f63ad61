// ============================================================================
// x_reset_tb.sv
// Four-state check of the top outputs after reset
// ============================================================================

`timescale 1ns/1ps

module x_reset_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;
  logic lane_rst_n  = 1'b0;

  always #0.625 core_clk = ~core_clk;
  always #5.0   apb_pclk = ~apb_pclk;

  // --------------------------------------------------------------------------
  // Port signals
  // --------------------------------------------------------------------------

  // Each lane clock gets its own phase and a period within 100 ppm of
  // 6.497 ns, so that no two lanes stay aligned.
`define PORT_SIGNALS(n) \
  logic        p``n``_rx_clk0 = 1'b0; \
  logic        p``n``_rx_clk1 = 1'b0; \
  logic        p``n``_rx_clk2 = 1'b0; \
  logic        p``n``_rx_clk3 = 1'b0; \
  logic        p``n``_tx_clk  = 1'b0; \
  logic [66:0] p``n``_tx_data0; \
  logic [66:0] p``n``_tx_data1; \
  logic [66:0] p``n``_tx_data2; \
  logic [66:0] p``n``_tx_data3; \
  initial begin #(0.11 * n + 0.01); forever #(3.2485 + 0.0001 * n) p``n``_rx_clk0 = ~p``n``_rx_clk0; end \
  initial begin #(0.11 * n + 0.23); forever #(3.2483 + 0.0001 * n) p``n``_rx_clk1 = ~p``n``_rx_clk1; end \
  initial begin #(0.11 * n + 0.47); forever #(3.2487 + 0.0001 * n) p``n``_rx_clk2 = ~p``n``_rx_clk2; end \
  initial begin #(0.11 * n + 0.71); forever #(3.2482 + 0.0001 * n) p``n``_rx_clk3 = ~p``n``_rx_clk3; end \
  initial begin #(0.11 * n + 0.95); forever #(3.2488 - 0.0001 * n) p``n``_tx_clk  = ~p``n``_tx_clk;  end

  `PORT_SIGNALS(0)
  `PORT_SIGNALS(1)
  `PORT_SIGNALS(2)
  `PORT_SIGNALS(3)
  `PORT_SIGNALS(4)
  `PORT_SIGNALS(5)
  `PORT_SIGNALS(6)
  `PORT_SIGNALS(7)

  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [112:0] scan_out;

  // --------------------------------------------------------------------------
  // Design, idle inputs
  // --------------------------------------------------------------------------

`define PORT_PINS(n) \
    .p``n``_rx_clk0   (p``n``_rx_clk0), \
    .p``n``_rx_clk1   (p``n``_rx_clk1), \
    .p``n``_rx_clk2   (p``n``_rx_clk2), \
    .p``n``_rx_clk3   (p``n``_rx_clk3), \
    .p``n``_rx_rst_n0 (lane_rst_n), \
    .p``n``_rx_rst_n1 (lane_rst_n), \
    .p``n``_rx_rst_n2 (lane_rst_n), \
    .p``n``_rx_rst_n3 (lane_rst_n), \
    .p``n``_rx_data0  (67'd0), \
    .p``n``_rx_data1  (67'd0), \
    .p``n``_rx_data2  (67'd0), \
    .p``n``_rx_data3  (67'd0), \
    .p``n``_tx_clk    (p``n``_tx_clk), \
    .p``n``_tx_rst_n  (lane_rst_n), \
    .p``n``_tx_data0  (p``n``_tx_data0), \
    .p``n``_tx_data1  (p``n``_tx_data1), \
    .p``n``_tx_data2  (p``n``_tx_data2), \
    .p``n``_tx_data3  (p``n``_tx_data3),

  swc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    `PORT_PINS(0)
    `PORT_PINS(1)
    `PORT_PINS(2)
    `PORT_PINS(3)
    `PORT_PINS(4)
    `PORT_PINS(5)
    `PORT_PINS(6)
    `PORT_PINS(7)
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (113'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  // Every output bit is checked, data buses included, because no output is
  // allowed to be unknown once its domain is out of reset.
`define LANES(n) p``n``_tx_data3, p``n``_tx_data2, p``n``_tx_data1, p``n``_tx_data0

  int         unknown_cycles;
  int         cycle;

  function automatic int report_unknown(string name, logic [1023:0] value, int width);
    int bits;
    bits = 0;
    for (int index = 0; index < width; index++)
      if ($isunknown(value[index]))
        bits++;
    if (bits != 0)
      $display("X %s: %0d of %0d bits unknown at cycle %0d", name, bits, width, cycle);
    return bits;
  endfunction

  function automatic int unknown_outputs();
    int bits;
    bits = 0;
    bits += report_unknown("apb_prdata", 1024'(apb_prdata), 32);
    bits += report_unknown("apb_pready", 1024'(apb_pready), 1);
    bits += report_unknown("apb_pslverr", 1024'(apb_pslverr), 1);
    bits += report_unknown("scan_out", 1024'(scan_out), 113);
    bits += report_unknown("p0_tx_data", 1024'({`LANES(0)}), 268);
    bits += report_unknown("p1_tx_data", 1024'({`LANES(1)}), 268);
    bits += report_unknown("p2_tx_data", 1024'({`LANES(2)}), 268);
    bits += report_unknown("p3_tx_data", 1024'({`LANES(3)}), 268);
    bits += report_unknown("p4_tx_data", 1024'({`LANES(4)}), 268);
    bits += report_unknown("p5_tx_data", 1024'({`LANES(5)}), 268);
    bits += report_unknown("p6_tx_data", 1024'({`LANES(6)}), 268);
    bits += report_unknown("p7_tx_data", 1024'({`LANES(7)}), 268);
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Resets are held for 40 core cycles (50 ns), above every minimum width:
  // 32 core cycles, 4 APB cycles (40 ns) and 4 lane cycles (26 ns).
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES  = 400;
  localparam int CHECK_CYCLES = 100;

  initial begin
    unknown_cycles = 0;
    for (cycle = 0; cycle < RESET_CYCLES; cycle++)
      @(posedge core_clk);
    core_rst_n  <= 1'b1;
    apb_presetn <= 1'b1;
    lane_rst_n  <= 1'b1;

    for (cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle >= IDLE_CYCLES - CHECK_CYCLES && unknown_outputs() != 0)
        unknown_cycles++;
    end

    $display("FIGURE x_output_cycles %0d", unknown_cycles);
    if (unknown_cycles != 0)
      $display("X_RESET FAIL outputs unknown in %0d of the last %0d cycles", unknown_cycles, CHECK_CYCLES);
    else
      $display("X_RESET PASS every output bit known over the last %0d of %0d idle cycles", CHECK_CYCLES, IDLE_CYCLES);
    $finish;
  end

endmodule
