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

  // Progress seen by the readers
  output logic       open,
  output logic       ending,
  output logic [7:0] head_cell,
  output logic [5:0] words,

  // Queue manager requests
  output logic       enq_req,
  output logic [4:0] queue,
  input  logic       enq_ack,
  output logic       end_req,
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
    SKIP,
    FINISH
  } mode_t;

  mode_t      mode;
  logic       cell_ready;
  logic       enq_waiting;

  logic       peek_valid;
  logic       peek_sop;
  logic       peek_eop;
  logic [4:0] peek_queue;
  logic [1:0] peek_code;
  logic       from_head;
  logic       next_present;
  logic       present;
  logic       start;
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

  assign start = mode == IDLE && peek_valid && peek_sop && peek_code == ADM_ACCEPTED && spare_valid;
  assign take  = start || (mode == WRITE && !cell_ready && !link_req && words[2:0] == 3'd0
                           && words != 6'd0 && spare_valid);

  assign release_spare = mode == IDLE && !peek_valid && spare_valid && map_empty;
  assign preferred     = req_bank + 3'd1;
  assign row           = link_next;
  assign end_req       = mode == FINISH && !enq_waiting;
  assign enq_req       = enq_waiting;
  assign next_word     = words + 6'd1;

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
  // Packet state
  // ------------------------------------------------------------------------
  // link_next holds the cell being written; link_prev the one before it
  // while its link write waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      mode        <= IDLE;
      cell_ready  <= 1'b0;
      enq_waiting <= 1'b0;
      req_valid   <= 1'b0;
      req_bank    <= '0;
      open        <= 1'b0;
      ending      <= 1'b0;
      head_cell   <= '0;
      words       <= '0;
      queue       <= '0;
      end_len     <= '0;
      end_bad     <= 1'b0;
      end_cells   <= '0;
      link_req    <= 1'b0;
      link_prev   <= '0;
      link_next   <= '0;
    end else begin
      if (enq_ack)
        enq_waiting <= 1'b0;
      if (link_ack)
        link_req <= 1'b0;

      case (mode)
        IDLE: begin
          if (start) begin
            mode        <= WRITE;
            cell_ready  <= 1'b1;
            enq_waiting <= 1'b1;
            req_valid   <= 1'b1;
            req_bank    <= spare_cell[2:0];
            open        <= 1'b1;
            head_cell   <= spare_cell;
            words       <= '0;
            queue       <= peek_queue;
            end_cells   <= 3'd1;
            link_next   <= spare_cell;
          end else if (peek_valid && peek_sop && peek_code != ADM_ACCEPTED) begin
            if (!from_head || !peek_eop)
              mode <= SKIP;
          end
        end

        WRITE: begin
          if (grant) begin
            words <= next_word;
            if (head_eop) begin
              mode      <= FINISH;
              req_valid <= 1'b0;
              ending    <= 1'b1;
              end_len   <= next_word;
              end_bad   <= head_bad;
            end else if (next_word[2:0] == 3'd0) begin
              cell_ready <= 1'b0;
              req_valid  <= 1'b0;
            end else begin
              req_valid <= next_present;
              req_bank  <= req_bank + 3'd1;
            end
          end else if (!cell_ready) begin
            // The next cell is linked before its first word is requested,
            // so a reader never follows a link that is not yet written.
            if (take) begin
              link_req   <= 1'b1;
              link_prev  <= link_next;
              link_next  <= spare_cell;
              end_cells  <= end_cells + 3'd1;
            end else if (link_req && link_ack) begin
              cell_ready <= 1'b1;
              req_valid  <= present;
              req_bank   <= link_next[2:0];
            end
          end else if (!req_valid) begin
            req_valid <= present;
            req_bank  <= link_next[2:0] + words[2:0];
          end
        end

        SKIP: begin
          if (from_head && head_eop)
            mode <= IDLE;
        end

        FINISH: begin
          if (end_ack) begin
            mode   <= IDLE;
            open   <= 1'b0;
            ending <= 1'b0;
          end
        end

        default: mode <= IDLE;
      endcase
    end
  end

endmodule
