// ============================================================================
// swc_tx_link_tb.sv
// Transmit link and FIFO, decoded back from the lanes
// ============================================================================

`timescale 1ns / 1fs

module swc_tx_link_tb;

  import swc_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_PERIOD = 1.25;
  localparam real TX_NOMINAL  = 1000.0 / 153.9;

  real    tx_period;
  int     ppm;
  int     seed;
  bit     reset_test;
  logic   core_clk;
  logic   tx_clk;
  logic   core_rst;
  logic   tx_rst;
  logic   test_mode;

  initial begin
    if (!$value$plusargs("ppm=%d", ppm))
      ppm = 100;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    reset_test = $test$plusargs("txreset");
    tx_period  = TX_NOMINAL * (1.0 + ppm * 1.0e-6);
    void'($urandom(seed));
  end

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    tx_clk = 1'b0;
    #0.377;
    forever #(tx_period / 2.0) tx_clk = ~tx_clk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        item_valid;
  logic        item_control;
  logic [3:0]  item_stype1;
  logic [63:0] item_data;
  logic        item_ready;
  logic        ack_valid;
  logic [3:0]  ack_stype0;
  logic [5:0]  ack_id;
  logic        ack_more;
  logic        ack_ready;
  logic        fifo_ready;
  logic        fifo_wr_ready;
  logic [1:0]  fifo_wr_lane;
  logic [4:0]  fifo_level;
  logic        fifo_wr_valid;
  logic [1:0]  fifo_wr_sync;
  logic [63:0] fifo_wr_payload;
  logic        fifo_wr_in_packet;
  logic [66:0] tx_data [4];

  swc_tx_link u_link (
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

  swc_tx_fifo u_fifo (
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
    .tx_data0     (tx_data[0]),
    .tx_data1     (tx_data[1]),
    .tx_data2     (tx_data[2]),
    .tx_data3     (tx_data[3])
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Expected stream entries: {kind, value}. Kind 0 is a data word, kind 1 a
  // control symbol whose value holds stype0, param0 and stype1.
  typedef struct packed {
    logic        symbol;
    logic [63:0] value;
  } stream_entry_t;

  stream_entry_t expected [$];
  int            errors;
  int            items_sent;
  int            acks_sent;
  int            packet_words_left;
  bit            stimulus_done;
  bit            reset_done;
  int            target_items;

  initial begin
    test_mode         = 1'b0;
    core_rst          = 1'b1;
    tx_rst            = 1'b1;
    item_valid        = 1'b0;
    item_control      = 1'b0;
    item_stype1       = STYPE1_NOP;
    item_data         = '0;
    ack_valid         = 1'b0;
    ack_stype0        = '0;
    ack_id            = '0;
    ack_more          = 1'b0;
    errors            = 0;
    items_sent        = 0;
    acks_sent         = 0;
    packet_words_left = 0;
    in_packet_model   = 1'b0;
    stimulus_done     = 1'b0;
    reset_done        = 1'b0;
    target_items      = 6000;
    repeat (40) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (3) @(posedge tx_clk);
    tx_rst = 1'b0;
  end

  // Next item of the egress side
  bit in_packet_model;

  task automatic next_item();
    int choice;
    choice = $urandom_range(0, 99);
    item_valid = choice >= 15;
    if (!item_valid)
      return;
    if (in_packet_model && packet_words_left > 0) begin
      item_control = 1'b0;
      item_data    = {$urandom, $urandom};
      packet_words_left--;
    end else if (in_packet_model) begin
      item_control    = 1'b1;
      item_stype1     = (choice < 20) ? STYPE1_STOMP : STYPE1_EOP;
      in_packet_model = 1'b0;
    end else begin
      item_control = 1'b1;
      if (choice < 18) begin
        item_stype1 = STYPE1_RESTART;
      end else if (choice < 20) begin
        item_stype1 = STYPE1_LINK_REQUEST;
      end else begin
        item_stype1       = STYPE1_SOP;
        in_packet_model   = 1'b1;
        packet_words_left = $urandom_range(1, 35);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst && !stimulus_done && fifo_ready) begin
      if (ack_valid && ack_ready) begin
        if (item_valid && item_ready && item_control)
          expected.push_back({1'b1, 32'd0, ack_stype0, ack_id, 6'd0, item_stype1, 12'd0});
        else
          expected.push_back({1'b1, 32'd0, ack_stype0, ack_id, 6'd0, STYPE1_NOP, 12'd0});
        acks_sent++;
      end
      if (item_valid && item_ready) begin
        items_sent++;
        if (!item_control)
          expected.push_back({1'b0, item_data});
        else if (!(ack_valid && ack_ready))
          expected.push_back({1'b1, 32'd0, STYPE0_STATUS, 6'd0, 6'd0, item_stype1, 12'd0});
      end

      #0.01;
      if (!item_valid || item_ready)
        next_item();
      if (!ack_valid || ack_ready) begin
        ack_valid  = $urandom_range(0, 99) < 8;
        ack_stype0 = 4'($urandom_range(0, 4));
        ack_id     = 6'($urandom);
        ack_more   = $urandom_range(0, 99) < 30;
      end
      if (items_sent >= target_items) begin
        stimulus_done = 1'b1;
        item_valid    = 1'b0;
        ack_valid     = 1'b0;
      end
    end
  end

  // Reset of the transmit side alone in mid-traffic
  initial begin
    if (reset_test) begin
      wait (items_sent >= 2000);
      @(posedge tx_clk);
      tx_rst = 1'b1;
      reset_done = 1'b1;
      repeat (6) @(posedge tx_clk);
      tx_rst = 1'b0;
    end
  end

  // ==========================================================================
  // Lane decoder
  // ==========================================================================

  logic [57:0] descrambler [4];
  int          columns;
  int          align_columns;
  int          last_align;
  int          decoded;
  bit          seen_first;
  bit          resync;
  bit          skip_spacing;
  int          symbols_after_reset;

  function automatic logic [63:0] descramble(int lane, logic [63:0] scrambled);
    logic [121:0] history;
    logic [63:0]  plain;
    history[57:0] = descrambler[lane];
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      history[58 + bit_index] = scrambled[bit_index];
      plain[bit_index] = scrambled[bit_index] ^ history[58 + bit_index - 39] ^ history[bit_index];
    end
    descrambler[lane] = history[121:64];
    return plain;
  endfunction

  initial begin
    for (int lane = 0; lane < 4; lane++)
      descrambler[lane] = '1;
    columns             = 0;
    align_columns       = 0;
    last_align          = -1;
    decoded             = 0;
    seen_first          = 1'b0;
    resync              = 1'b0;
    skip_spacing        = 1'b0;
    symbols_after_reset = 0;
  end

  always @(posedge tx_clk) begin
    logic [63:0] plain [4];
    logic [1:0]  header [4];
    int          align_count;
    int          idle_count;

    if (tx_rst || u_fifo.tx_side_rst) begin
      for (int lane = 0; lane < 4; lane++)
        descrambler[lane] = '1;
      seen_first = 1'b0;
      if (reset_done) begin
        resync       = 1'b1;
        skip_spacing = 1'b1;
      end
    end else if (tx_data[0][66:65] != 2'b00) begin
      align_count = 0;
      idle_count  = 0;
      for (int lane = 0; lane < 4; lane++) begin
        header[lane] = tx_data[lane][66:65];
        plain[lane]  = descramble(lane, tx_data[lane][63:0]);
        if (tx_data[lane][64] !== 1'b0) begin
          $error("inversion flag set on lane %0d", lane);
          errors++;
        end
        if (header[lane] != SYNC_DATA && header[lane] != SYNC_CONTROL) begin
          $error("invalid sync header %b on lane %0d", header[lane], lane);
          errors++;
        end
        if (header[lane] == SYNC_CONTROL && plain[lane][63:56] == BLOCK_ALIGN)
          align_count++;
        if (header[lane] == SYNC_CONTROL && plain[lane][63:56] == BLOCK_IDLE)
          idle_count++;
      end

      if (align_count != 0 && align_count != 4) begin
        $error("partial ALIGN column at column %0d", columns);
        errors++;
      end
      if (!seen_first && idle_count != 4) begin
        seen_first = 1'b1;
        if (align_count != 4) begin
          $error("first column after reset is not ALIGN");
          errors++;
        end
      end
      if (align_count == 4) begin
        if (last_align >= 0 && !skip_spacing && columns - last_align < ALIGN_PERIOD) begin
          $error("ALIGN columns %0d apart", columns - last_align);
          errors++;
        end
        align_columns++;
        last_align   = columns;
        skip_spacing = 1'b0;
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (header[lane] == SYNC_DATA) begin
          check_entry({1'b0, plain[lane]});
        end else if (plain[lane][63:56] == BLOCK_CSYM) begin
          if (plain[lane][23:0] != crc24_symbol(plain[lane][63:24])) begin
            $error("CRC-24 mismatch on symbol %h", plain[lane]);
            errors++;
          end
          check_entry({1'b1, 32'd0, plain[lane][55:24]});
        end else if (plain[lane][63:56] != BLOCK_ALIGN && plain[lane][63:56] != BLOCK_IDLE) begin
          $error("unknown control block %h", plain[lane]);
          errors++;
        end
      end
      columns++;
    end
  end

  task automatic check_entry(stream_entry_t entry);
    stream_entry_t want;
    decoded++;
    if (reset_test) begin
      if (resync)
        symbols_after_reset++;
      return;
    end
    if (expected.size() == 0) begin
      $error("unexpected block %h", entry.value);
      errors++;
      return;
    end
    want = expected.pop_front();
    if (want !== entry) begin
      $error("block %0d: got %0b %h, expected %0b %h", decoded, entry.symbol, entry.value, want.symbol, want.value);
      errors++;
    end
  endtask

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    #300us;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (stimulus_done);
    repeat (400) @(posedge tx_clk);
    if (!reset_test && expected.size() != 0) begin
      $error("%0d blocks never arrived", expected.size());
      errors++;
    end
    if (reset_test && symbols_after_reset < 1000) begin
      $error("stream did not resume after the tx reset");
      errors++;
    end
    if (align_columns < 2) begin
      $error("only %0d ALIGN columns", align_columns);
      errors++;
    end
    $display("FIGURE columns %0d", columns);
    $display("items %0d acks %0d decoded %0d align %0d ppm %0d", items_sent, acks_sent, decoded, align_columns, ppm);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
