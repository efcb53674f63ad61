// ============================================================================
// swc_write_port.sv
// Writes one port's packets into buffer cells
// ============================================================================

module swc_write_port
  import swc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // Staging FIFO head and the word entering it
  input  logic [4:0] count,
  input  logic       head_sop,
  input  logic       head_eop,
  input  logic [4:0] head_queue,
  input  logic       head_bad,
  input  logic [1:0] head_code,
  input  logic       next_sop,
  input  logic [4:0] next_queue,
  input  logic [1:0] next_code,
  input  logic       push,
  input  logic       push_sop,
  input  logic       push_eop,
  input  logic [4:0] push_queue,
  input  logic [1:0] push_code,
  output logic       pop,

  // Spare cell
  input  logic       spare_valid,
  input  logic [7:0] spare_cell,
  input  logic       map_empty,
  output logic       take,
  output logic       release_spare,
  output logic [2:0] preferred,

  // Bank request
  output logic       req_valid,
  output logic [2:0] req_bank,
  input  logic       grant,
  output logic [7:0] row,

  // Progress seen by the readers and the queue manager
  output logic       open,
  output logic       ending,
  output logic [7:0] head_cell,
  output logic [5:0] words,

  // Queue manager requests
  output logic       enq_req,
  output logic [4:0] queue,
  input  logic       enq_ack,
  output logic       end_req,
  output logic [7:0] end_head,
  output logic [4:0] end_queue,
  output logic [5:0] end_len,
  output logic       end_bad,
  output logic [2:0] end_cells,
  input  logic       end_ack,
  output logic       link_req,
  output logic [7:0] link_prev,
  output logic [7:0] link_next,
  input  logic       link_ack
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    FINISH,
    SKIP
  } mode_t;

  mode_t      mode;
  logic [7:0] this_cell;
  logic [5:0] written;
  logic [2:0] cells;
  logic       enq_waiting;
  logic       new_cell;
  logic       link_done;
  logic       link_stale;

  logic       peek_valid;
  logic       peek_sop;
  logic       peek_eop;
  logic [4:0] peek_queue;
  logic [1:0] peek_code;
  logic       from_head;
  logic       present;
  logic       next_present;
  logic       start;
  logic       follow_on;
  logic       after_sop;
  logic [4:0] after_queue;
  logic [1:0] after_code;
  logic       hand_over;
  logic       spare_ready;
  logic [5:0] next_word;

  // Word at the FIFO head, or the one entering an empty FIFO
  assign from_head  = count != 5'd0;
  assign peek_valid = from_head || push;
  assign peek_sop   = from_head ? head_sop : push_sop;
  assign peek_eop   = from_head ? head_eop : push_eop;
  assign peek_queue = from_head ? head_queue : push_queue;
  assign peek_code  = from_head ? head_code : push_code;

  // A word is at the head next cycle
  assign present      = from_head || push;
  assign next_present = count > 5'd1 || push;
  assign next_word    = written + 6'd1;

  // The spare is linked behind the current cell while that cell is written,
  // so a cell boundary costs no cycle. The link is requested only from the
  // cell's third word on, because the link RAM takes one write a cycle for
  // all ports and a packet that ends early in a cell needs no link there.
  assign spare_ready = spare_valid && link_done;

  // Word behind the head, from the FIFO or entering it
  assign after_sop   = count > 5'd1 ? next_sop : push_sop;
  assign after_queue = count > 5'd1 ? next_queue : push_queue;
  assign after_code  = count > 5'd1 ? next_code : push_code;

  // An accepted packet right behind a last word starts at that word's
  // grant, so back-to-back packets lose no cycle.
  assign follow_on = mode == WRITE && grant && head_eop && hand_over && !new_cell && spare_valid
                     && next_present && after_sop && after_code == ADM_ACCEPTED;

  assign start = mode == IDLE && peek_valid && peek_sop && peek_code == ADM_ACCEPTED && spare_valid;
  assign take  = start || follow_on || (grant && new_cell);

  // A finished packet is handed to the end registers once its enqueue is
  // done and the previous end has been taken, which keeps the queue
  // manager's order of enqueue and end for this port.
  assign hand_over = !ending && !enq_waiting;

  assign release_spare = mode == IDLE && !peek_valid && spare_valid && map_empty;
  assign preferred     = this_cell[2:0];
  assign row           = new_cell ? spare_cell : this_cell;
  assign enq_req       = enq_waiting && !ending;
  assign end_req       = ending;

  // Readers follow the oldest packet not yet ended in the queue manager
  assign words = ending ? end_len : written;

  always_comb begin
    pop = 1'b0;
    case (mode)
      IDLE:    pop = from_head && (!head_sop || head_code != ADM_ACCEPTED);
      WRITE:   pop = grant;
      SKIP:    pop = from_head;
      default: pop = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------------
  // Queue manager handshakes
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_waiting <= 1'b0;
      ending      <= 1'b0;
      end_head    <= '0;
      end_queue   <= '0;
      end_len     <= '0;
      end_bad     <= 1'b0;
      end_cells   <= '0;
    end else begin
      if (start || follow_on)
        enq_waiting <= 1'b1;
      else if (enq_ack)
        enq_waiting <= 1'b0;

      if (mode == WRITE && grant && head_eop && hand_over) begin
        ending    <= 1'b1;
        end_head  <= head_cell;
        end_queue <= queue;
        end_len   <= next_word;
        end_bad   <= head_bad;
        end_cells <= cells + 3'(new_cell);
      end else if (mode == FINISH && hand_over) begin
        ending    <= 1'b1;
        end_head  <= head_cell;
        end_queue <= queue;
        end_len   <= next_word;
        end_cells <= cells;
      end else if (end_ack) begin
        ending <= 1'b0;
      end
      if (mode == WRITE && grant && head_eop && !hand_over)
        end_bad <= head_bad;
    end
  end

  // ------------------------------------------------------------------------
  // Link write of the spare behind the current this_cell
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      link_req   <= 1'b0;
      link_prev  <= '0;
      link_next  <= '0;
      link_done  <= 1'b0;
      link_stale <= 1'b0;
    end else begin
      if (link_ack)
        link_req <= 1'b0;

      // A link still in flight when its spare is used or released is stale
      if (take || release_spare) begin
        link_done  <= 1'b0;
        link_stale <= link_req && !link_ack;
      end else if (link_ack) begin
        link_done  <= !link_stale;
        link_stale <= 1'b0;
      end else if (mode == WRITE && spare_valid && !link_req && !link_done && written[2:0] >= 3'd2) begin
        link_req  <= 1'b1;
        link_prev <= this_cell;
        link_next <= spare_cell;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Packet state and bank requests
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      mode      <= IDLE;
      this_cell      <= '0;
      written   <= '0;
      cells     <= '0;
      new_cell  <= 1'b0;
      req_valid <= 1'b0;
      req_bank  <= '0;
      open      <= 1'b0;
      head_cell <= '0;
      queue     <= '0;
    end else begin
      case (mode)
        IDLE: begin
          if (start) begin
            mode      <= WRITE;
            this_cell      <= spare_cell;
            head_cell <= spare_cell;
            written   <= '0;
            cells     <= 3'd1;
            new_cell  <= 1'b0;
            req_valid <= 1'b1;
            req_bank  <= spare_cell[2:0];
            open      <= 1'b1;
            queue     <= peek_queue;
          end else if (peek_valid && peek_sop && peek_code != ADM_ACCEPTED) begin
            if (!from_head || !peek_eop)
              mode <= SKIP;
          end
        end

        WRITE: begin
          // A last word that waits for its hand-over is not counted yet,
          // so no reader takes it before it is marked as the last.
          if (grant) begin
            if (!head_eop || hand_over)
              written <= next_word;
            new_cell <= 1'b0;
            if (new_cell) begin
              this_cell  <= spare_cell;
              cells <= cells + 3'd1;
            end
            if (follow_on) begin
              this_cell <= spare_cell;
              head_cell <= spare_cell;
              written   <= '0;
              cells     <= 3'd1;
              req_valid <= 1'b1;
              req_bank  <= spare_cell[2:0];
              queue     <= after_queue;
            end else if (head_eop) begin
              req_valid <= 1'b0;
              if (hand_over) begin
                mode <= IDLE;
                open <= 1'b0;
              end else begin
                mode <= FINISH;
              end
            end else if (next_word[2:0] == 3'd0) begin
              new_cell  <= 1'b1;
              req_valid <= next_present && spare_ready;
              req_bank  <= spare_cell[2:0];
            end else begin
              req_valid <= next_present;
              req_bank  <= req_bank + 3'd1;
            end
          end else if (!req_valid) begin
            if (new_cell) begin
              req_valid <= present && spare_ready;
              req_bank  <= spare_cell[2:0];
            end else begin
              req_valid <= present;
              req_bank  <= this_cell[2:0] + written[2:0];
            end
          end
        end

        FINISH: begin
          if (hand_over) begin
            mode <= IDLE;
            open <= 1'b0;
          end
        end

        SKIP: begin
          if (from_head && head_eop)
            mode <= IDLE;
        end

        default: mode <= IDLE;
      endcase
    end
  end

endmodule
