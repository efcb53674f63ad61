// ============================================================================
// swc_scoreboard.sv
// Packets, link coding and forwarding reference model
// ============================================================================

`timescale 1ns/1ps

package swc_tb_pkg;

  // --------------------------------------------------------------------------
  // Link coding
  // --------------------------------------------------------------------------

  localparam logic [1:0] HEADER_DATA    = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_IDLE      = 8'h1E;
  localparam logic [7:0] TYPE_ALIGN     = 8'h78;
  localparam logic [7:0] TYPE_CSYM      = 8'hB4;

  localparam int ACK_ACCEPTED      = 0;
  localparam int ACK_RETRY         = 1;
  localparam int ACK_NOT_ACCEPTED  = 2;
  localparam int ACK_STATUS        = 3;
  localparam int ACK_LINK_RESPONSE = 4;

  localparam int DELIM_SOP          = 0;
  localparam int DELIM_STOMP        = 1;
  localparam int DELIM_EOP          = 2;
  localparam int DELIM_RESTART      = 3;
  localparam int DELIM_LINK_REQUEST = 4;
  localparam int DELIM_NOP          = 7;

  localparam logic [3:0] FTYPE_BOUNDED = 4'd5;

  function automatic logic [23:0] symbol_crc(input logic [39:0] bits);
    logic [23:0] crc;
    logic        feedback;
    crc = 24'hFFFFFF;
    for (int i = 39; i >= 0; i--) begin
      feedback = crc[23] ^ bits[i];
      crc      = {crc[22:0], 1'b0};
      if (feedback)
        crc = crc ^ 24'h5D6DCB;
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_symbol(input int stype0, input int param0, input int stype1);
    logic [39:0] upper;
    upper = {TYPE_CSYM, stype0[3:0], param0[5:0], 6'd0, stype1[3:0], 12'd0};
    return {upper, symbol_crc(upper)};
  endfunction

  // CRC-16 over the top 'count' bits of a word, MSB first
  function automatic logic [15:0] packet_crc_step(input logic [15:0] crc_in, input logic [63:0] word, input int count);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 63; i > 63 - count; i--) begin
      feedback = crc[15] ^ word[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // CRC field of a packet's last word, ackID taken as 0
  function automatic logic [15:0] packet_crc(input logic [63:0] words[$]);
    logic [15:0] crc;
    logic [63:0] word;
    crc = 16'hFFFF;
    foreach (words[i]) begin
      word = words[i];
      if (i == 0)
        word[63:58] = 6'd0;
      crc = packet_crc_step(crc, word, i == words.size() - 1 ? 48 : 64);
    end
    return crc;
  endfunction

  // Remainder of a whole received packet, ackID taken as 0
  function automatic logic [15:0] packet_remainder(input logic [63:0] words[$]);
    logic [15:0] crc;
    logic [63:0] word;
    crc = 16'hFFFF;
    foreach (words[i]) begin
      word = words[i];
      if (i == 0)
        word[63:58] = 6'd0;
      crc = packet_crc_step(crc, word, 64);
    end
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Packet
  // --------------------------------------------------------------------------

  class swc_packet;
    int          source;
    int          serial;
    logic [1:0]  prio;
    logic [7:0]  dest_id;
    int          length;
    logic [63:0] words[$];
    int          allowed;
    bit          accepted;
    bit          delivered;
    bit          may_lose;
    int          inject;
    bit          spread;
    int          sends;
    bit          bounded;
    realtime     accepted_time;

    // Word 0 carries the source and serial so a delivery names its packet.
    // A bounded packet has ftype 5 and its length as SIZE, so admission
    // reserves exactly its cells; any other has ftype 0 and reserves five.
    function new(int source_port, int seq, int priority_level, int destination, int word_count,
                 bit size_in_header = 1);
      logic [15:0] crc;
      logic [63:0] word;
      logic [3:0]  ftype;
      source   = source_port;
      serial   = seq;
      prio     = 2'(priority_level);
      dest_id  = 8'(destination);
      length   = word_count;
      bounded  = size_in_header;
      ftype    = size_in_header ? FTYPE_BOUNDED : 4'd0;
      for (int w = 0; w < word_count; w++) begin
        if (w == 0)
          word = {6'd0, prio, 2'd0, ftype, dest_id, source_port[2:0], seq[15:0], word_count[5:0], 17'd0};
        else
          word = {$urandom, $urandom};
        words.push_back(word);
      end
      crc = 16'hFFFF;
      for (int w = 0; w < word_count - 1; w++)
        crc = packet_crc_step(crc, words[w], 64);
      crc = packet_crc_step(crc, words[word_count - 1], 48);
      words[word_count - 1][15:0] = crc;
    endfunction

    function int key();
      return source * 65536 + serial;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  class swc_scoreboard;
    swc_packet   packets[int];
    logic [3:0]  route[8][256];
    logic [3:0]  route_before[8][256];
    bit          route_writing[8][256];
    int          last_sequence[8][4][8];
    longint      offered_words;
    longint      delivered_words;
    longint      delivered_packets;
    int          errors;
    string       first_error;
    bit          lose_window;

    function new();
      foreach (route[n, d]) begin
        route[n][d]         = 4'd0;
        route_before[n][d]  = 4'd0;
        route_writing[n][d] = 0;
      end
      foreach (last_sequence[s, p, o])
        last_sequence[s][p][o] = -1;
      errors     = 0;
      first_error = "";
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors <= 12)
        $display("[%0t] CHECK %s", $time, message);
    endfunction

    function int entry_mask(logic [3:0] entry);
      if (entry[3])
        return 1 << entry[2:0];
      return 1 << 8;
    endfunction

    function int route_mask(int port, logic [7:0] dest);
      if (route_writing[port][dest])
        return entry_mask(route[port][dest]) | entry_mask(route_before[port][dest]);
      return entry_mask(route[port][dest]);
    endfunction

    // The switch commits a route write some time before the APB access
    // ends, so packets not yet acknowledged when the access starts, and
    // those made while it runs, may take either entry.
    function void route_write_start(int port, logic [7:0] dest, logic [3:0] entry);
      route_before[port][dest]  = route[port][dest];
      route_writing[port][dest] = 1;
      route[port][dest]         = entry;
      foreach (packets[k])
        if (packets[k].source == port && packets[k].dest_id == dest && !packets[k].accepted)
          packets[k].allowed |= route_mask(port, dest);
    endfunction

    function void route_write_end(int port, logic [7:0] dest);
      route_writing[port][dest] = 0;
    endfunction

    function void register_packet(swc_packet packet);
      packet.allowed = route_mask(packet.source, packet.dest_id);
      packet.may_lose = lose_window;
      packets[packet.key()] = packet;
    endfunction

    function void transmitted(swc_packet packet, int words);
      packet.sends++;
      offered_words += words;
    endfunction

    function void accepted(swc_packet packet);
      if (packet.accepted)
        fail($sformatf("port %0d packet %0d acknowledged twice by the switch", packet.source, packet.serial));
      packet.accepted      = 1;
      packet.accepted_time = $realtime;
    endfunction

    // Order is kept per ingress port, priority and output
    function void deliver(int output_port, logic [63:0] words[$]);
      swc_packet   packet;
      int          source;
      int          seq;
      int          key;
      logic [63:0] expected;
      logic [63:0] received;
      source = int'(words[0][41:39]);
      seq    = int'(words[0][38:23]);
      key    = source * 65536 + seq;
      if (!packets.exists(key)) begin
        fail($sformatf("output %0d delivered an unknown packet (word 0 %h)", output_port, words[0]));
        return;
      end
      packet = packets[key];
      if (packet.delivered) begin
        fail($sformatf("output %0d delivered port %0d packet %0d twice", output_port, source, seq));
        return;
      end
      packet.delivered = 1;
      if (((packet.allowed >> output_port) & 1) == 0)
        fail($sformatf("port %0d packet %0d (dest %0d) delivered at output %0d, route mask %h", source, seq,
                       packet.dest_id, output_port, packet.allowed));
      if (words.size() != packet.length)
        fail($sformatf("port %0d packet %0d delivered with %0d words, sent %0d", source, seq, words.size(), packet.length));
      else
        foreach (words[w]) begin
          expected = packet.words[w];
          received = words[w];
          if (w == 0) begin
            expected[63:58] = 6'd0;
            received[63:58] = 6'd0;
          end
          if (expected != received) begin
            fail($sformatf("port %0d packet %0d word %0d is %h, sent %h", source, seq, w, received, expected));
            break;
          end
        end
      if (seq <= last_sequence[source][packet.prio][output_port] && !packet.may_lose)
        fail($sformatf("output %0d delivered port %0d prio %0d packet %0d after packet %0d", output_port, source,
                       packet.prio, seq, last_sequence[source][packet.prio][output_port]));
      if (seq > last_sequence[source][packet.prio][output_port])
        last_sequence[source][packet.prio][output_port] = seq;
      delivered_words += packet.length;
      delivered_packets++;
    endfunction

    // Packets in the switch at a core reset may be lost
    function void core_reset_loss();
      foreach (packets[k])
        if (!packets[k].delivered)
          packets[k].may_lose = 1;
    endfunction

    function int missing();
      int count;
      count = 0;
      foreach (packets[k])
        if (packets[k].accepted && !packets[k].delivered && !packets[k].may_lose
            && ((packets[k].allowed >> 8) & 1) == 0) begin
          count++;
          if (count <= 4)
            fail($sformatf("port %0d packet %0d (dest %0d prio %0d) acknowledged but never delivered",
                           packets[k].source, packets[k].serial, packets[k].dest_id, packets[k].prio));
        end
      return count;
    endfunction

    function int unacknowledged();
      int count;
      count = 0;
      foreach (packets[k])
        if (!packets[k].accepted && packets[k].sends > 0)
          count++;
      return count;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Link partner settings and counters
  // --------------------------------------------------------------------------

  class swc_port_control;
    int            port;
    swc_scoreboard scoreboard;
    swc_packet     send_queue[$];

    // Clocks and lanes
    real           rx_period       = 6.497;
    real           tx_period       = 6.497;
    real           rx_phase[4]     = '{0.0, 0.0, 0.0, 0.0};
    int            skew_columns[4] = '{1, 1, 1, 1};

    // Link behaviour and injected faults
    real           ack_delay_ns    = 120.0;
    real           nop_after_ns    = 40.0;
    real           link_timeout_ns = 3000.0;
    bit            hold_acks;
    int            retry_next;
    int            nack_next;
    int            retry_every;
    int            nack_every;
    bit            retry_low_until_high;
    int            corrupt_sop;
    int            corrupt_nop;
    int            stray_accepts;

    // Packets taken without an answer, with link-requests ignored. Stray
    // packet-accepted symbols name the ackID 40 past the last such packet
    // and are sent at a fixed interval.
    bit            silent;
    int            silent_ack_id;
    real           stray_interval_ns;
    int            stray_sent;

    // Answers sent with a bad CRC: the accept of the n-th packet delivered,
    // optionally followed by a retry, and the next link-responses
    int            lose_accept_at;
    bit            retry_after_lost;
    int            lose_responses;

    // Link-requests sent right behind the next packets, each once that
    // packet's last word has gone
    int            request_after_packets;

    // Lane of every start-of-packet symbol, or -1 for the first free block
    int            start_lane = -1;

    // Set from inside a core reset until the next ALIGN column on the
    // transmit lanes, which may carry nothing but reset or IDLE blocks
    bit            reset_quiet;
    bit            expect_rx_loss;
    bit            tx_released;
    bit            trace;

    // Requests to the partner
    bit            retrain_request;
    bit            reset_request;

    // Retransmission order checks and targeted answers. An index mask
    // picks packets by the order in which this output first saw them.
    bit            check_replay_order;
    bit [31:0]     retry_index_mask;
    bit [31:0]     nack_index_mask;
    int            nack_key = -1;
    real           response_delay_ns;

    // Idle blocks seen inside packets from the switch
    int            idle_inside;
    int            idle_inside_first_cell;

    // Packet-accepted symbols sent alone (stype1 nop) between two words of
    // one packet from the switch
    int            accepts_alone_inside;

    // Starts of packets delivered while chain_watch is set: the packet,
    // whether its start-of-packet ended the packet before it with no idle
    // block after that packet's last word, and the time of that word
    bit            chain_watch;
    int            chain_keys[$];
    bit            chain_linked[$];
    realtime       chain_previous_end[$];

    // Counters
    int            delivered_packets;
    int            retired_packets;
    int            sent_accept_symbols;
    int            sent_retry_symbols;
    int            sent_nack_symbols;
    bit            link_disturbed;
    longint        delivered_words_window;
    longint        offered_words_window;
    bit            measuring;
    int            sent_retries;
    int            sent_nacks;
    int            seen_retries;
    int            seen_nacks;
    int            seen_link_responses;
    int            seen_stomps;
    int            seen_restarts;
    int            cut_packets;
    int            link_downs;
    int            timeout_requests;
    realtime       last_delivery_time;
    int            errors;
    bit            rx_aligned;
    bit            high_seen;
    bit            quiet;
    int            outstanding;

    // Time of the last lost answer and of every link-request seen
    realtime       lost_answer_time;
    realtime       link_request_times[$];

    // First answer after the transmit lanes align: its column, counted
    // from the ALIGN column, or -1 while none has come
    int            answer_column = -1;

    function new(int port_number, swc_scoreboard board);
      port       = port_number;
      scoreboard = board;
    endfunction
  endclass

endpackage
