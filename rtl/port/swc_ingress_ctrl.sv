// ============================================================================
// swc_ingress_ctrl.sv
// Ingress tagging, credits and acknowledgments
// ============================================================================

module swc_ingress_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic        in_bad,
  input  logic        in_route_valid,
  input  logic [2:0]  in_route_port,

  input  logic        sym_restart,
  input  logic        sym_link_request,

  output logic        ing_valid,
  output logic [63:0] ing_data,
  output logic        ing_sop,
  output logic        ing_eop,
  output logic [2:0]  ing_dest,
  output logic [1:0]  ing_prio,
  output logic        ing_restart,
  output logic [5:0]  ing_len,
  output logic        ing_bad,
  input  logic        ing_credit,

  input  logic        adm_valid,
  input  logic [1:0]  adm_code,

  output logic        ack_valid,
  output logic [3:0]  ack_stype0,
  output logic [5:0]  ack_id,
  output logic        ack_more,
  input  logic        ack_ready,

  output logic        ev_rx_pkt,
  output logic        ev_rx_nack,
  output logic        ev_rx_retry,
  output logic        ev_route_miss
);

  import swc_pkg::*;

  localparam int RECORDS = 8;

  typedef enum logic [1:0] {
    INPUT_NORMAL,
    INPUT_RETRY_STOPPED,
    INPUT_ERROR_STOPPED
  } input_state_t;

  typedef enum logic [2:0] {
    PACKET_IDLE,
    PACKET_FORWARD,
    PACKET_STALL,
    PACKET_MISS,
    PACKET_DISCARD
  } packet_mode_t;

  typedef enum logic [1:0] {
    KIND_FORWARD,
    KIND_ROUTE_MISS,
    KIND_RETRY,
    KIND_NACK
  } record_kind_t;

  typedef enum logic [1:0] {
    VERDICT_NONE,
    VERDICT_ACCEPT,
    VERDICT_RETRY,
    VERDICT_NACK
  } verdict_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  input_state_t input_state;
  packet_mode_t packet_mode;
  logic [5:0]   expected;
  logic         epoch;
  logic [4:0]   credits;
  logic [5:0]   length;
  logic         close_pending;
  logic [63:0]  last_data;
  logic         restart_pending;
  logic         restart_request;
  logic         link_request;

  // Packet records in arrival order, each waiting for its end and, when
  // forwarded, for its admission result
  record_kind_t record_kind     [RECORDS];
  logic [5:0]   record_ackid    [RECORDS];
  logic [5:0]   record_expected [RECORDS];
  logic         record_open     [RECORDS];
  logic         record_bad      [RECORDS];
  logic         record_epoch    [RECORDS];
  logic [3:0]   record_head;
  logic [3:0]   record_tail;
  logic [2:0]   open_slot;

  logic [1:0]   admission      [RECORDS];
  logic [3:0]   admission_head;
  logic [3:0]   admission_tail;

  // --------------------------------------------------------------------------
  // Front: one decision per incoming word
  // --------------------------------------------------------------------------

  logic         credit_ok;
  logic [3:0]   records_used;
  logic         records_last;
  logic         send;
  logic         send_sop;
  logic         send_eop;
  logic         send_bad;
  logic [63:0]  send_data;
  logic         push;
  record_kind_t push_kind;
  logic         push_open;
  logic         push_bad;
  logic         close;
  logic         close_bad;
  logic         front_retry;
  logic         front_error;
  logic         advance;
  logic         stall_close;
  logic         close_done;
  packet_mode_t packet_mode_next;

  // Keep the last free record for a packet-retry. Its stop holds later
  // first words out until the records drain, so no packet goes unanswered
  // while the transmit side holds the answers back.
  assign credit_ok    = (credits != '0);
  assign records_used = record_tail - record_head;
  assign records_last = (records_used == 4'(RECORDS - 1));

  always_comb begin
    send             = 1'b0;
    send_sop         = 1'b0;
    send_eop         = 1'b0;
    send_bad         = 1'b0;
    send_data        = in_data;
    push             = 1'b0;
    push_kind        = KIND_FORWARD;
    push_open        = 1'b0;
    push_bad         = 1'b0;
    close            = 1'b0;
    close_bad        = 1'b0;
    front_retry      = 1'b0;
    front_error      = 1'b0;
    advance          = 1'b0;
    stall_close      = 1'b0;
    close_done       = 1'b0;
    packet_mode_next = packet_mode;

    if (in_valid & in_sop) begin
      packet_mode_next = in_eop ? PACKET_IDLE : PACKET_DISCARD;
      if (input_state != INPUT_NORMAL) begin
        push = 1'b0;
      end else if (in_data[63:58] != expected) begin
        push        = 1'b1;
        push_kind   = KIND_NACK;
        front_error = 1'b1;
      end else if (!credit_ok | records_last) begin
        push        = 1'b1;
        push_kind   = KIND_RETRY;
        front_retry = 1'b1;
      end else if (!in_route_valid) begin
        push             = 1'b1;
        push_kind        = KIND_ROUTE_MISS;
        push_open        = ~in_eop;
        push_bad         = in_bad;
        front_error      = in_eop & in_bad;
        advance          = 1'b1;
        packet_mode_next = in_eop ? PACKET_IDLE : PACKET_MISS;
      end else begin
        push             = 1'b1;
        push_kind        = KIND_FORWARD;
        push_open        = ~in_eop;
        push_bad         = in_bad;
        front_error      = in_eop & in_bad;
        advance          = 1'b1;
        send             = 1'b1;
        send_sop         = 1'b1;
        send_eop         = in_eop;
        send_bad         = in_bad;
        packet_mode_next = in_eop ? PACKET_IDLE : PACKET_FORWARD;
      end
    end else if (in_valid) begin
      case (packet_mode)
        PACKET_FORWARD: begin
          if (credit_ok) begin
            send      = 1'b1;
            send_eop  = in_eop;
            send_bad  = in_bad;
            close     = in_eop;
            close_bad = in_bad;
            front_error = in_eop & in_bad;
            if (in_eop)
              packet_mode_next = PACKET_IDLE;
          end else begin
            front_error      = 1'b1;
            stall_close      = in_eop;
            packet_mode_next = in_eop ? PACKET_IDLE : PACKET_STALL;
          end
        end
        PACKET_STALL: begin
          if (credit_ok) begin
            send             = 1'b1;
            send_eop         = 1'b1;
            send_bad         = 1'b1;
            close            = 1'b1;
            close_bad        = 1'b1;
            packet_mode_next = in_eop ? PACKET_IDLE : PACKET_DISCARD;
          end else begin
            stall_close      = in_eop;
            packet_mode_next = in_eop ? PACKET_IDLE : PACKET_STALL;
          end
        end
        PACKET_MISS: begin
          close       = in_eop;
          close_bad   = in_bad;
          front_error = in_eop & in_bad;
          if (in_eop)
            packet_mode_next = PACKET_IDLE;
        end
        PACKET_DISCARD: begin
          if (in_eop)
            packet_mode_next = PACKET_IDLE;
        end
        default: begin
          packet_mode_next = PACKET_IDLE;
        end
      endcase
    end

    // A stalled packet whose words ran out is closed by an extra word as
    // soon as a credit comes back, so the top sees its end.
    if (close_pending & credit_ok & ~send) begin
      send       = 1'b1;
      send_data  = last_data;
      send_eop   = 1'b1;
      send_bad   = 1'b1;
      close      = 1'b1;
      close_bad  = 1'b1;
      close_done = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Resolver: one answer per record, in order
  // --------------------------------------------------------------------------

  logic       records_empty;
  logic       admission_ready;
  logic       ack_free;
  logic       resolve;
  logic [2:0] head;
  verdict_t   verdict;
  logic       verdict_miss;
  logic       respond;

  assign head            = record_head[2:0];
  assign records_empty   = (record_head == record_tail);
  assign admission_ready = (admission_head != admission_tail);
  assign ack_free        = ~ack_valid | ack_ready;
  assign resolve         = ~records_empty & ~record_open[head] & ack_free
                         & ((record_kind[head] != KIND_FORWARD) | admission_ready);

  always_comb begin
    verdict      = VERDICT_NONE;
    verdict_miss = 1'b0;
    case (record_kind[head])
      KIND_FORWARD: begin
        if (admission[admission_head[2:0]] == ADM_ACCEPTED)
          verdict = record_bad[head] ? VERDICT_NACK : VERDICT_ACCEPT;
        else if (admission[admission_head[2:0]] == ADM_RETRIED)
          verdict = VERDICT_RETRY;
      end
      KIND_ROUTE_MISS: begin
        verdict      = record_bad[head] ? VERDICT_NACK : VERDICT_ACCEPT;
        verdict_miss = ~record_bad[head];
      end
      KIND_RETRY: begin
        verdict = VERDICT_RETRY;
      end
      default: begin
        verdict = VERDICT_NACK;
      end
    endcase

    // Records behind a refused packet are resent by the partner anyway
    if (record_epoch[head] != epoch) begin
      verdict      = VERDICT_NONE;
      verdict_miss = 1'b0;
    end
  end

  // A finished packet waits behind the answer being sent
  assign ack_more = ~records_empty & ~record_open[head];

  // Link-request and restart-from-retry act once every record is answered
  assign respond = records_empty & ~close_pending & ack_free & ~(in_valid & in_sop);

  // --------------------------------------------------------------------------
  // Records and admission results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= '0;
      record_tail <= '0;
      open_slot   <= '0;
      for (int slot = 0; slot < RECORDS; slot++) begin
        record_kind[slot]     <= KIND_FORWARD;
        record_ackid[slot]    <= '0;
        record_expected[slot] <= '0;
        record_open[slot]     <= 1'b0;
        record_bad[slot]      <= 1'b0;
        record_epoch[slot]    <= 1'b0;
      end
    end else begin
      if (close) begin
        record_open[open_slot] <= 1'b0;
        record_bad[open_slot]  <= close_bad;
      end
      if (push) begin
        record_kind[record_tail[2:0]]     <= push_kind;
        record_ackid[record_tail[2:0]]    <= in_data[63:58];
        record_expected[record_tail[2:0]] <= expected;
        record_open[record_tail[2:0]]     <= push_open;
        record_bad[record_tail[2:0]]      <= push_bad;
        record_epoch[record_tail[2:0]]    <= epoch;
        record_tail                       <= record_tail + 1'b1;
        open_slot                         <= record_tail[2:0];
      end
      if (resolve)
        record_head <= record_head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      admission_head <= '0;
      admission_tail <= '0;
      for (int slot = 0; slot < RECORDS; slot++)
        admission[slot] <= ADM_ACCEPTED;
    end else begin
      if (adm_valid) begin
        admission[admission_tail[2:0]] <= adm_code;
        admission_tail                 <= admission_tail + 1'b1;
      end
      if (resolve & (record_kind[head] == KIND_FORWARD))
        admission_head <= admission_head + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Input state and expected ackID
  // --------------------------------------------------------------------------

  logic refuse;

  assign refuse = resolve & ((verdict == VERDICT_RETRY) | (verdict == VERDICT_NACK));

  always_ff @(posedge clk) begin
    if (rst) begin
      input_state     <= INPUT_NORMAL;
      expected        <= '0;
      epoch           <= 1'b0;
      restart_request <= 1'b0;
      link_request    <= 1'b0;
    end else begin
      if (sym_restart & (input_state == INPUT_RETRY_STOPPED))
        restart_request <= 1'b1;
      if (sym_link_request)
        link_request <= 1'b1;

      if (refuse) begin
        input_state <= (verdict == VERDICT_RETRY) ? INPUT_RETRY_STOPPED : INPUT_ERROR_STOPPED;
        expected    <= record_expected[head];
        epoch       <= ~epoch;
      end else if (respond & link_request) begin
        input_state     <= INPUT_NORMAL;
        link_request    <= 1'b0;
        restart_request <= 1'b0;
      end else if (respond & restart_request) begin
        input_state     <= INPUT_NORMAL;
        restart_request <= 1'b0;
      end else begin
        if (advance)
          expected <= expected + 1'b1;
        if (input_state == INPUT_NORMAL) begin
          if (front_retry)
            input_state <= INPUT_RETRY_STOPPED;
          else if (front_error)
            input_state <= INPUT_ERROR_STOPPED;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet tracking and credits
  // --------------------------------------------------------------------------

  logic [5:0] send_length;

  assign send_length = send_sop ? 6'd1 : length + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_mode   <= PACKET_IDLE;
      length        <= '0;
      close_pending <= 1'b0;
      last_data     <= '0;
      credits       <= 5'(ING_CREDITS);
    end else begin
      packet_mode <= packet_mode_next;
      if (send)
        length <= send_length;
      if (stall_close)
        close_pending <= 1'b1;
      else if (close_done)
        close_pending <= 1'b0;
      if (in_valid)
        last_data <= in_data;
      credits <= credits - 5'(send) + 5'(ing_credit);
    end
  end

  // Leaving either stopped state marks the next forwarded packet, so the
  // top never waits for a restart symbol that was lost with the link. Link
  // up alone sets no mark, because a packet still waiting for its
  // admission result may yet be retried, and a mark on the packet behind
  // it would let that one in first. The first packet after a core reset
  // is marked, which is harmless since the top's drop state is cleared too.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b1;
    end else begin
      if (respond & (link_request | restart_request))
        restart_pending <= 1'b1;
      else if (send & send_sop)
        restart_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_valid   <= 1'b0;
      ing_data    <= '0;
      ing_sop     <= 1'b0;
      ing_eop     <= 1'b0;
      ing_dest    <= '0;
      ing_prio    <= '0;
      ing_restart <= 1'b0;
      ing_len     <= '0;
      ing_bad     <= 1'b0;
    end else begin
      ing_valid   <= send;
      ing_data    <= send_data;
      ing_sop     <= send & send_sop;
      ing_eop     <= send & send_eop;
      ing_dest    <= in_route_port;
      ing_prio    <= in_data[57:56];
      ing_restart <= send & send_sop & restart_pending;
      ing_len     <= send_length;
      ing_bad     <= send & send_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid  <= 1'b0;
      ack_stype0 <= '0;
      ack_id     <= '0;
    end else if (resolve & (verdict != VERDICT_NONE)) begin
      ack_valid <= 1'b1;
      ack_id    <= record_ackid[head];
      case (verdict)
        VERDICT_ACCEPT: ack_stype0 <= STYPE0_ACCEPTED;
        VERDICT_RETRY:  ack_stype0 <= STYPE0_RETRY;
        default:        ack_stype0 <= STYPE0_NOT_ACCEPTED;
      endcase
    end else if (respond & link_request) begin
      ack_valid  <= 1'b1;
      ack_stype0 <= STYPE0_LINK_RESPONSE;
      ack_id     <= expected;
    end else if (ack_ready) begin
      ack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_rx_pkt     <= 1'b0;
      ev_rx_nack    <= 1'b0;
      ev_rx_retry   <= 1'b0;
      ev_route_miss <= 1'b0;
    end else begin
      ev_rx_pkt     <= resolve & (verdict == VERDICT_ACCEPT);
      ev_rx_nack    <= resolve & (verdict == VERDICT_NACK);
      ev_rx_retry   <= resolve & (verdict == VERDICT_RETRY);
      ev_route_miss <= resolve & verdict_miss;
    end
  end

endmodule
