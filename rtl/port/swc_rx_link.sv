// ============================================================================
// swc_rx_link.sv
// Receive link: symbol decode and packet delineation
// ============================================================================

module swc_rx_link (
  input  logic        clk,
  input  logic        rst,

  input  logic        blk_valid,
  input  logic        blk_control,
  input  logic [63:0] blk_data,
  input  logic        link_up,

  output logic        pkt_valid,
  output logic [63:0] pkt_data,
  output logic        pkt_sop,
  output logic        pkt_eop,
  output logic        pkt_bad,

  output logic        rcs_valid,
  output logic [3:0]  rcs_stype0,
  output logic [5:0]  rcs_param0,
  output logic        sym_restart,
  output logic        sym_link_request
);

  import swc_pkg::*;

  // Format type whose SIZE field bounds the packet
  localparam logic [3:0] FTYPE_BOUNDED = 4'd5;

  // --------------------------------------------------------------------------
  // CRC matrices
  // --------------------------------------------------------------------------

  // Both CRCs are linear in their inputs, so each output bit is the parity
  // of a constant mask of the inputs, found from the serial definitions.
  localparam logic [23:0] CRC24_EMPTY = crc24_symbol(40'h0);
  localparam logic [15:0] CRC16_START = crc16_word(16'hFFFF, 64'h0);

  function automatic logic [39:0] crc24_mask(input int bit_index);
    logic [39:0] mask;
    logic [23:0] result;
    for (int i = 0; i < 40; i++) begin
      result  = crc24_symbol(40'(1) << i) ^ CRC24_EMPTY;
      mask[i] = result[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [63:0] crc16_word_mask(input int bit_index);
    logic [63:0] mask;
    logic [15:0] result;
    for (int i = 0; i < 64; i++) begin
      result  = crc16_word(16'h0, 64'(1) << i);
      mask[i] = result[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [15:0] crc16_state_mask(input int bit_index);
    logic [15:0] mask;
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result  = crc16_word(16'(1) << i, 64'h0);
      mask[i] = result[bit_index];
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Stage A: CRC-24 and CRC-16 word terms
  // --------------------------------------------------------------------------

  logic        a_valid;
  logic        a_control;
  logic [63:0] a_data;
  logic        a_link_up;
  logic [23:0] a_crc24;
  logic [15:0] a_word_term;
  logic [15:0] a_ackid_term;
  logic [23:0] crc24_next;
  logic [15:0] word_term_next;
  logic [15:0] ackid_term_next;

  for (genvar b = 0; b < 24; b++) begin : g_crc24
    localparam logic [39:0] MASK = crc24_mask(b);
    assign crc24_next[b] = (^(blk_data[63:24] & MASK)) ^ CRC24_EMPTY[b];
  end

  // The ackID bits of word 0 count as 0, so their share is kept apart
  for (genvar b = 0; b < 16; b++) begin : g_crc16_word
    localparam logic [63:0] MASK = crc16_word_mask(b);
    assign word_term_next[b]  = ^(blk_data[57:0] & MASK[57:0]);
    assign ackid_term_next[b] = ^(blk_data[63:58] & MASK[63:58]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid      <= 1'b0;
      a_control    <= 1'b0;
      a_data       <= '0;
      a_link_up    <= 1'b0;
      a_crc24      <= '0;
      a_word_term  <= '0;
      a_ackid_term <= '0;
    end else begin
      a_valid      <= blk_valid;
      a_control    <= blk_control;
      a_data       <= blk_data;
      a_link_up    <= link_up;
      a_crc24      <= crc24_next;
      a_word_term  <= word_term_next;
      a_ackid_term <= ackid_term_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: block classification
  // --------------------------------------------------------------------------

  logic        b_word;
  logic        b_symbol;
  logic [63:0] b_data;
  logic        b_link_up;
  logic [15:0] b_word_term;
  logic [15:0] b_ackid_term;
  logic [3:0]  b_stype0;
  logic [3:0]  b_stype1;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_word       <= 1'b0;
      b_symbol     <= 1'b0;
      b_data       <= '0;
      b_link_up    <= 1'b0;
      b_word_term  <= '0;
      b_ackid_term <= '0;
    end else begin
      b_word       <= a_valid & ~a_control;
      b_symbol     <= a_valid & a_control & (a_data[63:56] == BLOCK_CSYM) & (a_crc24 == a_data[23:0]);
      b_data       <= a_data;
      b_link_up    <= a_link_up;
      b_word_term  <= a_word_term;
      b_ackid_term <= a_ackid_term;
    end
  end

  assign b_stype0 = b_data[55:52];
  assign b_stype1 = b_data[39:36];

  // --------------------------------------------------------------------------
  // Stage C: packet delineation
  // --------------------------------------------------------------------------

  // Each word is held until the next word or the closing symbol shows
  // whether it is the last one.
  logic        in_packet;
  logic        discard;
  logic [5:0]  word_count;
  logic [15:0] crc;
  logic [15:0] crc_shifted;
  logic        hold_valid;
  logic        hold_sop;
  logic [63:0] hold_data;
  logic        end_packet;
  logic        end_bad;
  logic        start_packet;
  logic [5:0]  word_limit;
  logic [5:0]  header_limit;
  logic        header_bounded;
  logic        over_long;

  for (genvar b = 0; b < 16; b++) begin : g_crc16_state
    localparam logic [15:0] MASK = crc16_state_mask(b);
    assign crc_shifted[b] = ^(crc & MASK);
  end

  assign start_packet = b_symbol & (b_stype1 == STYPE1_SOP);
  assign end_packet   = in_packet & (~b_link_up
                                    | (b_symbol & ((b_stype1 == STYPE1_SOP)
                                                 | (b_stype1 == STYPE1_EOP)
                                                 | (b_stype1 == STYPE1_STOMP))));
  assign end_bad      = ~b_link_up | (b_stype1 == STYPE1_STOMP) | (crc != 16'h0);

  // Header bound of word 0: SIZE words for ftype 5 with SIZE 1 to 35
  assign header_bounded = (b_data[53:50] == FTYPE_BOUNDED) & (b_data[22:17] != 6'd0)
                        & (b_data[22:17] <= 6'(MAX_WORDS));
  assign header_limit   = header_bounded ? b_data[22:17] : 6'(MAX_WORDS);
  assign over_long      = (word_count == word_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet  <= 1'b0;
      discard    <= 1'b0;
      word_count <= '0;
      crc        <= '0;
      hold_valid <= 1'b0;
      hold_sop   <= 1'b0;
      hold_data  <= '0;
      word_limit <= 6'(MAX_WORDS);
    end else if (end_packet | (start_packet & b_link_up)) begin
      in_packet  <= start_packet & b_link_up;
      discard    <= 1'b0;
      word_count <= '0;
      hold_valid <= 1'b0;
    end else if (in_packet & b_word & ~discard) begin
      if (over_long) begin
        discard    <= 1'b1;
        hold_valid <= 1'b0;
      end else begin
        word_count <= word_count + 1'b1;
        hold_valid <= 1'b1;
        hold_sop   <= (word_count == '0);
        hold_data  <= b_data;
        if (word_count == '0) begin
          word_limit <= header_limit;
          crc        <= CRC16_START ^ b_word_term;
        end else begin
          crc <= crc_shifted ^ b_word_term ^ b_ackid_term;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 1'b0;
      pkt_data  <= '0;
      pkt_sop   <= 1'b0;
      pkt_eop   <= 1'b0;
      pkt_bad   <= 1'b0;
    end else begin
      pkt_data <= hold_data;
      pkt_sop  <= hold_sop;
      if (end_packet) begin
        pkt_valid <= hold_valid & ~discard;
        pkt_eop   <= 1'b1;
        pkt_bad   <= end_bad;
      end else if (in_packet & b_word & ~discard) begin
        pkt_valid <= hold_valid;
        pkt_eop   <= over_long;
        pkt_bad   <= over_long;
      end else begin
        pkt_valid <= 1'b0;
        pkt_eop   <= 1'b0;
        pkt_bad   <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Received symbols
  // --------------------------------------------------------------------------

  logic stype0_passed;

  assign stype0_passed = (b_stype0 == STYPE0_ACCEPTED)
                       | (b_stype0 == STYPE0_RETRY)
                       | (b_stype0 == STYPE0_NOT_ACCEPTED)
                       | (b_stype0 == STYPE0_LINK_RESPONSE);

  always_ff @(posedge clk) begin
    if (rst) begin
      rcs_valid        <= 1'b0;
      rcs_stype0       <= '0;
      rcs_param0       <= '0;
      sym_restart      <= 1'b0;
      sym_link_request <= 1'b0;
    end else begin
      rcs_valid        <= b_symbol & b_link_up & stype0_passed;
      rcs_stype0       <= b_stype0;
      rcs_param0       <= b_data[51:46];
      sym_restart      <= b_symbol & b_link_up & (b_stype1 == STYPE1_RESTART);
      sym_link_request <= b_symbol & b_link_up & (b_stype1 == STYPE1_LINK_REQUEST);
    end
  end

endmodule
