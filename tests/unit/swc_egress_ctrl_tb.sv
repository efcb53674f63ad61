// ============================================================================
// swc_egress_ctrl_tb.sv
// Egress control against a scripted top and link partner
// ============================================================================

`timescale 1ns / 1ps

module swc_egress_ctrl_tb;

  import swc_pkg::*;

  localparam int PACKETS    = 1500;
  localparam int PIPE_DELAY = 2;

  // ==========================================================================
  // Clock, reset, settings
  // ==========================================================================

  logic core_clk;
  logic core_rst;
  int   seed;
  int   retry_pct;
  int   nack_pct;
  int   bad_pct;
  int   stall_pct;
  int   ready_pct;
  int   latency;
  bit   line_rate;

  initial begin
    core_clk = 1'b0;
    forever #0.625 core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("retry=%d", retry_pct))
      retry_pct = 5;
    if (!$value$plusargs("nack=%d", nack_pct))
      nack_pct = 3;
    if (!$value$plusargs("bad=%d", bad_pct))
      bad_pct = 3;
    if (!$value$plusargs("stall=%d", stall_pct))
      stall_pct = 1;
    if (!$value$plusargs("ready=%d", ready_pct))
      ready_pct = 62;
    if (!$value$plusargs("latency=%d", latency))
      latency = 60;
    line_rate    = $test$plusargs("linerate");
    packet_total = line_rate ? 400 : PACKETS;
    void'($urandom(seed));
  end

  // ==========================================================================
  // Device
  // ==========================================================================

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
  logic        rcs_valid;
  logic [3:0]  rcs_stype0;
  logic [5:0]  rcs_param0;
  logic        item_valid;
  logic        item_control;
  logic [3:0]  item_stype1;
  logic [63:0] item_data;
  logic        item_ready;
  logic        ev_tx_pkt;
  logic        ev_tx_retry;
  logic        ev_tx_nack;

  swc_egress_ctrl dut (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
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

  // ==========================================================================
  // Packets and cells
  // ==========================================================================

  typedef struct {
    int       prio;
    int       len;
    bit       bad;
    int       cells [5];
    bit       accepted;
    bit       delivered;
    int       cells_back;
  } packet_t;

  packet_t packets [PACKETS];
  int      cell_owner [256];
  int      head_owner [256];
  int      free_cells [$];
  int      prio_queue [4][$];
  int      generated;
  int      packet_total;
  int      errors;

  function automatic logic [63:0] word_of(int id, int index);
    logic [63:0] word;
    word = {6'd0, 2'(packets[id].prio), 8'hA5, 16'(id), 8'(index), 24'h5A5A5A};
    return word;
  endfunction

  function automatic int cells_for(int len);
    return (len + 7) / 8;
  endfunction

  // Packets are made while cells are free, as the top's admission would.
  task automatic generate_packet();
    int id;
    int len;
    id  = generated;
    len = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 35) : $urandom_range(6, 18);
    if (free_cells.size() < cells_for(len))
      return;
    packets[id].prio       = $urandom_range(0, 3);
    packets[id].len        = len;
    packets[id].bad        = $urandom_range(0, 99) < bad_pct;
    packets[id].accepted   = 1'b0;
    packets[id].delivered  = 1'b0;
    packets[id].cells_back = 0;
    for (int slot = 0; slot < cells_for(len); slot++) begin
      packets[id].cells[slot] = free_cells.pop_front();
      cell_owner[packets[id].cells[slot]] = id;
    end
    head_owner[packets[id].cells[0]] = id;
    prio_queue[packets[id].prio].push_back(id);
    generated++;
  endtask

  // ==========================================================================
  // Line-rate feed
  // ==========================================================================

  // Words enter in lane columns of four blocks, one column per lane clock
  // cycle, behind one delimiter per packet, and a third of the packets
  // follow a pause of three to six columns. A word that reaches the skid
  // after its slot waits for its bank's next turn, eight cycles on, and a
  // cell's first word may wait up to two cycles for its allocation. The
  // reader follows its writer with a fixed lag.
  localparam real COLUMN_CYCLES = 6.497 / 1.25;
  localparam int  READ_LAG      = 7;
  localparam int  START_WORDS   = 9;

  // Cycle in which the word that completes a packet's start threshold, its
  // ninth or its last, left the top
  int  threshold_cycle [PACKETS];

  int  feed_id [$];
  int  feed_word [$];
  int  feed_time [$];
  real input_column;
  int  input_block;

  function automatic int next_input_block();
    int slot;
    slot = int'($floor(input_column)) + input_block;
    input_block++;
    if (input_block == 4) begin
      input_block  = 0;
      input_column = input_column + COLUMN_CYCLES;
    end
    return slot;
  endfunction

  task automatic schedule_line_rate();
    int arrival;
    int skid_out;
    int allocation_wait;
    input_column = 20.0 + $urandom_range(0, 99) / 20.0;
    input_block  = 0;
    skid_out     = 0;
    for (int id = 0; id < packet_total; id++) begin
      packets[id].prio       = $urandom_range(0, 3);
      packets[id].len        = $urandom_range(0, 1) ? 18 : 9;
      packets[id].bad        = 1'b0;
      packets[id].accepted   = 1'b0;
      packets[id].delivered  = 1'b0;
      packets[id].cells_back = 0;
      threshold_cycle[id]    = 1 << 30;
      // Some packets follow a pause, so the egress starts from empty
      if ($urandom_range(0, 2) == 0)
        repeat ($urandom_range(12, 24))
          void'(next_input_block());
      void'(next_input_block());
      for (int word = 0; word < packets[id].len; word++) begin
        arrival = next_input_block();
        if (word % 8 == 0) begin
          allocation_wait = $urandom_range(0, 99);
          allocation_wait = (allocation_wait < 5) ? 2 : (allocation_wait < 20) ? 1 : 0;
          skid_out = (arrival + 1 + allocation_wait > skid_out + 1) ? arrival + 1 + allocation_wait : skid_out + 1;
        end else begin
          skid_out = skid_out + 1;
          while (skid_out < arrival + 1)
            skid_out = skid_out + 8;
        end
        feed_id.push_back(id);
        feed_word.push_back(word);
        feed_time.push_back(skid_out + READ_LAG);
      end
    end
    generated = packet_total;
  endtask

  // Cells are taken when the first word leaves the top
  task automatic take_cells(int id);
    if (free_cells.size() < cells_for(packets[id].len)) begin
      $error("no free cells for packet %0d", id);
      errors++;
      return;
    end
    for (int slot = 0; slot < cells_for(packets[id].len); slot++) begin
      packets[id].cells[slot] = free_cells.pop_front();
      cell_owner[packets[id].cells[slot]] = id;
    end
    head_owner[packets[id].cells[0]] = id;
  endtask

  // ==========================================================================
  // Top model
  // ==========================================================================

  logic [PIPE_DELAY-1:0] credit_pipe;
  logic [3:0]            pause_pipe [PIPE_DELAY];
  logic [PIPE_DELAY-1:0] request_pipe;
  logic [7:0]            request_cell_pipe [PIPE_DELAY];
  int                    credits;
  int                    replay_requests [$];
  int                    sending;
  int                    sending_word;
  bit                    sending_replay;
  int                    stall;
  int                    replays_sent;
  int                    feed_cycle;
  int                    feed_late;

  always @(posedge core_clk) begin
    if (core_rst) begin
      credit_pipe  <= '0;
      request_pipe <= '0;
      for (int stage = 0; stage < PIPE_DELAY; stage++) begin
        pause_pipe[stage]        <= '0;
        request_cell_pipe[stage] <= '0;
      end
    end else begin
      credit_pipe  <= {credit_pipe[PIPE_DELAY-2:0], egr_credit};
      request_pipe <= {request_pipe[PIPE_DELAY-2:0], egr_rpl_valid};
      pause_pipe[0]        <= egr_pause;
      request_cell_pipe[0] <= egr_rpl_cell;
      for (int stage = 1; stage < PIPE_DELAY; stage++) begin
        pause_pipe[stage]        <= pause_pipe[stage - 1];
        request_cell_pipe[stage] <= request_cell_pipe[stage - 1];
      end
    end
  end

  task automatic drive_idle();
    egr_valid  = 1'b0;
    egr_sop    = 1'b0;
    egr_eop    = 1'b0;
    egr_replay = 1'b0;
    egr_bad    = 1'b0;
  endtask

  // Line rate: each word at its scheduled cycle, or later without credit
  task automatic feed_line_rate();
    int id;
    int word;
    if (feed_time.size() == 0 || feed_time[0] > feed_cycle || credits == 0)
      return;
    id   = feed_id.pop_front();
    word = feed_word.pop_front();
    if (feed_time.pop_front() < feed_cycle)
      feed_late++;
    if (word == 0)
      take_cells(id);
    if (word + 1 == ((packets[id].len < START_WORDS) ? packets[id].len : START_WORDS))
      threshold_cycle[id] = feed_cycle;
    egr_valid = 1'b1;
    egr_data  = word_of(id, word);
    egr_sop   = word == 0;
    egr_eop   = word == packets[id].len - 1;
    egr_cell  = 8'(packets[id].cells[word / 8]);
    egr_prio  = 2'(packets[id].prio);
    egr_len   = 6'(packets[id].len);
    credits--;
  endtask

  // Scripted: queued packets and replays, with random stalls
  task automatic feed_scripted();
    // Choose the next packet between packets only
    if (sending < 0) begin
      if (replay_requests.size() != 0) begin
        sending        = replay_requests.pop_front();
        sending_replay = 1'b1;
        sending_word   = 0;
        replays_sent++;
      end else begin
        for (int prio = 3; prio >= 0; prio--) begin
          if (sending < 0 && !pause_pipe[PIPE_DELAY-1][prio] && prio_queue[prio].size() != 0) begin
            sending        = prio_queue[prio].pop_front();
            sending_replay = 1'b0;
            sending_word   = 0;
          end
        end
      end
    end

    if (stall > 0) begin
      stall--;
    end else if (sending >= 0 && credits > 0) begin
      if (sending_word > 0 && $urandom_range(0, 999) < stall_pct * 10)
        stall = $urandom_range(5, 40);
      egr_valid  = 1'b1;
      egr_data   = word_of(sending, sending_word);
      egr_sop    = sending_word == 0;
      egr_eop    = sending_word == packets[sending].len - 1;
      egr_cell   = 8'(packets[sending].cells[sending_word / 8]);
      egr_prio   = 2'(packets[sending].prio);
      egr_replay = sending_replay & egr_sop;
      egr_len    = 6'(packets[sending].len);
      egr_bad    = packets[sending].bad & ~sending_replay;
      credits--;
      sending_word++;
      if (egr_eop)
        sending = -1;
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (credit_pipe[PIPE_DELAY-1])
        credits++;
      if (request_pipe[PIPE_DELAY-1]) begin
        int id;
        id = head_owner[request_cell_pipe[PIPE_DELAY-1]];
        if (id < 0 || packets[id].accepted || packets[id].bad) begin
          $error("replay request for cell %0d of packet %0d that is not outstanding", request_cell_pipe[PIPE_DELAY-1], id);
          errors++;
        end
        replay_requests.push_back(id);
      end

      #0.05;
      drive_idle();
      feed_cycle++;

      if (line_rate)
        feed_line_rate();
      else
        feed_scripted();
    end
  end

  // Cell returns
  always @(posedge core_clk) begin
    if (!core_rst && ret_valid) begin
      int id;
      id = cell_owner[ret_cell];
      if (id < 0) begin
        $error("cell %0d returned while free", ret_cell);
        errors++;
      end else begin
        if (!packets[id].accepted && !packets[id].bad) begin
          $error("cell %0d of packet %0d returned before acceptance", ret_cell, id);
          errors++;
        end
        packets[id].cells_back++;
        cell_owner[ret_cell] = -1;
        free_cells.push_back(ret_cell);
      end
    end
  end

  // ==========================================================================
  // Link partner
  // ==========================================================================

  typedef enum int {PARTNER_NORMAL, PARTNER_RETRY_STOPPED, PARTNER_ERROR_STOPPED} partner_state_t;

  partner_state_t partner_state;
  int             expected_ackid;
  bit             receiving;
  int             receive_id;
  int             receive_words;
  bit             receive_ok;
  int             receive_ackid;
  int             last_delivered [4];
  int             delivered;
  int             symbol_time [$];
  logic [9:0]     symbol_value [$];
  int             cycle;
  int             retries;
  int             nacks;
  int             stomps;
  logic [63:0]    expected_word;
  bit             higher_since_low;
  bit             low_retry;
  bit             waiting [int];
  real            output_column;
  int             idle_in_packet;
  int             started;

  // At line rate the link takes a column of four blocks per lane clock cycle
  function automatic bit output_slot();
    int start;
    start = int'($floor(output_column));
    if (cycle < start)
      return 1'b0;
    if (cycle >= start + 3)
      output_column = output_column + COLUMN_CYCLES;
    return 1'b1;
  endfunction

  task automatic send_symbol(logic [3:0] stype0, int param0);
    if (symbol_time.size() != 0 && symbol_time[$] > cycle + latency / 3)
      symbol_time.push_back(symbol_time[$]);
    else
      symbol_time.push_back(cycle + $urandom_range(latency / 3, latency));
    symbol_value.push_back({stype0, 6'(param0)});
  endtask

  // A packet refused, or begun while the partner is stopped, must come
  // again before any packet of lower priority is accepted
  function automatic void note_waiting(int id);
    if (!packets[id].bad)
      waiting[id] = 1'b1;
  endfunction

  task automatic packet_end();
    int choice;
    if (!receive_ok || receive_words != packets[receive_id].len) begin
      $error("packet %0d arrived damaged (%0d of %0d words)", receive_id, receive_words, packets[receive_id].len);
      errors++;
      return;
    end
    if (receive_ackid != expected_ackid) begin
      note_waiting(receive_id);
      send_symbol(STYPE0_NOT_ACCEPTED, expected_ackid);
      partner_state = PARTNER_ERROR_STOPPED;
      nacks++;
      return;
    end
    choice = $urandom_range(0, 99);
    if (low_retry && packets[receive_id].prio == 0 && !higher_since_low
        && prio_queue[1].size() + prio_queue[2].size() + prio_queue[3].size() != 0) begin
      note_waiting(receive_id);
      send_symbol(STYPE0_RETRY, receive_ackid);
      partner_state = PARTNER_RETRY_STOPPED;
      retries++;
    end else if (choice < retry_pct) begin
      note_waiting(receive_id);
      send_symbol(STYPE0_RETRY, receive_ackid);
      partner_state = PARTNER_RETRY_STOPPED;
      retries++;
    end else if (choice < retry_pct + nack_pct) begin
      note_waiting(receive_id);
      send_symbol(STYPE0_NOT_ACCEPTED, receive_ackid);
      partner_state = PARTNER_ERROR_STOPPED;
      nacks++;
    end else begin
      if (packets[receive_id].bad) begin
        $error("bad packet %0d delivered", receive_id);
        errors++;
      end
      if (packets[receive_id].delivered) begin
        $error("packet %0d delivered twice", receive_id);
        errors++;
      end
      if (receive_id < last_delivered[packets[receive_id].prio]) begin
        $error("packet %0d of priority %0d delivered after packet %0d", receive_id,
               packets[receive_id].prio, last_delivered[packets[receive_id].prio]);
        errors++;
      end
      foreach (waiting[id])
        if (id != receive_id && !packets[id].delivered && packets[id].prio > packets[receive_id].prio) begin
          $error("packet %0d of priority %0d delivered while packet %0d of priority %0d waits for retransmission",
                 receive_id, packets[receive_id].prio, id, packets[id].prio);
          errors++;
          break;
        end
      if (waiting.exists(receive_id))
        waiting.delete(receive_id);
      last_delivered[packets[receive_id].prio] = receive_id;
      higher_since_low = packets[receive_id].prio != 0;
      packets[receive_id].delivered = 1'b1;
      packets[receive_id].accepted  = 1'b1;
      delivered++;
      send_symbol(STYPE0_ACCEPTED, receive_ackid);
      expected_ackid = (expected_ackid + 1) % 64;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst) begin
      cycle = 0;
    end else begin
      cycle++;

      // A word left in feed cycle k is in the egress buffer after the next
      // edge, so the egress can show it in its items from cycle k + 2.
      if (line_rate && receiving && item_ready && !item_valid)
        idle_in_packet++;
      if (line_rate && started < packet_total) begin
        if (!receiving && !item_valid && threshold_cycle[started] <= cycle - 2) begin
          $error("packet %0d not started with its threshold buffered", started);
          errors++;
        end
        if (item_valid && item_ready && item_control && item_stype1 == STYPE1_SOP) begin
          if (threshold_cycle[started] > cycle - 2) begin
            $error("packet %0d started before its threshold was buffered", started);
            errors++;
          end
          started++;
        end
      end

      if (item_valid && item_ready) begin
        if (!item_control) begin
          if (receiving) begin
            if (receive_words == 0) begin
              receive_id    = int'(item_data[47:32]);
              receive_ackid = item_data[63:58];
              if (partner_state != PARTNER_NORMAL)
                note_waiting(receive_id);
            end
            expected_word = word_of(receive_id, receive_words);
            if (receive_words == 0 && item_data[57:0] != expected_word[57:0])
              receive_ok = 1'b0;
            if (receive_words != 0 && item_data != expected_word)
              receive_ok = 1'b0;
            receive_words++;
          end else begin
            $error("data word outside a packet");
            errors++;
          end
        end else begin
          case (item_stype1)
            STYPE1_SOP: begin
              if (receiving && partner_state == PARTNER_NORMAL)
                packet_end();
              receiving     = 1'b1;
              receive_words = 0;
              receive_ok    = 1'b1;
            end
            STYPE1_EOP: begin
              if (!receiving) begin
                $error("end-of-packet outside a packet");
                errors++;
              end
              receiving = 1'b0;
              if (partner_state == PARTNER_NORMAL)
                packet_end();
            end
            STYPE1_STOMP: begin
              receiving = 1'b0;
              stomps++;
            end
            STYPE1_RESTART: begin
              if (receiving) begin
                $error("restart-from-retry inside a packet");
                errors++;
              end
              if (partner_state == PARTNER_RETRY_STOPPED)
                partner_state = PARTNER_NORMAL;
            end
            STYPE1_LINK_REQUEST: begin
              if (receiving) begin
                $error("link-request inside a packet");
                errors++;
              end
              send_symbol(STYPE0_LINK_RESPONSE, expected_ackid);
              if (partner_state == PARTNER_ERROR_STOPPED)
                partner_state = PARTNER_NORMAL;
            end
            default: begin
              $error("unexpected stype1 %0d", item_stype1);
              errors++;
            end
          endcase
        end
      end

      #0.05;
      if (line_rate)
        item_ready = output_slot();
      else
        item_ready = $urandom_range(0, 99) < ready_pct;
      rcs_valid  = 1'b0;
      if (symbol_time.size() != 0 && symbol_time[0] <= cycle) begin
        void'(symbol_time.pop_front());
        {rcs_stype0, rcs_param0} = symbol_value.pop_front();
        rcs_valid = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    core_rst       = 1'b1;
    item_ready     = 1'b0;
    rcs_valid      = 1'b0;
    rcs_stype0     = '0;
    rcs_param0     = '0;
    egr_data       = '0;
    egr_cell       = '0;
    egr_prio       = '0;
    egr_len        = '0;
    drive_idle();
    errors         = 0;
    generated      = 0;
    credits        = EGR_CREDITS;
    sending        = -1;
    stall          = 0;
    replays_sent   = 0;
    partner_state  = PARTNER_NORMAL;
    expected_ackid = 0;
    receiving      = 1'b0;
    delivered      = 0;
    retries        = 0;
    nacks          = 0;
    stomps         = 0;
    for (int prio = 0; prio < 4; prio++)
      last_delivered[prio] = -1;
    higher_since_low = 1'b0;
    low_retry        = $test$plusargs("lowretry");
    for (int index = 0; index < 256; index++) begin
      cell_owner[index] = -1;
      head_owner[index] = -1;
      free_cells.push_back(index);
    end
    feed_cycle     = 0;
    feed_late      = 0;
    idle_in_packet = 0;
    started        = 0;
    repeat (8) @(posedge core_clk);
    core_rst = 1'b0;
    if (line_rate) begin
      void'($urandom(seed));
      output_column = 30.0 + $urandom_range(0, 99) / 20.0;
      schedule_line_rate();
    end

    while (generated < packet_total) begin
      @(posedge core_clk);
      if (prio_queue[0].size() + prio_queue[1].size() + prio_queue[2].size() + prio_queue[3].size() < 24)
        generate_packet();
    end

    wait (feed_time.size() == 0);
    wait (free_cells.size() == 256 && sending < 0);
    repeat (200) @(posedge core_clk);
    finish_run();
  end

  task automatic finish_run();
    int missing;
    missing = 0;
    for (int id = 0; id < packet_total; id++) begin
      if (!packets[id].bad && !packets[id].delivered)
        missing++;
      if (packets[id].cells_back != cells_for(packets[id].len)) begin
        $error("packet %0d returned %0d cells of %0d", id, packets[id].cells_back, cells_for(packets[id].len));
        errors++;
      end
    end
    if (missing != 0) begin
      $error("%0d packets never delivered", missing);
      errors++;
    end
    $display("delivered %0d retries %0d nacks %0d stomps %0d replays %0d cycles %0d",
             delivered, retries, nacks, stomps, replays_sent, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (line_rate) begin
      $display("FIGURE idle_in_packet %0d", idle_in_packet);
      $display("words held back for credits %0d", feed_late);
      if (idle_in_packet != 0) begin
        $error("%0d idle blocks inside packets at line rate", idle_in_packet);
        errors++;
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #2ms;
    $error("watchdog expired: generated %0d delivered %0d free %0d", generated, delivered, free_cells.size());
    finish_run();
  end

endmodule
