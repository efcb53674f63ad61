// ============================================================================
// swc_tx_link.sv
// Transmit block stream and control symbols
// ============================================================================

module swc_tx_link (
  input  logic        core_clk,
  input  logic        core_rst,

  // Egress items
  input  logic        item_valid,
  input  logic        item_control,
  input  logic [3:0]  item_stype1,
  input  logic [63:0] item_data,
  output logic        item_ready,

  // Acknowledgments from the receive side
  input  logic        ack_valid,
  input  logic [3:0]  ack_stype0,
  input  logic [5:0]  ack_id,
  input  logic        ack_more,
  output logic        ack_ready,

  // Transmit FIFO
  input  logic        fifo_ready,
  input  logic        fifo_wr_ready,
  input  logic [1:0]  fifo_wr_lane,
  input  logic [4:0]  fifo_level,
  output logic        fifo_wr_valid,
  output logic [1:0]  fifo_wr_sync,
  output logic [63:0] fifo_wr_payload,
  output logic        fifo_wr_in_packet
);

  import swc_pkg::*;

  // Keep the FIFO at this many columns and no more. Fewer lets the lanes
  // run dry inside a packet while the pointer synchronizers lag, and more
  // only adds latency to every packet and acknowledgment, which holds
  // buffer cells longer. The egress buffer absorbs the rest.
  localparam logic [4:0] FILL_MARK = 5'd4;

  // A packet-accepted waits for the next delimiter rather than take the
  // slot of a packet word, so the port sends as many blocks as its partner.
  // It goes alone after this many cycles, or at once when another answer
  // waits behind it. Every other answer goes at once, because the partner
  // sends nothing useful until it arrives.
  localparam logic [5:0] ACK_WAIT = 6'd47;

  logic [7:0] column_count;
  logic       in_packet;
  logic       align_now;
  logic       want_write;
  logic       send_ack;
  logic       ack_alone;
  logic [5:0] ack_age;
  logic       send_item;
  logic       symbol;
  logic [3:0] stype0;
  logic [5:0] param0;
  logic [3:0] stype1;
  logic [27:0] symbol_head;
  logic       next_in_packet;
  logic       column_done;

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  // The FIFO level counts a column from the second cycle after its last
  // block, so the column just written is added here. Without it the link
  // takes a column too many and then stalls for a lane cycle, and the
  // egress drains in runs of one word per cycle that its credits cannot
  // refill.
  assign align_now  = column_count == 8'd0;
  assign want_write = (fifo_wr_lane != 2'd0) | (fifo_level + 5'(column_done) < FILL_MARK);
  assign fifo_wr_valid = fifo_ready & fifo_wr_ready & want_write;

  assign ack_alone = ~item_valid | item_control | ack_more | (ack_age == ACK_WAIT)
                   | (ack_stype0 != STYPE0_ACCEPTED);
  assign send_ack  = fifo_wr_valid & ~align_now & ack_valid & ack_alone;
  assign send_item = fifo_wr_valid & ~align_now & item_valid & (item_control | ~send_ack);

  // Items are swallowed while the FIFO is held in reset, so the egress never
  // stalls on it. The partner recovers the lost packet by not-accepted.
  assign item_ready = send_item | (item_valid & ~fifo_ready);
  assign ack_ready  = send_ack;

  // ==========================================================================
  // Control symbol
  // ==========================================================================

  assign symbol = send_ack | (send_item & item_control);
  assign stype0 = send_ack ? ack_stype0 : STYPE0_STATUS;
  assign param0 = send_ack ? ack_id : 6'd0;
  assign stype1 = (send_item & item_control) ? item_stype1 : STYPE1_NOP;

  assign symbol_head = {BLOCK_CSYM, stype0, param0, 6'd0, stype1};

  // ==========================================================================
  // Block to the FIFO
  // ==========================================================================

  always_comb begin
    if (align_now) begin
      fifo_wr_sync    = SYNC_CONTROL;
      fifo_wr_payload = {BLOCK_ALIGN, 56'd0};
    end else if (symbol) begin
      fifo_wr_sync    = SYNC_CONTROL;
      fifo_wr_payload = {symbol_head, 12'd0, crc24_symbol({symbol_head, 12'd0})};
    end else if (send_item) begin
      fifo_wr_sync    = SYNC_DATA;
      fifo_wr_payload = item_data;
    end else begin
      fifo_wr_sync    = SYNC_CONTROL;
      fifo_wr_payload = {BLOCK_IDLE, 56'd0};
    end
  end

  always_comb begin
    next_in_packet = in_packet;
    if (send_item & item_control) begin
      if (item_stype1 == STYPE1_SOP)
        next_in_packet = 1'b1;
      else if (item_stype1 == STYPE1_EOP || item_stype1 == STYPE1_STOMP)
        next_in_packet = 1'b0;
    end
  end

  assign fifo_wr_in_packet = next_in_packet;

  // ==========================================================================
  // Stream state
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst)
      column_done <= 1'b0;
    else
      column_done <= fifo_wr_valid & (fifo_wr_lane == 2'd3);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || !ack_valid || send_ack)
      ack_age <= '0;
    else if (ack_age != ACK_WAIT)
      ack_age <= ack_age + 6'd1;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || !fifo_ready) begin
      column_count <= '0;
      in_packet    <= 1'b0;
    end else if (fifo_wr_valid) begin
      in_packet <= next_in_packet;
      if (fifo_wr_lane == 2'd3)
        column_count <= column_count + 8'd1;
    end
  end

endmodule
