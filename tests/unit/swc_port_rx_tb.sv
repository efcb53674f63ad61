// ============================================================================
// swc_port_rx_tb.sv
// Unit testbench of the port receive side
// ============================================================================

`timescale 1ps/1ps

module swc_port_rx_tb #(
  parameter int EB_DEPTH = 8
);

  import swc_pkg::*;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst;
  logic        test_mode;
  logic [3:0]  rx_clk;
  logic [3:0]  rx_rst_n;
  logic [66:0] rx_data [4];
  logic        ing_valid;
  logic [63:0] ing_data;
  logic        ing_sop;
  logic        ing_eop;
  logic [2:0]  ing_dest;
  logic [1:0]  ing_prio;
  logic        ing_restart;
  logic [5:0]  ing_len;
  logic        ing_bad;
  logic        ing_credit;
  logic        adm_valid;
  logic [1:0]  adm_code;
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
  ) dut (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_data3      (rx_data[3]),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_sop       (ing_sop),
    .ing_eop       (ing_eop),
    .ing_dest      (ing_dest),
    .ing_prio      (ing_prio),
    .ing_restart   (ing_restart),
    .ing_len       (ing_len),
    .ing_bad       (ing_bad),
    .ing_credit    (ing_credit),
    .adm_valid     (adm_valid),
    .adm_code      (adm_code),
    .ack_valid     (ack_valid),
    .ack_stype0    (ack_stype0),
    .ack_id        (ack_id),
    .ack_more      (ack_more),
    .ack_ready     (ack_ready),
    .rcs_valid     (rcs_valid),
    .rcs_stype0    (rcs_stype0),
    .rcs_param0    (rcs_param0),
    .link_up       (link_up),
    .lanes_ready   (lanes_ready),
    .rt_we         (rt_we),
    .rt_addr       (rt_addr),
    .rt_wdata      (rt_wdata),
    .rt_raddr      (rt_raddr),
    .rt_rdata      (rt_rdata),
    .ev_rx_pkt     (ev_rx_pkt),
    .ev_rx_nack    (ev_rx_nack),
    .ev_rx_retry   (ev_rx_retry),
    .ev_route_miss (ev_route_miss)
  );

  int errors;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // All lanes share one frequency, each with its own skew up to 20 ns
  localparam int LANE_HALF_PS = 3249;
  int lane_skew_ps [4];

  initial begin
    core_clk = 1'b0;
    forever #(626) core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      rx_clk[lane] = 1'b0;
      #(1000 + lane_skew_ps[lane]);
      forever #(LANE_HALF_PS) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Transmitter model
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        control;
    logic [63:0] data;
  } block_t;

  block_t stream [$];
  block_t lane_queue [4][$];
  int     column_count;
  bit     stream_run;

  function automatic logic [63:0] symbol(input logic [3:0] stype0, input logic [5:0] param0,
                                         input logic [3:0] stype1);
    logic [63:0] value;
    value        = {BLOCK_CSYM, stype0, param0, 6'h0, stype1, 12'h0, 24'h0};
    value[23:0]  = crc24_symbol(value[63:24]);
    return value;
  endfunction

  function automatic logic [15:0] crc16_bits(input logic [15:0] crc_in, input logic [63:0] word, input int top, input int bottom);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = top; i >= bottom; i--) begin
      feedback = crc[15] ^ word[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Packet words with the CRC in the last word's low bits
  function automatic void make_packet(input logic [5:0] ackid, input logic [1:0] prio,
                                      input logic [7:0] dest, input int words,
                                      input int seed, ref logic [63:0] packet [$],
                                      input logic [3:0] ftype = 4'd0, input logic [5:0] size = 6'd0);
    logic [15:0] crc;
    logic [63:0] word;
    packet.delete();
    crc = 16'hFFFF;
    for (int w = 0; w < words; w++) begin
      word = {32'(seed * 131 + w * 7919), 32'(seed ^ (w << 20))};
      if (w == 0) begin
        word[63:42] = {ackid, prio, 2'b00, ftype, dest};
        if (ftype == 4'd5)
          word[22:17] = size;
      end
      if (w == words - 1) begin
        crc        = crc16_bits(crc, (w == 0) ? {6'h0, word[57:0]} : word, 63, 16);
        word[15:0] = crc;
      end else begin
        crc = crc16_bits(crc, (w == 0) ? {6'h0, word[57:0]} : word, 63, 0);
      end
      packet.push_back(word);
    end
  endfunction

  task automatic send_symbol(input logic [3:0] stype0, input logic [5:0] param0, input logic [3:0] stype1);
    stream.push_back('{control: 1'b1, data: symbol(stype0, param0, stype1)});
  endtask

  task automatic send_packet(input logic [63:0] packet [$], input bit corrupt, input bit stomp);
    send_symbol(STYPE0_STATUS, 6'h0, STYPE1_SOP);
    foreach (packet[w]) begin
      stream.push_back('{control: 1'b0, data: (corrupt && w == packet.size() - 1) ? packet[w] ^ 64'h100 : packet[w]});
      if (w == 1)
        stream.push_back('{control: 1'b1, data: {BLOCK_IDLE, 56'h0}});
    end
    send_symbol(STYPE0_STATUS, 6'h0, stomp ? STYPE1_STOMP : STYPE1_EOP);
  endtask

  // Columns leave on lane 0's clock, ALIGN first and every 256th
  always @(posedge rx_clk[0]) begin
    if (stream_run) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (column_count % ALIGN_PERIOD == 0)
          lane_queue[lane].push_back('{control: 1'b1, data: {BLOCK_ALIGN, 56'h0}});
        else if (stream.size() > 0)
          lane_queue[lane].push_back(stream.pop_front());
        else
          lane_queue[lane].push_back('{control: 1'b1, data: {BLOCK_IDLE, 56'h0}});
      end
      column_count++;
    end
  end

  logic [57:0] scrambler [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int queue_lead;

    // Lanes start together in the transmitter; skew only delays arrival
    always @(posedge rx_clk[lane]) begin
      block_t      block;
      logic [63:0] scrambled;
      logic [121:0] window;
      if (lane_queue[lane].size() > 0) begin
        block = lane_queue[lane].pop_front();
        window = {64'h0, scrambler[lane]};
        for (int i = 0; i < 64; i++) begin
          window[58 + i] = block.data[i] ^ window[i + 19] ^ window[i];
          scrambled[i]   = window[58 + i];
        end
        scrambler[lane] = window[121:64];
        // Lane 3 sends its payload inverted with the flag set
        if (lane == 3)
          rx_data[lane] <= #(300 + $urandom_range(0, 2600)) {block.control ? SYNC_CONTROL : SYNC_DATA, 1'b1, ~scrambled};
        else
          rx_data[lane] <= #(300 + $urandom_range(0, 2600)) {block.control ? SYNC_CONTROL : SYNC_DATA, 1'b0, scrambled};
      end else begin
        rx_data[lane] <= #(300) {SYNC_CONTROL, 1'b0, 64'h0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Top model: admission and credits
  // --------------------------------------------------------------------------

  logic [1:0] adm_plan [$];
  int         adm_delay [$];
  logic [1:0] adm_pending [$];
  int         credit_delay [$];
  bit         hold_credits;
  int         cycle;

  always @(posedge core_clk) begin
    cycle++;
    adm_valid  <= 1'b0;
    ing_credit <= 1'b0;
    if (ing_valid & ing_sop) begin
      adm_pending.push_back(adm_plan.size() > 0 ? adm_plan.pop_front() : ADM_ACCEPTED);
      adm_delay.push_back(cycle + 3 + $urandom_range(0, 4));
    end
    if (adm_delay.size() > 0 && adm_delay[0] <= cycle) begin
      void'(adm_delay.pop_front());
      adm_valid <= 1'b1;
      adm_code  <= adm_pending.pop_front();
    end
    if (ing_valid)
      credit_delay.push_back(cycle + 4);
    if (!hold_credits && credit_delay.size() > 0 && credit_delay[0] <= cycle) begin
      void'(credit_delay.pop_front());
      ing_credit <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  typedef struct {
    logic [63:0] words [$];
    logic [2:0]  dest;
    logic [1:0]  prio;
    bit          bad;
    bit          restart;
    int          length;
  } delivery_t;

  delivery_t   expected_deliveries [$];
  logic [9:0]  expected_acks [$];
  logic [63:0] current [$];
  logic [2:0]  current_dest;
  logic [1:0]  current_prio;
  bit          current_restart;
  bit          in_delivery;
  int          delivered;
  int          acks_seen;
  int          rcs_seen;
  int          miss_events;

  always @(posedge core_clk) begin
    if (ing_valid) begin
      if (ing_sop) begin
        if (in_delivery) begin
          $error("sop inside a packet");
          errors++;
        end
        current.delete();
        current_dest    = ing_dest;
        current_prio    = ing_prio;
        current_restart = ing_restart;
        in_delivery     = 1'b1;
      end
      if (!in_delivery) begin
        $error("word outside a packet");
        errors++;
      end
      current.push_back(ing_data);
      if (ing_eop) begin
        delivery_t expect_item;
        in_delivery = 1'b0;
        delivered++;
        if (ing_len != 6'(current.size())) begin
          $error("length %0d, %0d words seen", ing_len, current.size());
          errors++;
        end
        if (expected_deliveries.size() == 0) begin
          $error("unexpected packet delivered");
          errors++;
        end else begin
          expect_item = expected_deliveries.pop_front();
          if (ing_bad != expect_item.bad || current_dest != expect_item.dest
              || current_prio != expect_item.prio || current_restart != expect_item.restart) begin
            $error("packet %0d: bad %0b dest %0d prio %0d restart %0b, expected %0b %0d %0d %0b", delivered,
                   ing_bad, current_dest, current_prio, current_restart,
                   expect_item.bad, expect_item.dest, expect_item.prio, expect_item.restart);
            errors++;
          end
          if (expect_item.length >= 0) begin
            if (current.size() != expect_item.length) begin
              $error("packet %0d: %0d words sent, expected %0d", delivered, current.size(), expect_item.length);
              errors++;
            end else begin
              foreach (current[w])
                if (current[w] != expect_item.words[w]) begin
                  $error("packet %0d word %0d: %h, expected %h", delivered, w, current[w], expect_item.words[w]);
                  errors++;
                end
            end
          end else if (!expect_item.bad) begin
            if (current.size() != expect_item.words.size()) begin
              $error("packet %0d: %0d words, expected %0d", delivered, current.size(), expect_item.words.size());
              errors++;
            end else begin
              foreach (current[w])
                if (current[w] != expect_item.words[w]) begin
                  $error("packet %0d word %0d: %h, expected %h", delivered, w, current[w], expect_item.words[w]);
                  errors++;
                end
            end
          end
        end
      end
    end

    if (ack_valid && ack_ready) begin
      acks_seen++;
      if (expected_acks.size() == 0) begin
        $error("unexpected ack %0d(%0d)", ack_stype0, ack_id);
        errors++;
      end else if (expected_acks[0] != {ack_stype0, ack_id}) begin
        $error("ack %0d(%0d), expected %0d(%0d)", ack_stype0, ack_id, expected_acks[0][9:6], expected_acks[0][5:0]);
        errors++;
        void'(expected_acks.pop_front());
      end else begin
        void'(expected_acks.pop_front());
      end
    end

    if (rcs_valid)
      rcs_seen++;
    if (ev_route_miss)
      miss_events++;
  end

  // --------------------------------------------------------------------------
  // Test steps
  // --------------------------------------------------------------------------

  logic [5:0] next_ackid;
  bit         restart_next;

  task automatic expect_delivery(input logic [63:0] packet [$], input bit bad);
    delivery_t item;
    item.words   = packet;
    item.dest    = 3'(packet[0][44:42]);
    item.prio    = packet[0][57:56];
    item.bad     = bad;
    item.restart = restart_next;
    item.length  = -1;
    restart_next = 1'b0;
    expected_deliveries.push_back(item);
  endtask

  // A packet cut at its allowed length arrives bad with exactly those words
  task automatic expect_cut(input logic [63:0] packet [$], input int allowed);
    expect_delivery(packet, 1'b1);
    expected_deliveries[$].length = allowed;
  endtask

  task automatic expect_ack(input logic [3:0] stype0, input logic [5:0] id);
    expected_acks.push_back({stype0, id});
  endtask

  task automatic good_packet(input int words, input int seed);
    logic [63:0] packet [$];
    make_packet(next_ackid, 2'(seed), 8'(seed % 8), words, seed, packet);
    send_packet(packet, 1'b0, 1'b0);
    expect_delivery(packet, 1'b0);
    expect_ack(STYPE0_ACCEPTED, next_ackid);
    next_ackid++;
  endtask

  task automatic bounded_packet(input int words, input logic [3:0] ftype, input logic [5:0] size, input int seed);
    logic [63:0] packet [$];
    make_packet(next_ackid, 2'(seed), 8'(seed % 8), words, seed, packet, ftype, size);
    send_packet(packet, 1'b0, 1'b0);
    expect_delivery(packet, 1'b0);
    expect_ack(STYPE0_ACCEPTED, next_ackid);
    next_ackid++;
  endtask

  // Longer than its header allows: cut, not-accepted, then link-request
  task automatic over_bound(input int words, input logic [3:0] ftype, input logic [5:0] size, input int seed,
                            input int allowed);
    logic [63:0] packet [$];
    make_packet(next_ackid, 2'd1, 8'(seed % 8), words, seed, packet, ftype, size);
    send_packet(packet, 1'b0, 1'b0);
    expect_cut(packet, allowed);
    expect_ack(STYPE0_NOT_ACCEPTED, next_ackid);
    drain($sformatf("%0d words over a bound of %0d", words, allowed));
    send_symbol(STYPE0_STATUS, 6'd0, STYPE1_LINK_REQUEST);
    expect_ack(STYPE0_LINK_RESPONSE, next_ackid);
    restart_next = 1'b1;
    drain("link request after the cut");
  endtask

  task automatic drain(input string name);
    int waited;
    waited = 0;
    while ((stream.size() > 0 || expected_acks.size() > 0 || expected_deliveries.size() > 0) && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (200) @(posedge core_clk);
    if (expected_acks.size() > 0 || expected_deliveries.size() > 0) begin
      $error("%s: %0d acks and %0d packets missing", name, expected_acks.size(), expected_deliveries.size());
      errors++;
      expected_acks.delete();
      expected_deliveries.delete();
    end
    $display("%s: done, %0d packets delivered, %0d acks", name, delivered, acks_seen);
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!link_up && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!link_up) begin
      $error("link did not come up");
      errors++;
    end
  endtask

  task automatic write_route(input int dest, input logic [3:0] entry);
    @(negedge core_clk);
    rt_we    = 1'b1;
    rt_addr  = 8'(dest);
    rt_wdata = entry;
    @(negedge core_clk);
    rt_we    = 1'b0;
  endtask

  initial begin
    logic [63:0] packet [$];

    errors       = 0;
    lane_skew_ps = '{0, 20000, 7000, 13500};
    test_mode    = 1'b0;
    core_rst     = 1'b1;
    rx_rst_n     = '0;
    rx_data      = '{default: '0};
    scrambler    = '{default: '0};
    ack_ready    = 1'b1;
    rt_we        = 1'b0;
    rt_addr      = '0;
    rt_wdata     = '0;
    rt_raddr     = '0;
    stream_run   = 1'b0;
    hold_credits = 1'b0;
    next_ackid   = '0;
    restart_next = 1'b1;
    column_count = 0;

    repeat (40) @(posedge core_clk);
    core_rst = 1'b0;
    rx_rst_n = '1;

    // Routes: destination d goes to output d % 8, destination 200 invalid
    for (int dest = 0; dest < 16; dest++)
      write_route(dest, {1'b1, 3'(dest)});
    rt_raddr = 8'd5;
    repeat (2) @(posedge core_clk);
    if (rt_rdata != 4'hD) begin
      $error("route read %h", rt_rdata);
      errors++;
    end

    stream_run = 1'b1;
    wait_link_up();
    $display("link up at cycle %0d, lanes ready %b", cycle, lanes_ready);

    // Good packets of every length
    for (int n = 0; n < 40; n++)
      good_packet(1 + (n * 7) % 35, n);
    drain("good packets");

    // Route miss: answered accepted, not forwarded
    make_packet(next_ackid, 2'd1, 8'd200, 3, 99, packet);
    send_packet(packet, 1'b0, 1'b0);
    expect_ack(STYPE0_ACCEPTED, next_ackid);
    next_ackid++;
    good_packet(4, 100);
    drain("route miss");
    if (miss_events != 1) begin
      $error("%0d route miss events", miss_events);
      errors++;
    end

    // CRC error: not-accepted, then discard until link-request
    make_packet(next_ackid, 2'd0, 8'd3, 5, 101, packet);
    send_packet(packet, 1'b1, 1'b0);
    expect_delivery(packet, 1'b1);
    expect_ack(STYPE0_NOT_ACCEPTED, next_ackid);
    make_packet(next_ackid + 1, 2'd0, 8'd3, 5, 102, packet);
    send_packet(packet, 1'b0, 1'b0);
    drain("crc error");
    send_symbol(STYPE0_ACCEPTED, 6'd9, STYPE1_LINK_REQUEST);
    expect_ack(STYPE0_LINK_RESPONSE, next_ackid);
    restart_next = 1'b1;
    drain("link request");
    good_packet(6, 103);
    good_packet(2, 104);
    drain("after link request");

    // Admission retry: packet-retry, later packets dropped, restart-from-retry
    adm_plan.push_back(ADM_RETRIED);
    adm_plan.push_back(ADM_DROPPED);
    make_packet(next_ackid, 2'd2, 8'd1, 2, 105, packet);
    send_packet(packet, 1'b0, 1'b0);
    expect_delivery(packet, 1'b0);
    expect_ack(STYPE0_RETRY, next_ackid);
    make_packet(next_ackid + 1, 2'd2, 8'd1, 1, 106, packet);
    send_packet(packet, 1'b0, 1'b0);
    expect_delivery(packet, 1'b0);
    drain("admission retry");
    send_symbol(STYPE0_STATUS, 6'd0, STYPE1_RESTART);
    restart_next = 1'b1;
    good_packet(3, 107);
    good_packet(3, 108);
    drain("restart from retry");

    // Over-long packet: ended at word 36 as bad
    over_bound(40, 4'd0, 6'd0, 109, 35);

    // Header bounds at, above and without ftype 5 pass whole
    bounded_packet(9, 4'd5, 6'd9, 120);
    bounded_packet(9, 4'd5, 6'd12, 121);
    bounded_packet(1, 4'd5, 6'd1, 122);
    bounded_packet(35, 4'd5, 6'd35, 123);
    bounded_packet(20, 4'd5, 6'd0, 124);
    bounded_packet(10, 4'd6, 6'd3, 125);
    drain("header bounds");

    // Past the header's SIZE: ftype 5 and SIZE 9 ends at word 10
    over_bound(12, 4'd5, 6'd9, 126, 9);
    over_bound(10, 4'd5, 6'd9, 127, 9);
    over_bound(2, 4'd5, 6'd1, 128, 1);
    over_bound(36, 4'd5, 6'd40, 129, 35);

    // Lane reset in mid-packet: packet ends bad, link returns at ALIGN
    make_packet(next_ackid, 2'd0, 8'd2, 30, 110, packet);
    send_packet(packet, 1'b0, 1'b0);
    expect_delivery(packet, 1'b1);
    expect_ack(STYPE0_NOT_ACCEPTED, next_ackid);
    wait (in_delivery);
    repeat (8) @(posedge core_clk);
    rx_rst_n[2] = 1'b0;
    repeat (6) @(posedge rx_clk[2]);
    rx_rst_n[2] = 1'b1;
    drain("lane reset");
    if (!link_up) wait_link_up();
    send_symbol(STYPE0_STATUS, 6'd0, STYPE1_LINK_REQUEST);
    expect_ack(STYPE0_LINK_RESPONSE, next_ackid);
    restart_next = 1'b1;
    drain("link request 3");
    for (int n = 0; n < 10; n++)
      good_packet(8, 200 + n);
    drain("after lane reset");

    // Credit stall in mid-packet: ended bad at the next credited word
    hold_credits = 1'b1;
    make_packet(next_ackid, 2'd0, 8'd4, 30, 300, packet);
    send_packet(packet, 1'b0, 1'b0);
    expect_delivery(packet, 1'b1);
    expect_ack(STYPE0_NOT_ACCEPTED, next_ackid);
    wait (in_delivery);
    repeat (25) @(posedge core_clk);
    hold_credits = 1'b0;
    drain("credit stall");
    send_symbol(STYPE0_STATUS, 6'd0, STYPE1_LINK_REQUEST);
    expect_ack(STYPE0_LINK_RESPONSE, next_ackid);
    restart_next = 1'b1;
    drain("link request 4");

    // No credit at the first word: packet-retry, nothing forwarded
    hold_credits = 1'b1;
    good_packet(16, 301);
    make_packet(next_ackid, 2'd0, 8'd4, 3, 302, packet);
    send_packet(packet, 1'b0, 1'b0);
    expect_ack(STYPE0_RETRY, next_ackid);
    repeat (300) @(posedge core_clk);
    hold_credits = 1'b0;
    drain("no credit");
    send_symbol(STYPE0_STATUS, 6'd0, STYPE1_RESTART);
    restart_next = 1'b1;
    good_packet(5, 303);
    drain("restart after no credit");

    // Link down and up between packets sets no restart mark
    rx_rst_n[1] = 1'b0;
    repeat (6) @(posedge rx_clk[1]);
    rx_rst_n[1] = 1'b1;
    wait (!link_up);
    wait_link_up();
    good_packet(7, 350);
    drain("link up without mark");

    // Answers held back: the last free record answers packet-retry
    @(negedge core_clk);
    ack_ready = 1'b0;
    for (int n = 0; n < 12; n++) begin
      make_packet(next_ackid + 6'(n), 2'(n), 8'd3, 6 + n, 500 + n, packet);
      send_packet(packet, 1'b0, 1'b0);
      if (n < 8) begin
        expect_delivery(packet, 1'b0);
        expect_ack(STYPE0_ACCEPTED, next_ackid + 6'(n));
      end else if (n == 8) begin
        expect_ack(STYPE0_RETRY, next_ackid + 6'(n));
      end
    end
    wait (stream.size() == 0);
    repeat (400) @(posedge core_clk);
    @(negedge core_clk);
    ack_ready = 1'b1;
    drain("answers held back");
    next_ackid += 6'd8;
    send_symbol(STYPE0_STATUS, 6'd0, STYPE1_RESTART);
    restart_next = 1'b1;
    for (int n = 8; n < 12; n++)
      good_packet(6 + n, 500 + n);
    drain("restart after held answers");

    // Core reset in mid-packet, a route write in its first cycle after
    make_packet(next_ackid, 2'd0, 8'd4, 30, 304, packet);
    send_packet(packet, 1'b0, 1'b0);
    wait (in_delivery);
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (32) @(negedge core_clk);
    core_rst = 1'b0;
    rt_we    = 1'b1;
    rt_addr  = 8'd7;
    rt_wdata = 4'hA;
    @(negedge core_clk);
    rt_we    = 1'b0;
    rt_raddr = 8'd7;
    @(negedge core_clk);
    if (rt_rdata != 4'hA) begin
      $error("route write after core reset read %h", rt_rdata);
      errors++;
    end
    in_delivery = 1'b0;
    expected_deliveries.delete();
    expected_acks.delete();
    adm_pending.delete();
    adm_delay.delete();
    credit_delay.delete();
    for (int dest = 0; dest < 8; dest++)
      write_route(dest, {1'b1, 3'(dest)});
    wait (!link_up);
    wait_link_up();
    next_ackid   = '0;
    restart_next = 1'b1;
    for (int n = 0; n < 10; n++)
      good_packet(1 + n * 3, 400 + n);
    drain("after core reset");

    if (rcs_seen != 1) begin
      $error("%0d received control symbols passed, expected 1", rcs_seen);
      errors++;
    end

    if (errors == 0)
      $display("PORT RX TEST PASS");
    else
      $display("PORT RX TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
