// ============================================================================
// swc_egress_ctrl.sv
// Egress buffer, outstanding table, retry and replay
// ============================================================================

module swc_egress_ctrl (
  input  logic        core_clk,
  input  logic        core_rst,

  // Egress stream from the top (pin registers)
  input  logic        egr_valid,
  input  logic [63:0] egr_data,
  input  logic        egr_sop,
  input  logic        egr_eop,
  input  logic [7:0]  egr_cell,
  input  logic [1:0]  egr_prio,
  input  logic        egr_replay,
  input  logic [5:0]  egr_len,
  input  logic        egr_bad,
  output logic        egr_credit,
  output logic [3:0]  egr_pause,
  output logic        egr_rpl_valid,
  output logic [7:0]  egr_rpl_cell,
  output logic [5:0]  egr_rpl_len,

  // Cell returns
  output logic        ret_valid,
  output logic [7:0]  ret_cell,

  // Symbols from the link partner
  input  logic        rcs_valid,
  input  logic [3:0]  rcs_stype0,
  input  logic [5:0]  rcs_param0,

  // Items to the transmit link
  output logic        item_valid,
  output logic        item_control,
  output logic [3:0]  item_stype1,
  output logic [63:0] item_data,
  input  logic        item_ready,

  // Counter events
  output logic        ev_tx_pkt,
  output logic        ev_tx_retry,
  output logic        ev_tx_nack
);

  import swc_pkg::*;

  // The buffer holds the words of the credit loop (about 12 cycles at link
  // rate), a reader's wait for its bank slot and the start threshold, so
  // that the next packet can follow without an end-of-packet slot. More
  // credits would keep the outstanding table tight at a 150 ns round trip.
  localparam int BUFFER_WORDS = EGR_CREDITS;
  localparam int BUFFER_BITS  = $clog2(BUFFER_WORDS);
  localparam int ENTRIES      = 32;
  localparam int CELL_SLOTS   = 5;

  // Start a packet once this many of its words are buffered, enough to
  // cover a word's slot wait in the top at line rate. While credits are held
  // back for the table, a packet starts only when it is whole or fills the
  // buffer, so that it does not wait inside the packet.
  localparam logic [5:0] START_WORDS = 6'd9;

  // The top is assumed to see a pause within this many cycles. Credits are
  // then released beyond the table limit, because only replays and the rest
  // of started packets can use them.
  localparam logic [4:0] PAUSE_SETTLE = 5'd16;

  // Cycles to wait for an acknowledgment or a link-response
  localparam logic [11:0] RESPONSE_TIMEOUT = 12'd4095;

  // Entry states
  typedef enum logic [2:0] {
    ENTRY_FREE     = 3'd0,
    ENTRY_QUEUED   = 3'd1,
    ENTRY_SENT     = 3'd2,
    ENTRY_WAIT     = 3'd3,
    ENTRY_REQUEST  = 3'd4,
    ENTRY_RETURN   = 3'd5,
    ENTRY_CLAIMED  = 3'd6
  } entry_state_t;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_BODY,
    TX_END,
    TX_STOMP,
    TX_DISCARD
  } tx_state_t;

  typedef enum logic [1:0] {
    LINK_NORMAL,
    LINK_WAIT_RESPONSE,
    LINK_DRAIN
  } link_state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Egress buffer
  logic [63:0]            buffer_data  [BUFFER_WORDS];
  logic                   buffer_sop   [BUFFER_WORDS];
  logic                   buffer_eop   [BUFFER_WORDS];
  logic [4:0]             buffer_entry [BUFFER_WORDS];
  logic [BUFFER_WORDS-1:0] buffer_drop;
  logic [BUFFER_BITS-1:0] write_pointer;
  logic [BUFFER_BITS-1:0] read_pointer;
  logic [5:0]             buffer_count;
  logic [5:0]             eop_count;

  logic                   head_valid;
  logic [63:0]            head_data;
  logic                   head_sop;
  logic                   head_eop;
  logic [4:0]             head_entry;
  logic                   head_drop;
  logic                   pop;

  // Outstanding table
  entry_state_t           entry_state    [ENTRIES];
  entry_state_t           entry_next     [ENTRIES];
  logic                   entry_complete [ENTRIES];
  logic                   entry_bad      [ENTRIES];
  logic [1:0]             entry_prio     [ENTRIES];
  logic [5:0]             entry_len      [ENTRIES];
  logic [7:0]             entry_cells    [ENTRIES][CELL_SLOTS];
  logic [5:0]             table_head;
  logic [5:0]             table_tail;
  logic [5:0]             table_used;

  // Arrival
  logic [4:0]             arrival_entry;
  logic [5:0]             arrival_word;
  logic                   arrival_drop;
  logic                   arrival_replay;
  logic [4:0]             word_entry;
  logic [5:0]             word_index;
  logic                   word_drop;
  logic                   word_replay;
  logic                   allocate;

  // Acknowledgment
  logic [4:0]             ackid_map [ENTRIES];
  logic [5:0]             next_ackid;
  logic [5:0]             oldest_ackid;
  logic [5:0]             target_ackid;
  logic [5:0]             unacked;
  logic                   retire;

  // Link recovery
  link_state_t            link_state;
  logic [11:0]            response_timer;
  logic                   command_valid;
  logic [3:0]             command_stype1;
  logic                   recovery_flush;
  logic                   underrun_flush;
  logic                   flush;
  logic                   drain_end;
  logic [3:0]             order_hold;
  logic [3:0]             order_mask;

  // Transmit
  tx_state_t              tx_state;
  logic [4:0]             tx_entry;
  logic                   tx_first;
  logic                   tx_end_bad;
  logic                   start_ok;
  logic                   start_next;
  logic                   chain;
  logic                   item_accept;
  logic                   tx_event;
  logic [4:0]             tx_event_entry;
  entry_state_t           tx_event_state;

  // Replay requests
  logic [ENTRIES-1:0]     wait_mask [4];
  logic [3:0]             pending_prio;
  logic [ENTRIES-1:0]     oldest_mask;
  logic [ENTRIES-1:0]     oldest_mask_after_head;
  logic                   candidate_valid;
  logic [4:0]             candidate_entry;
  logic                   replay_outstanding;
  logic [4:0]             replay_entry;
  logic                   replay_answer_drop;
  logic [2:0]             request_hold;
  logic                   request;

  // Cell returns
  logic [ENTRIES-1:0]     return_mask;
  logic                   return_candidate_valid;
  logic [4:0]             return_candidate;
  logic                   return_busy;
  logic [4:0]             return_entry;
  logic [39:0]            return_cells;
  logic [2:0]             return_left;
  logic                   claim;
  logic                   return_done;

  // Credits
  logic [4:0]             credits_out;
  logic [4:0]             credits_owed;
  logic [6:0]             table_demand;
  logic                   table_tight;
  logic                   credits_flow;
  logic [4:0]             tight_count;
  logic                   credit;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [4:0] first_set(input logic [ENTRIES-1:0] mask);
    logic [4:0] index;
    index = '0;
    for (int position = ENTRIES - 1; position >= 0; position--)
      if (mask[position])
        index = 5'(position);
    return index;
  endfunction

  function automatic logic [2:0] cells_of(input logic [5:0] length);
    logic [2:0] count;
    count = length[5:3] + 3'(length[2:0] != 3'd0);
    if (count == 3'd0)
      count = 3'd1;
    return count;
  endfunction

  // ==========================================================================
  // Egress buffer
  // ==========================================================================

  assign head_valid = buffer_count != 6'd0;
  assign head_data  = buffer_data[read_pointer];
  assign head_sop   = buffer_sop[read_pointer];
  assign head_eop   = buffer_eop[read_pointer];
  assign head_entry = buffer_entry[read_pointer];
  assign head_drop  = buffer_drop[read_pointer];

  always_ff @(posedge core_clk) begin
    if (egr_valid) begin
      buffer_data[write_pointer]  <= egr_data;
      buffer_sop[write_pointer]   <= egr_sop;
      buffer_eop[write_pointer]   <= egr_eop;
      buffer_entry[write_pointer] <= word_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
      eop_count     <= '0;
      buffer_drop   <= '0;
    end else begin
      if (egr_valid)
        write_pointer <= (write_pointer == BUFFER_BITS'(BUFFER_WORDS - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == BUFFER_BITS'(BUFFER_WORDS - 1)) ? '0 : read_pointer + 1'b1;
      buffer_count <= buffer_count + 6'(egr_valid) - 6'(pop);
      eop_count    <= eop_count + 6'(egr_valid & egr_eop) - 6'(pop & head_eop);

      // A flush marks every held word, and the word written with it.
      if (flush)
        buffer_drop <= '1;
      if (egr_valid)
        buffer_drop[write_pointer] <= word_drop | flush;
    end
  end

  // ==========================================================================
  // Arrival from the top
  // ==========================================================================

  assign allocate    = egr_valid & egr_sop & ~egr_replay;
  assign word_entry  = !egr_sop ? arrival_entry : (egr_replay ? replay_entry : table_tail[4:0]);
  assign word_replay = egr_sop ? egr_replay : arrival_replay;
  assign word_index  = egr_sop ? 6'd0 : arrival_word + 6'd1;

  always_comb begin
    if (!egr_sop)
      word_drop = arrival_drop | flush;
    else if (egr_replay)
      word_drop = replay_answer_drop | flush;
    else
      word_drop = order_mask[egr_prio] | flush;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      arrival_entry  <= '0;
      arrival_word   <= '0;
      arrival_drop   <= 1'b0;
      arrival_replay <= 1'b0;
    end else if (egr_valid) begin
      arrival_entry  <= word_entry;
      arrival_word   <= word_index;
      arrival_drop   <= word_drop;
      arrival_replay <= word_replay;
    end else if (flush) begin
      arrival_drop <= 1'b1;
    end
  end

  // Entry fields written on first arrival only
  always_ff @(posedge core_clk) begin
    if (egr_valid && !word_replay) begin
      if (word_index[2:0] == 3'd0 && word_index[5:3] < 3'(CELL_SLOTS))
        entry_cells[word_entry][word_index[5:3]] <= egr_cell;
      if (egr_sop)
        entry_prio[word_entry] <= egr_prio;
      if (egr_eop)
        entry_len[word_entry] <= egr_len;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_complete[entry] <= 1'b0;
        entry_bad[entry]      <= 1'b0;
      end
    end else if (egr_valid && !word_replay) begin
      if (egr_sop) begin
        entry_complete[word_entry] <= egr_eop;
        entry_bad[word_entry]      <= egr_eop & egr_bad;
      end else if (egr_eop) begin
        entry_complete[word_entry] <= 1'b1;
        entry_bad[word_entry]      <= egr_bad;
      end
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================

  assign credits_flow = ~table_tight | (tight_count == PAUSE_SETTLE) | (buffer_count == 6'(BUFFER_WORDS));
  assign unacked      = next_ackid - oldest_ackid;
  assign start_ok = (link_state == LINK_NORMAL) & ~command_valid & ~recovery_flush & ~unacked[5]
                  & ((buffer_count >= START_WORDS) & credits_flow | (eop_count != 6'd0));

  // A packet ready behind a good one is started by its start-of-packet
  // symbol in place of the end-of-packet. The port then sends one delimiter
  // per packet and keeps pace with a partner that does the same. The window
  // check counts the ackID that the packet now ending takes at this symbol.
  assign start_next = head_valid & ~head_drop & head_sop & start_ok
                    & ~(entry_complete[head_entry] & entry_bad[head_entry]);
  assign chain      = (tx_state == TX_END) & ~tx_end_bad & ~command_valid & start_next & (unacked < 6'd31);

  always_comb begin
    item_valid   = 1'b0;
    item_control = 1'b1;
    item_stype1  = STYPE1_NOP;
    item_data    = head_data;
    pop          = 1'b0;

    case (tx_state)
      TX_IDLE: begin
        if (command_valid) begin
          item_valid  = 1'b1;
          item_stype1 = command_stype1;
        end else if (head_valid && (head_drop || !head_sop)) begin
          pop = 1'b1;
        end else if (head_valid && head_sop && start_ok && !(entry_complete[head_entry] && entry_bad[head_entry])) begin
          item_valid  = 1'b1;
          item_stype1 = STYPE1_SOP;
        end
      end

      // A packet whose next word is late is not stomped. The link carries
      // idle blocks inside the packet until the word arrives, because a
      // stomp and its replay cost far more slots than the wait, and the
      // output has no spare rate to win them back.
      TX_BODY: begin
        if (head_valid && !head_drop) begin
          item_valid   = 1'b1;
          item_control = 1'b0;
          if (tx_first)
            item_data = {next_ackid, head_data[57:0]};
          pop = item_ready;
        end else if (head_valid) begin
          item_valid  = 1'b1;
          item_stype1 = STYPE1_STOMP;
        end
      end

      TX_END: begin
        item_valid = 1'b1;
        if (chain)
          item_stype1 = STYPE1_SOP;
        else if (tx_end_bad)
          item_stype1 = STYPE1_STOMP;
        else
          item_stype1 = STYPE1_EOP;
      end

      TX_STOMP: begin
        item_valid  = 1'b1;
        item_stype1 = STYPE1_STOMP;
      end

      TX_DISCARD: begin
        pop = head_valid;
      end

      default: begin
      end
    endcase
  end

  assign item_accept    = item_valid & item_ready;
  assign underrun_flush = (tx_state == TX_BODY) & item_accept & item_control & ~recovery_flush;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tx_state   <= TX_IDLE;
      tx_entry   <= '0;
      tx_first   <= 1'b0;
      tx_end_bad <= 1'b0;
    end else begin
      case (tx_state)
        TX_IDLE: begin
          if (!command_valid && head_valid && !head_drop && head_sop && start_ok) begin
            tx_entry <= head_entry;
            if (entry_complete[head_entry] && entry_bad[head_entry]) begin
              tx_state <= TX_DISCARD;
            end else if (item_accept) begin
              tx_state <= TX_BODY;
              tx_first <= 1'b1;
            end
          end
        end

        TX_BODY: begin
          if (item_accept && item_control) begin
            tx_state <= TX_IDLE;
          end else if (recovery_flush) begin
            tx_state <= TX_STOMP;
          end else if (item_accept) begin
            tx_first <= 1'b0;
            if (head_eop) begin
              tx_state   <= TX_END;
              tx_end_bad <= entry_bad[tx_entry];
            end
          end
        end

        TX_END: begin
          if (item_accept && chain) begin
            tx_state <= TX_BODY;
            tx_entry <= head_entry;
            tx_first <= 1'b1;
          end else if (item_accept) begin
            tx_state <= TX_IDLE;
          end else if (recovery_flush && !tx_end_bad) begin
            tx_state <= TX_STOMP;
          end
        end

        TX_STOMP: begin
          if (item_accept)
            tx_state <= TX_IDLE;
        end

        TX_DISCARD: begin
          if (head_valid && head_eop)
            tx_state <= TX_IDLE;
        end

        default: tx_state <= TX_IDLE;
      endcase
    end
  end

  // Table updates from the transmit side
  always_comb begin
    tx_event       = 1'b0;
    tx_event_entry = tx_entry;
    tx_event_state = ENTRY_SENT;
    if (tx_state == TX_IDLE && !command_valid && head_valid && !head_drop && head_sop && start_ok
        && entry_complete[head_entry] && entry_bad[head_entry]) begin
      tx_event       = 1'b1;
      tx_event_entry = head_entry;
      tx_event_state = ENTRY_RETURN;
    end else if (tx_state == TX_END && item_accept) begin
      tx_event       = 1'b1;
      tx_event_state = tx_end_bad ? ENTRY_RETURN : ENTRY_SENT;
    end
  end

  // ==========================================================================
  // Acknowledgments and link recovery
  // ==========================================================================

  logic       symbol_accepted;
  logic       symbol_retry;
  logic       symbol_not_accepted;
  logic       symbol_response;
  logic [5:0] symbol_from_target;
  logic [5:0] next_from_target;
  logic       symbol_sent_window;
  logic       symbol_reach_window;
  logic       packet_ended;
  logic       ack_timeout;

  assign symbol_accepted     = rcs_valid & (rcs_stype0 == STYPE0_ACCEPTED);
  assign symbol_retry        = rcs_valid & (rcs_stype0 == STYPE0_RETRY);
  assign symbol_not_accepted = rcs_valid & (rcs_stype0 == STYPE0_NOT_ACCEPTED);
  assign symbol_response     = rcs_valid & (rcs_stype0 == STYPE0_LINK_RESPONSE);

  assign symbol_from_target  = rcs_param0 - target_ackid;
  assign next_from_target    = next_ackid - target_ackid;
  assign symbol_sent_window  = symbol_from_target < next_from_target;
  assign symbol_reach_window = symbol_from_target <= next_from_target;

  assign packet_ended   = tx_event & (tx_event_state == ENTRY_SENT);
  assign ack_timeout    = (link_state == LINK_NORMAL) & (response_timer == RESPONSE_TIMEOUT);
  assign recovery_flush = (link_state == LINK_NORMAL) & (symbol_retry | symbol_not_accepted | ack_timeout);
  assign flush          = recovery_flush | underrun_flush;
  assign drain_end      = (link_state == LINK_DRAIN) & (oldest_ackid == target_ackid) & ~command_valid
                        & (tx_state == TX_IDLE);
  assign retire         = oldest_ackid != target_ackid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_state     <= LINK_NORMAL;
      response_timer <= '0;
      command_valid  <= 1'b0;
      command_stype1 <= STYPE1_NOP;
      next_ackid     <= '0;
      oldest_ackid   <= '0;
      target_ackid   <= '0;
      order_hold     <= '0;
    end else begin
      if (packet_ended)
        next_ackid <= next_ackid + 6'd1;
      if (retire)
        oldest_ackid <= oldest_ackid + 6'd1;
      if (tx_state == TX_IDLE && command_valid && item_accept)
        command_valid <= 1'b0;
      if (underrun_flush)
        order_hold <= 4'd8;
      else if (order_hold != 4'd0)
        order_hold <= order_hold - 4'd1;

      if (symbol_accepted && symbol_sent_window)
        target_ackid <= rcs_param0 + 6'd1;

      case (link_state)
        LINK_NORMAL: begin
          // A lost acknowledgment is recovered by link-request once the
          // oldest packet has waited too long. Only a packet-accepted that
          // retires a packet restarts the wait.
          if ((symbol_accepted && symbol_sent_window) || unacked == 6'd0)
            response_timer <= '0;
          else
            response_timer <= response_timer + 12'd1;

          if (symbol_retry) begin
            link_state     <= LINK_DRAIN;
            command_valid  <= 1'b1;
            command_stype1 <= STYPE1_RESTART;
            order_hold     <= 4'd8;
            if (symbol_reach_window)
              target_ackid <= rcs_param0;
          end else if (symbol_not_accepted || ack_timeout) begin
            // The ackID of packet-not-accepted acknowledges nothing. The
            // link-response tells which packets arrived.
            link_state     <= LINK_WAIT_RESPONSE;
            response_timer <= '0;
            command_valid  <= 1'b1;
            command_stype1 <= STYPE1_LINK_REQUEST;
            order_hold     <= 4'd8;
          end
        end

        LINK_WAIT_RESPONSE: begin
          response_timer <= response_timer + 12'd1;
          if (symbol_response && symbol_reach_window) begin
            link_state   <= LINK_DRAIN;
            target_ackid <= rcs_param0;
          end else if (response_timer == RESPONSE_TIMEOUT) begin
            command_valid  <= 1'b1;
            command_stype1 <= STYPE1_LINK_REQUEST;
            response_timer <= '0;
          end
        end

        LINK_DRAIN: begin
          if (drain_end) begin
            link_state <= LINK_NORMAL;
            next_ackid <= target_ackid;
            order_hold <= 4'd8;
          end
        end

        default: link_state <= LINK_NORMAL;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (packet_ended)
      ackid_map[next_ackid[4:0]] <= tx_entry;
  end

  assign ev_tx_pkt   = retire;
  assign ev_tx_retry = symbol_retry;
  assign ev_tx_nack  = symbol_not_accepted;

  // ==========================================================================
  // Table states
  // ==========================================================================

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_next[entry] = entry_state[entry];

      // Broadcast moves
      if (flush && (entry_state[entry] == ENTRY_QUEUED || entry_state[entry] == ENTRY_REQUEST))
        entry_next[entry] = ENTRY_WAIT;
      if (drain_end && entry_state[entry] == ENTRY_SENT)
        entry_next[entry] = ENTRY_WAIT;
      if (entry_state[entry] == ENTRY_WAIT && entry_complete[entry] && entry_bad[entry])
        entry_next[entry] = ENTRY_RETURN;

      // Single events, the arrival last so that it wins
      if (request && candidate_entry == 5'(entry))
        entry_next[entry] = ENTRY_REQUEST;
      if (claim && return_candidate == 5'(entry))
        entry_next[entry] = ENTRY_CLAIMED;
      if (return_done && return_entry == 5'(entry))
        entry_next[entry] = ENTRY_FREE;
      if (retire && ackid_map[oldest_ackid[4:0]] == 5'(entry))
        entry_next[entry] = ENTRY_RETURN;
      if (tx_event && tx_event_entry == 5'(entry))
        entry_next[entry] = flush ? ENTRY_WAIT : tx_event_state;
      if (egr_valid && egr_sop && word_entry == 5'(entry))
        entry_next[entry] = word_drop ? ENTRY_WAIT : ENTRY_QUEUED;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (core_rst)
        entry_state[entry] <= ENTRY_FREE;
      else
        entry_state[entry] <= entry_next[entry];
    end
  end

  // Circular table in arrival order
  assign table_used = table_tail - table_head;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_head <= '0;
      table_tail <= '0;
    end else begin
      if (allocate)
        table_tail <= table_tail + 6'd1;
      if (table_head != table_tail && entry_state[table_head[4:0]] == ENTRY_FREE)
        table_head <= table_head + 6'd1;
    end
  end

  // ==========================================================================
  // Replay requests
  // ==========================================================================

  // Pass 1: masks of waiting entries per priority. A packet still arriving
  // counts, so that a lower priority is not replayed ahead of it. It is
  // requested only once whole.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int prio = 0; prio < 4; prio++)
        wait_mask[prio] <= '0;
      pending_prio <= '0;
    end else begin
      for (int prio = 0; prio < 4; prio++) begin
        pending_prio[prio] <= 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          wait_mask[prio][entry] <= entry_state[entry] == ENTRY_WAIT && !(entry_complete[entry] && entry_bad[entry])
                                  && entry_prio[entry] == 2'(prio);
          if ((entry_state[entry] == ENTRY_WAIT || entry_state[entry] == ENTRY_REQUEST)
              && entry_prio[entry] == 2'(prio))
            pending_prio[prio] <= 1'b1;
        end
      end
    end
  end

  // Pass 2: highest priority, then oldest from the table head. Packets of
  // one priority are never reordered, so arrival order is their ackID order.
  always_comb begin
    if (wait_mask[3] != '0)
      oldest_mask = wait_mask[3];
    else if (wait_mask[2] != '0)
      oldest_mask = wait_mask[2];
    else if (wait_mask[1] != '0)
      oldest_mask = wait_mask[1];
    else
      oldest_mask = wait_mask[0];
    for (int entry = 0; entry < ENTRIES; entry++)
      oldest_mask_after_head[entry] = oldest_mask[entry] & (5'(entry) >= table_head[4:0]);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      candidate_valid <= 1'b0;
      candidate_entry <= '0;
    end else begin
      candidate_valid <= oldest_mask != '0;
      if (oldest_mask_after_head != '0)
        candidate_entry <= first_set(oldest_mask_after_head);
      else
        candidate_entry <= first_set(oldest_mask);
    end
  end

  assign request = ~replay_outstanding & (link_state == LINK_NORMAL) & (request_hold == 3'd0) & ~flush
                 & candidate_valid & (entry_state[candidate_entry] == ENTRY_WAIT) & entry_complete[candidate_entry]
                 & ~entry_bad[candidate_entry];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      replay_outstanding <= 1'b0;
      replay_entry       <= '0;
      replay_answer_drop <= 1'b0;
      request_hold       <= '0;
      egr_rpl_valid      <= 1'b0;
      egr_rpl_cell       <= '0;
      egr_rpl_len        <= '0;
    end else begin
      egr_rpl_valid <= request;
      if (request) begin
        replay_outstanding <= 1'b1;
        replay_entry       <= candidate_entry;
        egr_rpl_cell       <= entry_cells[candidate_entry][0];
        egr_rpl_len        <= entry_len[candidate_entry];
      end else if (egr_valid && egr_sop && egr_replay) begin
        replay_outstanding <= 1'b0;
        replay_answer_drop <= 1'b0;
      end
      if (flush && replay_outstanding && !(egr_valid && egr_sop && egr_replay))
        replay_answer_drop <= 1'b1;

      if (request || flush || drain_end)
        request_hold <= 3'd4;
      else if (request_hold != 3'd0)
        request_hold <= request_hold - 3'd1;
    end
  end

  // ==========================================================================
  // Pause
  // ==========================================================================

  // A new packet at or below a pending replay priority is dropped on
  // arrival and replayed later, so it cannot overtake an older one.
  always_comb begin
    for (int prio = 0; prio < 4; prio++) begin
      order_mask[prio] = (link_state != LINK_NORMAL) | (order_hold != 4'd0);
      for (int higher = prio; higher < 4; higher++)
        order_mask[prio] = order_mask[prio] | pending_prio[higher];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      egr_pause <= '0;
    else
      egr_pause <= table_tight ? 4'hF : order_mask;
  end

  // ==========================================================================
  // Cell returns
  // ==========================================================================

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      return_mask[entry] = entry_state[entry] == ENTRY_RETURN;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      return_candidate_valid <= 1'b0;
      return_candidate       <= '0;
    end else begin
      return_candidate_valid <= return_mask != '0;
      return_candidate       <= first_set(return_mask);
    end
  end

  assign claim       = ~return_busy & return_candidate_valid & (entry_state[return_candidate] == ENTRY_RETURN);
  assign return_done = return_busy & (return_left == 3'd1);

  // The partition's pin register takes the return register directly
  assign ret_valid = return_busy;
  assign ret_cell  = return_cells[7:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      return_busy  <= 1'b0;
      return_entry <= '0;
      return_cells <= '0;
      return_left  <= '0;
    end else begin
      if (claim) begin
        return_busy  <= 1'b1;
        return_entry <= return_candidate;
        return_left  <= cells_of(entry_len[return_candidate]);
        for (int slot = 0; slot < CELL_SLOTS; slot++)
          return_cells[8 * slot +: 8] <= entry_cells[return_candidate][slot];
      end else if (return_busy) begin
        return_cells <= {8'd0, return_cells[39:8]};
        return_left  <= return_left - 3'd1;
        if (return_left == 3'd1)
          return_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Every word the top may still send could open a table entry, so a credit
  // goes out only while entries in use and credits out stay below the table
  // size. Once that limit is reached all priorities pause until the sum has
  // fallen by a margin, which keeps the pause from flickering.
  assign table_demand = 7'(table_used) + 7'(credits_out);
  assign credit       = ((credits_owed != 5'd0) | pop) & ((table_demand < 7'(ENTRIES)) | (tight_count == PAUSE_SETTLE));

  // A word's credit leaves in the cycle of its pop, and the partition's pin
  // register takes it directly. Each cycle more in the loop takes a word
  // from the next packet's start threshold.
  assign egr_credit   = credit;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credits_out  <= 5'(EGR_CREDITS);
      credits_owed <= '0;
      table_tight  <= 1'b0;
      tight_count  <= '0;
    end else begin
      credits_out  <= credits_out - 5'(egr_valid) + 5'(credit);
      credits_owed <= credits_owed + 5'(pop) - 5'(credit);
      if (table_demand >= 7'(ENTRIES))
        table_tight <= 1'b1;
      else if (table_demand <= 7'(ENTRIES - 6))
        table_tight <= 1'b0;
      if (!table_tight || egr_pause != 4'hF)
        tight_count <= '0;
      else if (tight_count != PAUSE_SETTLE)
        tight_count <= tight_count + 5'd1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A check starts once the core reset has been held for eight cycles:
  // from a random power-up state the counters hold arbitrary values until
  // then, and the reset synchronizer can give a shorter run of ones. The flag
  // loads nothing but the checks.
  bit [7:0] core_reset_history = '0;
  bit       core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    core_reset_history <= {core_reset_history[6:0], core_rst};
    if (&core_reset_history) core_reset_seen <= 1'b1;
  end

  buffer_no_overflow : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen)
    !(egr_valid && buffer_count == 6'(BUFFER_WORDS) && !pop));

  table_no_overflow : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen)
    !(allocate && table_used == 6'(ENTRIES)));

  replay_one_outstanding : assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen)
    !(request && replay_outstanding));

endmodule
