// ============================================================================
// swc_elastic_buffer.sv
// Lane elastic buffer with cyclic Gray pointers
// ============================================================================

module swc_elastic_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 66
) (
  input  logic             test_mode,

  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_ready
);

  import swc_pkg::*;

  // --------------------------------------------------------------------------
  // Pointer coding
  // --------------------------------------------------------------------------

  localparam int          POINTER_WIDTH = gray_width(DEPTH);
  localparam int          STATES        = 2 * DEPTH;
  localparam int          INDEX_WIDTH   = $clog2(DEPTH);
  localparam logic [7:0]  OFFSET        = 8'((1 << (POINTER_WIDTH - 1)) - DEPTH);
  localparam logic [7:0]  OFFSET_GRAY   = to_gray(OFFSET);
  localparam logic [POINTER_WIDTH-1:0] LAST_COUNT = POINTER_WIDTH'(STATES - 1);
  localparam logic [INDEX_WIDTH-1:0]   LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  // The codes are XORed with the code of the first state, so a cleared
  // pointer reads as zero and matches the synchronizers' reset value.
  function automatic logic [POINTER_WIDTH-1:0] encode(input logic [POINTER_WIDTH-1:0] count);
    return POINTER_WIDTH'(to_gray(8'(count) + OFFSET) ^ OFFSET_GRAY);
  endfunction

  function automatic logic [7:0] position(input logic [POINTER_WIDTH-1:0] code);
    return from_gray(8'(code) ^ OFFSET_GRAY) - OFFSET;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] decode(input logic [POINTER_WIDTH-1:0] code);
    return POINTER_WIDTH'(position(code));
  endfunction

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] wr_count;
  logic [POINTER_WIDTH-1:0] wr_count_next;
  logic [INDEX_WIDTH-1:0]   wr_index;
  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [POINTER_WIDTH-1:0] wr_gray_in_rd;
  logic [POINTER_WIDTH-1:0] rd_count;
  logic [POINTER_WIDTH-1:0] rd_count_next;
  logic [INDEX_WIDTH-1:0]   rd_index;
  logic [POINTER_WIDTH-1:0] rd_gray;
  logic [POINTER_WIDTH-1:0] rd_gray_in_wr;
  logic [POINTER_WIDTH-1:0] rd_count_in_wr;
  logic [POINTER_WIDTH-1:0] wr_fill;
  logic [1:0]               wr_refill;
  logic [1:0]               rd_refill;
  logic                     wr_enable;

  // --------------------------------------------------------------------------
  // Reset exchange
  // --------------------------------------------------------------------------

  logic rd_own;
  logic rd_own_in_wr;
  logic rd_busy;
  logic rd_busy_in_wr;
  logic wr_own_in_rd;
  logic rd_echo_in_rd;
  logic wr_run_in_rd;
  logic wr_side_rst;
  logic rd_side_rst;
  logic rd_clear;

  always_ff @(posedge rd_clk) begin
    rd_own <= rd_rst;
  end

  swc_sync2 u_rd_own_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_own),
    .q   (rd_own_in_wr)
  );

  swc_sync2 u_rd_busy_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_busy),
    .q   (rd_busy_in_wr)
  );

  swc_sync2 u_wr_own_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_rst),
    .q   (wr_own_in_rd)
  );

  swc_sync2 u_rd_echo_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (rd_own_in_wr),
    .q   (rd_echo_in_rd)
  );

  swc_sync2 u_wr_run_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_ready),
    .q   (wr_run_in_rd)
  );

  // A write-side reset is seen here within three read cycles, a full write
  // cycle before the write pointer clears. The read pointer waits for the
  // echo of a read-side reset, so the write side is already held when it
  // clears. Neither synchronizer then sees a multi-bit step.
  assign wr_side_rst = wr_rst | rd_own_in_wr;
  assign rd_side_rst = rd_own | wr_own_in_rd;
  assign rd_clear    = wr_own_in_rd | rd_echo_in_rd;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  swc_sync2 #(.WIDTH(POINTER_WIDTH)) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (wr_side_rst),
    .d   (rd_gray),
    .q   (rd_gray_in_wr)
  );

  assign rd_count_in_wr = decode(rd_gray_in_wr);
  assign wr_fill        = (wr_count >= rd_count_in_wr) ? wr_count - rd_count_in_wr
                                                       : wr_count + POINTER_WIDTH'(STATES) - rd_count_in_wr;
  assign wr_full        = (wr_fill >= POINTER_WIDTH'(DEPTH));
  assign wr_enable      = wr_valid & wr_ready & ~wr_full;
  assign wr_count_next  = (wr_count == LAST_COUNT) ? '0 : wr_count + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_side_rst) begin
      wr_count <= '0;
      wr_index <= '0;
      wr_gray  <= '0;
    end else if (wr_enable) begin
      wr_count <= wr_count_next;
      wr_index <= (wr_index == LAST_INDEX) ? '0 : wr_index + 1'b1;
      wr_gray  <= encode(wr_count_next);
    end
  end

  // Write side ready after the read side has cleared and refill
  always_ff @(posedge wr_clk) begin
    if (wr_side_rst | rd_busy_in_wr) begin
      wr_refill <= '0;
      wr_ready  <= 1'b0;
    end else begin
      if (wr_refill != 2'd3)
        wr_refill <= wr_refill + 1'b1;
      wr_ready <= (wr_refill == 2'd3);
    end
  end

  // --------------------------------------------------------------------------
  // Storage rows
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] rows [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;

    swc_clock_gate u_row_gate (
      .clk       (wr_clk),
      .enable    (wr_enable & (wr_index == INDEX_WIDTH'(row))),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    logic [WIDTH-1:0] row_data;

    always_ff @(posedge row_clk) begin
      row_data <= wr_data;
    end

    assign rows[row] = row_data;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  swc_sync2 #(.WIDTH(POINTER_WIDTH)) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (rd_side_rst),
    .d   (wr_gray),
    .q   (wr_gray_in_rd)
  );

  assign rd_count_next = (rd_count == LAST_COUNT) ? '0 : rd_count + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_count <= '0;
      rd_index <= '0;
      rd_gray  <= '0;
    end else if (rd_pop & rd_valid) begin
      rd_count <= rd_count_next;
      rd_index <= (rd_index == LAST_INDEX) ? '0 : rd_index + 1'b1;
      rd_gray  <= encode(rd_count_next);
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_busy <= rd_side_rst | rd_clear;
  end

  // Read side ready once both sides run and the pointers refilled
  always_ff @(posedge rd_clk) begin
    if (rd_side_rst | rd_clear | ~wr_run_in_rd) begin
      rd_refill <= '0;
      rd_ready  <= 1'b0;
    end else begin
      if (rd_refill != 2'd3)
        rd_refill <= rd_refill + 1'b1;
      rd_ready <= (rd_refill == 2'd3);
    end
  end

  assign rd_valid = rd_ready & (rd_gray != wr_gray_in_rd);
  assign rd_data  = rows[rd_index];

  // --------------------------------------------------------------------------
  // Pointer checks
  // --------------------------------------------------------------------------

  // From a random power-up state the synchronizers carry arbitrary codes
  // until each side's reset has acted, so a check starts only after its own
  // reset has been held for eight cycles. A shorter run of ones can come
  // from the random start of the reset synchronizers. These flags load
  // nothing but the checks, and an unknown reset counts as reset.
  bit [7:0] rd_reset_history = '0;
  bit       rd_reset_seen = 1'b0;
  bit [7:0] rd_clear_history = '0;
  bit       rd_clear_seen = 1'b0;
  bit [7:0] wr_reset_history = '0;
  bit       wr_reset_seen = 1'b0;

  always @(posedge rd_clk) begin
    rd_reset_history <= {rd_reset_history[6:0], rd_side_rst};
    if (&rd_reset_history) rd_reset_seen <= 1'b1;
    rd_clear_history <= {rd_clear_history[6:0], rd_clear};
    if (&rd_clear_history) rd_clear_seen <= 1'b1;
  end

  always @(posedge wr_clk) begin
    wr_reset_history <= {wr_reset_history[6:0], wr_side_rst};
    if (&wr_reset_history) wr_reset_seen <= 1'b1;
  end

  wr_gray_step : assert property (@(posedge rd_clk) disable iff (rd_side_rst !== 1'b0 || !rd_reset_seen)
    $countones(wr_gray_in_rd ^ $past(wr_gray_in_rd)) <= 1);

  rd_gray_step : assert property (@(posedge rd_clk) disable iff (rd_clear !== 1'b0 || !rd_clear_seen)
    $countones(rd_gray ^ $past(rd_gray)) <= 1);

  // The reader can step twice in one write cycle, so on the write clock the
  // pointer is checked to be a code of the sequence that never runs back.
  rd_gray_legal : assert property (@(posedge wr_clk) disable iff (wr_side_rst !== 1'b0 || !wr_reset_seen)
    (position(rd_gray_in_wr) < 8'(STATES))
    && (((position(rd_gray_in_wr) + 8'(STATES) - position($past(rd_gray_in_wr))) % 8'(STATES)) <= 8'(DEPTH)));

endmodule
