// ============================================================================
// swc_write_port.sv
// Writes one port's packets into buffer cells
// ============================================================================

module swc_write_port
  import swc_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] slot,

  // Skid head, always a word of an accepted packet
  input  logic [4:0] count,
  input  logic       head_eop,
  input  logic [4:0] head_queue,
  input  logic       head_bad,
  input  logic [2:0] head_reserve,
  output logic       pop,

  // Cell allocation and bank write in the port's slot
  output logic       alloc_req,
  input  logic       alloc_grant,
  input  logic [7:0] alloc_cell,
  output logic       write,
  output logic [7:0] row,

  // Progress seen by the readers and the queue manager
  output logic       open,
  output logic       ending,
  output logic       end_held,
  output logic [7:0] head_cell,
  output logic [5:0] words,
  output logic       hand_valid,
  output logic [7:0] hand_prev,
  output logic [7:0] hand_next,

  // Queue manager requests
  output logic       enq_req,
  output logic [4:0] queue,
  input  logic       enq_ack,
  output logic       end_req,
  output logic [7:0] end_head,
  output logic [4:0] end_queue,
  output logic [5:0] end_len,
  output logic       end_bad,
  output logic [2:0] end_unused,
  input  logic       end_ack,
  output logic       link_req,
  output logic [7:0] link_prev,
  output logic [7:0] link_next,
  input  logic       link_ack
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    FINISH
  } mode_t;

  mode_t      mode;
  logic [7:0] this_cell;
  logic [5:0] written;
  logic [2:0] cells;
  logic [2:0] reserve;
  logic [2:0] want_bank;
  logic       bad;
  logic       enq_waiting;
  logic       ending_first;
  logic       hand_spent;
  logic       end_link;

  logic       present;
  logic [2:0] own_slot;
  logic       in_slot;
  logic       start;
  logic       cell_due;
  logic       last_room;
  logic       closing;
  logic       hand_over;
  logic       end_load;
  logic       last_link;
  logic       finish;

  assign present  = count != 5'd0;
  assign own_slot = slot + PORT;
  assign in_slot  = own_slot == want_bank;

  // A packet's first word may take any slot, because its cell comes from
  // the group of that slot. Later words of a cell wait for their bank. The
  // next packet may start in the cycle that the last one is handed over,
  // once the last one's enqueue is made.
  assign start    = (mode == IDLE || finish) && present && !enq_waiting;
  assign cell_due = mode == WRITE && written[2:0] == 3'd0;

  // The last word of the last reserved cell always ends its packet: as bad
  // when it is not the packet's last word, whose later words are dropped at
  // the skid's entry. It is then held back from the readers like any last
  // word, so they mark it as the last.
  assign last_room = written[2:0] == 3'd7 && cells == reserve;

  // The next cell waits until the link to the last one is written, so a
  // reader that misses the hand-off always finds the link in the RAM.
  assign alloc_req = start || cell_due && present && !link_req;
  assign write     = alloc_req && alloc_grant || mode == WRITE && !cell_due && present && in_slot;
  assign row       = start || cell_due ? alloc_cell : this_cell;
  assign pop       = write;
  assign closing   = mode == WRITE && write && (head_eop || last_room);

  // A finished packet is handed to the end registers once the previous end
  // has been taken, even while its last link write waits, so the next packet
  // never waits for the link RAM. The queue manager still sees this port's
  // enqueues and ends in packet order: an end waits in the registers while
  // its own packet's enqueue is outstanding, and a later packet's enqueue
  // waits for the end before it.
  assign hand_over = !end_held;
  assign finish    = mode == FINISH && hand_over;
  assign end_load  = closing && hand_over || finish;
  assign last_link = cell_due || link_req;

  // An end whose last link write is still outstanding is held back from
  // the queue manager and the readers, and the count leaves its last word
  // out until then. A reader that starts a closed packet no longer knows
  // its writer and reads the link RAM, and an egress that finished the
  // packet earlier would often end it before the successor is enqueued.
  assign enq_req   = enq_waiting && (!end_held || ending_first);
  assign end_req   = end_held && !ending_first && !end_link;
  assign ending    = end_held && !end_link;
  assign words     = end_held ? end_len : written;
  assign hand_prev = link_prev;
  assign hand_next = link_next;

  // ------------------------------------------------------------------------
  // Enqueue and end handshakes
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_waiting  <= 1'b0;
      end_held     <= 1'b0;
      ending_first <= 1'b0;
      end_link     <= 1'b0;
      end_head     <= '0;
      end_queue    <= '0;
      end_len      <= '0;
      end_bad      <= 1'b0;
      end_unused   <= '0;
    end else begin
      if (start && write)
        enq_waiting <= 1'b1;
      else if (enq_ack)
        enq_waiting <= 1'b0;

      if (end_load)
        ending_first <= enq_waiting && !enq_ack;
      else if (enq_ack)
        ending_first <= 1'b0;

      if (end_load) begin
        end_held   <= 1'b1;
        end_link   <= last_link;
        end_head   <= head_cell;
        end_queue  <= queue;
        end_len    <= last_link ? written : written + 6'd1;
        end_bad    <= finish ? bad : !head_eop || head_bad;
        end_unused <= reserve - cells - 3'(cell_due);
      end else begin
        if (end_ack)
          end_held <= 1'b0;
        if (end_link && !link_req) begin
          end_link <= 1'b0;
          end_len  <= end_len + 6'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Link and hand-off of each later cell
  // ------------------------------------------------------------------------
  // The hand-off names the cell before and the cell allocated, and stays
  // until the next one or the packet's end. Past the end it stays until the
  // link reaches the RAM, at the edge that ends the first cycle without
  // link_req, so a reader that has not crossed yet still finds it.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_req   <= 1'b0;
      link_prev  <= '0;
      link_next  <= '0;
      hand_valid <= 1'b0;
      hand_spent <= 1'b0;
    end else begin
      if (write && cell_due) begin
        link_req   <= 1'b1;
        link_prev  <= this_cell;
        link_next  <= alloc_cell;
        hand_valid <= 1'b1;
        hand_spent <= closing;
      end else begin
        if (link_ack)
          link_req <= 1'b0;
        if (start || closing)
          hand_spent <= 1'b1;
        if ((start || closing || hand_spent) && !link_req) begin
          hand_valid <= 1'b0;
          hand_spent <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Packet state
  // ------------------------------------------------------------------------
  // A last word is not counted until the readers see its end, so no reader
  // takes it before it is marked as the last.
  always_ff @(posedge clk) begin
    if (rst) begin
      mode      <= IDLE;
      this_cell <= '0;
      head_cell <= '0;
      written   <= '0;
      cells     <= '0;
      reserve   <= '0;
      want_bank <= '0;
      bad       <= 1'b0;
      open      <= 1'b0;
      queue     <= '0;
    end else begin
      if (write)
        want_bank <= own_slot + 3'd1;

      case (mode)
        WRITE: begin
          if (write && cell_due) begin
            this_cell <= alloc_cell;
            cells     <= cells + 3'd1;
          end
          if (closing) begin
            bad <= !head_eop || head_bad;
            if (hand_over) begin
              mode <= IDLE;
              open <= 1'b0;
            end else begin
              mode <= FINISH;
            end
          end else if (write) begin
            written <= written + 6'd1;
          end
        end

        FINISH: begin
          if (finish) begin
            mode <= IDLE;
            open <= 1'b0;
          end
        end

        default: mode <= IDLE;
      endcase

      if (start && write) begin
        this_cell <= alloc_cell;
        head_cell <= alloc_cell;
        cells     <= 3'd1;
        reserve   <= head_reserve;
        queue     <= head_queue;
        open      <= 1'b1;
        bad       <= head_eop && head_bad;
        written   <= head_eop ? 6'd0 : 6'd1;
        mode      <= head_eop ? FINISH : WRITE;
      end
    end
  end

endmodule
