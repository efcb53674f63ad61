// ============================================================================
// swc_tx_fifo.sv
// Transmit lane FIFO, core to tx clock
// ============================================================================

module swc_tx_fifo #(
  parameter int DEPTH = 8
) (
  // Core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        wr_valid,
  input  logic [1:0]  wr_sync,
  input  logic [63:0] wr_payload,
  input  logic        wr_in_packet,
  output logic        wr_ready,
  output logic [1:0]  wr_lane,
  output logic        ready,
  output logic [4:0]  level,

  // Transmit side
  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic [66:0] tx_data0,
  output logic [66:0] tx_data1,
  output logic [66:0] tx_data2,
  output logic [66:0] tx_data3
);

  import swc_pkg::*;

  // ==========================================================================
  // Pointer geometry
  // ==========================================================================

  localparam int          PTR_WIDTH = gray_width(DEPTH);
  localparam int          ADDR_WIDTH = $clog2(DEPTH);
  localparam logic [7:0]  PTR_LOW   = 8'((1 << (PTR_WIDTH - 1)) - DEPTH);
  localparam logic [7:0]  PTR_HIGH  = 8'((1 << (PTR_WIDTH - 1)) + DEPTH - 1);
  localparam int          BLOCK_BITS = 67;

  function automatic logic [7:0] next_pointer(input logic [7:0] binary);
    if (binary == PTR_HIGH)
      return PTR_LOW;
    return binary + 8'd1;
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] entry_of(input logic [7:0] binary);
    logic [7:0] offset;
    offset = binary - PTR_LOW;
    if (offset >= 8'(DEPTH))
      offset = offset - 8'(DEPTH);
    return offset[ADDR_WIDTH-1:0];
  endfunction

  function automatic logic [7:0] fill_of(input logic [7:0] write_binary, input logic [7:0] read_binary);
    logic [7:0] difference;
    difference = write_binary - read_binary;
    if (write_binary < read_binary)
      difference = difference + 8'(2 * DEPTH);
    return difference;
  endfunction

  // ==========================================================================
  // Reset as one unit
  // ==========================================================================

  logic tx_rst_in_core;
  logic core_rst_in_tx;
  logic core_side_rst;
  logic tx_side_rst;
  logic tx_alive_in_core;
  logic [2:0] settle_count;

  // The reset synchronizers have no reset of their own, so each side sees
  // the other side's reset for as long as it lasts.
  swc_sync2 #(.WIDTH(1)) u_sync_tx_rst (
    .clk (core_clk),
    .rst (1'b0),
    .d   (tx_rst),
    .q   (tx_rst_in_core)
  );

  swc_sync2 #(.WIDTH(1)) u_sync_core_rst (
    .clk (tx_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_in_tx)
  );

  assign core_side_rst = core_rst | tx_rst_in_core;
  assign tx_side_rst   = tx_rst | core_rst_in_tx;

  swc_sync2 #(.WIDTH(1)) u_sync_tx_alive (
    .clk (core_clk),
    .rst (core_side_rst),
    .d   (~tx_side_rst),
    .q   (tx_alive_in_core)
  );

  // Ready once the far side runs and both pointer synchronizers have refilled
  always_ff @(posedge core_clk) begin
    if (core_side_rst || !tx_alive_in_core) begin
      settle_count <= '0;
      ready        <= 1'b0;
    end else if (settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
      ready        <= 1'b0;
    end else begin
      ready        <= 1'b1;
    end
  end

  // ==========================================================================
  // Core side write
  // ==========================================================================

  logic [7:0]            write_binary;
  logic [PTR_WIDTH-1:0]  write_gray;
  logic [7:0]            read_binary;
  logic [PTR_WIDTH-1:0]  read_gray;
  logic [1:0]            write_lane;
  logic [PTR_WIDTH-1:0]  read_gray_in_core;
  logic [7:0]            read_binary_in_core;
  logic [7:0]            core_fill;
  logic                  write_accept;

  swc_sync2 #(.WIDTH(PTR_WIDTH)) u_sync_read_pointer (
    .clk (core_clk),
    .rst (core_side_rst),
    .d   (read_gray),
    .q   (read_gray_in_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      read_binary_in_core <= PTR_LOW;
      core_fill           <= '0;
    end else begin
      read_binary_in_core <= from_gray(8'(read_gray_in_core));
      core_fill           <= fill_of(write_binary, read_binary_in_core);
    end
  end

  // A column is started only when a whole entry is free, so its later lanes
  // always find room.
  assign wr_ready     = ready & ((write_lane != 2'd0) | (core_fill < 8'(DEPTH - 1)));
  assign write_accept = wr_valid & wr_ready;
  assign level        = core_fill[4:0];
  assign wr_lane      = write_lane;

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      write_binary <= PTR_LOW;
      write_gray   <= PTR_WIDTH'(to_gray(PTR_LOW));
      write_lane   <= '0;
    end else if (write_accept) begin
      write_lane <= write_lane + 2'd1;
      if (write_lane == 2'd3) begin
        write_binary <= next_pointer(write_binary);
        write_gray   <= PTR_WIDTH'(to_gray(next_pointer(write_binary)));
      end
    end
  end

  // ==========================================================================
  // Storage, one clock gate per lane entry
  // ==========================================================================

  logic [BLOCK_BITS-1:0] storage [4][DEPTH];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_write;
      logic entry_clk;

      assign entry_write = write_accept & (write_lane == 2'(lane)) & (entry_of(write_binary) == ADDR_WIDTH'(entry));

      swc_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (entry_write),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      logic [BLOCK_BITS-1:0] stored_block;

      always_ff @(posedge entry_clk)
        stored_block <= {wr_in_packet, wr_sync, wr_payload};

      assign storage[lane][entry] = stored_block;
    end
  end

  // ==========================================================================
  // Transmit side read
  // ==========================================================================

  logic [PTR_WIDTH-1:0]  write_gray_in_tx;
  logic [7:0]            write_binary_in_tx;
  logic                  column_present;
  logic                  column_in_packet;
  logic [ADDR_WIDTH-1:0] read_entry;

  swc_sync2 #(.WIDTH(PTR_WIDTH)) u_sync_write_pointer (
    .clk (tx_clk),
    .rst (tx_side_rst),
    .d   (write_gray),
    .q   (write_gray_in_tx)
  );

  assign write_binary_in_tx = from_gray(8'(write_gray_in_tx));
  assign column_present     = write_binary_in_tx != read_binary;
  assign read_entry         = entry_of(read_binary);

  always_ff @(posedge tx_clk) begin
    if (tx_side_rst) begin
      read_binary <= PTR_LOW;
      read_gray   <= PTR_WIDTH'(to_gray(PTR_LOW));
    end else if (column_present) begin
      read_binary <= next_pointer(read_binary);
      read_gray   <= PTR_WIDTH'(to_gray(next_pointer(read_binary)));
    end
  end

  // ==========================================================================
  // Scramblers and output registers
  // ==========================================================================

  logic [66:0] lane_block [4];
  logic [66:0] lane_output [4];

  // Bit 0 leaves first. The result holds s(i-58) .. s(i-1) below the new bits.
  function automatic logic [121:0] scramble_block(input logic [57:0] state, input logic [63:0] plain);
    logic [121:0] history;
    history        = '0;
    history[57:0]  = state;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      history[58 + bit_index] = plain[bit_index] ^ history[58 + bit_index - 39] ^ history[bit_index];
    return history;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_scramble
    logic [57:0] scrambler_state;
    logic [63:0] plain;
    logic [63:0] scrambled;
    logic [1:0]  sync_header;
    logic [121:0] history;

    assign sync_header = column_present ? storage[lane][read_entry][65:64] : SYNC_CONTROL;
    assign plain       = column_present ? storage[lane][read_entry][63:0] : {BLOCK_IDLE, 56'd0};

    assign history   = scramble_block(scrambler_state, plain);
    assign scrambled = history[121:58];

    always_ff @(posedge tx_clk) begin
      if (tx_side_rst) begin
        scrambler_state   <= '1;
        lane_output[lane] <= '0;
      end else begin
        scrambler_state   <= history[121:64];
        lane_output[lane] <= {sync_header, 1'b0, scrambled};
      end
    end

    assign lane_block[lane] = storage[lane][read_entry];
  end

  assign tx_data0 = lane_output[0];
  assign tx_data1 = lane_output[1];
  assign tx_data2 = lane_output[2];
  assign tx_data3 = lane_output[3];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge tx_clk) begin
    if (tx_side_rst)
      column_in_packet <= 1'b0;
    else if (column_present)
      column_in_packet <= lane_block[3][66];
  end

  // A check starts once its side's reset has been held for eight cycles:
  // from a random power-up state the pointers hold arbitrary codes until
  // then, and the reset synchronizers can give a shorter run of ones. These
  // flags load nothing but the checks.
  bit [7:0] tx_reset_history = '0;
  bit       tx_reset_seen = 1'b0;
  bit [7:0] core_reset_history = '0;
  bit       core_reset_seen = 1'b0;

  always @(posedge tx_clk) begin
    tx_reset_history <= {tx_reset_history[6:0], tx_side_rst};
    if (&tx_reset_history) tx_reset_seen <= 1'b1;
  end

  always @(posedge core_clk) begin
    core_reset_history <= {core_reset_history[6:0], core_side_rst};
    if (&core_reset_history) core_reset_seen <= 1'b1;
  end

  no_underrun_in_packet : assert property (@(posedge tx_clk) disable iff (tx_side_rst !== 1'b0 || !tx_reset_seen)
    !(column_in_packet && !column_present));

  // Each pointer steps by one Gray bit in its own clock. Its synchronized
  // copy may skip steps when the far clock is slower.
  write_pointer_one_bit : assert property (@(posedge core_clk) disable iff (core_side_rst !== 1'b0 || !core_reset_seen)
    $countones(write_gray ^ $past(write_gray)) <= 1);

  read_pointer_one_bit : assert property (@(posedge tx_clk) disable iff (tx_side_rst !== 1'b0 || !tx_reset_seen)
    $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
