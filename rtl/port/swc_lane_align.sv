// ============================================================================
// swc_lane_align.sv
// Lane deskew on ALIGN columns and block serializer
// ============================================================================

module swc_lane_align #(
  parameter int EB_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       lane_valid,
  input  logic [3:0][65:0] lane_data,
  input  logic [3:0]       lane_ready,
  output logic [3:0]       lane_pop,

  output logic             blk_valid,
  output logic             blk_control,
  output logic [63:0]      blk_data,
  output logic             link_up
);

  import swc_pkg::BLOCK_ALIGN;

  // A lane holding ALIGN gives up after this many hunt steps of two cycles,
  // about two entries short of a full buffer at the lane rate.
  localparam int HOLD_LIMIT = (EB_DEPTH - 2) * 5 / 2;

  function automatic logic is_align(input logic [65:0] block);
    return block[65] & block[64] & (block[63:56] == BLOCK_ALIGN);
  endfunction

  // --------------------------------------------------------------------------
  // Hunt for the ALIGN column
  // --------------------------------------------------------------------------

  // Heads are sampled in one cycle and acted on in the next, so the data
  // mux and the ALIGN compare stay out of the pop path.
  logic       hunt_phase;
  logic [3:0] head_present;
  logic [3:0] head_align;
  logic [4:0] hold_count;
  logic [3:0] hunt_pop;
  logic       hunt_done;
  logic       hold_expired;

  assign hunt_done    = hunt_phase & (&head_align) & (&lane_ready);
  assign hold_expired = (hold_count == 5'(HOLD_LIMIT));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!hunt_phase || link_up)
        hunt_pop[lane] = 1'b0;
      else if (hunt_done)
        hunt_pop[lane] = 1'b1;
      else if (head_align[lane])
        hunt_pop[lane] = hold_expired;
      else
        hunt_pop[lane] = head_present[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | link_up) begin
      hunt_phase   <= 1'b0;
      head_present <= '0;
      head_align   <= '0;
      hold_count   <= '0;
    end else begin
      hunt_phase <= ~hunt_phase;
      for (int lane = 0; lane < 4; lane++) begin
        head_present[lane] <= lane_valid[lane];
        head_align[lane]   <= lane_valid[lane] & is_align(lane_data[lane]);
      end
      if (hunt_phase) begin
        if (hunt_done | hold_expired | ~(|head_align))
          hold_count <= '0;
        else
          hold_count <= hold_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column reads
  // --------------------------------------------------------------------------

  logic             column_busy;
  logic [1:0]       column_index;
  logic [3:0][65:0] column;
  logic             column_pop;
  logic             column_all_align;
  logic             column_any_align;
  logic             column_headers_ok;
  logic             column_fault;

  assign column_pop = link_up & (&lane_valid) & (&lane_ready)
                    & (~column_busy | (column_index == 2'd3));

  assign lane_pop = column_pop ? 4'hF : hunt_pop;

  always_comb begin
    column_all_align  = 1'b1;
    column_any_align  = 1'b0;
    column_headers_ok = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      column_all_align  = column_all_align & is_align(column[lane]);
      column_any_align  = column_any_align | is_align(column[lane]);
      column_headers_ok = column_headers_ok & column[lane][65];
    end
  end

  assign column_fault = column_busy & (~column_headers_ok | (column_any_align & ~column_all_align));

  always_ff @(posedge clk) begin
    if (rst) begin
      column_busy  <= 1'b0;
      column_index <= '0;
    end else if (column_pop) begin
      column_busy  <= 1'b1;
      column_index <= '0;
    end else if (column_fault | ~link_up | (column_busy & column_all_align)) begin
      column_busy  <= 1'b0;
      column_index <= '0;
    end else if (column_busy) begin
      column_busy  <= (column_index != 2'd3);
      column_index <= column_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      column <= '0;
    else if (column_pop)
      column <= lane_data;
  end

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      link_up <= 1'b0;
    else if (~(&lane_ready) | column_fault)
      link_up <= 1'b0;
    else if (hunt_done)
      link_up <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Block output
  // --------------------------------------------------------------------------

  logic [65:0] column_block;

  assign column_block = column[column_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid   <= 1'b0;
      blk_control <= 1'b0;
      blk_data    <= '0;
    end else begin
      blk_valid   <= column_busy & link_up & (&lane_ready) & ~column_fault & ~column_all_align;
      blk_control <= column_block[64];
      blk_data    <= column_block[63:0];
    end
  end

endmodule
