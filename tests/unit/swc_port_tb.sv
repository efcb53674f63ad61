// ============================================================================
// swc_port_tb.sv
// Port partition in lane loopback, with a scripted top
// ============================================================================

`timescale 1ns / 1ps

module swc_port_tb;

  import swc_pkg::*;

  localparam int PACKETS = 300;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic tx_clk;
  logic core_rst_n;
  logic tx_rst_n;
  logic [3:0] rx_rst_n;

  initial begin
    core_clk = 1'b0;
    forever #0.625 core_clk = ~core_clk;
  end

  initial begin
    tx_clk = 1'b0;
    #1.3;
    forever #3.2495 tx_clk = ~tx_clk;
  end

  // ==========================================================================
  // Device, with its lanes looped back
  // ==========================================================================

  logic [66:0] tx_data [4];
  logic [66:0] rx_data [4];
  logic [3:0]  rx_clk;

  // Each lane gets its own clock delay and a clock-to-out inside 0.3 to 2.9 ns
  for (genvar lane = 0; lane < 4; lane++) begin : g_loop
    assign #(0.1 * lane) rx_clk[lane] = tx_clk;
    assign #(0.1 * lane + 1.5) rx_data[lane] = tx_data[lane];
  end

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
  logic        egr_valid;
  logic [63:0] egr_data;
  logic        egr_sop;
  logic        egr_eop;
  logic [7:0]  egr_cell;
  logic [1:0]  egr_prio;
  logic        egr_replay;
  logic [5:0]  egr_len;
  logic        egr_bad;
  logic        egr_credit;
  logic [3:0]  egr_pause;
  logic        egr_rpl_valid;
  logic [7:0]  egr_rpl_cell;
  logic [5:0]  egr_rpl_len;
  logic        ret_valid;
  logic [7:0]  ret_cell;
  logic        cfg_valid;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [12:0] scan_out;

  swc_port dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_data3      (rx_data[3]),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_data0      (tx_data[0]),
    .tx_data1      (tx_data[1]),
    .tx_data2      (tx_data[2]),
    .tx_data3      (tx_data[3]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (13'd0),
    .scan_out      (scan_out),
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
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_sop       (egr_sop),
    .egr_eop       (egr_eop),
    .egr_cell      (egr_cell),
    .egr_prio      (egr_prio),
    .egr_replay    (egr_replay),
    .egr_len       (egr_len),
    .egr_bad       (egr_bad),
    .egr_credit    (egr_credit),
    .egr_pause     (egr_pause),
    .egr_rpl_valid (egr_rpl_valid),
    .egr_rpl_cell  (egr_rpl_cell),
    .egr_rpl_len   (egr_rpl_len),
    .ret_valid     (ret_valid),
    .ret_cell      (ret_cell),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // ==========================================================================
  // Packets
  // ==========================================================================

  typedef struct {
    int          prio;
    int          len;
    int          cells [5];
    logic [63:0] words [35];
    bit          delivered;
    int          cells_back;
  } packet_t;

  packet_t packets [PACKETS];
  int      errors;
  int      cell_owner [256];
  int      head_owner [256];
  int      free_cells [$];

  function automatic logic [15:0] crc16_bits(logic [15:0] crc_in, logic [63:0] word, int count);
    logic [15:0] crc;
    crc = crc_in;
    for (int bit_index = 63; bit_index > 63 - count; bit_index--) begin
      if (crc[15] ^ word[bit_index])
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else
        crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  task automatic make_packet(int id);
    logic [15:0] crc;
    int          len;
    len = $urandom_range(2, 35);
    packets[id].prio       = $urandom_range(0, 3);
    packets[id].len        = len;
    packets[id].delivered  = 1'b0;
    packets[id].cells_back = 0;
    crc = 16'hFFFF;
    for (int word = 0; word < len; word++) begin
      packets[id].words[word] = {$urandom, $urandom};
      if (word == 0) begin
        packets[id].words[0][63:58] = '0;
        packets[id].words[0][57:56] = 2'(packets[id].prio);
        packets[id].words[0][49:42] = 8'(id % 16);
        packets[id].words[0][40:25] = 16'(id);
        // Half the packets carry a header bound of their length or above
        if (id % 2 == 0) begin
          packets[id].words[0][53:50] = 4'd5;
          packets[id].words[0][22:17] = 6'($urandom_range(len, 35));
        end else if (packets[id].words[0][53:50] == 4'd5) begin
          packets[id].words[0][22:17] = 6'd0;
        end
      end
      if (word < len - 1)
        crc = crc16_bits(crc, packets[id].words[word], 64);
      else
        packets[id].words[word][15:0] = crc16_bits(crc, packets[id].words[word], 48);
    end
    for (int slot = 0; slot < (len + 7) / 8; slot++) begin
      packets[id].cells[slot] = free_cells.pop_front();
      cell_owner[packets[id].cells[slot]] = id;
    end
    head_owner[packets[id].cells[0]] = id;
  endtask

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  task automatic cfg_access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] result);
    int wait_cycles;
    @(posedge core_clk);
    #0.05;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(posedge core_clk);
    #0.05;
    cfg_valid = 1'b0;
    wait_cycles = 1;
    while (!cfg_ack) begin
      @(posedge core_clk);
      #0.05;
      wait_cycles++;
      if (wait_cycles > 8) begin
        $error("configuration access to %h not answered within 8 cycles", address);
        errors++;
        break;
      end
    end
    result = cfg_rdata;
  endtask

  // ==========================================================================
  // Top model: egress side
  // ==========================================================================

  int credits;
  int send_queue [$];
  int replay_queue [$];
  int sending;
  int sending_word;
  bit sending_replay;
  bit traffic_on;

  always @(posedge core_clk) begin
    if (traffic_on) begin
      if (egr_credit)
        credits++;
      if (egr_rpl_valid) begin
        if (head_owner[egr_rpl_cell] < 0) begin
          $error("replay request for free cell %0d", egr_rpl_cell);
          errors++;
        end else begin
          replay_queue.push_back(head_owner[egr_rpl_cell]);
        end
      end

      #0.05;
      egr_valid  = 1'b0;
      egr_sop    = 1'b0;
      egr_eop    = 1'b0;
      egr_replay = 1'b0;

      if (sending < 0) begin
        if (replay_queue.size() != 0) begin
          sending        = replay_queue.pop_front();
          sending_replay = 1'b1;
          sending_word   = 0;
        end else if (send_queue.size() != 0 && !egr_pause[packets[send_queue[0]].prio]) begin
          sending        = send_queue.pop_front();
          sending_replay = 1'b0;
          sending_word   = 0;
        end
      end

      if (sending >= 0 && credits > 0) begin
        egr_valid  = 1'b1;
        egr_data   = packets[sending].words[sending_word];
        egr_sop    = sending_word == 0;
        egr_eop    = sending_word == packets[sending].len - 1;
        egr_cell   = 8'(packets[sending].cells[sending_word / 8]);
        egr_prio   = 2'(packets[sending].prio);
        egr_replay = sending_replay & egr_sop;
        egr_len    = 6'(packets[sending].len);
        egr_bad    = 1'b0;
        credits--;
        sending_word++;
        if (egr_eop)
          sending = -1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (traffic_on && ret_valid) begin
      if (cell_owner[ret_cell] < 0) begin
        $error("cell %0d returned while free", ret_cell);
        errors++;
      end else begin
        packets[cell_owner[ret_cell]].cells_back++;
        cell_owner[ret_cell] = -1;
        free_cells.push_back(ret_cell);
      end
    end
  end

  // ==========================================================================
  // Top model: ingress side
  // ==========================================================================

  int adm_delay [$];
  int credit_delay [$];
  int cycle;
  int receive_id;
  int receive_word;
  int delivered;
  bit reset_done;
  int last_delivered [4];

  always @(posedge core_clk) begin
    cycle++;
    if (traffic_on && ing_valid) begin
      credit_delay.push_back(cycle + 4);
      // Results follow 1 to 4 cycles after the first word shows here, so
      // the adm_ pin register takes each within the 6 cycles allowed
      if (ing_sop) begin
        adm_delay.push_back(cycle + $urandom_range(1, 4));
        receive_id   = int'(ing_data[40:25]);
        receive_word = 0;
        if (receive_id >= PACKETS || ing_prio != 2'(packets[receive_id].prio) || ing_dest != 3'(receive_id % 8)) begin
          $error("packet tag wrong: id %0d prio %0d dest %0d", receive_id, ing_prio, ing_dest);
          errors++;
        end
      end
      if (receive_id < PACKETS) begin
        if (receive_word == 0 && ing_data[57:0] != packets[receive_id].words[0][57:0]) begin
          $error("packet %0d word 0 differs", receive_id);
          errors++;
        end
        if (receive_word != 0 && ing_data != packets[receive_id].words[receive_word]) begin
          $error("packet %0d word %0d differs", receive_id, receive_word);
          errors++;
        end
      end
      receive_word++;
      if (ing_eop) begin
        if (ing_bad && reset_done) begin
          $display("packet %0d ended bad after the reset", receive_id);
        end else if (ing_bad || ing_len != 6'(receive_word) || receive_word != packets[receive_id].len) begin
          $error("packet %0d ended bad %0d length %0d", receive_id, ing_bad, ing_len);
          errors++;
        end else begin
          if (packets[receive_id].delivered) begin
            $error("packet %0d delivered twice", receive_id);
            errors++;
          end
          if (receive_id < last_delivered[packets[receive_id].prio]) begin
            $error("packet %0d out of order", receive_id);
            errors++;
          end
          last_delivered[packets[receive_id].prio] = receive_id;
          packets[receive_id].delivered = 1'b1;
          delivered++;
        end
      end
    end

    #0.05;
    adm_valid  = 1'b0;
    ing_credit = 1'b0;
    if (adm_delay.size() != 0 && adm_delay[0] <= cycle) begin
      void'(adm_delay.pop_front());
      adm_valid = 1'b1;
      adm_code  = ADM_ACCEPTED;
    end
    if (credit_delay.size() != 0 && credit_delay[0] <= cycle) begin
      void'(credit_delay.pop_front());
      ing_credit = 1'b1;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [31:0] value;

  initial begin
    errors     = 0;
    cycle      = 0;
    delivered  = 0;
    credits    = EGR_CREDITS;
    sending    = -1;
    traffic_on = 1'b0;
    reset_done = 1'b0;
    core_rst_n = 1'b0;
    tx_rst_n   = 1'b0;
    rx_rst_n   = '0;
    cfg_valid  = 1'b0;
    cfg_write  = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    adm_valid  = 1'b0;
    adm_code   = '0;
    ing_credit = 1'b0;
    egr_valid  = 1'b0;
    egr_data   = '0;
    egr_sop    = 1'b0;
    egr_eop    = 1'b0;
    egr_cell   = '0;
    egr_prio   = '0;
    egr_replay = 1'b0;
    egr_len    = '0;
    egr_bad    = 1'b0;
    for (int prio = 0; prio < 4; prio++)
      last_delivered[prio] = -1;
    for (int index = 0; index < 256; index++) begin
      cell_owner[index] = -1;
      head_owner[index] = -1;
    end

    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    rx_rst_n   = '1;

    // Access in the first cycles after reset
    cfg_access(1'b0, 10'h100, 32'd0, value);

    // Route table: destination d to output d mod 8
    for (int dest = 0; dest < 16; dest++)
      cfg_access(1'b1, 10'(dest), 32'(8 | (dest % 8)), value);
    for (int dest = 0; dest < 16; dest++) begin
      cfg_access(1'b0, 10'(dest), 32'd0, value);
      if (value != 32'(8 | (dest % 8))) begin
        $error("route entry %0d reads %h", dest, value);
        errors++;
      end
    end
    cfg_access(1'b0, 10'h3FF, 32'd0, value);
    if (value != 32'd0) begin
      $error("unmapped read gave %h", value);
      errors++;
    end

    // Link up through the loopback
    value = 0;
    for (int attempt = 0; attempt < 400 && value[0] !== 1'b1; attempt++)
      cfg_access(1'b0, 10'h100, 32'd0, value);
    if (value[0] !== 1'b1) begin
      $error("link did not come up, LINK %h", value);
      errors++;
      finish_run();
    end
    $display("LINK %h at cycle %0d", value, cycle);

    for (int index = 0; index < 256; index++)
      free_cells.push_back(index);
    for (int id = 0; id < PACKETS; id++) begin
      while (free_cells.size() < 5)
        @(posedge core_clk);
      if (id == PACKETS / 3)
        reset_alone();
      make_packet(id);
      send_queue.push_back(id);
      traffic_on = 1'b1;
      while (send_queue.size() > 8)
        @(posedge core_clk);
    end

    wait (free_cells.size() == 256);
    repeat (100) @(posedge core_clk);
    finish_run();
  end

  // One domain's reset alone, in mid-traffic, with an access right after it
  task automatic reset_alone();
    logic [31:0] link;
    reset_done = 1'b1;
    if ($test$plusargs("txreset")) begin
      @(posedge tx_clk);
      tx_rst_n = 1'b0;
      repeat (4) @(posedge tx_clk);
      tx_rst_n = 1'b1;
      cfg_access(1'b0, 10'h100, 32'd0, link);
      $display("tx reset at cycle %0d, LINK %h", cycle, link);
    end
    if ($test$plusargs("rxreset")) begin
      @(posedge rx_clk[2]);
      rx_rst_n[2] = 1'b0;
      repeat (4) @(posedge rx_clk[2]);
      rx_rst_n[2] = 1'b1;
      cfg_access(1'b0, 10'h100, 32'd0, link);
      $display("rx lane 2 reset at cycle %0d, LINK %h", cycle, link);
    end
  endtask

  task automatic finish_run();
    logic [31:0] tx_packets;
    logic [31:0] rx_packets;
    cfg_access(1'b0, 10'h108, 32'd0, tx_packets);
    cfg_access(1'b0, 10'h104, 32'd0, rx_packets);
    if (delivered != PACKETS) begin
      $error("%0d of %0d packets delivered", delivered, PACKETS);
      errors++;
    end
    if (tx_packets != 32'(PACKETS) || rx_packets != 32'(PACKETS)) begin
      $error("counters TX_PKTS %0d RX_PKTS %0d", tx_packets, rx_packets);
      errors++;
    end
    $display("delivered %0d cycles %0d", delivered, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #400us;
    $error("watchdog expired: delivered %0d free %0d", delivered, free_cells.size());
    finish_run();
  end

endmodule
