// ============================================================================
// swc_tb.sv
// Self-checking testbench of the switch core
// ============================================================================

// The bench sets its own units, because its clock edges fall on fractions
// of a nanosecond and a simulator's default can round them to whole
// nanoseconds, leaving clock phases of zero width.
`timescale 1ns/1ps

module swc_tb;

  import swc_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real                period_ns = 1.25;
  real                apb_period_ns = 10.0;

  logic               core_clk;
  logic               core_rst_n;
  logic               apb_pclk;
  logic               apb_presetn;
  logic               apb_psel;
  logic               apb_penable;
  logic               apb_pwrite;
  logic [15:0]        apb_paddr;
  logic [31:0]        apb_pwdata;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic [112:0]       scan_in;
  logic [112:0]       scan_out;

  logic [3:0]         rx_clk[8];
  logic [3:0]         rx_rst_n[8];
  logic [3:0][66:0]   rx_data[8];
  logic               tx_clk[8];
  logic               tx_rst_n[8];
  logic [3:0][66:0]   tx_data[8];

  initial begin
    real edge_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk  = 1'b0;
    edge_time = 0.3;
    forever begin
      #(edge_time - $realtime);
      core_clk  = ~core_clk;
      edge_time = edge_time + period_ns / 2.0;
    end
  end

  initial begin
    real edge_time;
    apb_pclk  = 1'b0;
    edge_time = 0.9;
    forever begin
      #(edge_time - $realtime);
      apb_pclk  = ~apb_pclk;
      edge_time = edge_time + apb_period_ns / 2.0;
    end
  end

  longint core_cycles;

  always @(posedge core_clk)
    core_cycles++;

  swc_top dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .apb_pclk              (apb_pclk),
    .apb_presetn           (apb_presetn),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .p0_rx_clk0             (rx_clk[0][0]),
    .p0_rx_rst_n0           (rx_rst_n[0][0]),
    .p0_rx_data0            (rx_data[0][0]),
    .p0_rx_clk1             (rx_clk[0][1]),
    .p0_rx_rst_n1           (rx_rst_n[0][1]),
    .p0_rx_data1            (rx_data[0][1]),
    .p0_rx_clk2             (rx_clk[0][2]),
    .p0_rx_rst_n2           (rx_rst_n[0][2]),
    .p0_rx_data2            (rx_data[0][2]),
    .p0_rx_clk3             (rx_clk[0][3]),
    .p0_rx_rst_n3           (rx_rst_n[0][3]),
    .p0_rx_data3            (rx_data[0][3]),
    .p0_tx_clk               (tx_clk[0]),
    .p0_tx_rst_n             (tx_rst_n[0]),
    .p0_tx_data0            (tx_data[0][0]),
    .p0_tx_data1            (tx_data[0][1]),
    .p0_tx_data2            (tx_data[0][2]),
    .p0_tx_data3            (tx_data[0][3]),
    .p1_rx_clk0             (rx_clk[1][0]),
    .p1_rx_rst_n0           (rx_rst_n[1][0]),
    .p1_rx_data0            (rx_data[1][0]),
    .p1_rx_clk1             (rx_clk[1][1]),
    .p1_rx_rst_n1           (rx_rst_n[1][1]),
    .p1_rx_data1            (rx_data[1][1]),
    .p1_rx_clk2             (rx_clk[1][2]),
    .p1_rx_rst_n2           (rx_rst_n[1][2]),
    .p1_rx_data2            (rx_data[1][2]),
    .p1_rx_clk3             (rx_clk[1][3]),
    .p1_rx_rst_n3           (rx_rst_n[1][3]),
    .p1_rx_data3            (rx_data[1][3]),
    .p1_tx_clk               (tx_clk[1]),
    .p1_tx_rst_n             (tx_rst_n[1]),
    .p1_tx_data0            (tx_data[1][0]),
    .p1_tx_data1            (tx_data[1][1]),
    .p1_tx_data2            (tx_data[1][2]),
    .p1_tx_data3            (tx_data[1][3]),
    .p2_rx_clk0             (rx_clk[2][0]),
    .p2_rx_rst_n0           (rx_rst_n[2][0]),
    .p2_rx_data0            (rx_data[2][0]),
    .p2_rx_clk1             (rx_clk[2][1]),
    .p2_rx_rst_n1           (rx_rst_n[2][1]),
    .p2_rx_data1            (rx_data[2][1]),
    .p2_rx_clk2             (rx_clk[2][2]),
    .p2_rx_rst_n2           (rx_rst_n[2][2]),
    .p2_rx_data2            (rx_data[2][2]),
    .p2_rx_clk3             (rx_clk[2][3]),
    .p2_rx_rst_n3           (rx_rst_n[2][3]),
    .p2_rx_data3            (rx_data[2][3]),
    .p2_tx_clk               (tx_clk[2]),
    .p2_tx_rst_n             (tx_rst_n[2]),
    .p2_tx_data0            (tx_data[2][0]),
    .p2_tx_data1            (tx_data[2][1]),
    .p2_tx_data2            (tx_data[2][2]),
    .p2_tx_data3            (tx_data[2][3]),
    .p3_rx_clk0             (rx_clk[3][0]),
    .p3_rx_rst_n0           (rx_rst_n[3][0]),
    .p3_rx_data0            (rx_data[3][0]),
    .p3_rx_clk1             (rx_clk[3][1]),
    .p3_rx_rst_n1           (rx_rst_n[3][1]),
    .p3_rx_data1            (rx_data[3][1]),
    .p3_rx_clk2             (rx_clk[3][2]),
    .p3_rx_rst_n2           (rx_rst_n[3][2]),
    .p3_rx_data2            (rx_data[3][2]),
    .p3_rx_clk3             (rx_clk[3][3]),
    .p3_rx_rst_n3           (rx_rst_n[3][3]),
    .p3_rx_data3            (rx_data[3][3]),
    .p3_tx_clk               (tx_clk[3]),
    .p3_tx_rst_n             (tx_rst_n[3]),
    .p3_tx_data0            (tx_data[3][0]),
    .p3_tx_data1            (tx_data[3][1]),
    .p3_tx_data2            (tx_data[3][2]),
    .p3_tx_data3            (tx_data[3][3]),
    .p4_rx_clk0             (rx_clk[4][0]),
    .p4_rx_rst_n0           (rx_rst_n[4][0]),
    .p4_rx_data0            (rx_data[4][0]),
    .p4_rx_clk1             (rx_clk[4][1]),
    .p4_rx_rst_n1           (rx_rst_n[4][1]),
    .p4_rx_data1            (rx_data[4][1]),
    .p4_rx_clk2             (rx_clk[4][2]),
    .p4_rx_rst_n2           (rx_rst_n[4][2]),
    .p4_rx_data2            (rx_data[4][2]),
    .p4_rx_clk3             (rx_clk[4][3]),
    .p4_rx_rst_n3           (rx_rst_n[4][3]),
    .p4_rx_data3            (rx_data[4][3]),
    .p4_tx_clk               (tx_clk[4]),
    .p4_tx_rst_n             (tx_rst_n[4]),
    .p4_tx_data0            (tx_data[4][0]),
    .p4_tx_data1            (tx_data[4][1]),
    .p4_tx_data2            (tx_data[4][2]),
    .p4_tx_data3            (tx_data[4][3]),
    .p5_rx_clk0             (rx_clk[5][0]),
    .p5_rx_rst_n0           (rx_rst_n[5][0]),
    .p5_rx_data0            (rx_data[5][0]),
    .p5_rx_clk1             (rx_clk[5][1]),
    .p5_rx_rst_n1           (rx_rst_n[5][1]),
    .p5_rx_data1            (rx_data[5][1]),
    .p5_rx_clk2             (rx_clk[5][2]),
    .p5_rx_rst_n2           (rx_rst_n[5][2]),
    .p5_rx_data2            (rx_data[5][2]),
    .p5_rx_clk3             (rx_clk[5][3]),
    .p5_rx_rst_n3           (rx_rst_n[5][3]),
    .p5_rx_data3            (rx_data[5][3]),
    .p5_tx_clk               (tx_clk[5]),
    .p5_tx_rst_n             (tx_rst_n[5]),
    .p5_tx_data0            (tx_data[5][0]),
    .p5_tx_data1            (tx_data[5][1]),
    .p5_tx_data2            (tx_data[5][2]),
    .p5_tx_data3            (tx_data[5][3]),
    .p6_rx_clk0             (rx_clk[6][0]),
    .p6_rx_rst_n0           (rx_rst_n[6][0]),
    .p6_rx_data0            (rx_data[6][0]),
    .p6_rx_clk1             (rx_clk[6][1]),
    .p6_rx_rst_n1           (rx_rst_n[6][1]),
    .p6_rx_data1            (rx_data[6][1]),
    .p6_rx_clk2             (rx_clk[6][2]),
    .p6_rx_rst_n2           (rx_rst_n[6][2]),
    .p6_rx_data2            (rx_data[6][2]),
    .p6_rx_clk3             (rx_clk[6][3]),
    .p6_rx_rst_n3           (rx_rst_n[6][3]),
    .p6_rx_data3            (rx_data[6][3]),
    .p6_tx_clk               (tx_clk[6]),
    .p6_tx_rst_n             (tx_rst_n[6]),
    .p6_tx_data0            (tx_data[6][0]),
    .p6_tx_data1            (tx_data[6][1]),
    .p6_tx_data2            (tx_data[6][2]),
    .p6_tx_data3            (tx_data[6][3]),
    .p7_rx_clk0             (rx_clk[7][0]),
    .p7_rx_rst_n0           (rx_rst_n[7][0]),
    .p7_rx_data0            (rx_data[7][0]),
    .p7_rx_clk1             (rx_clk[7][1]),
    .p7_rx_rst_n1           (rx_rst_n[7][1]),
    .p7_rx_data1            (rx_data[7][1]),
    .p7_rx_clk2             (rx_clk[7][2]),
    .p7_rx_rst_n2           (rx_rst_n[7][2]),
    .p7_rx_data2            (rx_data[7][2]),
    .p7_rx_clk3             (rx_clk[7][3]),
    .p7_rx_rst_n3           (rx_rst_n[7][3]),
    .p7_rx_data3            (rx_data[7][3]),
    .p7_tx_clk               (tx_clk[7]),
    .p7_tx_rst_n             (tx_rst_n[7]),
    .p7_tx_data0            (tx_data[7][0]),
    .p7_tx_data1            (tx_data[7][1]),
    .p7_tx_data2            (tx_data[7][2]),
    .p7_tx_data3            (tx_data[7][3]),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  assign scan_in = '0;

  // ==========================================================================
  // Bench components
  // ==========================================================================

  swc_scoreboard   board;
  swc_port_control ctl[8];
  bit              clocks_go;

  swc_apb_driver u_apb (
    .pclk    (apb_pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  initial
    board = new();

  for (genvar n = 0; n < 8; n++) begin : link
    swc_link_partner u_partner (
      .port_index (3'(n)),
      .rx_clk     (rx_clk[n]),
      .rx_data    (rx_data[n]),
      .tx_clk     (tx_clk[n]),
      .tx_data    (tx_data[n])
    );

    initial begin
      wait (board != null);
      ctl[n] = new(n, board);
      u_partner.ctl = ctl[n];
      wait (clocks_go);
      u_partner.clocks_enabled = 1;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_WM0         = 16'h0010;
  localparam logic [15:0] REG_WM1         = 16'h0014;
  localparam logic [15:0] REG_SKID_RETRY  = 16'h0020;
  localparam logic [15:0] REG_FREE        = 16'h0030;
  localparam logic [15:0] REG_SKID_MAX    = 16'h0034;
  localparam logic [15:0] REG_OUT_CAP     = 16'h0100;
  localparam logic [15:0] PORT_LINK       = 16'h0400;
  localparam logic [15:0] PORT_RX_PKTS    = 16'h0410;
  localparam logic [15:0] PORT_RX_CRC_ERR = 16'h0414;
  localparam logic [15:0] PORT_RX_RETRY   = 16'h0418;
  localparam logic [15:0] PORT_ROUTE_MISS = 16'h041C;
  localparam logic [15:0] PORT_TX_PKTS    = 16'h0420;
  localparam logic [15:0] PORT_TX_RETRY   = 16'h0424;
  localparam logic [15:0] PORT_TX_NACK    = 16'h0428;

  bit     traffic_on[8];
  int     outputs[8][$];
  int     lengths[8][$];
  int     priorities[8][$];
  real    spacing_ns[8];
  real    next_packet_time[8];
  int     next_sequence[8];
  int     packet_limit[8];
  int     made[8];
  int     inject_next[8];
  int     long_made[8];

  function automatic logic [7:0] dest_of(int output_port);
    if (output_port < 0)
      return 8'hF0;
    return 8'h30 + 8'(output_port * 17);
  endfunction

  function automatic int pick_output(int n);
    return outputs[n][$urandom % outputs[n].size()];
  endfunction

  function automatic int pick_length(int n);
    return lengths[n][$urandom % lengths[n].size()];
  endfunction

  function automatic int pick_priority(int n);
    return priorities[n][$urandom % priorities[n].size()];
  endfunction

  function automatic swc_packet make_packet(int n, int output_port, int priority_level, int length);
    return make_packet_to(n, dest_of(output_port), priority_level, length);
  endfunction

  function automatic swc_packet make_packet_to(int n, logic [7:0] dest, int priority_level, int length);
    swc_packet packet;
    packet = new(n, next_sequence[n], priority_level, int'(dest), length);
    next_sequence[n]++;
    made[n]++;
    packet.inject  = inject_next[n];
    inject_next[n] = 0;
    if (packet.inject == 3)
      long_made[n]++;
    board.register_packet(packet);
    ctl[n].send_queue.push_back(packet);
    return packet;
  endfunction

  for (genvar n = 0; n < 8; n++) begin : source
    initial begin
      swc_packet packet;
      wait (ctl[n] != null);
      forever begin
        #5;
        if (traffic_on[n] && ctl[n].send_queue.size() < 3 && made[n] < packet_limit[n]
            && $realtime >= next_packet_time[n]) begin
          packet = make_packet(n, pick_output(n), pick_priority(n), pick_length(n));
          next_packet_time[n] = $realtime + spacing_ns[n];
        end
      end
    end
  end

  // Same pattern on every port: port n sends to (n + offset) mod 8
  task automatic set_permutation(int offset, int length_a, int length_b);
    for (int n = 0; n < 8; n++) begin
      outputs[n]    = '{(n + offset) % 8};
      lengths[n]    = '{length_a, length_b};
      priorities[n] = '{0, 1, 2, 3};
      spacing_ns[n] = 0.0;
      packet_limit[n] = 1000000;
    end
  endtask

  task automatic start_traffic(int mask);
    for (int n = 0; n < 8; n++)
      if (mask[n])
        traffic_on[n] = 1;
  endtask

  task automatic stop_traffic();
    for (int n = 0; n < 8; n++)
      traffic_on[n] = 0;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    bit error;
    u_apb.write(address, data, error);
    if (error)
      board.fail($sformatf("APB write of %h to %h ended with an error or no ready", data, address));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    u_apb.read(address, data, error);
    if (error)
      board.fail($sformatf("APB read of %h ended with an error or no ready", address));
  endtask

  function automatic logic [15:0] port_address(int n, logic [11:0] offset);
    return 16'h8000 + 16'(n * 16'h1000) + 16'(offset);
  endfunction

  task automatic program_route(int n, logic [7:0] dest, logic [3:0] entry);
    board.route_write_start(n, dest, entry);
    reg_write(port_address(n, 12'(4 * dest)), {28'd0, entry});
    board.route_write_end(n, dest);
  endtask

  function automatic bit traffic_dest(logic [7:0] dest);
    for (int o = -1; o < 8; o++)
      if (dest == dest_of(o))
        return 1;
    return 0;
  endfunction

  // Route table slice: reset value, then a written value read back. Entries
  // that traffic uses are left alone.
  bit sweep_done = 1;

  task automatic route_sweep(int n, int first, int last);
    logic [31:0] data;
    logic [3:0]  entry;
    for (int d = first; d <= last && d < 256; d++) begin
      if (traffic_dest(8'(d)))
        continue;
      reg_read(port_address(n, 12'(4 * d)), data);
      expect_true(data == {28'd0, board.route[n][d]},
                  $sformatf("port %0d route entry %0d reads %h, %h expected", n, d, data, board.route[n][d]));
      entry = {1'b1, 3'(d) ^ 3'(d >> 3) ^ 3'(n)};
      program_route(n, 8'(d), entry);
      reg_read(port_address(n, 12'(4 * d)), data);
      expect_true(data == {28'd0, entry}, $sformatf("port %0d route entry %0d reads %h, %h written", n, d, data, entry));
    end
    sweep_done = 1;
  endtask

  task automatic start_sweep(int n, int first, int last);
    sweep_done = 0;
    fork
      route_sweep(n, first, last);
    join_none
  endtask

  // Entries for every output each port is set to use
  task automatic program_routes();
    bit done[8][8];
    for (int n = 0; n < 8; n++)
      foreach (outputs[n][i])
        if (outputs[n][i] >= 0 && !done[n][outputs[n][i]]) begin
          done[n][outputs[n][i]] = 1;
          program_route(n, dest_of(outputs[n][i]), {1'b1, 3'(outputs[n][i])});
        end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name;
  realtime watchdog_ns = 20000.0;

  localparam int ORDER_PAUSE_ROUNDS = 6;
  localparam int CHAIN_PACKETS      = 10;

  initial begin
    wait (board != null);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    $display("[%0t] watchdog: %0d errors, first: %s", $time, board.errors, board.first_error);
    for (int n = 0; n < 8; n++)
      $display("port %0d: queued %0d outstanding %0d quiet %0d aligned %0d", n, ctl[n].send_queue.size(),
               ctl[n].outstanding, ctl[n].quiet, ctl[n].rx_aligned);
    $display("BENCH FAIL watchdog at %0t in test %s", $time, test_name);
    $finish;
  end

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic power_up();
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    for (int n = 0; n < 8; n++) begin
      rx_rst_n[n] = 4'b0000;
      tx_rst_n[n] = 1'b0;
    end
  endtask

  // Bring every domain out of reset, train the links and set the routes
  task automatic bring_up();
    logic [31:0] data;
    int          tries;
    clocks_go = 1;
    wait_ns(100.0);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    for (int n = 0; n < 8; n++) begin
      rx_rst_n[n] = 4'b1111;
      tx_rst_n[n] = 1'b1;
    end
    for (int n = 0; n < 8; n++)
      ctl[n].tx_released = 1;
    wait_ns(150.0);
    for (int n = 0; n < 8; n++)
      ctl[n].retrain_request = 1;
    reg_read(REG_ID, data);
    if (data != 32'h5357_4301)
      board.fail($sformatf("ID reads %h", data));
    program_routes();
    for (int n = 0; n < 8; n++) begin
      tries = 0;
      do begin
        reg_read(port_address(n, PORT_LINK[11:0]), data);
        tries++;
      end while (!data[0] && tries < 40);
      if (!data[0])
        board.fail($sformatf("port %0d link not up, LINK %h", n, data));
    end
  endtask

  function automatic bit all_quiet();
    for (int n = 0; n < 8; n++)
      if (!ctl[n].quiet || ctl[n].send_queue.size() > 0)
        return 0;
    return 1;
  endfunction

  // Port counters against what the partner saw on its own link. The switch
  // may count a route miss among accepted packets or apart from them.
  int counter_ports[$];

  task automatic check_counters(int n);
    logic [31:0] count[7];
    logic [15:0] offsets[7] = '{PORT_RX_PKTS, PORT_RX_CRC_ERR, PORT_RX_RETRY, PORT_ROUTE_MISS,
                                PORT_TX_PKTS, PORT_TX_RETRY, PORT_TX_NACK};
    int          misses;
    for (int i = 0; i < 7; i++)
      reg_read(port_address(n, offsets[i][11:0]), count[i]);
    misses = 0;
    foreach (board.packets[k])
      if (board.packets[k].source == n && board.packets[k].accepted && board.packets[k].allowed == (1 << 8))
        misses++;
    expect_true(count[0] == ctl[n].retired_packets || count[0] + count[3] == ctl[n].retired_packets,
                $sformatf("port %0d RX_PKTS %0d, ROUTE_MISS %0d, partner saw %0d packets acknowledged", n, count[0],
                          count[3], ctl[n].retired_packets));
    expect_true(count[1] == ctl[n].seen_nacks,
                $sformatf("port %0d RX_CRC_ERR %0d, partner saw %0d packet-not-accepted", n, count[1], ctl[n].seen_nacks));
    expect_true(count[2] == ctl[n].seen_retries,
                $sformatf("port %0d RX_RETRY %0d, partner saw %0d packet-retry", n, count[2], ctl[n].seen_retries));
    expect_true(count[3] == misses, $sformatf("port %0d ROUTE_MISS %0d, %0d misses acknowledged", n, count[3], misses));
    expect_true(count[4] == ctl[n].sent_accept_symbols,
                $sformatf("port %0d TX_PKTS %0d, partner sent %0d packet-accepted", n, count[4], ctl[n].sent_accept_symbols));
    expect_true(count[5] == ctl[n].sent_retry_symbols,
                $sformatf("port %0d TX_RETRY %0d, partner sent %0d packet-retry", n, count[5], ctl[n].sent_retry_symbols));
    expect_true(count[6] == ctl[n].sent_nack_symbols,
                $sformatf("port %0d TX_NACK %0d, partner sent %0d packet-not-accepted", n, count[6], ctl[n].sent_nack_symbols));
  endtask

  // Drain, then every cell must be free and every acknowledged packet seen
  task automatic finish_run();
    logic [31:0] data;
    int          tries;
    stop_traffic();
    for (int n = 0; n < 8; n++) begin
      ctl[n].hold_acks = 0;
      ctl[n].measuring = 0;
    end
    tries = 0;
    while (!all_quiet() && tries < 2000) begin
      wait_ns(10.0);
      tries++;
    end
    if (!all_quiet())
      board.fail("partners still hold unacknowledged packets after 20 us of drain");
    wait (sweep_done);
    wait_ns(100.0);
    foreach (counter_ports[i])
      if (!ctl[counter_ports[i]].link_disturbed)
        check_counters(counter_ports[i]);
    tries = 0;
    do begin
      reg_read(REG_FREE, data);
      tries++;
      if (data != 32'd256)
        wait_ns(200.0);
    end while (data != 32'd256 && tries < 8);
    if (data != 32'd256)
      board.fail($sformatf("FREE reads %0d after the drain, 256 expected", data));
    void'(board.missing());
    $display("delivered %0d packets, %0d words; offered %0d words; %0d APB accesses",
             board.delivered_packets, board.delivered_words, board.offered_words, u_apb.accesses);
    for (int n = 0; n < 8; n++)
      $display("port %0d: delivered %0d, switch retries %0d nacks %0d stomps %0d, partner retries %0d nacks %0d",
               n, ctl[n].delivered_packets, ctl[n].seen_retries, ctl[n].seen_nacks, ctl[n].seen_stomps,
               ctl[n].sent_retries, ctl[n].sent_nacks);
    $display("FIGURE cycles %0d", core_cycles);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", board.errors, board.first_error);
    $finish;
  endtask

  task automatic expect_true(bit condition, string message);
    if (!condition)
      board.fail(message);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // R1, R8, R18, R21: line rate with 72 and 144-byte packets at the
  // partner delay for which the buffer budget holds, then at 120 ns
  function automatic real window_rate();
    longint offered;
    longint delivered;
    offered   = 0;
    delivered = 0;
    for (int n = 0; n < 8; n++) begin
      offered   += ctl[n].offered_words_window;
      delivered += ctl[n].delivered_words_window;
      ctl[n].offered_words_window   = 0;
      ctl[n].delivered_words_window = 0;
    end
    $display("window: offered %0d words, delivered %0d words", offered, delivered);
    return offered == 0 ? 0.0 : 100.0 * real'(delivered) / real'(offered);
  endfunction

  task automatic measure_window(real settle_ns, real length_ns);
    wait_ns(settle_ns);
    for (int n = 0; n < 8; n++)
      ctl[n].measuring = 1;
    wait_ns(length_ns);
    for (int n = 0; n < 8; n++)
      ctl[n].measuring = 0;
  endtask

  task automatic run_workload();
    logic [31:0] data;
    real         rate;
    int          nacks;
    int          idles;
    set_permutation(3, 9, 18);
    for (int n = 0; n < 8; n++)
      ctl[n].ack_delay_ns = 115.0;
    counter_ports = '{0};
    bring_up();
    start_sweep(0, 0, 23);
    start_traffic(8'hFF);
    measure_window(600.0, 2500.0);
    rate = window_rate();
    reg_read(REG_SKID_MAX, data);
    $display("FIGURE line_rate_pct %0.1f", rate);
    $display("FIGURE skid_max %0d", data);

    for (int n = 0; n < 8; n++)
      ctl[n].ack_delay_ns = 120.0;
    measure_window(600.0, 2500.0);
    rate = window_rate();
    $display("FIGURE line_rate_pct_120ns %0.1f", rate);

    // Slot waits delay a packet and never end it, and at line rate the
    // start threshold keeps idle blocks out of packets
    nacks = 0;
    idles = 0;
    for (int n = 0; n < 8; n++) begin
      nacks += ctl[n].seen_nacks;
      idles += ctl[n].idle_inside;
    end
    expect_true(nacks == 0, $sformatf("%0d packet-not-accepted in the workload", nacks));
    expect_true(idles == 0, $sformatf("%0d idle blocks inside packets in the workload", idles));
    finish_run();
  endtask

  // Exit criterion: 20 ns of lane-to-lane skew at full load, no block lost
  task automatic run_skew();
    int nacks;
    set_permutation(5, 9, 4);
    for (int n = 0; n < 8; n++) begin
      ctl[n].skew_columns = '{1, 2, 3, 4};
      ctl[n].rx_phase     = '{0.0, 1.1, 2.7, 0.6};
      if (n % 2 == 1) begin
        ctl[n].skew_columns = '{4, 1, 3, 2};
        ctl[n].rx_phase     = '{0.6, 0.0, 2.7, 1.1};
      end
    end
    counter_ports = '{6};
    bring_up();
    start_sweep(1, 24, 47);
    start_traffic(8'hFF);
    wait_ns(2500.0);
    nacks = 0;
    for (int n = 0; n < 8; n++)
      nacks += ctl[n].seen_nacks;
    expect_true(nacks == 0, $sformatf("%0d packet-not-accepted under lane skew", nacks));
    finish_run();
  endtask

  // R5, R11: each reset alone in mid-traffic, an access in the first cycle after it
  task automatic apb_first_cycle(logic [15:0] address, output logic [31:0] data, output bit error);
    bit timed_out;
    u_apb.transfer(1'b0, address, 32'd0, data, error, timed_out);
    if (timed_out)
      board.fail($sformatf("APB access to %h right after a reset never completed", address));
  endtask

  task automatic lane_reset(int n, int l);
    logic [31:0] data;
    bit          error;
    ctl[n].link_disturbed = 1;
    @(negedge rx_clk[n][l]);
    rx_rst_n[n][l] = 1'b0;
    repeat (6)
      @(posedge rx_clk[n][l]);
    @(negedge rx_clk[n][l]);
    rx_rst_n[n][l] = 1'b1;
    apb_first_cycle(port_address(n, PORT_LINK[11:0]), data, error);
    expect_true(!error, $sformatf("port %0d LINK read after a lane reset ended with PSLVERR", n));
    expect_true(data[4 + l] == 1'b0, $sformatf("port %0d lane %0d ready at the end of its reset (LINK %h)", n, l, data));
    wait_ns(150.0);
    ctl[n].retrain_request = 1;
    wait_ns(300.0);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit          error;
    int          previous;
    set_permutation(2, 9, 4);
    for (int n = 0; n < 8; n++)
      ctl[n].link_timeout_ns = 600.0;

    // APB released while the core stays in reset. The release follows the
    // clock edge by 1 ns, so the synchronizer sees it at the next edge.
    wait_ns(200.0);
    @(posedge apb_pclk);
    wait_ns(1.0);
    apb_presetn = 1'b1;
    apb_first_cycle(REG_WM1, data, error);
    expect_true(error && data == 32'd0 && u_apb.last_cycles - 1 == 19,
                $sformatf("read in the first cycle after an APB reset, core in reset: PSLVERR %0d, data %h, %0d wait states",
                          error, data, u_apb.last_cycles - 1));
    u_apb.write(REG_WM0, 32'd3, error);
    expect_true(error && u_apb.last_cycles - 1 == 16,
                $sformatf("write with the core in reset: PSLVERR %0d, %0d wait states", error, u_apb.last_cycles - 1));
    bring_up();
    reg_read(REG_WM0, data);
    expect_true(data == 32'd15, $sformatf("WM0 reads %0d after a write refused in core reset, reset value 15", data));
    start_traffic(8'hFF);
    reg_write(REG_WM1, 32'd12);
    wait_ns(600.0);

    // Lane resets
    lane_reset(2, 1);
    lane_reset(5, 3);
    lane_reset(6, 0);

    // Transmit reset
    ctl[4].expect_rx_loss = 1;
    ctl[4].link_disturbed = 1;
    @(negedge tx_clk[4]);
    tx_rst_n[4] = 1'b0;
    repeat (6)
      @(posedge tx_clk[4]);
    @(negedge tx_clk[4]);
    tx_rst_n[4] = 1'b1;
    apb_first_cycle(port_address(4, PORT_LINK[11:0]), data, error);
    expect_true(!error, "LINK read after a transmit reset ended with PSLVERR");
    wait_ns(600.0);
    ctl[4].expect_rx_loss = 0;

    // APB reset; the core keeps its registers
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (5)
      @(posedge apb_pclk);
    wait_ns(1.0);
    apb_presetn = 1'b1;
    apb_first_cycle(REG_WM1, data, error);
    if (!error)
      expect_true(data == 32'd12, $sformatf("WM1 reads %0d right after an APB reset, 12 written", data));
    reg_read(REG_WM1, data);
    expect_true(data == 32'd12, $sformatf("WM1 reads %0d after an APB reset, 12 written", data));
    wait_ns(300.0);

    // Core reset, with accesses during it and right after it. Every
    // start-of-packet goes in lane 2 for a while before it, so that each
    // packet's word 1 misses its slot and the reset meets words waiting in
    // the skids.
    for (int n = 0; n < 8; n++)
      ctl[n].start_lane = 2;
    wait_ns(300.0);
    for (int n = 0; n < 8; n++) begin
      ctl[n].expect_rx_loss = 1;
      ctl[n].link_disturbed = 1;
    end
    board.lose_window = 1;
    board.core_reset_loss();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int n = 0; n < 8; n++)
      ctl[n].reset_request = 1;

    // By 35 ns the reset has passed both synchronizers into every transmit
    // domain, and it lasts 40 ns at least
    fork
      begin
        wait_ns(35.0);
        for (int n = 0; n < 8; n++)
          ctl[n].reset_quiet = 1;
      end
    join_none
    repeat (12)
      @(posedge core_clk);
    u_apb.read(REG_WM0, data, error);
    expect_true(error, "an APB read during a core reset ended without PSLVERR");
    repeat (20)
      @(posedge core_clk);
    @(posedge apb_pclk);
    core_rst_n = 1'b1;
    apb_first_cycle(REG_WM1, data, error);
    if (!error)
      expect_true(data == 32'd10, $sformatf("WM1 reads %0d right after a core reset, reset value 10", data));
    for (int n = 0; n < 8; n++) begin
      board.route[n] = '{default: 4'd0};
      ctl[n].start_lane = -1;
    end
    wait_ns(150.0);
    for (int n = 0; n < 8; n++)
      ctl[n].retrain_request = 1;
    reg_read(REG_WM1, data);
    expect_true(data == 32'd10, $sformatf("WM1 reads %0d after a core reset, reset value 10", data));
    program_routes();
    start_sweep(2, 48, 71);
    wait_ns(400.0);
    board.lose_window = 0;
    for (int n = 0; n < 8; n++) begin
      ctl[n].expect_rx_loss = 0;
      expect_true(!ctl[n].reset_quiet, $sformatf("port %0d sent no ALIGN column after the core reset", n));
    end
    previous = board.delivered_packets;
    wait_ns(1500.0);
    expect_true(board.delivered_packets > previous + 50,
                $sformatf("only %0d packets delivered in 1.5 us after the core reset", board.delivered_packets - previous));
    finish_run();
  endtask

  // R2, R6, R20: watermark, skid backlog and output cap retry
  task automatic run_retry();
    logic [31:0] data;
    int          retries;
    set_permutation(1, 4, 4);
    for (int n = 0; n < 8; n++)
      priorities[n] = '{0};
    outputs[0] = '{6};
    outputs[1] = '{6};
    outputs[2] = '{7};
    outputs[3] = '{6};
    priorities[3] = '{3};
    lengths[0] = '{9};
    lengths[1] = '{9};
    counter_ports = '{0, 4};
    bring_up();
    start_sweep(3, 72, 95);

    // Output cap: ports 0 and 1 fill output 6 with priority 0, port 2 runs to idle output 7
    reg_write(16'h0100 + 16'd16 * 16'd6, 32'd16);
    ctl[6].hold_acks = 1;
    start_traffic(8'b0000_0111);
    wait_ns(1000.0);
    packet_limit[3] = 4;
    start_traffic(8'b0000_1000);
    wait_ns(500.0);
    expect_true(ctl[0].seen_retries + ctl[1].seen_retries > 0, "output cap never retried a priority-0 packet");
    expect_true(ctl[2].seen_retries == 0, $sformatf("port 2 to an idle output saw %0d retries", ctl[2].seen_retries));
    expect_true(ctl[3].seen_retries == 0, $sformatf("priority 3 under a full priority-0 cap saw %0d retries",
                                                   ctl[3].seen_retries));
    stop_traffic();
    ctl[6].hold_acks = 0;
    reg_write(16'h0100 + 16'd16 * 16'd6, 32'd96);
    wait_ns(800.0);

    // Watermark: priority 0 is retried once free cells fall, short packets behind it
    reg_write(REG_WM0, 32'd200);
    for (int n = 4; n < 7; n++) begin
      outputs[n]    = '{7};
      priorities[n] = '{0, 0, 3};
      lengths[n]    = '{4, 4, 18};
    end
    ctl[7].hold_acks = 1;
    start_traffic(8'b0111_0000);
    wait_ns(1000.0);
    retries = ctl[4].seen_retries + ctl[5].seen_retries + ctl[6].seen_retries;
    expect_true(retries > 0, "watermark never retried a priority-0 packet");
    stop_traffic();
    ctl[7].hold_acks = 0;
    wait_ns(800.0);
    reg_write(REG_WM0, 32'd15);

    // Skid backlog: short packets on every port, low retry threshold
    reg_write(REG_SKID_RETRY, 32'd2);
    set_permutation(4, 4, 4);
    for (int n = 0; n < 8; n++)
      priorities[n] = '{1};
    program_routes();
    start_traffic(8'hFF);
    wait_ns(1200.0);
    retries = 0;
    for (int n = 0; n < 8; n++)
      retries += ctl[n].seen_retries;
    $display("retries seen by the partners: %0d", retries);
    reg_read(REG_SKID_MAX, data);
    $display("SKID_MAX %0d", data);
    expect_true(retries > 0, $sformatf("no retry with SKID_RETRY at 2 and SKID_MAX at %0d", data));
    finish_run();
  endtask

  // R7, R12: CRC errors previous and after the egress starts, over-long packets,
  // control symbol CRC errors
  task automatic run_errors();
    swc_packet packet;
    int        previous_zero;
    set_permutation(1, 9, 18);
    for (int n = 0; n < 8; n++)
      spacing_ns[n] = 120.0;
    counter_ports = '{0, 2};
    bring_up();
    start_sweep(4, 96, 119);
    start_traffic(8'hFF);
    wait_ns(300.0);

    // Short bad packet: caught previous the egress starts
    inject_next[0] = 1;
    lengths[0] = '{4};
    wait_ns(300.0);

    // Long bad packet: the egress has started it and must stomp it
    inject_next[1] = 1;
    lengths[1] = '{30};
    wait_ns(300.0);

    // Over-long packet
    inject_next[2] = 2;
    lengths[2] = '{32};
    wait_ns(300.0);

    // Short bad packet to output 0, whole in the egress before it can
    // start, so it is dropped there. Port 7's later packets to output 0
    // must still leave.
    inject_next[7] = 1;
    lengths[7] = '{4};
    wait_ns(300.0);
    previous_zero = ctl[0].delivered_packets;

    // Packets longer than their header's SIZE, one from every port. Each
    // has SIZE 9 and runs to 35 words until refused. It must be cut at
    // word 10 and refused, and arrive whole when sent again.
    for (int n = 0; n < 8; n++) begin
      inject_next[n] = 3;
      lengths[n] = '{9};
    end
    for (int n = 0; n < 8; n++)
      while (long_made[n] == 0)
        wait_ns(10.0);
    wait_ns(400.0);

    // CRC error while words wait for their slot. Port 6 puts the
    // start-of-packet in lane 2, so word 0 is in lane 3 and word 1 comes
    // after the column gap and misses its slot.
    ctl[6].start_lane = 2;
    inject_next[6] = 1;
    lengths[6] = '{4};
    wait_ns(400.0);
    ctl[6].start_lane = -1;

    // Lost start-of-packet and a corrupted idle symbol
    ctl[3].corrupt_sop = 1;
    ctl[4].corrupt_nop = 2;
    wait_ns(1500.0);
    expect_true(ctl[0].seen_nacks > 0, "short packet with a CRC error was not answered packet-not-accepted");
    expect_true(ctl[1].seen_nacks > 0, "long packet with a CRC error was not answered packet-not-accepted");
    expect_true(ctl[2].seen_nacks > 0, "over-long packet was not answered packet-not-accepted");
    expect_true(ctl[3].seen_nacks > 0, "packet behind a lost start-of-packet was not answered packet-not-accepted");
    expect_true(ctl[2].seen_stomps > 0, "the egress did not stomp the long bad packet it had started");
    expect_true(ctl[7].seen_nacks > 0, "short packet with a CRC error to output 0 was not answered packet-not-accepted");
    for (int n = 0; n < 8; n++)
      expect_true(long_made[n] == 1 && ctl[n].cut_packets == 1,
                  $sformatf("port %0d: %0d of %0d packets longer than their SIZE answered packet-not-accepted", n,
                            ctl[n].cut_packets, long_made[n]));
    expect_true(ctl[6].seen_nacks > 0, "packet with a CRC error behind a slot wait was not answered packet-not-accepted");
    expect_true(ctl[0].delivered_packets > previous_zero + 5,
                $sformatf("output 0 delivered %0d packets after the bad packet it dropped",
                          ctl[0].delivered_packets - previous_zero));
    finish_run();
  endtask

  // R3: downstream retry and not-accepted, retransmission order checked on
  // every output. Second review case 1: a priority-3 packet must pass a
  // priority-0 packet the partner keeps retrying.
  task automatic run_downstream();
    set_permutation(3, 4, 9);
    counter_ports = '{0, 1};
    for (int n = 0; n < 8; n++) begin
      priorities[(n + 5) % 8] = '{n % 4};
      ctl[n].check_replay_order = 1;
      for (int k = n; k < 32; k += 8) begin
        if (n % 2 == 0)
          ctl[n].retry_index_mask[k] = 1'b1;
        else
          ctl[n].nack_index_mask[k] = 1'b1;
      end
    end
    bring_up();
    start_sweep(5, 120, 143);

    // One priority per output while the answers step the oldest entry
    // through every place of the outstanding table
    start_traffic(8'hFF);
    wait_ns(1000.0);

    // Mixed priorities, with two partners holding acknowledgments a while
    for (int n = 0; n < 8; n++) begin
      lengths[n]    = '{9, 18};
      priorities[n] = '{0, 1, 2, 3};
      if (n % 2 == 0)
        ctl[n].retry_every = 7;
      else
        ctl[n].nack_every = 11;
    end
    wait_ns(500.0);
    ctl[2].hold_acks = 1;
    ctl[5].hold_acks = 1;
    wait_ns(300.0);
    ctl[2].hold_acks = 0;
    ctl[5].hold_acks = 0;
    wait_ns(1200.0);
    stop_traffic();
    for (int n = 0; n < 8; n++) begin
      ctl[n].retry_every = 0;
      ctl[n].nack_every  = 0;
    end

    // Priority case on output 5: port 2 sends priority 0, port 3 one priority 3 later.
    // It starts once every retransmission has gone, so that no priority-3
    // replay reaches output 5 ahead of port 2's packets.
    wait_quiet();
    outputs[2]    = '{5};
    priorities[2] = '{0};
    ctl[5].retry_low_until_high = 1;
    ctl[5].high_seen = 0;
    start_traffic(8'b0000_0100);
    wait_ns(400.0);
    outputs[3]      = '{5};
    priorities[3]   = '{3};
    packet_limit[3] = made[3] + 1;
    program_routes();
    start_traffic(8'b0000_1000);
    wait_ns(1200.0);
    expect_true(ctl[5].high_seen, "the priority-3 packet never left behind the retried priority-0 packets");
    expect_true(ctl[5].sent_retries > 0, "no priority-0 packet was retried on output 5");
    finish_run();
  endtask

  // R2: 32-byte packets at full load, and a packet-accepted for an ackID
  // not yet sent on every link
  task automatic run_short();
    set_permutation(6, 4, 4);
    counter_ports = '{3};
    bring_up();
    start_sweep(6, 144, 167);
    start_traffic(8'hFF);
    wait_ns(1000.0);
    for (int n = 0; n < 8; n++)
      ctl[n].stray_accepts = 1;
    wait_ns(1500.0);
    finish_run();
  endtask

  // Second review case 3: one port to a stalled output and to an idle one
  task automatic run_group();
    int previous;
    set_permutation(1, 8, 8);
    outputs[0]    = '{1, 2};
    priorities[0] = '{0};
    counter_ports = '{1};
    bring_up();
    start_sweep(7, 168, 191);
    ctl[1].hold_acks = 1;
    start_traffic(8'b0000_0001);
    wait_ns(1500.0);
    previous = ctl[2].delivered_packets;
    wait_ns(1000.0);
    expect_true(ctl[2].delivered_packets > previous + 10,
                $sformatf("idle output 2 got %0d packets in 1 us while output 1 withheld acknowledgments",
                          ctl[2].delivered_packets - previous));
    finish_run();
  endtask

  // Second review case 2: symbol error and lane reset while a retry is pending
  task automatic run_recovery();
    int previous;
    int previous_of[8];
    int nacks[8];
    set_permutation(5, 9, 18);
    ctl[3].link_timeout_ns = 800.0;
    counter_ports = '{2};
    bring_up();
    start_traffic(8'hFF);
    wait_ns(600.0);
    ctl[3].retry_next = 1;
    while (ctl[3].sent_retries == 0)
      wait_ns(2.0);
    ctl[3].corrupt_sop = 1;
    wait_ns(3.0);
    lane_reset(3, 2);
    start_sweep(0, 192, 215);
    previous = ctl[3].delivered_packets;
    wait_ns(2500.0);
    expect_true(ctl[3].delivered_packets > previous + 20,
                $sformatf("output 3 delivered %0d packets after the recovery", ctl[3].delivered_packets - previous));
    expect_true(ctl[3].seen_restarts > 0, "output 3 never saw restart-from-retry");

    // Port 2's counters are checked here, because the lane resets below
    // disturb every link
    stop_traffic();
    wait (sweep_done);
    wait_quiet();
    wait_ns(100.0);
    check_counters(2);
    counter_ports.delete();

    // Lane 1 of every port alone in reset in mid-traffic, then an ALIGN
    // column lost on one lane of every port, as in run test=lanes
    watchdog_ns = 36000.0;
    for (int n = 0; n < 8; n++)
      ctl[n].link_timeout_ns = 600.0;
    start_traffic(8'hFF);
    wait_ns(400.0);
    lanes_held(1);
    align_lost();
    for (int n = 0; n < 8; n++) begin
      nacks[n]       = ctl[n].seen_nacks;
      previous_of[n] = ctl[n].delivered_packets;
    end
    start_traffic(8'hFF);
    wait_ns(1000.0);
    for (int n = 0; n < 8; n++) begin
      expect_true(ctl[n].seen_nacks == nacks[n],
                  $sformatf("port %0d saw %0d packet-not-accepted after its link came up", n, ctl[n].seen_nacks - nacks[n]));
      expect_true(ctl[n].delivered_packets > previous_of[n] + 5,
                  $sformatf("output %0d got %0d packets after the links came up", n,
                            ctl[n].delivered_packets - previous_of[n]));
    end
    finish_run();
  endtask

  // R10: transmit clocks 100 ppm off the receive clocks
  task automatic run_ppm();
    logic [31:0] data;
    int          nacks;
    set_permutation(3, 9, 18);
    for (int n = 0; n < 8; n++) begin
      ctl[n].rx_period = 6.4977;
      ctl[n].tx_period = n < 4 ? 6.4977 * (1.0 - 100.0e-6) : 6.4977 * (1.0 + 100.0e-6);
    end
    counter_ports = '{7};
    bring_up();
    start_sweep(1, 216, 239);
    start_traffic(8'hFF);
    wait_ns(2500.0);
    nacks = 0;
    for (int n = 0; n < 8; n++)
      nacks += ctl[n].seen_nacks;

    // Slot and allocation waits never leave a port without a credit, and
    // they fill a skid to 11 words at most. A packet-not-accepted is
    // allowed only once a skid has held more.
    reg_read(REG_SKID_MAX, data);
    $display("SKID_MAX %0d", data);
    expect_true(nacks == 0 || data > 32'd11,
                $sformatf("%0d packet-not-accepted with offset clocks, SKID_MAX %0d", nacks, data));
    finish_run();
  endtask

  // One short packet from a port to every destination ID
  int lookups_running;

  task automatic destination_sweep(int n);
    for (int d = 0; d < 256; d++) begin
      while (ctl[n].send_queue.size() >= 4)
        wait_ns(1.0);
      void'(make_packet_to(n, 8'(d), d % 4, 1 + d % 2));
    end
    lookups_running--;
  endtask

  task automatic wait_quiet();
    int tries;
    tries = 0;
    while (!all_quiet() && tries < 1000) begin
      wait_ns(10.0);
      tries++;
    end
    if (!all_quiet())
      board.fail("partners still hold unacknowledged packets after 10 us");
  endtask

  // Every entry of every table is looked up once, after the eight entries
  // one address bit away from entry 8n + 2 of port n were written. Entry
  // 8n + 2 must stay invalid, so a decoder that aliases any address bit of
  // it shows, as does any entry written along with another.
  task automatic route_table_check();
    int base;
    for (int n = 0; n < 8; n++) begin
      base = 8 * n + 2;
      for (int k = 0; k < 8; k++)
        program_route(n, 8'(base ^ (1 << k)), {1'b1, 3'(k)});
    end
    lookups_running = 8;
    for (int n = 0; n < 8; n++)
      fork
        automatic int port = n;
        destination_sweep(port);
      join_none
    wait (lookups_running == 0);
    wait_quiet();
  endtask

  // Unlisted port offsets read 0 after a write
  task automatic unlisted_port_offsets();
    logic [31:0] data;
    logic [11:0] offsets[4] = '{12'h404, 12'h42C, 12'h800, 12'hFFC};
    for (int n = 0; n < 8; n++) begin
      reg_write(port_address(n, offsets[n % 4]), 32'hFFFF_FFFF);
      reg_read(port_address(n, offsets[n % 4]), data);
      expect_true(data == 32'd0, $sformatf("port %0d offset %h reads %h, unlisted", n, offsets[n % 4], data));
    end
  endtask

  // Skid high-water. Each port sends its own burst to the next output, of
  // one or four 9-word packets or 20 one-word packets, so that the
  // high-waters can differ between ports.
  int skid_counts[8]  = '{1, 4, 1, 4, 1, 20, 1, 4};
  int skid_lengths[8] = '{9, 9, 9, 9, 9, 1, 9, 9};

  task automatic skid_burst(int n, output logic [31:0] data);
    int output_port;
    int target;
    int tries;
    output_port = (n + 1) % 8;
    target      = ctl[output_port].delivered_packets + skid_counts[n];
    for (int k = 0; k < skid_counts[n]; k++)
      void'(make_packet(n, output_port, k % 4, skid_lengths[n]));
    tries = 0;
    while ((ctl[output_port].delivered_packets < target || !ctl[n].quiet) && tries < 100) begin
      wait_ns(5.0);
      tries++;
    end
    expect_true(ctl[output_port].delivered_packets == target && ctl[n].quiet,
                $sformatf("burst of port %0d: output %0d delivered %0d of %0d packets, %0d unacknowledged", n,
                          output_port, skid_counts[n] - target + ctl[output_port].delivered_packets,
                          skid_counts[n], ctl[n].outstanding));
    reg_read(REG_SKID_MAX, data);
  endtask

  // Core reset with every partner quiet, after which port n has its route
  // and link again
  task automatic skid_reset(int n);
    logic [31:0] data;
    int          tries;
    for (int k = 0; k < 8; k++)
      ctl[k].expect_rx_loss = 1;
    @(posedge core_clk);
    core_rst_n = 1'b0;
    for (int k = 0; k < 8; k++)
      ctl[k].reset_request = 1;
    repeat (32)
      @(posedge core_clk);
    @(posedge apb_pclk);
    core_rst_n = 1'b1;
    for (int k = 0; k < 8; k++)
      board.route[k] = '{default: 4'd0};
    fork
      begin
        wait_ns(150.0);
        for (int k = 0; k < 8; k++)
          ctl[k].retrain_request = 1;
      end
    join_none
    reg_read(REG_SKID_MAX, data);
    expect_true(data == 32'd0, $sformatf("SKID_MAX reads %0d right after a core reset", data));
    program_route(n, dest_of((n + 1) % 8), {1'b1, 3'((n + 1) % 8)});
    tries = 0;
    do begin
      reg_read(port_address(n, PORT_LINK[11:0]), data);
      tries++;
    end while (!data[0] && tries < 20);
    expect_true(data[0], $sformatf("port %0d link not up after a core reset, LINK %h", n, data));
    for (int k = 0; k < 8; k++) begin
      tries = 0;
      while (!ctl[k].rx_aligned && tries < 100) begin
        wait_ns(5.0);
        tries++;
      end
      expect_true(ctl[k].rx_aligned, $sformatf("output %0d saw no ALIGN column after a core reset", k));
      ctl[k].expect_rx_loss = 0;
    end
  endtask

  // Route table updates in traffic and route misses
  task automatic run_route();
    logic [31:0] data;
    logic [31:0] in_turn[8];
    logic [31:0] highest;
    logic [31:0] previous;
    int          misses;

    // Longer than the other runs, by its skid checks
    watchdog_ns = 24000.0;
    set_permutation(1, 9, 4);
    outputs[0] = '{1, 2};
    outputs[4] = '{5, -1};
    counter_ports = '{4};
    bring_up();

    // Skid threshold register, then skid fill, ports in turn. Single
    // bursts meet only slot waits, so no fill may pass 11 words.
    reg_read(REG_SKID_RETRY, data);
    expect_true(data == 32'd12, $sformatf("SKID_RETRY reads %0d after reset, 12 expected", data));
    reg_write(REG_SKID_RETRY, 32'd45);
    reg_read(REG_SKID_RETRY, data);
    expect_true(data == 32'd45, $sformatf("SKID_RETRY reads %0d, 45 written", data));
    reg_write(REG_SKID_RETRY, 32'd12);
    reg_read(REG_SKID_MAX, data);
    expect_true(data == 32'd0, $sformatf("SKID_MAX reads %0d before any traffic", data));
    previous = 0;
    for (int n = 0; n < 8; n++) begin
      skid_burst(n, in_turn[n]);
      $display("SKID_MAX %0d after ports 0 to %0d in turn", in_turn[n], n);
      expect_true(in_turn[n] >= previous && in_turn[n] >= 32'd1 && in_turn[n] <= 32'd11,
                  $sformatf("SKID_MAX reads %0d after the burst of port %0d, %0d before it", in_turn[n], n, previous));
      previous = in_turn[n];
    end

    // Registers and the whole route table
    unlisted_port_offsets();
    reg_write(port_address(4, PORT_ROUTE_MISS[11:0]), 32'h0000_00FF);
    route_table_check();

    start_sweep(2, 240, 255);
    start_traffic(8'hFF);
    wait_ns(800.0);
    program_route(1, dest_of(2), 4'b1_011);
    wait_ns(400.0);
    program_route(1, dest_of(2), 4'b0_000);
    wait_ns(400.0);
    program_route(1, dest_of(2), 4'b1_110);
    reg_read(port_address(1, 12'(4 * dest_of(2))), data);
    expect_true(data[3:0] == 4'b1110, $sformatf("route entry reads %h, 4'hE written", data));
    wait_ns(600.0);
    stop_traffic();
    wait_ns(1500.0);
    misses = 0;
    foreach (board.packets[k])
      if (board.packets[k].source == 4 && board.packets[k].accepted && board.packets[k].allowed == (1 << 8))
        misses++;
    reg_read(port_address(4, PORT_ROUTE_MISS[11:0]), data);
    expect_true(data == misses, $sformatf("ROUTE_MISS of port 4 reads %0d, %0d misses sent", data, misses));

    // Skid fill, two ports at a time from a core reset, the even port
    // alone and then the odd one. A fill depends on the lane clocks' phase
    // against the slot count, which the core reset restarts, so these reads
    // are held to the same bound as the in-turn reads, not to their values.
    // Counters restart at the reset, so port 4's are checked ahead of it. The odd port's route is written during the even
    // port's burst, and its link retrains with the others.
    wait (sweep_done);
    wait_quiet();
    check_counters(4);
    counter_ports.delete();
    highest = 0;
    for (int n = 0; n < 8; n++) begin
      if (n % 2 == 0) begin
        skid_reset(n);
        previous = 0;
        fork
          automatic int port = n + 1;
          program_route(port, dest_of((port + 1) % 8), {1'b1, 3'((port + 1) % 8)});
        join_none
      end
      skid_burst(n, data);
      if (n % 2 == 0)
        $display("SKID_MAX %0d after port %0d alone", data, n);
      else
        $display("SKID_MAX %0d after port %0d behind port %0d", data, n, n - 1);
      expect_true(data >= 32'd1 && data >= previous && data <= 32'd11,
                  $sformatf("SKID_MAX reads %0d after the burst of port %0d from a core reset, %0d before it", data,
                            n, previous));
      previous = data;
      if (data > highest)
        highest = data;
    end
    $display("SKID_MAX %0d at most from resets, %0d after all ports in turn", highest, in_turn[7]);
    finish_run();
  endtask

  // Each reset port's partner sends one packet during the reset and nothing
  // else, while long packets keep coming for its output. The accept has
  // waited far past 47 cycles at the release, so it must leave in the first
  // block after the ALIGN column, in the middle of a packet if need be.
  task automatic transmit_reset_answers(logic [7:0] ports);
    for (int n = 0; n < 8; n++)
      if (ports[n]) begin
        ctl[n].expect_rx_loss = 1;
        ctl[n].link_disturbed = 1;
      end
    @(negedge tx_clk[0]);
    for (int n = 0; n < 8; n++)
      if (ports[n]) begin
        tx_rst_n[n] = 1'b0;
        void'(make_packet(n, outputs[n][0], 0, 4));
      end
    wait_ns(250.0);
    @(posedge tx_clk[0]);
    for (int n = 0; n < 8; n++)
      if (ports[n]) begin
        ctl[n].answer_column = -1;
        tx_rst_n[n] = 1'b1;
      end
    wait_ns(600.0);
    for (int n = 0; n < 8; n++)
      if (ports[n]) begin
        expect_true(ctl[n].answer_column == 1,
                    $sformatf("port %0d: first answer after a transmit reset in column %0d of the restarted lanes, 1 expected",
                              n, ctl[n].answer_column));
        ctl[n].expect_rx_loss = 0;
      end
  endtask

  // Packet-accepted held through transmit resets, four ports at a time
  task automatic run_answers();
    int tries;
    set_permutation(4, 30, 35);
    bring_up();
    for (int half = 0; half < 2; half++) begin
      start_traffic(half == 0 ? 8'h0F : 8'hF0);
      wait_ns(500.0);
      transmit_reset_answers(half == 0 ? 8'hF0 : 8'h0F);
      stop_traffic();
      tries = 0;
      while (!all_quiet() && tries < 300) begin
        wait_ns(10.0);
        tries++;
      end
    end
    finish_run();
  endtask

  // Link-request after a lost answer, one response timeout later
  task automatic check_link_request(int n, int count);
    real timeout_ns;
    real interval_ns;
    timeout_ns = 4095.0 * period_ns;
    if (ctl[n].link_request_times.size() != count) begin
      board.fail($sformatf("output %0d saw %0d link-requests, %0d expected", n, ctl[n].link_request_times.size(), count));
      return;
    end
    interval_ns = ctl[n].link_request_times[count - 1] - ctl[n].lost_answer_time;
    $display("output %0d: link-request %0.1f ns after the lost answer", n, interval_ns);
    expect_true(interval_ns > timeout_ns - 300.0 && interval_ns < timeout_ns + 300.0,
                $sformatf("output %0d: link-request %0.1f ns after the lost answer, timeout %0.1f ns", n, interval_ns,
                          timeout_ns));
  endtask

  // Model cases L5 and L6. The first output (5 unless +lost_output=N names
  // another) loses the accept of its last packet and the next one the
  // link-response after a packet-not-accepted, so both wait for the
  // timeout. The third loses the accept of packet 2 and retries packet 3,
  // which must retire packet 2 without a link-request.
  task automatic run_lost();
    int         tries;
    int         accept_output;
    int         response_output;
    int         retry_output;
    logic [7:0] sources;
    accept_output = 5;
    void'($value$plusargs("lost_output=%d", accept_output));
    accept_output   = accept_output % 8;
    response_output = (accept_output + 1) % 8;
    retry_output    = (accept_output + 2) % 8;
    set_permutation(4, 9, 9);
    sources = '0;
    for (int k = 0; k < 3; k++) begin
      packet_limit[(accept_output + 4 + k) % 8] = 4;
      sources[(accept_output + 4 + k) % 8] = 1'b1;
    end
    ctl[accept_output].lose_accept_at   = 4;
    ctl[response_output].nack_index_mask = 32'h2;
    ctl[response_output].lose_responses  = 1;
    ctl[retry_output].lose_accept_at    = 2;
    ctl[retry_output].retry_after_lost  = 1;
    bring_up();
    start_traffic(sources);

    tries = 0;
    while ((ctl[accept_output].link_request_times.size() < 1 || ctl[response_output].link_request_times.size() < 2)
           && tries < 800) begin
      wait_ns(10.0);
      tries++;
    end
    check_link_request(accept_output, 1);
    check_link_request(response_output, 2);
    expect_true(ctl[retry_output].link_request_times.size() == 0,
                $sformatf("output %0d saw %0d link-requests after a packet-retry", retry_output,
                          ctl[retry_output].link_request_times.size()));
    expect_true(ctl[retry_output].seen_restarts > 0, $sformatf("output %0d never saw restart-from-retry", retry_output));
    expect_true(ctl[retry_output].delivered_packets == 4,
                $sformatf("output %0d delivered %0d of 4 packets", retry_output, ctl[retry_output].delivered_packets));
    finish_run();
  endtask

  // Replay order with a packet in the outstanding table's first entry, and
  // the egress start threshold. Output 4 takes 31 spaced packets
  // from port 1, all of priority 3 except the ninth, so that the entry
  // eight places after the first holds priority 0. Two more priority-3
  // packets follow back to back into the last and the first entry. The
  // first of them is refused with packet-not-accepted, which voids the
  // second, and while the link-response is held back, port 2 queues
  // priority-3 packets for the same output. They must wait until both
  // refused packets have come again.
  task automatic run_order();
    int key;
    int tries;
    int nacks_before;
    int requests_before;
    set_permutation(0, 9, 9);
    outputs[1] = '{4};
    outputs[2] = '{4};
    outputs[5] = '{6};
    ctl[4].check_replay_order = 1;
    bring_up();

    for (int k = 0; k < 31; k++) begin
      void'(make_packet(1, 4, k == 8 ? 0 : 3, 9));
      wait_ns(40.0);
    end
    tries = 0;
    while (ctl[4].delivered_packets < 31 && tries < 200) begin
      wait_ns(10.0);
      tries++;
    end
    expect_true(ctl[4].delivered_packets == 31,
                $sformatf("output 4 delivered %0d of the first 31 packets", ctl[4].delivered_packets));

    key                      = 1 * 65536 + next_sequence[1];
    nacks_before             = ctl[4].sent_nacks;
    requests_before          = ctl[4].link_request_times.size();
    ctl[4].nack_key          = key;
    ctl[4].response_delay_ns = 250.0;
    void'(make_packet(1, 4, 3, 9));
    void'(make_packet(1, 4, 3, 9));
    tries = 0;
    while (ctl[4].link_request_times.size() == requests_before && tries < 200) begin
      wait_ns(5.0);
      tries++;
    end
    expect_true(ctl[4].sent_nacks == nacks_before + 1, "output 4 never refused the packet in the last entry");
    expect_true(ctl[4].link_request_times.size() > requests_before, "no link-request after packet-not-accepted");
    for (int k = 0; k < 4; k++)
      void'(make_packet(2, 4, 3, 9));
    ctl[4].response_delay_ns = 0.0;
    tries = 0;
    while (ctl[4].delivered_packets < 37 && tries < 300) begin
      wait_ns(10.0);
      tries++;
    end
    expect_true(ctl[4].delivered_packets == 37,
                $sformatf("output 4 delivered %0d of 37 packets", ctl[4].delivered_packets));

    // Single flow: one port to one output, nothing else on the switch. The
    // reader follows its writer closely and takes each next cell from it,
    // so no packet may carry an idle block.
    for (int k = 0; k < 24; k++) begin
      void'(make_packet(5, 6, k % 4, k % 2 == 0 ? 18 : 9));
      wait_ns(60.0);
    end
    tries = 0;
    while (ctl[6].delivered_packets < 24 && tries < 200) begin
      wait_ns(10.0);
      tries++;
    end
    expect_true(ctl[6].delivered_packets == 24,
                $sformatf("output 6 delivered %0d of 24 packets", ctl[6].delivered_packets));
    $display("single flow: %0d idle blocks inside packets", ctl[6].idle_inside);
    expect_true(ctl[6].idle_inside == 0,
                $sformatf("a single flow put %0d idle blocks inside packets on output 6", ctl[6].idle_inside));

    // Late join: port 3's 35-word packet to output 6 is written while the
    // output still sends port 5's, so its reader joins it after several
    // of its cells were handed on.
    program_route(3, dest_of(6), {1'b1, 3'd6});
    for (int k = 0; k < 8; k++) begin
      void'(make_packet(5, 6, 2, 35));
      wait_ns(8.0 + 5.0 * k);
      void'(make_packet(3, 6, 2, 35));
      tries = 0;
      while (ctl[6].delivered_packets < 26 + 2 * k && tries < 100) begin
        wait_ns(10.0);
        tries++;
      end
    end
    expect_true(ctl[6].delivered_packets == 40,
                $sformatf("output 6 delivered %0d of 16 packets that joined late", ctl[6].delivered_packets - 24));

    // Replay pause, as in run test=pause, for a few rounds
    pause_rounds(ORDER_PAUSE_ROUNDS);
    finish_run();
  endtask

  // Replay pause while a refused packet still arrives. Port 1 sends output
  // 0 a short priority-0 packet and then a priority-3 packet whose words
  // come one per column, and port 2 queues another priority-3 packet behind
  // them. Output 0 refuses the first while the second still arrives, so the
  // third must wait until the second has come again. Each round opens three
  // entries of the outstanding table, so in 32 rounds the spread packet
  // takes every entry once.
  task automatic pause_rounds(int rounds);
    swc_packet refused;
    swc_packet spread;
    int        tries;
    int        first;
    int        refusals;
    program_route(1, dest_of(0), {1'b1, 3'd0});
    program_route(2, dest_of(0), {1'b1, 3'd0});
    ctl[0].check_replay_order = 1;
    first    = ctl[0].delivered_packets;
    refusals = ctl[0].sent_nacks;
    for (int round = 1; round <= rounds; round++) begin
      refused = make_packet(1, 0, 0, 2);
      spread  = make_packet(1, 0, 3, 35);
      spread.spread = 1;
      ctl[0].nack_key = refused.key();
      wait_ns(100.0);
      void'(make_packet(2, 0, 3, 9));
      tries = 0;
      while (ctl[0].delivered_packets < first + 3 * round && tries < 100) begin
        wait_ns(10.0);
        tries++;
      end
      expect_true(ctl[0].delivered_packets == first + 3 * round,
                  $sformatf("output 0 delivered %0d of %0d packets", ctl[0].delivered_packets - first, 3 * round));
    end
    expect_true(ctl[0].sent_nacks == refusals + rounds,
                $sformatf("output 0 refused %0d of %0d packets", ctl[0].sent_nacks - refusals, rounds));
  endtask

  // Port 0's partner sends link-requests right behind its packets while
  // output 0 is busy, so the packet-accepted may still wait for a delimiter.
  // Then lane 2 of port 0 misses an ALIGN column in its reset, and the link
  // must come up at the next one, 256 columns later.
  task automatic run_link();
    logic [31:0] data;
    realtime     align_time;
    int          nacks;
    int          previous;
    int          tries;
    set_permutation(1, 9, 18);
    counter_ports = '{1};
    bring_up();
    start_traffic(8'hFF);
    wait_ns(500.0);

    // Link-requests behind packets
    for (int k = 0; k < 12; k++) begin
      ctl[0].request_after_packets = 1;
      wait_ns(100.0 + 7.0 * k);
    end
    wait_ns(200.0);
    expect_true(ctl[0].seen_link_responses >= 12,
                $sformatf("port 0 saw %0d link-responses to 12 link-requests", ctl[0].seen_link_responses));

    // ALIGN column lost on one lane
    traffic_on[0] = 0;
    tries = 0;
    while (!ctl[0].quiet && tries < 200) begin
      wait_ns(10.0);
      tries++;
    end
    ctl[0].link_disturbed = 1;
    @(negedge rx_clk[0][2]);
    rx_rst_n[0][2] = 1'b0;
    repeat (6)
      @(posedge rx_clk[0][2]);
    ctl[0].retrain_request = 1;
    align_time = $realtime;
    repeat (6)
      @(posedge rx_clk[0][2]);
    rx_rst_n[0][2] = 1'b1;
    wait_ns(256.0 * ctl[0].rx_period + 300.0 - ($realtime - align_time));
    reg_read(port_address(0, PORT_LINK[11:0]), data);
    expect_true(data[0] == 1'b1,
                $sformatf("port 0 link not up %0.0f ns after an ALIGN column lost on lane 2 (LINK %h)",
                          $realtime - align_time, data));

    // Traffic again, without errors
    nacks    = ctl[0].seen_nacks;
    previous = ctl[1].delivered_packets;
    traffic_on[0] = 1;
    wait_ns(1000.0);
    expect_true(ctl[0].seen_nacks == nacks,
                $sformatf("port 0 saw %0d packet-not-accepted after the link came up", ctl[0].seen_nacks - nacks));
    expect_true(ctl[1].delivered_packets > previous + 10,
                $sformatf("output 1 got %0d packets from port 0 after its link came up", ctl[1].delivered_packets - previous));

    // Answer held through a transmit reset of port 0. Ports 6 and 7 alone
    // send long packets to output 0, more than it can carry, so that its
    // egress holds a packet's words at the release.
    stop_traffic();
    wait_quiet();
    for (int n = 6; n < 8; n++) begin
      outputs[n]    = '{0};
      lengths[n]    = '{30, 35};
      priorities[n] = '{3};
    end
    program_route(6, dest_of(0), {1'b1, 3'd0});
    start_traffic(8'hC0);
    wait_ns(500.0);
    transmit_reset_answers(8'h01);
    finish_run();
  endtask

  // Every lane of every port alone in reset in mid-traffic, one lane
  // number at a time on all ports: the lane reads not ready in LINK while
  // its reset lasts, and each link comes back once its partner retrains.
  // Then every port loses one ALIGN column on one lane in its retraining,
  // as in run test=link, and each link must come up at the next one.
  task automatic lanes_held(int l);
    logic [31:0] data;
    for (int n = 0; n < 8; n++)
      ctl[n].link_disturbed = 1;
    for (int n = 0; n < 8; n++)
      rx_rst_n[n][l] = 1'b0;
    wait_ns(60.0);
    for (int n = 0; n < 8; n++) begin
      reg_read(port_address(n, PORT_LINK[11:0]), data);
      expect_true(data[4 + l] == 1'b0,
                  $sformatf("port %0d lane %0d ready while its reset lasts (LINK %h)", n, l, data));
    end
    // Each lane is read right after its release, before its buffer's
    // write side has refilled, and must still read not ready
    for (int n = 0; n < 8; n++) begin
      rx_rst_n[n][l] = 1'b1;
      reg_read(port_address(n, PORT_LINK[11:0]), data);
      expect_true(data[4 + l] == 1'b0,
                  $sformatf("port %0d lane %0d ready right after its reset, before its buffer refilled (LINK %h)",
                            n, l, data));
    end
    wait_ns(150.0);
    for (int n = 0; n < 8; n++)
      ctl[n].retrain_request = 1;
    wait_ns(300.0);
  endtask

  task automatic align_lost();
    logic [31:0] data;
    realtime     align_time;
    int          tries;
    for (int n = 0; n < 8; n++)
      traffic_on[n] = 0;
    tries = 0;
    while (!all_quiet() && tries < 2000) begin
      wait_ns(10.0);
      tries++;
    end
    $display("partners quiet %0d ns after the traffic stopped", 10 * tries);
    expect_true(all_quiet(), "partners not quiet before the ALIGN columns were lost");
    align_time = $realtime;
    for (int n = 0; n < 8; n++) begin
      ctl[n].link_disturbed = 1;
      rx_rst_n[n][(n + 1) % 4] = 1'b0;
    end
    wait_ns(6.0 * ctl[0].rx_period);
    for (int n = 0; n < 8; n++)
      ctl[n].retrain_request = 1;
    wait_ns(6.0 * ctl[0].rx_period);
    for (int n = 0; n < 8; n++)
      rx_rst_n[n][(n + 1) % 4] = 1'b1;
    wait_ns(256.0 * ctl[0].rx_period + 300.0 - ($realtime - align_time));
    for (int n = 0; n < 8; n++) begin
      reg_read(port_address(n, PORT_LINK[11:0]), data);
      expect_true(data[0] == 1'b1,
                  $sformatf("port %0d link not up %0.0f ns after an ALIGN column lost on lane %0d (LINK %h)",
                            n, $realtime - align_time, (n + 1) % 4, data));
    end
  endtask

  task automatic run_lanes();
    int nacks[8];
    int previous[8];
    watchdog_ns = 40000.0;
    set_permutation(3, 9, 18);
    for (int n = 0; n < 8; n++)
      ctl[n].link_timeout_ns = 600.0;
    bring_up();
    start_traffic(8'hFF);
    wait_ns(400.0);
    for (int l = 0; l < 4; l++)
      lanes_held(l);
    align_lost();
    for (int n = 0; n < 8; n++) begin
      nacks[n]    = ctl[n].seen_nacks;
      previous[n] = ctl[n].delivered_packets;
    end
    start_traffic(8'hFF);
    wait_ns(1000.0);
    for (int n = 0; n < 8; n++) begin
      expect_true(ctl[n].seen_nacks == nacks[n],
                  $sformatf("port %0d saw %0d packet-not-accepted after its link came up", n, ctl[n].seen_nacks - nacks[n]));
      expect_true(ctl[n].delivered_packets > previous[n] + 5,
                  $sformatf("output %0d got %0d packets after the links came up", n, ctl[n].delivered_packets - previous[n]));
    end
    finish_run();
  endtask

  task automatic run_pause();
    set_permutation(7, 9, 9);
    outputs[2] = '{0};
    bring_up();
    pause_rounds(32);
    finish_run();
  endtask

  // R23 under a full buffer. Output 6 withholds its acknowledgments while
  // ports 0 to 3 fill the buffer with one-cell priority-3 packets, up to
  // the output's cap, raised to the whole buffer. Admission then retries
  // them, so few free cells are left, most groups are empty at a cell start,
  // and every accepted packet counts on its reserved cells. Output 6 then
  // releases its acknowledgments slowly, while ports 4 and 5 send good
  // packets to outputs 0 and 1 and port 7 sends packets to output 2 whose
  // first transmissions run past their SIZE of 9 words.
  task automatic run_full();
    logic [31:0] data;
    int          tries;
    int          retries;
    int          lowest;
    int          liars;
    set_permutation(1, 9, 9);
    for (int n = 0; n < 4; n++) begin
      outputs[n] = '{6};
      lengths[n] = '{1, 8};
    end
    outputs[4] = '{0};
    outputs[5] = '{1};
    outputs[7] = '{2};
    lengths[4] = '{9, 17, 8, 35};
    lengths[5] = '{16, 3, 24};
    for (int n = 0; n < 8; n++)
      priorities[n] = '{3};
    counter_ports = '{4};
    bring_up();
    reg_write(REG_OUT_CAP + 16'd16 * 16'd6 + 16'd12, 32'd256);

    // Fill
    ctl[6].hold_acks = 1;
    start_traffic(8'b0000_1111);
    wait_ns(2000.0);
    reg_read(REG_FREE, data);
    retries = 0;
    for (int n = 0; n < 4; n++)
      retries += ctl[n].seen_retries;
    $display("full buffer: FREE %0d, %0d retries", data, retries);
    expect_true(retries > 0, $sformatf("the buffer never filled: no retry, FREE %0d", data));

    // Slow drain with the other flows and the long packets
    ctl[6].ack_delay_ns = 1200.0;
    ctl[6].hold_acks    = 0;
    start_traffic(8'b1011_0000);
    lowest = 256;
    for (int k = 0; k < 12; k++) begin
      if (k % 2 == 0)
        inject_next[7] = 3;
      wait_ns(250.0);
      reg_read(REG_FREE, data);
      if (data < lowest)
        lowest = data;
    end
    stop_traffic();
    ctl[6].ack_delay_ns = 120.0;
    liars = long_made[7];
    tries = 0;
    while (ctl[7].cut_packets < liars && tries < 300) begin
      wait_ns(10.0);
      tries++;
    end
    $display("lowest FREE while draining: %0d; %0d of %0d long packets refused", lowest, ctl[7].cut_packets, liars);
    expect_true(lowest <= 16, $sformatf("FREE never fell to 16 or below while draining (lowest %0d)", lowest));
    expect_true(liars > 0 && ctl[7].cut_packets == liars,
                $sformatf("%0d of %0d packets longer than their SIZE were refused", ctl[7].cut_packets, liars));

    // Output 6's backlog of a whole buffer takes microseconds to leave,
    // longer than the end of a run waits for the free count
    tries = 0;
    do begin
      wait_ns(500.0);
      reg_read(REG_FREE, data);
      tries++;
    end while (data != 32'd256 && tries < 20);
    finish_run();
  endtask

  // Eight ports start a cell in one cycle. Every partner holds its
  // start-of-packet for the same lane of the same column, so the eight
  // first words reach the top together. Slot and allocation waits alone
  // fill no skid beyond 11 words, so nothing is retried or refused.
  task automatic run_burst();
    logic [31:0] data;
    int          lengths_of_round[6] = '{9, 17, 8, 35, 1, 16};
    int          target;
    int          tries;
    int          retries;
    int          nacks;
    set_permutation(5, 9, 9);
    counter_ports = '{5};
    bring_up();
    start_sweep(3, 0, 23);

    // Single bursts, the start in each lane in turn
    for (int round = 0; round < 24; round++) begin
      wait_quiet();
      target = board.delivered_packets + 8;
      for (int n = 0; n < 8; n++)
        ctl[n].start_lane = round % 4;
      for (int n = 0; n < 8; n++)
        void'(make_packet(n, (n + 5) % 8, round % 4, lengths_of_round[round % 6]));
      tries = 0;
      while (board.delivered_packets < target && tries < 100) begin
        wait_ns(5.0);
        tries++;
      end
    end

    // Back to back, every start in lane 1
    for (int n = 0; n < 8; n++)
      ctl[n].start_lane = 1;
    start_traffic(8'hFF);
    wait_ns(1500.0);
    stop_traffic();
    wait_quiet();
    for (int n = 0; n < 8; n++)
      ctl[n].start_lane = -1;

    reg_read(REG_SKID_MAX, data);
    retries = 0;
    nacks   = 0;
    for (int n = 0; n < 8; n++) begin
      retries += ctl[n].seen_retries;
      nacks   += ctl[n].seen_nacks;
    end
    $display("eight first words in one cycle: SKID_MAX %0d, %0d retries, %0d packet-not-accepted", data, retries,
             nacks);
    expect_true(data >= 32'd1 && data <= 32'd11, $sformatf("SKID_MAX reads %0d after bursts of eight ports", data));
    expect_true(retries == 0 && nacks == 0,
                $sformatf("%0d retries and %0d packet-not-accepted when eight first words met", retries, nacks));
    finish_run();
  endtask

  // R22: single 12-word packets from port 0 to output 3 with the
  // start-of-packet in each lane, one at a time. The cycles from the ing_
  // pins to the egress's input register are measured by the probe in
  // swc_latency_tb.sv, which wraps this bench.
  int latency_lane = -1;
  bit latency_probed;
  int latency_measured;

  // Back-to-back packets at one output. Two ports send to each output at
  // line rate, so its queues hold closed packets behind the one it sends,
  // and one of the two mixes priorities so that the reader also changes
  // queue. A packet whose source saw it accepted 20 ns before the last word
  // of the packet ahead of it reached the output was whole in the buffer by
  // then, so its start-of-packet must end that packet with no idle block
  // between them.
  task automatic chain_phase(int first_source, int first_output);
    int phase_outputs[2];
    int tries;
    int checked;
    int unlinked;
    int previous_count[2];
    swc_packet packet;
    phase_outputs = '{first_output, first_output + 1};
    foreach (phase_outputs[i]) begin
      ctl[phase_outputs[i]].chain_watch = 1;
      previous_count[i] = ctl[phase_outputs[i]].delivered_packets;
    end
    for (int k = 0; k < CHAIN_PACKETS; k++)
      for (int i = 0; i < 2; i++) begin
        void'(make_packet(first_source + 2 * i, phase_outputs[i], 1, k % 3 == 0 ? 35 : 20 + k % 8));
        void'(make_packet(first_source + 2 * i + 1, phase_outputs[i], k % 3, k % 2 == 0 ? 27 : 17));
      end
    tries = 0;
    while (!(ctl[phase_outputs[0]].delivered_packets == previous_count[0] + 2 * CHAIN_PACKETS
             && ctl[phase_outputs[1]].delivered_packets == previous_count[1] + 2 * CHAIN_PACKETS) && tries < 600) begin
      wait_ns(10.0);
      tries++;
    end
    foreach (phase_outputs[i]) begin
      swc_port_control watch;
      watch = ctl[phase_outputs[i]];
      watch.chain_watch = 0;
      expect_true(watch.delivered_packets == previous_count[i] + 2 * CHAIN_PACKETS,
                  $sformatf("output %0d delivered %0d of %0d packets", phase_outputs[i],
                            watch.delivered_packets - previous_count[i], 2 * CHAIN_PACKETS));
      checked  = 0;
      unlinked = 0;
      for (int j = 1; j < watch.chain_keys.size(); j++) begin
        packet = board.packets[watch.chain_keys[j]];
        if (packet.accepted && packet.accepted_time < watch.chain_previous_end[j] - 20.0) begin
          checked++;
          if (!watch.chain_linked[j]) begin
            unlinked++;
            if (unlinked <= 3)
              $display("output %0d: port %0d packet %0d, accepted at %0t, started after an idle block or end-of-packet",
                       phase_outputs[i], packet.source, packet.serial, packet.accepted_time);
          end
        end
      end
      $display("output %0d: %0d starts with the packet already queued, %0d of them not back to back",
               phase_outputs[i], checked, unlinked);
      expect_true(checked >= CHAIN_PACKETS,
                  $sformatf("output %0d had only %0d packets queued behind another", phase_outputs[i], checked));
      expect_true(unlinked == 0,
                  $sformatf("output %0d left an idle block or end-of-packet before %0d packets that were already queued",
                            phase_outputs[i], unlinked));
      watch.chain_keys.delete();
      watch.chain_linked.delete();
      watch.chain_previous_end.delete();
    end
    wait_quiet();
  endtask

  // Starts seen at output o since its chain watch was set: those whose
  // packet was accepted at its source 20 ns before the last word of the
  // packet ahead reached the output, and how many of them followed an idle
  // block or end-of-packet. The watch is then cleared.
  task automatic chain_count(int o, string label, output int checked, output int unlinked);
    swc_port_control watch;
    swc_packet       packet;
    watch    = ctl[o];
    checked  = 0;
    unlinked = 0;
    watch.chain_watch = 0;
    for (int j = 1; j < watch.chain_keys.size(); j++) begin
      packet = board.packets[watch.chain_keys[j]];
      if (packet.accepted && packet.accepted_time < watch.chain_previous_end[j] - 20.0) begin
        checked++;
        if (!watch.chain_linked[j]) begin
          unlinked++;
          if (unlinked <= 3)
            $display("output %0d, %s: port %0d packet %0d, accepted at %0t, started after an idle block or end-of-packet",
                     o, label, packet.source, packet.serial, packet.accepted_time);
        end
      end
    end
    watch.chain_keys.delete();
    watch.chain_linked.delete();
    watch.chain_previous_end.delete();
  endtask

  // A 35-word packet A from port a, then 5 to 25 ns later a 1- to 12-word
  // packet B from port b, both to output o. When B was accepted 20 ns
  // before A's last word left, B's start-of-packet must end A.
  task automatic chain_pairs();
    int        pair_sources[4][2] = '{'{0, 1}, '{2, 3}, '{4, 5}, '{6, 7}};
    int        pair_outputs[4]    = '{4, 5, 0, 1};
    int        o;
    int        target;
    int        tries;
    int        checked;
    int        unlinked;
    int        total_checked;
    int        total_unlinked;
    total_checked  = 0;
    total_unlinked = 0;
    for (int i = 0; i < 24; i++) begin
      wait_quiet();
      o      = pair_outputs[i % 4];
      target = ctl[o].delivered_packets + 2;
      ctl[o].chain_watch = 1;
      void'(make_packet(pair_sources[i % 4][0], o, 1, 35));
      wait_ns(5.0 + 20.0 * real'(i) / 23.0);
      void'(make_packet(pair_sources[i % 4][1], o, 1, 1 + i % 12));
      tries = 0;
      while (ctl[o].delivered_packets < target && tries < 100) begin
        wait_ns(5.0);
        tries++;
      end
      expect_true(ctl[o].delivered_packets == target,
                  $sformatf("output %0d delivered %0d of 2 packets in pair %0d", o, ctl[o].delivered_packets + 2 - target, i));
      chain_count(o, "pair", checked, unlinked);
      total_checked  += checked;
      total_unlinked += unlinked;
    end
    $display("pairs: %0d of 24 with B accepted 20 ns before A's end, %0d of them not back to back", total_checked,
             total_unlinked);
    expect_true(total_checked >= 12, $sformatf("only %0d of 24 pairs had B accepted in time", total_checked));
    expect_true(total_unlinked == 0,
                $sformatf("%0d of %0d pairs ended A with end-of-packet or an idle block although B was queued",
                          total_unlinked, total_checked));
  endtask

  // One flow alone at full rate, port 5 to output 2 with prompt answers.
  // Each packet is queued behind the one being sent, so none may end with
  // end-of-packet, and the output keeps pace with its input, so the source
  // is never retried. The flow is long enough for a backlog of one lost
  // block per packet end to reach OUT_CAP.
  localparam int FLOW_PACKETS = 2000;

  task automatic chain_single_flow();
    int tries;
    int target;
    int retries;
    int checked;
    int unlinked;
    stop_traffic();
    outputs[5]      = '{2};
    lengths[5]      = '{9, 18};
    priorities[5]   = '{1};
    spacing_ns[5]   = 0.0;
    packet_limit[5] = made[5] + FLOW_PACKETS;
    retries = ctl[5].seen_retries;
    target  = ctl[2].delivered_packets + FLOW_PACKETS;
    wait_quiet();
    ctl[2].chain_watch = 1;
    start_traffic(8'b0010_0000);
    tries = 0;
    while (ctl[2].delivered_packets < target && tries < 8000) begin
      wait_ns(10.0);
      tries++;
    end
    stop_traffic();
    chain_count(2, "single flow", checked, unlinked);
    $display("single flow: %0d packets, %0d starts with the packet already queued, %0d of them after end-of-packet or an idle block, %0d retries",
             ctl[2].delivered_packets + FLOW_PACKETS - target, checked, unlinked, ctl[5].seen_retries - retries);
    expect_true(ctl[2].delivered_packets == target,
                $sformatf("output 2 delivered %0d of %0d packets of the single flow", ctl[2].delivered_packets + FLOW_PACKETS - target,
                          FLOW_PACKETS));
    expect_true(checked >= FLOW_PACKETS / 2, $sformatf("single flow: only %0d packets queued behind another", checked));
    expect_true(unlinked == 0,
                $sformatf("single flow: %0d of %0d queued packets followed an end-of-packet or idle block", unlinked, checked));
    expect_true(ctl[5].seen_retries == retries,
                $sformatf("single flow: the source was retried %0d times", ctl[5].seen_retries - retries));
    wait_quiet();
  endtask

  task automatic run_chain();
    watchdog_ns = 100000.0;
    for (int n = 0; n < 8; n++) begin
      outputs[n] = n < 4 ? '{4 + n / 2, 6 + n / 2} : '{n / 2 - 2, n / 2};
      ctl[n].ack_delay_ns = 0.0;
    end
    bring_up();
    chain_phase(0, 4);
    chain_phase(4, 0);
    chain_phase(0, 6);
    chain_phase(4, 2);
    chain_pairs();
    finish_run();
  endtask

  // One flow at full rate, port 5 to output 2, in a run of its own
  task automatic run_flow();
    watchdog_ns = 100000.0;
    for (int n = 0; n < 8; n++) begin
      outputs[n] = n < 4 ? '{4 + n / 2, 6 + n / 2} : '{n / 2 - 2, n / 2};
      ctl[n].ack_delay_ns = 0.0;
    end
    bring_up();
    chain_single_flow();
    finish_run();
  endtask

  // A packet-accepted goes alone once it has waited 47 cycles. Output 0
  // sends port 1's 35-word packets back to back, so its next delimiter is
  // 36 blocks, 46.8 cycles, away at most, except in the packet that carries
  // the ALIGN column, whose 40 blocks take 52 cycles. Port 0 sends a
  // one-word packet every 119 ns, so each answer waits alone and its start
  // steps about 3 ns through output 0's packets. Over 64 ALIGN periods some
  // answer falls in the first 5 cycles of an ALIGN packet, and it must then
  // leave alone between two of that packet's words.
  task automatic run_acks();
    int previous;
    outputs[0]    = '{2};
    lengths[0]    = '{1};
    priorities[0] = '{0};
    spacing_ns[0] = 119.0;
    outputs[1]    = '{0};
    lengths[1]    = '{35};
    priorities[1] = '{0};
    spacing_ns[1] = 0.0;
    packet_limit[0] = 1000000;
    packet_limit[1] = 1000000;
    watchdog_ns = 140000.0;
    bring_up();
    previous = ctl[0].accepts_alone_inside;
    start_traffic(8'h03);
    wait_ns(64.0 * 256.0 * ctl[0].tx_period);
    stop_traffic();
    $display("output 0: %0d packets, %0d idle blocks inside them, %0d packet-accepted alone inside a packet",
             ctl[0].delivered_packets, ctl[0].idle_inside, ctl[0].accepts_alone_inside - previous);
    expect_true(ctl[0].accepts_alone_inside > previous,
                "no packet-accepted left alone inside output 0's packets after 47 cycles");
    finish_run();
  endtask

  task automatic run_latency();
    int tries;
    set_permutation(3, 12, 12);
    bring_up();
    for (int k = 0; k < 16; k++) begin
      latency_lane = k % 4;
      ctl[0].start_lane = latency_lane;
      void'(make_packet(0, 3, 1, 12));
      tries = 0;
      while (ctl[3].delivered_packets < k + 1 && tries < 100) begin
        wait_ns(5.0);
        tries++;
      end
      wait_quiet();
    end
    latency_lane = -1;
    ctl[0].start_lane = -1;
    expect_true(ctl[3].delivered_packets == 16, $sformatf("output 3 delivered %0d of 16 packets", ctl[3].delivered_packets));
    if (latency_probed)
      expect_true(latency_measured == 16, $sformatf("the probe measured %0d of 16 first words", latency_measured));
    finish_run();
  endtask

  // Transmit reset of port n while its partner sends it packets. The
  // partner queues them 50 ns into a 600 ns reset, all to one idle output,
  // and sends nothing else. Once the transmit side is back every packet
  // must be answered, packet-accepted or packet-retry, before the partner's
  // own link timeout, and the next packet must be accepted, which shows
  // that the expected ackID kept in step.
  task automatic txreset_case(int n, int output_port, int count);
    int tries;
    int retired;
    int nacks;
    int retries;
    int requests;
    int delivered;
    int lost;
    retired   = ctl[n].retired_packets;
    nacks     = ctl[n].seen_nacks;
    retries   = ctl[n].seen_retries;
    requests  = ctl[n].timeout_requests;
    delivered = ctl[output_port].delivered_packets;
    program_route(n, dest_of(output_port), {1'b1, 3'(output_port)});
    ctl[n].expect_rx_loss = 1;
    ctl[n].link_disturbed = 1;

    @(negedge tx_clk[n]);
    tx_rst_n[n] = 1'b0;
    wait_ns(50.0);
    for (int k = 0; k < count; k++)
      void'(make_packet(n, output_port, k % 4, 6 + (7 * k + n) % 15));
    wait_ns(550.0);
    @(negedge tx_clk[n]);
    tx_rst_n[n] = 1'b1;

    // Answers after the release, well inside the partner's 3 us timeout
    wait_ns(1500.0);
    lost = ctl[n].outstanding + ctl[n].send_queue.size();
    $display("port %0d: %0d packets in a transmit reset, %0d accepted and %0d packet-retry after the release, %0d unanswered",
             n, count, ctl[n].retired_packets - retired, ctl[n].seen_retries - retries, lost);
    expect_true(lost == 0 && ctl[n].retired_packets - retired == count,
                $sformatf("port %0d: %0d of %0d packets sent during a transmit reset unanswered 1.5 us after the release",
                          n, count - (ctl[n].retired_packets - retired), count));
    expect_true(ctl[n].seen_nacks == nacks && ctl[n].timeout_requests == requests,
                $sformatf("port %0d: %0d packet-not-accepted and %0d link timeouts after a transmit reset", n,
                          ctl[n].seen_nacks - nacks, ctl[n].timeout_requests - requests));
    ctl[n].expect_rx_loss = 0;

    // Next packet
    void'(make_packet(n, output_port, 0, 9));
    tries = 0;
    while ((!ctl[n].quiet || ctl[output_port].delivered_packets < delivered + count + 1) && tries < 800) begin
      wait_ns(10.0);
      tries++;
    end
    expect_true(ctl[n].seen_nacks == nacks,
                $sformatf("port %0d: first packet after a transmit reset answered packet-not-accepted", n));
    expect_true(ctl[output_port].delivered_packets == delivered + count + 1,
                $sformatf("output %0d delivered %0d of %0d packets from port %0d", output_port,
                          ctl[output_port].delivered_packets - delivered, count + 1, n));
    wait_quiet();
  endtask

  task automatic run_txreset();
    int cases[5][3] = '{'{1, 5, 12}, '{4, 2, 3}, '{6, 0, 9}, '{3, 7, 10}, '{0, 4, 6}};
    int nacks;
    int requests;
    int previous;
    watchdog_ns = 60000.0;
    set_permutation(3, 9, 18);
    bring_up();
    foreach (cases[i])
      txreset_case(cases[i][0], cases[i][1], cases[i][2]);

    // Full traffic, port 2's transmit side reset for 600 ns. Its own output
    // loses the words in flight, so the partner judges nothing on it until
    // the link has recovered.
    start_traffic(8'hFF);
    wait_ns(800.0);
    nacks    = ctl[2].seen_nacks;
    requests = ctl[2].timeout_requests;
    ctl[2].expect_rx_loss = 1;
    ctl[2].link_disturbed = 1;
    board.lose_window = 1;
    @(negedge tx_clk[2]);
    tx_rst_n[2] = 1'b0;
    wait_ns(600.0);
    @(negedge tx_clk[2]);
    tx_rst_n[2] = 1'b1;
    previous = ctl[(2 + 3) % 8].delivered_packets;
    wait_ns(2500.0);
    stop_traffic();
    $display("port 2, transmit reset in full traffic: %0d packet-not-accepted, %0d link timeouts after it",
             ctl[2].seen_nacks - nacks, ctl[2].timeout_requests - requests);
    expect_true(ctl[2].seen_nacks == nacks && ctl[2].timeout_requests == requests,
                $sformatf("port 2: %0d packet-not-accepted and %0d link timeouts after a transmit reset in full traffic",
                          ctl[2].seen_nacks - nacks, ctl[2].timeout_requests - requests));
    expect_true(ctl[(2 + 3) % 8].delivered_packets > previous + 20,
                $sformatf("output 5 got %0d packets from port 2 in 2.5 us after its transmit reset",
                          ctl[(2 + 3) % 8].delivered_packets - previous));
    wait_quiet();
    ctl[2].expect_rx_loss = 0;
    board.lose_window = 0;
    finish_run();
  endtask

  // Output o's partner takes one packet and never answers it, and ignores
  // link-requests. The egress must send link-request one link timeout
  // after the packet, first with the partner quiet and then while the
  // partner sends a packet-accepted for an ackID 40 past it every 1,500
  // core cycles, which is never outstanding and so retires nothing.
  localparam int STRAY_OUTPUT = 3;

  task automatic stray_case(bit strays, output real interval_cycles);
    int              requests;
    int              delivered;
    int              tries;
    realtime         delivery_time;
    swc_port_control watch;
    watch     = ctl[STRAY_OUTPUT];
    requests  = watch.link_request_times.size();
    delivered = watch.delivered_packets;
    watch.silent = 1;
    void'(make_packet(0, STRAY_OUTPUT, 1, 9));
    tries = 0;
    while (watch.delivered_packets == delivered && tries < 2000) begin
      wait_ns(1.0);
      tries++;
    end
    expect_true(watch.delivered_packets == delivered + 1, $sformatf("output %0d never delivered the packet", STRAY_OUTPUT));
    delivery_time = watch.last_delivery_time;
    if (strays)
      watch.stray_interval_ns = 1500.0 * period_ns;

    // Four link timeouts at most
    tries = 0;
    while (watch.link_request_times.size() == requests && tries < 2048) begin
      wait_ns(10.0);
      tries++;
    end
    watch.stray_interval_ns = 0.0;
    interval_cycles = -1.0;
    if (watch.link_request_times.size() > requests)
      interval_cycles = (watch.link_request_times[requests] - delivery_time) / period_ns;
    if (interval_cycles < 0.0)
      $display("output %0d, %s: no link-request in %0.0f cycles after the unanswered packet, %0d stray packet-accepted sent",
               STRAY_OUTPUT, strays ? "stray packet-accepted" : "partner quiet", ($realtime - delivery_time) / period_ns,
               watch.stray_sent);
    else
      $display("output %0d, %s: link-request %0.0f cycles after the unanswered packet, %0d stray packet-accepted sent",
               STRAY_OUTPUT, strays ? "stray packet-accepted" : "partner quiet", interval_cycles, watch.stray_sent);

    // Recovery at the next link-request, which is answered
    watch.silent = 0;
    requests = watch.link_request_times.size();
    tries = 0;
    while (watch.link_request_times.size() == requests && tries < 1200) begin
      wait_ns(10.0);
      tries++;
    end
    wait_ns(500.0);
    wait_quiet();
  endtask

  task automatic run_stray();
    real interval_cycles;
    watchdog_ns = 50000.0;
    set_permutation(3, 9, 9);
    bring_up();
    // The egress times a packet from its entry, up to a 9-word packet's
    // span and the start threshold before its last word reaches the
    // partner, so the lower bound is taken 64 cycles short of the timeout.
    for (int k = 0; k < 2; k++) begin
      stray_case(k == 1, interval_cycles);
      expect_true(interval_cycles >= 4031.0 && interval_cycles <= 4400.0,
                  interval_cycles < 0.0
                  ? $sformatf("output %0d, %s: no link-request for an unanswered packet in four link timeouts",
                              STRAY_OUTPUT, k == 1 ? "stray packet-accepted" : "partner quiet")
                  : $sformatf("output %0d, %s: link-request %0.0f cycles after an unanswered packet, 4,031 to 4,400 expected",
                              STRAY_OUTPUT, k == 1 ? "stray packet-accepted" : "partner quiet", interval_cycles));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    int seed;
    seed = 17;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    power_up();
    wait (ctl[0] != null && ctl[7] != null);
    if ($test$plusargs("trace"))
      for (int n = 0; n < 8; n++)
        ctl[n].trace = 1;
    case (test_name)
      "workload":   run_workload();
      "skew":       run_skew();
      "resets":     run_resets();
      "retry":      run_retry();
      "errors":     run_errors();
      "downstream": run_downstream();
      "short":      run_short();
      "group":      run_group();
      "recovery":   run_recovery();
      "ppm":        run_ppm();
      "route":      run_route();
      "answers":    run_answers();
      "lost":       run_lost();
      "order":      run_order();
      "link":       run_link();
      "pause":      run_pause();
      "lanes":      run_lanes();
      "full":       run_full();
      "burst":      run_burst();
      "latency":    run_latency();
      "chain":      run_chain();
      "flow":       run_flow();
      "acks":       run_acks();
      "txreset":    run_txreset();
      "stray":      run_stray();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
