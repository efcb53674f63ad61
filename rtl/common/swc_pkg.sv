// ============================================================================
// swc_pkg.sv
// Shared widths and codes of the switch core
// ============================================================================

package swc_pkg;

  // Geometry
  localparam int PORTS       = 8;
  localparam int LANES       = 4;
  localparam int BANKS       = 8;
  localparam int CELLS       = 256;
  localparam int CELL_WORDS  = 8;
  localparam int MAX_WORDS   = 35;
  localparam int MAX_CELLS   = 5;
  localparam int PRIOS       = 4;
  localparam int QUEUES      = PORTS * PRIOS;

  // Flow control
  localparam int SKID_WORDS  = 16;
  localparam int ING_CREDITS = SKID_WORDS;
  localparam int EGR_CREDITS = 20;

  // Scan
  localparam int PORT_CHAINS = 13;
  localparam int TOP_CHAINS  = 9 + PORTS * PORT_CHAINS;

  // Block format
  localparam logic [1:0] SYNC_DATA    = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] BLOCK_IDLE   = 8'h1E;
  localparam logic [7:0] BLOCK_ALIGN  = 8'h78;
  localparam logic [7:0] BLOCK_CSYM   = 8'hB4;
  localparam int         ALIGN_PERIOD = 256;

  // Control symbol fields
  localparam logic [3:0] STYPE0_ACCEPTED      = 4'd0;
  localparam logic [3:0] STYPE0_RETRY         = 4'd1;
  localparam logic [3:0] STYPE0_NOT_ACCEPTED  = 4'd2;
  localparam logic [3:0] STYPE0_STATUS        = 4'd3;
  localparam logic [3:0] STYPE0_LINK_RESPONSE = 4'd4;

  localparam logic [3:0] STYPE1_SOP           = 4'd0;
  localparam logic [3:0] STYPE1_STOMP         = 4'd1;
  localparam logic [3:0] STYPE1_EOP           = 4'd2;
  localparam logic [3:0] STYPE1_RESTART       = 4'd3;
  localparam logic [3:0] STYPE1_LINK_REQUEST  = 4'd4;
  localparam logic [3:0] STYPE1_NOP           = 4'd7;

  // Admission codes
  localparam logic [1:0] ADM_ACCEPTED = 2'd0;
  localparam logic [1:0] ADM_RETRIED  = 2'd1;
  localparam logic [1:0] ADM_DROPPED  = 2'd2;

  // CRC-24 of control symbol bits [63:24], MSB first, initial all ones
  function automatic logic [23:0] crc24_symbol(input logic [39:0] bits);
    logic [23:0] crc;
    logic        feedback;
    crc = 24'hFF_FFFF;
    for (int i = 39; i >= 0; i--) begin
      feedback = crc[23] ^ bits[i];
      crc      = {crc[22:0], 1'b0};
      if (feedback)
        crc = crc ^ 24'h5D_6DCB;
    end
    return crc;
  endfunction

  // CRC-16 update over one word, MSB first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc_in, input logic [63:0] word);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[15] ^ word[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Cells a packet can take, from its first word. Format type 5 gives the
  // length in words in its size field; any other packet may take five.
  function automatic logic [2:0] packet_cells(input logic [63:0] word);
    logic [5:0] size;
    size = word[22:17];
    if (word[53:50] != 4'd5 || size == 6'd0 || size > 6'(MAX_WORDS))
      return 3'(MAX_CELLS);
    if (size > 6'd32)
      return 3'd5;
    if (size > 6'd24)
      return 3'd4;
    if (size > 6'd16)
      return 3'd3;
    if (size > 6'd8)
      return 3'd2;
    return 3'd1;
  endfunction

  // Cyclic Gray pointers: a pointer of depth D counts binary values from
  // 2^(W-1) - D to 2^(W-1) + D - 1, whose Gray codes wrap with one bit.
  function automatic int gray_width(input int depth);
    int width;
    width = 1;
    while ((1 << (width - 1)) < depth)
      width++;
    return width;
  endfunction

  function automatic logic [7:0] to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

endpackage
