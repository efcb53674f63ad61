// ============================================================================
// swc_queue_mgr.sv
// Packet queues, link and descriptor RAM control
// ============================================================================

module swc_queue_mgr (
  input  logic             clk,
  input  logic             rst,

  // Writers
  input  logic [7:0]       enq_req,
  input  logic [7:0][4:0]  writer_queue,
  input  logic [7:0][7:0]  writer_head,
  input  logic [7:0]       writer_open,
  output logic [7:0]       enq_ack,
  input  logic [7:0]       end_held,
  input  logic [7:0]       end_req,
  input  logic [7:0][7:0]  end_head,
  input  logic [7:0][4:0]  end_queue,
  input  logic [7:0][5:0]  end_len,
  input  logic [7:0]       end_bad,
  input  logic [7:0][2:0]  end_unused,
  output logic [7:0]       end_ack,
  input  logic [7:0]       link_wr_req,
  input  logic [7:0][7:0]  link_wr_prev,
  input  logic [7:0][7:0]  link_wr_next,
  output logic [7:0]       link_wr_ack,

  // Readers
  input  logic [7:0]       deq_req,
  input  logic [7:0][1:0]  deq_prio,
  input  logic [7:0]       deq_has_succ,
  input  logic [7:0][7:0]  deq_succ,
  output logic [7:0]       deq_ack,
  input  logic [7:0]       link_rd_req,
  input  logic [7:0][7:0]  link_rd_addr,
  output logic [7:0]       link_rd_ack,
  output logic [7:0]       link_rd_valid,
  output logic [7:0]       link_rd_data,
  input  logic [7:0]       desc_rd_req,
  input  logic [7:0][7:0]  desc_rd_addr,
  output logic [7:0]       desc_rd_ack,
  output logic [7:0]       desc_rd_valid,
  output logic [15:0]      desc_rd_data,

  // Queue state
  output logic [31:0]      queue_valid,
  output logic [31:0][7:0] queue_head,
  output logic [31:0]      queue_head_open,
  output logic [31:0][2:0] queue_head_src,
  output logic [31:0][7:0] queue_tail,
  output logic [31:0]      queue_tail_open,
  output logic [31:0][5:0] queue_tail_len,
  output logic [31:0]      queue_tail_bad,
  output logic [31:0]      queue_owed,
  output logic [31:0]      queue_pair,
  output logic [31:0][2:0] queue_tail_src,

  // Packet end for the cell counts
  output logic             end_valid,
  output logic [2:0]       end_dest,
  output logic [2:0]       end_released,

  // RAMs
  output logic             link_wr_en,
  output logic [7:0]       link_wr_slot,
  output logic [15:0]      link_wr_data,
  output logic             link_rd_en,
  output logic [7:0]       link_rd_slot,
  input  logic [15:0]      link_rd_word,
  output logic             desc_wr_en,
  output logic [7:0]       desc_wr_slot,
  output logic [15:0]      desc_wr_data,
  output logic             desc_rd_en,
  output logic [7:0]       desc_rd_slot,
  input  logic [15:0]      desc_rd_word
);

  // A descriptor is {successor, length, bad, 0}. It is written once the
  // packet has ended and its successor is known; queue_owed counts those
  // still owed in a queue, so a reader never fetches one early.
  logic [31:0][3:0] owed;
  logic [31:0][2:0] tail_src;

  // The packet enqueued before the tail. When it is the head, the head's
  // successor is the tail, so a reader can dequeue without the descriptor.
  logic [31:0][7:0] before_tail;

  // Per writer: successor of the open packet, end of the last packet and
  // one descriptor write slot
  logic [7:0]       succ_valid;
  logic [7:0][7:0]  succ;
  logic [7:0]       ended;
  logic [7:0][7:0]  ended_head;
  logic [7:0][4:0]  ended_queue;
  logic [7:0][5:0]  ended_len;
  logic [7:0]       ended_bad;
  logic [7:0]       slot_valid;
  logic [7:0][7:0]  slot_addr;
  logic [7:0][15:0] slot_data;
  logic [7:0][4:0]  slot_queue;
  logic [7:0]       late_link;

  logic [2:0]       rotate;

  // Read return pipes
  logic [2:0][7:0]  link_rd_pipe;
  logic [2:0][7:0]  desc_rd_pipe;

  assign late_link = succ_valid & ended;

  // ------------------------------------------------------------------------
  // Arbitration, one enqueue, one end, one of each RAM access per cycle
  // ------------------------------------------------------------------------
  logic       enq_go;
  logic [2:0] enq_port;
  logic       end_go;
  logic [2:0] end_port;
  logic       link_wr_go;
  logic [2:0] link_wr_port;
  logic       desc_wr_go;
  logic [2:0] desc_wr_port;
  logic       link_rd_go;
  logic [2:0] link_rd_port;
  logic       desc_rd_go;
  logic [2:0] desc_rd_port;

  always_comb begin
    logic [2:0] port;
    enq_go       = 1'b0;
    enq_port     = '0;
    end_go       = 1'b0;
    end_port     = '0;
    link_wr_go   = 1'b0;
    link_wr_port = '0;
    desc_wr_go   = 1'b0;
    desc_wr_port = '0;
    link_rd_go   = 1'b0;
    link_rd_port = '0;
    desc_rd_go   = 1'b0;
    desc_rd_port = '0;
    for (int step = 0; step < 8; step++) begin
      port = rotate + 3'(step);
      if (!enq_go && enq_req[port] && !slot_valid[port] && !late_link[port]) begin
        enq_go   = 1'b1;
        enq_port = port;
      end
      if (!end_go && end_req[port] && !slot_valid[port]) begin
        end_go   = 1'b1;
        end_port = port;
      end
      if (!link_wr_go && link_wr_req[port]) begin
        link_wr_go   = 1'b1;
        link_wr_port = port;
      end
      if (!desc_wr_go && slot_valid[port]) begin
        desc_wr_go   = 1'b1;
        desc_wr_port = port;
      end
      if (!link_rd_go && link_rd_req[port]) begin
        link_rd_go   = 1'b1;
        link_rd_port = port;
      end
      if (!desc_rd_go && desc_rd_req[port]) begin
        desc_rd_go   = 1'b1;
        desc_rd_port = port;
      end
    end
  end

  always_comb begin
    enq_ack     = '0;
    end_ack     = '0;
    link_wr_ack = '0;
    link_rd_ack = '0;
    desc_rd_ack = '0;
    enq_ack[enq_port]         = enq_go;
    end_ack[end_port]         = end_go;
    link_wr_ack[link_wr_port] = link_wr_go;
    link_rd_ack[link_rd_port] = link_rd_go;
    desc_rd_ack[desc_rd_port] = desc_rd_go;
  end

  // ------------------------------------------------------------------------
  // Dequeue acceptance
  // ------------------------------------------------------------------------
  // A reader that found its packet at the tail may meet an enqueue behind
  // it one cycle later; it then fetches the successor and asks again.
  always_comb begin
    logic [4:0] index;
    for (int out = 0; out < 8; out++) begin
      index        = {3'(out), deq_prio[out]};
      deq_ack[out] = deq_req[out] && (deq_has_succ[out] || queue_head[index] == queue_tail[index]);
    end
  end

  // ------------------------------------------------------------------------
  // Queue state
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    logic [4:0] index;
    logic [7:0] packet;
    logic [2:0] holder;
    logic       found;
    logic [3:0] owed_add [32];
    logic [7:0] emptied;
    if (rst) begin
      queue_valid     <= '0;
      queue_head      <= '0;
      queue_head_open <= '0;
      queue_head_src  <= '0;
      queue_tail      <= '0;
      queue_tail_open <= '0;
      queue_tail_len  <= '0;
      queue_tail_bad  <= '0;
      owed            <= '0;
      tail_src        <= '0;
      before_tail     <= '0;
      succ_valid      <= '0;
      succ            <= '0;
      ended           <= '0;
      ended_head      <= '0;
      ended_queue     <= '0;
      ended_len       <= '0;
      ended_bad       <= '0;
      slot_valid      <= '0;
      slot_addr       <= '0;
      slot_data       <= '0;
      slot_queue      <= '0;
      rotate          <= '0;
      end_valid       <= 1'b0;
      end_dest        <= '0;
      end_released    <= '0;
    end else begin
      rotate <= rotate + 3'd1;
      for (int queue = 0; queue < 32; queue++)
        owed_add[queue] = '0;
      emptied = '0;

      // Dequeue
      for (int out = 0; out < 8; out++) begin
        index = {3'(out), deq_prio[out]};
        if (deq_ack[out]) begin
          if (deq_has_succ[out]) begin
            packet = deq_succ[out];
            found  = 1'b0;
            holder = '0;
            for (int port = 0; port < 8; port++)
              if (writer_open[port] && writer_head[port] == packet
                  || end_held[port] && !(end_go && end_port == 3'(port)) && end_head[port] == packet) begin
                found  = 1'b1;
                holder = 3'(port);
              end
            queue_head[index]      <= packet;
            queue_head_open[index] <= found;
            queue_head_src[index]  <= holder;
          end else begin
            queue_valid[index]     <= 1'b0;
            queue_head_open[index] <= 1'b0;
            emptied[out]           = 1'b1;
          end
        end
      end

      // Descriptor of a packet whose successor came after its end
      for (int port = 0; port < 8; port++)
        if (late_link[port] && !slot_valid[port] && !(end_go && end_port == 3'(port))) begin
          slot_valid[port] <= 1'b1;
          slot_addr[port]  <= ended_head[port];
          slot_data[port]  <= {succ[port], ended_len[port], ended_bad[port], 1'b0};
          slot_queue[port] <= ended_queue[port];
          succ_valid[port] <= 1'b0;
        end

      // Packet end
      end_valid    <= end_go;
      end_dest     <= end_queue[end_port][4:2];
      end_released <= end_unused[end_port];
      if (end_go) begin
        index = end_queue[end_port];
        ended[end_port]       <= 1'b1;
        ended_head[end_port]  <= end_head[end_port];
        ended_queue[end_port] <= index;
        ended_len[end_port]   <= end_len[end_port];
        ended_bad[end_port]   <= end_bad[end_port];
        if (succ_valid[end_port]) begin
          slot_valid[end_port] <= 1'b1;
          slot_addr[end_port]  <= end_head[end_port];
          slot_data[end_port]  <= {succ[end_port], end_len[end_port], end_bad[end_port], 1'b0};
          slot_queue[end_port] <= index;
          succ_valid[end_port] <= 1'b0;
        end else if (queue_tail_open[index] && tail_src[index] == end_port) begin
          queue_tail_open[index] <= 1'b0;
          queue_tail_len[index]  <= end_len[end_port];
          queue_tail_bad[index]  <= end_bad[end_port];
        end
        if (queue_head_open[index] && queue_head_src[index] == end_port
            && queue_head[index] == end_head[end_port])
          queue_head_open[index] <= 1'b0;
      end

      // Enqueue; it follows the end above, so it wins on a shared tail
      if (enq_go) begin
        index  = writer_queue[enq_port];
        packet = writer_head[enq_port];
        ended[enq_port] <= 1'b0;
        if (!queue_valid[index] || emptied[index[4:2]] && deq_prio[index[4:2]] == index[1:0]) begin
          queue_valid[index]     <= 1'b1;
          queue_head[index]      <= packet;
          queue_head_open[index] <= 1'b1;
          queue_head_src[index]  <= enq_port;
        end else if (queue_tail_open[index]) begin
          before_tail[index]          <= queue_tail[index];
          succ_valid[tail_src[index]] <= 1'b1;
          succ[tail_src[index]]       <= packet;
          owed_add[index] = 4'd1;
        end else begin
          before_tail[index]   <= queue_tail[index];
          slot_valid[enq_port] <= 1'b1;
          slot_addr[enq_port]  <= queue_tail[index];
          slot_data[enq_port]  <= {packet, queue_tail_len[index], queue_tail_bad[index], 1'b0};
          slot_queue[enq_port] <= index;
          owed_add[index] = 4'd1;
        end
        queue_tail[index]      <= packet;
        queue_tail_open[index] <= 1'b1;
        tail_src[index]        <= enq_port;
      end

      // Descriptor write drains a slot
      if (desc_wr_go)
        slot_valid[desc_wr_port] <= 1'b0;
      for (int queue = 0; queue < 32; queue++)
        owed[queue] <= owed[queue] + owed_add[queue]
                       - 4'(desc_wr_go && slot_queue[desc_wr_port] == 5'(queue));
    end
  end

  always_comb begin
    for (int queue = 0; queue < 32; queue++) begin
      queue_owed[queue] = owed[queue] != 4'd0;
      queue_pair[queue] = queue_valid[queue] && queue_head[queue] != queue_tail[queue]
                          && queue_head[queue] == before_tail[queue];
    end
  end

  assign queue_tail_src = tail_src;

  // ------------------------------------------------------------------------
  // RAM ports
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      link_wr_en   <= 1'b0;
      desc_wr_en   <= 1'b0;
      link_rd_en   <= 1'b0;
      desc_rd_en   <= 1'b0;
      link_rd_pipe <= '0;
      desc_rd_pipe <= '0;
    end else begin
      link_wr_en   <= link_wr_go;
      desc_wr_en   <= desc_wr_go;
      link_rd_en   <= link_rd_go;
      desc_rd_en   <= desc_rd_go;
      link_rd_pipe <= {link_rd_pipe[1:0], link_rd_ack};
      desc_rd_pipe <= {desc_rd_pipe[1:0], desc_rd_ack};
    end
  end

  always_ff @(posedge clk) begin
    link_wr_slot <= link_wr_prev[link_wr_port];
    link_wr_data <= {8'd0, link_wr_next[link_wr_port]};
    desc_wr_slot <= slot_addr[desc_wr_port];
    desc_wr_data <= slot_data[desc_wr_port];
    link_rd_slot <= link_rd_addr[link_rd_port];
    desc_rd_slot <= desc_rd_addr[desc_rd_port];
  end

  assign link_rd_valid = link_rd_pipe[2];
  assign link_rd_data  = link_rd_word[7:0];
  assign desc_rd_valid = desc_rd_pipe[2];
  assign desc_rd_data  = desc_rd_word;

endmodule
