// ============================================================================
// swc_link_partner.sv
// Serial RapidIO link partner of one switch port
// ============================================================================

`timescale 1ns/1ps

module swc_link_partner
  import swc_tb_pkg::*;
(
  input  logic [2:0]       port_index,
  output logic [3:0]       rx_clk,
  output logic [3:0][66:0] rx_data,
  output logic             tx_clk,
  input  logic [3:0][66:0] tx_data
);

  swc_port_control ctl;

  function void fail(string message);
    ctl.errors++;
    if (ctl.scoreboard != null)
      ctl.scoreboard.fail($sformatf("port %0d: %s", port_index, message));
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic lane_clock[4];
  logic transmit_clock;

  for (genvar l = 0; l < 4; l++) begin : lane
    initial begin
      real edge_time;
      lane_clock[l] = 1'b0;
      wait (clocks_enabled);
      edge_time = $realtime + ctl.rx_phase[l] + 0.5;
      forever begin
        #(edge_time - $realtime);
        lane_clock[l] = 1'b1;
        edge_time = edge_time + ctl.rx_period / 2.0;
        #(edge_time - $realtime);
        lane_clock[l] = 1'b0;
        edge_time = edge_time + ctl.rx_period / 2.0;
      end
    end

    assign rx_clk[l] = lane_clock[l];
  end

  initial begin
    real edge_time;
    transmit_clock = 1'b0;
    wait (clocks_enabled);
    edge_time = $realtime + 1.7;
    forever begin
      #(edge_time - $realtime);
      transmit_clock = 1'b1;
      edge_time = edge_time + ctl.tx_period / 2.0;
      #(edge_time - $realtime);
      transmit_clock = 1'b0;
      edge_time = edge_time + ctl.tx_period / 2.0;
    end
  end

  assign tx_clk = transmit_clock;

  // --------------------------------------------------------------------------
  // Transmit state (toward the switch)
  // --------------------------------------------------------------------------

  typedef struct {
    swc_packet packet;
    int        ack_id;
  } outstanding_t;

  typedef struct {
    realtime due;
    int      stype0;
    int      param;
    bit      stray;
    bit      lost;
  } ack_t;

  outstanding_t outstanding[$];
  ack_t         ack_queue[$];
  int           next_ack_id;
  bit           sending;
  logic [63:0]  send_words[$];
  int           send_index;
  bit           spread_words;
  int           spread_gap;
  bit           abort_send;
  bit           need_restart;
  bit           need_link_request;
  bit           waiting_response;
  realtime      wait_since;
  realtime      last_progress;
  bit           stream_on;
  int           align_count;

  // Receive state
  int           rx_expected;
  bit           retry_stopped;
  bit           error_stopped;
  bit           in_packet;
  logic [63:0]  packet_words[$];
  logic [57:0]  descramble_state[4];
  logic [66:0]  lane_queue[4][$];
  int           accepted_count;
  realtime      stopped_since;
  realtime      last_word_time;
  bit           gap_after_word;
  bit           alone_after_word;
  bit           start_linked;
  realtime      start_previous_end;
  realtime      next_stray_time;

  // Retransmission order, by packet key in order of first sight
  int           first_index[int];
  int           distinct_count;
  bit           answered_once[int];
  int           pending_key[$];
  int           pending_prio[$];

  // Column store shared by the lanes
  logic [3:0][66:0] columns[$];
  logic [66:0]  lane_data[4];
  bit           clocks_enabled;
  longint       column_base;
  longint       lane_cycle[4];
  logic [57:0]  scramble_state[4];
  int           aligned_columns;
  int           block_lane;

  function automatic logic [66:0] control_block(logic [63:0] payload);
    return {HEADER_CONTROL, 1'b0, payload};
  endfunction

  function automatic logic [66:0] data_block(logic [63:0] payload);
    return {HEADER_DATA, 1'b0, payload};
  endfunction

  // Ack queue head if due, else status carrying the expected ackID
  function automatic logic [66:0] symbol_block(int stype1, bit corrupt);
    int          stype0;
    int          param;
    bit          stray;
    bit          lost;
    logic [63:0] payload;
    stype0 = ACK_STATUS;
    param  = rx_expected;
    if (!corrupt && !ctl.hold_acks && ack_queue.size() > 0 && ack_queue[0].due <= $realtime) begin
      stype0 = ack_queue[0].stype0;
      param  = ack_queue[0].param;
      stray  = ack_queue[0].stray;
      lost   = ack_queue[0].lost;
      void'(ack_queue.pop_front());
      if (lost) begin
        corrupt = 1;
        ctl.lost_answer_time = $realtime;
      end else if (!stray)
        case (stype0)
          ACK_ACCEPTED:     ctl.sent_accept_symbols++;
          ACK_RETRY:        ctl.sent_retry_symbols++;
          ACK_NOT_ACCEPTED: ctl.sent_nack_symbols++;
          default: ;
        endcase
    end
    payload = make_symbol(stype0, param, stype1);
    if (corrupt)
      payload[3] = ~payload[3];
    return control_block(payload);
  endfunction

  function automatic bit ack_urgent();
    return !ctl.hold_acks && ack_queue.size() > 0 && ack_queue[0].due + ctl.nop_after_ns <= $realtime;
  endfunction

  function automatic bit ack_due();
    return !ctl.hold_acks && ack_queue.size() > 0 && ack_queue[0].due <= $realtime;
  endfunction

  function automatic bit can_start();
    return ctl.send_queue.size() > 0 && !need_restart && !need_link_request && !waiting_response
           && outstanding.size() < 32 && (ctl.start_lane < 0 || ctl.start_lane == block_lane);
  endfunction

  function automatic logic [66:0] start_packet();
    swc_packet   packet;
    bit          corrupt;
    packet = ctl.send_queue.pop_front();
    outstanding.push_back('{packet, next_ack_id});

    // The status refresh runs once per column, so the flag drops here, or
    // a wait for quiet partners could end while this packet is sent
    ctl.quiet = 0;
    if (outstanding.size() == 1)
      last_progress = $realtime;
    send_words = packet.words;
    send_words[0][63:58] = next_ack_id[5:0];
    next_ack_id = (next_ack_id + 1) % 64;

    // Injected faults take effect on the first transmission only
    if (packet.sends == 0 && packet.inject == 1)
      send_words[packet.length / 2][20] = ~send_words[packet.length / 2][20];
    if (packet.sends == 0 && packet.inject == 2)
      for (int w = 0; w < 6; w++)
        send_words.push_back({$urandom, $urandom});

    // A packet longer than its header's SIZE, with a good CRC, sent so
    // until the switch refuses it
    if (packet.inject == 3) begin
      while (send_words.size() < 35)
        send_words.push_back({$urandom, $urandom});
      send_words[34][15:0] = packet_crc(send_words);
    end

    spread_words = packet.spread && packet.sends == 0;
    spread_gap   = 0;
    ctl.scoreboard.transmitted(packet, send_words.size());
    if (ctl.measuring)
      ctl.offered_words_window += packet.length;
    sending    = 1;
    send_index = 0;
    corrupt    = ctl.corrupt_sop > 0 && packet.inject == 0;
    if (corrupt)
      ctl.corrupt_sop--;
    return symbol_block(DELIM_SOP, corrupt);
  endfunction

  function automatic logic [66:0] next_block();
    if ($realtime - last_progress > ctl.link_timeout_ns && outstanding.size() > 0 && !waiting_response) begin
      need_link_request = 1;
      last_progress     = $realtime;
      ctl.timeout_requests++;
    end
    if (waiting_response && $realtime - wait_since > ctl.link_timeout_ns && !need_link_request) begin
      need_link_request = 1;
      ctl.timeout_requests++;
    end

    if (sending) begin
      if (abort_send) begin
        sending    = 0;
        abort_send = 0;
        return symbol_block(DELIM_STOMP, 0);
      end
      if (ack_urgent())
        return symbol_block(DELIM_NOP, 0);
      if (send_index < send_words.size()) begin
        // A spread packet sends one word per column
        if (spread_words && spread_gap > 0) begin
          spread_gap--;
          return control_block({TYPE_IDLE, 56'd0});
        end
        spread_gap = 3;
        send_index++;
        return data_block(send_words[send_index - 1]);
      end
      sending = 0;
      if (ctl.request_after_packets > 0) begin
        ctl.request_after_packets--;
        need_link_request = 1;
        return symbol_block(DELIM_EOP, 0);
      end
      if (can_start())
        return start_packet();
      return symbol_block(DELIM_EOP, 0);
    end

    if (need_restart) begin
      need_restart = 0;
      return symbol_block(DELIM_RESTART, 0);
    end
    if (need_link_request) begin
      if (ctl.trace)
        $display("[%0t] port %0d to switch: link-request", $time, port_index);
      need_link_request = 0;
      waiting_response  = 1;
      wait_since        = $realtime;
      return symbol_block(DELIM_LINK_REQUEST, 0);
    end
    if (can_start())
      return start_packet();
    if (ctl.corrupt_nop > 0) begin
      ctl.corrupt_nop--;
      return symbol_block(DELIM_NOP, 1);
    end
    if (ack_due())
      return symbol_block(DELIM_NOP, 0);
    return control_block({TYPE_IDLE, 56'd0});
  endfunction

  function automatic void make_column();
    logic [3:0][66:0] column;
    if (!stream_on) begin
      for (int l = 0; l < 4; l++)
        column[l] = control_block({TYPE_IDLE, 56'd0});
    end else if (align_count == 0) begin
      for (int l = 0; l < 4; l++)
        column[l] = control_block({TYPE_ALIGN, 56'd0});
    end else begin
      for (int l = 0; l < 4; l++) begin
        block_lane = l;
        column[l]  = next_block();
      end
    end
    if (stream_on)
      align_count = (align_count + 1) % 256;
    columns.push_back(column);
  endfunction

  // Restart the column stream with an ALIGN column, as after a partner reset
  task automatic retrain();
    stream_on   = 1;
    align_count = 0;
  endtask

  // Forget link state after a core reset of the switch
  task automatic link_reset();
    for (int i = outstanding.size() - 1; i >= 0; i--)
      ctl.send_queue.push_front(outstanding[i].packet);
    outstanding.delete();
    ack_queue.delete();
    next_ack_id       = 0;
    rx_expected       = 0;
    sending           = 0;
    need_restart      = 0;
    need_link_request = 0;
    waiting_response  = 0;
    retry_stopped     = 0;
    error_stopped     = 0;
    in_packet         = 0;
    ctl.rx_aligned    = 0;
    last_progress     = $realtime;
  endtask

  // Lane output, scrambled in the lane's own clock domain
  for (genvar l = 0; l < 4; l++) begin : lane_out
    always @(negedge lane_clock[l]) begin
      longint      index;
      logic [66:0] block;
      logic [63:0] payload;
      logic        bit_value;
      index = lane_cycle[l] - ctl.skew_columns[l];
      lane_cycle[l]++;
      if (index < 0) begin
        block = control_block({TYPE_IDLE, 56'd0});
      end else begin
        while (column_base + columns.size() <= index)
          make_column();
        block = columns[index - column_base][l];
        trim_columns();
      end
      payload = block[63:0];
      for (int i = 0; i < 64; i++) begin
        bit_value = payload[i] ^ scramble_state[l][38] ^ scramble_state[l][57];
        scramble_state[l] = {scramble_state[l][56:0], bit_value};
        payload[i] = bit_value;
      end
      lane_data[l] <= {block[66:64], payload};
    end

    assign rx_data[l] = lane_data[l];
  end

  function automatic void trim_columns();
    longint oldest;
    oldest = lane_cycle[0] - ctl.skew_columns[0];
    for (int l = 1; l < 4; l++)
      if (lane_cycle[l] - ctl.skew_columns[l] < oldest)
        oldest = lane_cycle[l] - ctl.skew_columns[l];
    while (columns.size() > 0 && column_base < oldest - 1) begin
      void'(columns.pop_front());
      column_base++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Acknowledgments from the switch
  // --------------------------------------------------------------------------

  function automatic int outstanding_position(int ack_id);
    if (outstanding.size() == 0)
      return -1;
    for (int i = 0; i < outstanding.size(); i++)
      if (outstanding[i].ack_id == ack_id)
        return i;
    return -1;
  endfunction

  function automatic void retire(int count);
    ctl.retired_packets += count;
    for (int i = 0; i < count; i++) begin
      ctl.scoreboard.accepted(outstanding[0].packet);
      void'(outstanding.pop_front());
    end
    last_progress = $realtime;
  endfunction

  function automatic void requeue_all();
    for (int i = outstanding.size() - 1; i >= 0; i--)
      ctl.send_queue.push_front(outstanding[i].packet);
    outstanding.delete();
    if (sending)
      abort_send = 1;
  endfunction

  function automatic void handle_ack(int stype0, int param);
    int position;
    position = outstanding_position(param);
    if (ctl.trace && stype0 != ACK_STATUS)
      $display("[%0t] port %0d from switch: stype0 %0d ackID %0d, outstanding %0d from %0d", $time, port_index,
               stype0, param, outstanding.size(), outstanding.size() > 0 ? outstanding[0].ack_id : -1);
    case (stype0)
      ACK_ACCEPTED: begin
        if (position < 0) begin
          if (!ctl.expect_rx_loss)
            fail($sformatf("packet-accepted(%0d) for no outstanding packet", param));
        end
        else
          retire(position + 1);
      end
      ACK_RETRY: begin
        ctl.seen_retries++;
        if (position < 0) begin
          fail($sformatf("packet-retry(%0d) for no outstanding packet", param));
        end else begin
          retire(position);
          requeue_all();
          next_ack_id  = param;
          need_restart = 1;
        end
      end
      ACK_NOT_ACCEPTED: begin
        ctl.seen_nacks++;
        if (position >= 0 && outstanding[position].packet.inject == 3) begin
          outstanding[position].packet.inject = 0;
          ctl.cut_packets++;
        end
        if (!waiting_response) begin
          need_link_request = 1;
          if (sending)
            abort_send = 1;
        end
      end
      ACK_LINK_RESPONSE: begin
        ctl.seen_link_responses++;
        if (waiting_response) begin
          waiting_response = 0;
          position = outstanding_position(param);
          if (position >= 0)
            retire(position);
          else if (param == next_ack_id)
            retire(outstanding.size());
          else
            fail($sformatf("link-response(%0d) outside the outstanding window", param));
          requeue_all();
          next_ack_id = param;
        end
      end
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Receive side (from the switch)
  // --------------------------------------------------------------------------

  function automatic void queue_ack(int stype0, int param, real delay, bit lost = 0);
    if (ctl.trace && stype0 != ACK_ACCEPTED)
      $display("[%0t] port %0d to switch: stype0 %0d ackID %0d", $time, port_index, stype0, param);
    ack_queue.push_back('{$realtime + delay, stype0, param, 1'b0, lost});
    ctl.quiet = 0;
  endfunction

  function automatic int key_of(logic [63:0] word);
    return int'(word[41:39]) * 65536 + int'(word[38:23]);
  endfunction

  function automatic void note_seen(int key);
    if (!first_index.exists(key)) begin
      first_index[key] = distinct_count;
      distinct_count++;
    end
  endfunction

  function automatic int pending_position(int key);
    foreach (pending_key[i])
      if (pending_key[i] == key)
        return i;
    return -1;
  endfunction

  // A packet seen while this side is stopped must come again
  function automatic void add_pending(logic [63:0] word);
    int key;
    key = key_of(word);
    note_seen(key);
    if (ctl.check_replay_order && pending_position(key) < 0) begin
      pending_key.push_back(key);
      pending_prio.push_back(int'(word[57:56]));
    end
  endfunction

  // Retransmissions leave highest priority first and in first order within
  // a priority, and no new packet at or below a waiting priority passes them
  function automatic void check_replay(int key, int prio);
    int position;
    position = pending_position(key);
    foreach (pending_key[i]) begin
      if (i == position)
        continue;
      if (pending_prio[i] > prio || (pending_prio[i] == prio && (position < 0 || i < position))) begin
        fail($sformatf("packet %0d/%0d prio %0d arrived before packet %0d/%0d prio %0d that waits for retransmission",
                       key / 65536, key % 65536, prio, pending_key[i] / 65536, pending_key[i] % 65536,
                       pending_prio[i]));
        break;
      end
    end
    if (position >= 0) begin
      pending_key.delete(position);
      pending_prio.delete(position);
    end
  endfunction

  function automatic void end_packet();
    int  ack_id;
    bit  do_retry;
    bit  do_nack;
    int  key;
    int  index;
    bit  was_pending;
    in_packet = 0;
    if (packet_words.size() == 0)
      return;
    if (retry_stopped || error_stopped) begin
      add_pending(packet_words[0]);
      return;
    end
    ack_id = int'(packet_words[0][63:58]);
    if (packet_words.size() > 35 || packet_remainder(packet_words) != 16'd0) begin
      if (!ctl.expect_rx_loss)
        fail($sformatf("packet with ackID %0d, %0d words, ended with a bad CRC (word 0 %h)", ack_id,
                     packet_words.size(), packet_words[0]));
      queue_ack(ACK_NOT_ACCEPTED, ack_id, 0.0);
      error_stopped = 1;
      stopped_since = $realtime;
      ctl.sent_nacks++;
      return;
    end
    if (ack_id != rx_expected) begin
      if (!ctl.expect_rx_loss)
        fail($sformatf("packet with ackID %0d while %0d expected", ack_id, rx_expected));
      queue_ack(ACK_NOT_ACCEPTED, ack_id, 0.0);
      error_stopped = 1;
      stopped_since = $realtime;
      ctl.sent_nacks++;
      return;
    end

    // Injected answers
    accepted_count++;
    do_retry = 0;
    do_nack  = 0;
    key      = key_of(packet_words[0]);
    note_seen(key);
    was_pending = pending_position(key) >= 0;
    if (ctl.check_replay_order)
      check_replay(key, int'(packet_words[0][57:56]));
    index = first_index[key];
    if (index < 32 && !answered_once.exists(key)) begin
      answered_once[key] = 1;
      do_retry = ctl.retry_index_mask[index];
      do_nack  = ctl.nack_index_mask[index];
    end
    if (packet_words[0][57:56] == 2'd3)
      ctl.high_seen = 1;
    if (ctl.retry_low_until_high && !ctl.high_seen && packet_words[0][57:56] == 2'd0)
      do_retry = 1;
    if (key == ctl.nack_key) begin
      ctl.nack_key = -1;
      do_nack      = 1;
    end
    if (do_retry || do_nack) begin
    end else if (ctl.retry_next > 0) begin
      ctl.retry_next--;
      do_retry = 1;
    end else if (ctl.nack_next > 0) begin
      ctl.nack_next--;
      do_nack = 1;
    end else if (ctl.retry_every > 0 && accepted_count % ctl.retry_every == 0) begin
      do_retry = 1;
    end else if (ctl.nack_every > 0 && accepted_count % ctl.nack_every == 0) begin
      do_nack = 1;
    end
    if ((do_retry || do_nack) && ctl.check_replay_order) begin
      if (was_pending) begin
        pending_key.push_front(key);
        pending_prio.push_front(int'(packet_words[0][57:56]));
      end else begin
        pending_key.push_back(key);
        pending_prio.push_back(int'(packet_words[0][57:56]));
      end
    end
    if (do_retry) begin
      queue_ack(ACK_RETRY, ack_id, 0.0);
      retry_stopped = 1;
      stopped_since = $realtime;
      ctl.sent_retries++;
      return;
    end
    if (do_nack) begin
      queue_ack(ACK_NOT_ACCEPTED, ack_id, 0.0);
      error_stopped = 1;
      stopped_since = $realtime;
      ctl.sent_nacks++;
      return;
    end

    // A lost accept reaches the switch with a bad CRC
    if (ctl.silent) begin
      ctl.silent_ack_id = ack_id;
    end else if (ctl.lose_accept_at == ctl.delivered_packets + 1) begin
      queue_ack(ACK_ACCEPTED, ack_id, ctl.ack_delay_ns, 1);
      if (ctl.retry_after_lost)
        ctl.retry_next = 1;
    end else begin
      queue_ack(ACK_ACCEPTED, ack_id, ctl.ack_delay_ns);
    end
    rx_expected = (rx_expected + 1) % 64;
    ctl.delivered_packets++;
    ctl.last_delivery_time = $realtime;
    if (ctl.measuring)
      ctl.delivered_words_window += packet_words.size();
    if (ctl.chain_watch) begin
      ctl.chain_keys.push_back(key);
      ctl.chain_linked.push_back(start_linked);
      ctl.chain_previous_end.push_back(start_previous_end);
    end
    ctl.scoreboard.deliver(int'(port_index), packet_words);
  endfunction

  function automatic void handle_symbol(logic [63:0] payload);
    int stype0;
    int param;
    int stype1;
    bit in_packet_before;
    if (payload[23:0] != symbol_crc(payload[63:24])) begin
      if (!ctl.expect_rx_loss)
        fail($sformatf("control symbol %h with a bad CRC", payload));
      return;
    end
    stype0 = int'(payload[55:52]);
    param  = int'(payload[51:46]);
    stype1 = int'(payload[39:36]);
    in_packet_before = in_packet;
    alone_after_word = stype1 == DELIM_NOP && stype0 == ACK_ACCEPTED && in_packet && !gap_after_word;
    if (stype0 != ACK_STATUS && ctl.answer_column < 0)
      ctl.answer_column = aligned_columns;
    handle_ack(stype0, param);
    case (stype1)
      DELIM_SOP: begin
        if (in_packet)
          end_packet();
        start_linked       = in_packet_before && !gap_after_word;
        start_previous_end = last_word_time;
        gap_after_word     = 0;
        in_packet = 1;
        packet_words.delete();
      end
      DELIM_EOP: begin
        if (in_packet)
          end_packet();
        gap_after_word = 1;
      end
      DELIM_STOMP: begin
        if (in_packet && packet_words.size() > 0 && (retry_stopped || error_stopped))
          add_pending(packet_words[0]);
        in_packet = 0;
        ctl.seen_stomps++;
      end
      DELIM_RESTART: begin
        if (in_packet && packet_words.size() > 0 && (retry_stopped || error_stopped))
          add_pending(packet_words[0]);
        in_packet     = 0;
        retry_stopped = 0;
        ctl.seen_restarts++;
      end
      DELIM_LINK_REQUEST: begin
        if (in_packet && packet_words.size() > 0 && (retry_stopped || error_stopped))
          add_pending(packet_words[0]);
        in_packet     = 0;
        retry_stopped = 0;
        error_stopped = 0;
        ctl.link_request_times.push_back($realtime);
        if (!ctl.silent) begin
          queue_ack(ACK_LINK_RESPONSE, rx_expected, ctl.response_delay_ns, ctl.lose_responses > 0);
          if (ctl.lose_responses > 0)
            ctl.lose_responses--;
        end
      end
      DELIM_NOP: ;
      default:
        fail($sformatf("control symbol with stype1 %0d", stype1));
    endcase
  endfunction

  function automatic void handle_block(logic [66:0] block);
    if (block[66:65] == HEADER_DATA) begin
      if (in_packet) begin
        packet_words.push_back(block[63:0]);
        if (alone_after_word)
          ctl.accepts_alone_inside++;
        alone_after_word = 0;
        last_word_time   = $realtime;
        gap_after_word   = 0;
        if (packet_words.size() > 40) begin
          fail("packet from the switch runs past 40 words");
          in_packet = 0;
        end
      end else if (!retry_stopped && !error_stopped && !ctl.expect_rx_loss) begin
        fail($sformatf("data block %h outside a packet", block[63:0]));
      end
    end else if (block[63:56] == TYPE_CSYM) begin
      handle_symbol(block[63:0]);
    end else if (block[63:56] == TYPE_IDLE || block[63:56] == TYPE_ALIGN) begin
      if (block[63:56] == TYPE_IDLE) begin
        gap_after_word   = 1;
        alone_after_word = 0;
      end
      if (block[63:56] == TYPE_IDLE && in_packet && !retry_stopped && !error_stopped) begin
        ctl.idle_inside++;
        if (packet_words.size() < 8)
          ctl.idle_inside_first_cell++;
      end
      if (block[55:0] != 56'd0)
        fail($sformatf("%s block with content %h", block[63:56] == TYPE_IDLE ? "IDLE" : "ALIGN", block[55:0]));
    end else begin
      if (!ctl.expect_rx_loss)
        fail($sformatf("control block of unknown type %h", block[63:56]));
    end
  endfunction

  function automatic void link_down(string reason);
    ctl.rx_aligned = 0;
    ctl.link_downs++;
    if (in_packet)
      in_packet = 0;
    if (!ctl.expect_rx_loss)
      fail($sformatf("transmit lanes lost alignment: %s", reason));
  endfunction

  function automatic bit is_align(logic [66:0] block);
    return block[66:65] == HEADER_CONTROL && block[63:56] == TYPE_ALIGN;
  endfunction

  // Outputs are judged only once the transmit reset has been released
  always @(negedge transmit_clock) if (ctl.tx_released) begin
    logic [66:0] block;
    logic [63:0] payload;
    logic        scrambled;
    logic [66:0] column[4];
    int          aligns;
    bit          bad_header;

    // Descramble every lane
    for (int l = 0; l < 4; l++) begin
      block = tx_data[l];
      if ($isunknown(block))
        block = '0;
      payload = block[64] ? ~block[63:0] : block[63:0];
      for (int i = 0; i < 64; i++) begin
        scrambled = payload[i];
        payload[i] = scrambled ^ descramble_state[l][38] ^ descramble_state[l][57];
        descramble_state[l] = {descramble_state[l][56:0], scrambled};
      end
      column[l] = {block[66:65], 1'b0, payload};
      lane_queue[l].push_back(column[l]);
      if (lane_queue[l].size() > 16)
        void'(lane_queue[l].pop_front());
    end

    // Nothing sent before a core reset may come out after it. Only headers
    // and block types are judged, because the first block after the reset
    // has wrong low payload bits while the descrambler still holds zeros.
    if (ctl.reset_quiet) begin
      if (is_align(column[0]) || is_align(column[1]) || is_align(column[2]) || is_align(column[3]))
        ctl.reset_quiet = 0;
      else
        for (int l = 0; l < 4; l++)
          if (column[l][66:65] == HEADER_DATA || (column[l][66:65] == HEADER_CONTROL && column[l][63:56] == TYPE_CSYM)) begin
            fail($sformatf("lane %0d carried %s between a core reset and the next ALIGN column", l,
                           column[l][66:65] == HEADER_DATA ? "a data block" : "a control symbol"));
            ctl.reset_quiet = 0;
            break;
          end
    end

    // Deskew on ALIGN columns
    if (!ctl.rx_aligned) begin
      aligns = 0;
      for (int l = 0; l < 4; l++) begin
        while (lane_queue[l].size() > 0 && !is_align(lane_queue[l][0])) begin
          block = lane_queue[l].pop_front();
          if (block[66:65] == HEADER_CONTROL && block[63:56] == TYPE_IDLE && block[55:0] != 56'd0)
            fail($sformatf("IDLE block with content %h on lane %0d before alignment", block[55:0], l));
        end
        if (lane_queue[l].size() > 0)
          aligns++;
      end
      if (aligns == 4) begin
        ctl.rx_aligned  = 1;
        aligned_columns = 0;
      end
    end

    while (ctl.rx_aligned && lane_queue[0].size() > 0 && lane_queue[1].size() > 0
           && lane_queue[2].size() > 0 && lane_queue[3].size() > 0) begin
      aligns     = 0;
      bad_header = 0;
      for (int l = 0; l < 4; l++) begin
        column[l] = lane_queue[l].pop_front();
        if (is_align(column[l]))
          aligns++;
        if (column[l][66:65] != HEADER_DATA && column[l][66:65] != HEADER_CONTROL)
          bad_header = 1;
      end
      if (bad_header)
        link_down("invalid sync header");
      else if (aligns != 0 && aligns != 4)
        link_down("ALIGN on some lanes of a column");
      else
        for (int l = 0; l < 4; l++)
          handle_block(column[l]);
      aligned_columns++;
    end
  end

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  initial begin
    for (int l = 0; l < 4; l++) begin
      scramble_state[l]   = '0;
      descramble_state[l] = '0;
      lane_cycle[l]       = 0;
      lane_data[l]        = control_block({TYPE_IDLE, 56'd0});
    end
    column_base   = 0;
    next_ack_id   = 0;
    rx_expected   = 0;
    last_progress = 0;
  end

  // Requests and status, once per lane 0 cycle
  always @(posedge lane_clock[0]) begin
    if (ctl.reset_request) begin
      ctl.reset_request = 0;
      link_reset();
    end
    if (ctl.retrain_request) begin
      ctl.retrain_request = 0;
      retrain();
    end

    // Packet-accepted for an ackID that the switch has not sent
    if (ctl.stray_accepts > 0) begin
      ctl.stray_accepts--;
      ack_queue.push_back('{$realtime, ACK_ACCEPTED, (rx_expected + 40) % 64, 1'b1, 1'b0});
    end

    // Stray packet-accepted at a fixed interval, 40 ackIDs past the packet
    // held without an answer
    if (ctl.stray_interval_ns > 0.0 && $realtime >= next_stray_time) begin
      ack_queue.push_back('{$realtime, ACK_ACCEPTED, (ctl.silent_ack_id + 40) % 64, 1'b1, 1'b0});
      ctl.stray_sent++;
      next_stray_time = $realtime + ctl.stray_interval_ns;
    end

    // Repeat a stop answer that the switch seems to have missed
    if ((retry_stopped || error_stopped) && $realtime - stopped_since > ctl.link_timeout_ns) begin
      queue_ack(error_stopped ? ACK_NOT_ACCEPTED : ACK_RETRY, rx_expected, 0.0);
      stopped_since = $realtime;
    end

    ctl.outstanding = outstanding.size();
    ctl.quiet = ctl.send_queue.size() == 0 && outstanding.size() == 0 && !sending && ack_queue.size() == 0
                && !waiting_response && !need_link_request && !need_restart;
  end

endmodule
