// ============================================================================
// swc_read_port.sv
// Output scheduler and cell reader of one output
// ============================================================================

module swc_read_port (
  input  logic            clk,
  input  logic            rst,

  // This output's four queues
  input  logic [3:0]      queue_valid,
  input  logic [3:0][7:0] queue_head,
  input  logic [3:0]      queue_head_open,
  input  logic [3:0][2:0] queue_head_src,
  input  logic [3:0][7:0] queue_tail,
  input  logic [3:0]      queue_tail_open,
  input  logic [3:0][5:0] queue_tail_len,
  input  logic [3:0]      queue_tail_bad,
  input  logic [3:0]      queue_owed,
  input  logic [3:0]      queue_pair,
  input  logic [3:0][2:0] queue_tail_src,

  // Writer progress
  input  logic [7:0][5:0] writer_words,
  input  logic [7:0]      writer_ending,
  input  logic [7:0]      writer_bad,
  input  logic [7:0]      hand_valid,
  input  logic [7:0][7:0] hand_prev,
  input  logic [7:0][7:0] hand_next,

  // Egress side
  input  logic [3:0]      pause,
  input  logic            credit,
  input  logic            replay_valid,
  input  logic [7:0]      replay_cell,
  input  logic [5:0]      replay_len,

  // Bank request
  output logic            req_valid,
  output logic [2:0]      req_bank,
  input  logic            grant,
  output logic [7:0]      row,
  output logic            word_sop,
  output logic            word_eop,
  output logic [1:0]      word_prio,
  output logic            word_replay,
  output logic [5:0]      word_len,
  output logic            word_bad,

  // Link and descriptor reads
  output logic            link_req,
  output logic [7:0]      link_addr,
  input  logic            link_ack,
  input  logic            link_valid,
  input  logic [7:0]      link_data,
  output logic            desc_req,
  output logic [7:0]      desc_addr,
  input  logic            desc_ack,
  input  logic            desc_valid,
  input  logic [15:0]     desc_data,

  // Dequeue at the packet end
  output logic            deq_req,
  output logic [1:0]      deq_prio,
  output logic            deq_has_succ,
  output logic [7:0]      deq_succ,
  output logic [2:0]      deq_cells,
  input  logic            deq_ack
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DONE
  } mode_t;

  mode_t      mode;
  logic [1:0] prio;
  logic       replay;
  logic [7:0] head;
  logic [7:0] current;
  logic       current_valid;
  logic [7:0] cell_next;
  logic       next_ok;
  logic       link_busy;
  logic [5:0] word;
  logic [2:0] cells;
  logic       follow;
  logic [2:0] source;
  logic [5:0] len;
  logic       len_known;
  logic       bad;
  logic [7:0] succ;
  logic       succ_known;
  logic       desc_busy;
  logic [4:0] credits;
  logic       replay_pending;
  logic [7:0] replay_head;
  logic [5:0] replay_words;

  logic       follow_live;
  logic       hand_match;
  logic [7:0] hand_cell;
  logic       hand_ahead;
  logic       hand_here;
  logic [5:0] limit;
  logic [6:0] word_after;
  logic [6:0] cell_end;
  logic       crossing;
  logic       ok_stay;
  logic       ok_advance;
  logic       is_tail;
  logic       tail_closed;
  logic       pick_valid;
  logic [1:0] pick_prio;
  logic       idle_ready;
  logic       done_pick;
  logic       take_pick;
  logic       take_replay;
  logic       withdraw;
  logic       pick_closed;
  logic [5:0] pick_words;
  logic       succ_ready;
  logic [7:0] succ_cell;
  logic       same_pick;
  logic       start_pick;
  logic [7:0] start_head;
  logic       start_open;
  logic [2:0] start_source;
  logic       start_closed;
  logic [5:0] start_len;
  logic       start_bad;
  logic [5:0] start_words;
  logic       start_known;

  logic       ahead_valid;
  logic       ahead_pending;
  logic [7:0] ahead_head;
  logic [5:0] ahead_len;
  logic       ahead_bad;
  logic [7:0] ahead_succ;
  logic       other_valid;
  logic [1:0] other_prio;
  logic       ahead_want;
  logic [7:0] ahead_target;
  logic       desc_own;
  logic       desc_ahead;

  // ------------------------------------------------------------------------
  // Words that may be read
  // ------------------------------------------------------------------------
  // A packet still being written is read only up to the writer's count. A
  // closed packet waits for its length, so its last word is always marked.
  // A credit that arrives with a grant covers the next request.
  assign follow_live = follow && queue_head_open[prio];
  assign limit       = len_known ? len : (follow_live ? writer_words[source] : 6'd0);
  assign word_after  = {1'b0, word} + 7'd1;
  assign cell_end    = {1'b0, word | 6'd7} + 7'd1;
  assign crossing    = word[2:0] == 3'd7;
  assign ok_stay     = mode == READ && current_valid && {1'b0, word} < {1'b0, limit} && credits != 5'd0;
  assign ok_advance  = mode == READ && word_after < {1'b0, limit} && (!crossing || next_ok || hand_ahead)
                       && (credits > 5'd1 || credit);
  assign is_tail     = queue_tail[prio] == head;
  assign tail_closed = is_tail && !queue_tail_open[prio];

  // Grant outputs
  assign row         = current;
  assign word_sop    = word == 6'd0;
  assign word_eop    = len_known && word_after == {1'b0, len};
  assign word_prio   = replay ? 2'd0 : prio;
  assign word_replay = replay;
  assign word_len    = len;
  assign word_bad    = bad;

  // Hand-off from the writer
  // A reader on a packet still being written takes the next cell from the
  // writer when the hand-off names its own cell as the one before. A reader
  // that joined after that hand-off reads the link, which the writer has
  // written before it hands off again. While a crossing waits, current
  // still holds the cell before.
  assign hand_match = mode == READ && hand_valid[source] && hand_prev[source] == current;
  assign hand_cell  = hand_next[source];
  assign hand_ahead = hand_match && current_valid && !next_ok;
  assign hand_here  = hand_match && !current_valid;

  // Link and descriptor requests
  assign link_req  = mode == READ && !link_busy && !next_ok && !hand_ahead && !hand_here
                     && (current_valid ? cell_end < {1'b0, limit} : word < limit);
  assign link_addr = current;
  assign desc_own   = mode != IDLE && !replay && !(succ_ready && len_known) && !desc_busy && !follow_live
                      && !is_tail && !queue_owed[prio];
  assign desc_ahead = mode == READ && !desc_own && !desc_busy && ahead_want && !(ahead_valid && ahead_head == ahead_target);
  assign desc_req   = desc_own || desc_ahead;
  assign desc_addr  = desc_own ? head : ahead_target;

  // Successor of the packet being read
  assign succ_ready = succ_known || !replay && queue_pair[prio];
  assign succ_cell  = succ_known ? succ : queue_tail[prio];

  // Dequeue
  assign deq_req      = mode == DONE && !replay && (succ_ready || is_tail);
  assign deq_prio     = prio;
  assign deq_has_succ = succ_ready;
  assign deq_succ     = succ_cell;
  assign deq_cells    = cells;

  // Strict priority pick, 3 highest. While a packet is dequeued its own
  // queue is left out, because its head moves only at the next edge.
  always_comb begin
    pick_valid = 1'b0;
    pick_prio  = '0;
    for (int level = 0; level < 4; level++)
      if (queue_valid[level] && !pause[level] && !(mode == DONE && prio == 2'(level))) begin
        pick_valid = 1'b1;
        pick_prio  = 2'(level);
      end
  end

  // A packet picked before its priority was paused is withdrawn if its
  // first word has not been granted yet, so no new packet of a paused
  // priority leaves later than a fixed number of cycles after the pause.
  // A withdrawn packet waits in IDLE for its link or descriptor read.
  assign withdraw   = mode == READ && !replay && word == 6'd0 && !grant && pause[prio];
  assign idle_ready = mode == IDLE && !link_busy && !desc_busy;

  // The next packet is picked in the dequeue cycle when its queue is not
  // the one dequeued or outranks that queue's successor. A queued packet
  // of a priority that the pause leaves open goes ahead of a pending
  // replay, because a partner may retry the replays until it sees a
  // packet of higher priority.
  assign done_pick  = mode == DONE && !replay && deq_ack && !link_busy && !desc_busy
                      && pick_valid && (!deq_has_succ || pick_prio > prio);
  assign take_pick  = idle_ready && pick_valid || done_pick;

  // A successor at its queue's tail is started in the dequeue cycle from
  // the tail state, which saves the cycle in IDLE between two packets of
  // one queue.
  assign same_pick  = mode == DONE && !replay && deq_ack && deq_has_succ && !link_busy && !desc_busy
                      && !pause[prio] && (succ_cell == queue_tail[prio] || ahead_valid && ahead_head == succ_cell)
                      && !(pick_valid && pick_prio > prio);
  assign start_pick = take_pick || same_pick;
  assign take_replay = idle_ready && replay_pending && !pick_valid;

  // A closed packet at its queue's tail has its length in the queue
  // state, so its first word is requested at the pick.
  assign pick_closed = queue_tail[pick_prio] == queue_head[pick_prio] && !queue_tail_open[pick_prio]
                       && !queue_head_open[pick_prio];
  assign pick_words  = writer_words[queue_head_src[pick_prio]];

  // Descriptor read ahead. While a packet is read, the descriptor of the
  // packet expected next is fetched, so that a closed packet behind others
  // in its queue starts without waiting for its length.
  always_comb begin
    other_valid = 1'b0;
    other_prio  = '0;
    for (int level = 0; level < 4; level++)
      if (queue_valid[level] && !pause[level] && 2'(level) != prio) begin
        other_valid = 1'b1;
        other_prio  = 2'(level);
      end
  end

  always_comb begin
    ahead_want   = 1'b0;
    ahead_target = queue_head[other_prio];
    if (mode != IDLE && !replay) begin
      if (other_valid && (other_prio > prio || !succ_ready)) begin
        ahead_want = !queue_head_open[other_prio] && queue_head[other_prio] != queue_tail[other_prio]
                     && !queue_owed[other_prio];
      end else if (succ_ready) begin
        ahead_target = succ_cell;
        ahead_want   = succ_cell != queue_tail[prio] && !queue_owed[prio];
      end
    end
  end

  // Packet started at the pick
  always_comb begin
    if (same_pick && succ_cell != queue_tail[prio]) begin
      start_head   = succ_cell;
      start_open   = 1'b0;
      start_source = queue_tail_src[prio];
      start_closed = 1'b0;
    end else if (same_pick) begin
      start_head   = queue_tail[prio];
      start_open   = queue_tail_open[prio];
      start_source = queue_tail_src[prio];
      start_closed = !queue_tail_open[prio];
    end else begin
      start_head   = queue_head[pick_prio];
      start_open   = queue_head_open[pick_prio];
      start_source = queue_head_src[pick_prio];
      start_closed = pick_closed;
    end
    start_len   = same_pick ? queue_tail_len[prio] : queue_tail_len[pick_prio];
    start_bad   = same_pick ? queue_tail_bad[prio] : queue_tail_bad[pick_prio];
    start_words = writer_words[start_source];
    start_known = ahead_valid && ahead_head == start_head && !start_open && !start_closed;
  end

  // ------------------------------------------------------------------------
  // Read-ahead descriptor
  // ------------------------------------------------------------------------
  // The entry is dropped at every packet start. The packet it describes can
  // leave its queue only through this reader's own pick, so the entry never
  // outlives the cell it names.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid   <= 1'b0;
      ahead_pending <= 1'b0;
      ahead_head    <= '0;
      ahead_len     <= '0;
      ahead_bad     <= 1'b0;
      ahead_succ    <= '0;
    end else begin
      if (desc_ack && desc_ahead) begin
        ahead_pending <= 1'b1;
        ahead_valid   <= 1'b0;
        ahead_head    <= ahead_target;
      end
      if (desc_valid && ahead_pending) begin
        ahead_pending <= 1'b0;
        ahead_valid   <= 1'b1;
        ahead_succ    <= desc_data[15:8];
        ahead_len     <= desc_data[7:2];
        ahead_bad     <= desc_data[1];
      end
      if (start_pick || take_replay)
        ahead_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Credits and replay requests
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      credits        <= 5'(swc_pkg::EGR_CREDITS);
      replay_pending <= 1'b0;
      replay_head    <= '0;
      replay_words   <= '0;
    end else begin
      // The grant comes late in the cycle, so it only selects between
      // counts formed from the register.
      if (grant && !credit)
        credits <= credits - 5'd1;
      else if (credit && !grant)
        credits <= credits + 5'd1;
      if (replay_valid) begin
        replay_pending <= 1'b1;
        replay_head    <= replay_cell;
        replay_words   <= replay_len;
      end else if (take_replay) begin
        replay_pending <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Packet reader
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      mode       <= IDLE;
      prio       <= '0;
      replay     <= 1'b0;
      head       <= '0;
      current       <= '0;
      current_valid <= 1'b0;
      cell_next  <= '0;
      next_ok    <= 1'b0;
      link_busy  <= 1'b0;
      word       <= '0;
      cells      <= '0;
      follow     <= 1'b0;
      source     <= '0;
      len        <= '0;
      len_known  <= 1'b0;
      bad        <= 1'b0;
      succ       <= '0;
      succ_known <= 1'b0;
      desc_busy  <= 1'b0;
      req_valid  <= 1'b0;
      req_bank   <= '0;
    end else begin
      case (mode)
        IDLE: begin
          next_ok    <= 1'b0;
          succ_known <= 1'b0;
          word       <= '0;
          cells      <= 3'd1;
          current_valid <= 1'b1;
          if (link_valid)
            link_busy <= 1'b0;
          if (desc_valid)
            desc_busy <= 1'b0;
          if (take_replay) begin
            mode      <= READ;
            replay    <= 1'b1;
            head      <= replay_head;
            current      <= replay_head;
            follow    <= 1'b0;
            len       <= replay_words;
            len_known <= 1'b1;
            bad       <= 1'b0;
            req_valid <= credits != 5'd0;
            req_bank  <= replay_head[2:0];
          end
        end

        READ, DONE: begin
          // Successor from the queue state
          if (!replay && !succ_known && queue_pair[prio]) begin
            succ       <= queue_tail[prio];
            succ_known <= 1'b1;
          end

          // End information
          if (!len_known && !replay) begin
            if (follow_live && writer_ending[source]) begin
              len       <= writer_words[source];
              bad       <= writer_bad[source];
              len_known <= 1'b1;
            end else if (!follow_live && tail_closed) begin
              len       <= queue_tail_len[prio];
              bad       <= queue_tail_bad[prio];
              len_known <= 1'b1;
            end
          end
          if (desc_ack)
            desc_busy <= 1'b1;
          if (desc_valid)
            desc_busy <= 1'b0;
          if (desc_valid && !ahead_pending) begin
            succ       <= desc_data[15:8];
            succ_known <= 1'b1;
            if (!len_known) begin
              len       <= desc_data[7:2];
              bad       <= desc_data[1];
              len_known <= 1'b1;
            end
          end

          // Cell chain
          if (link_ack)
            link_busy <= 1'b1;
          if (grant && crossing && !word_eop) begin
            cells <= cells + 3'd1;
            if (next_ok) begin
              current <= cell_next;
              next_ok <= 1'b0;
            end else if (hand_ahead) begin
              current <= hand_cell;
            end else begin
              current_valid <= 1'b0;
            end
          end else if (hand_ahead) begin
            cell_next <= hand_cell;
            next_ok   <= 1'b1;
          end
          if (hand_here) begin
            current       <= hand_cell;
            current_valid <= 1'b1;
          end
          if (link_valid) begin
            link_busy <= 1'b0;
            if (!current_valid || (grant && crossing && !next_ok)) begin
              current       <= link_data;
              current_valid <= 1'b1;
            end else begin
              cell_next <= link_data;
              next_ok   <= 1'b1;
            end
          end

          // Word requests
          if (grant) begin
            word <= word_after[5:0];
            if (word_eop) begin
              mode      <= DONE;
              req_valid <= 1'b0;
            end else begin
              req_valid <= ok_advance;
              req_bank  <= !crossing ? req_bank + 3'd1 : next_ok ? cell_next[2:0] : hand_cell[2:0];
            end
          end else begin
            req_valid <= ok_stay;
            req_bank  <= current[2:0] + word[2:0];
          end

          if (mode == DONE && (replay || deq_ack)) begin
            mode   <= IDLE;
            replay <= 1'b0;
          end

          if (withdraw) begin
            mode      <= IDLE;
            req_valid <= 1'b0;
          end
        end

        default: mode <= IDLE;
      endcase

      // Packet pick
      if (start_pick) begin
        mode          <= READ;
        replay        <= 1'b0;
        prio          <= same_pick ? prio : pick_prio;
        head          <= start_head;
        current       <= start_head;
        current_valid <= 1'b1;
        next_ok       <= 1'b0;
        succ_known    <= 1'b0;
        word          <= '0;
        cells         <= 3'd1;
        follow        <= start_open;
        source        <= start_source;
        if (start_known) begin
          len        <= ahead_len;
          bad        <= ahead_bad;
          len_known  <= 1'b1;
          succ       <= ahead_succ;
          succ_known <= 1'b1;
          req_valid  <= credits != 5'd0;
        end else if (start_closed) begin
          len       <= start_len;
          bad       <= start_bad;
          len_known <= 1'b1;
          req_valid <= credits != 5'd0;
        end else begin
          len       <= start_words;
          bad       <= writer_bad[start_source];
          len_known <= start_open && writer_ending[start_source];
          req_valid <= start_open && start_words != 6'd0 && credits != 5'd0;
        end
        req_bank <= start_head[2:0];
      end
    end
  end

endmodule
