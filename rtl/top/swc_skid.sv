// ============================================================================
// swc_skid.sv
// Per-port skid holding words for their bank slot
// ============================================================================

module swc_skid #(
  parameter int WIDTH = 74,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             arrive,
  input  logic             keep,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] head_entry,
  output logic [4:0]       count,
  output logic             credit,
  output logic [4:0]       fill_max
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]            store [DEPTH];
  logic [PTR_WIDTH-1:0]        write_ptr;
  logic [PTR_WIDTH-1:0]        read_ptr;
  logic [4:0]                  owed;
  logic                        push;
  logic                        drop;

  // Storage rows
  // Every arriving word is stored, and only a kept one moves the pointer.
  // The entry at the write pointer is free whenever a word arrives, since
  // the partition holds no more credits than the skid has entries.
  // Each row has one clock gate per slice of about 19 registers, which a
  // gate drives without a tree of its own, so the gated registers need no
  // earlier clock than the rest.
  localparam int SLICES      = 4;
  localparam int SLICE_WIDTH = (WIDTH + SLICES - 1) / SLICES;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic [WIDTH-1:0] row_data;
    logic             row_enable;

    assign row_enable = arrive && write_ptr == PTR_WIDTH'(row);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW  = slice * SLICE_WIDTH;
      localparam int HIGH = (LOW + SLICE_WIDTH < WIDTH ? LOW + SLICE_WIDTH : WIDTH) - 1;

      logic slice_clk;

      (* keep *)
      swc_clock_gate u_gate (
        .clk       (clk),
        .enable    (row_enable),
        .test_mode (test_mode),
        .gated_clk (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        row_data[HIGH:LOW] <= push_entry[HIGH:LOW];
      end
    end

    assign store[row] = row_data;
  end

  assign head_entry = store[read_ptr];

  // Pointers and fill
  // Keep and pop come late in the cycle, from admission and from the
  // allocation, so they only select between values formed from the
  // registers.
  assign push = arrive && keep;
  assign drop = arrive && !keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      fill_max  <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (push && !pop)
        count <= count + 5'd1;
      else if (pop && !push)
        count <= count - 5'd1;
      if (count > fill_max)
        fill_max <= count;
    end
  end

  // Credits
  // A word written to a bank and a word dropped at the entry can fall in
  // one cycle, so credits beyond one per cycle wait in a count.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed   <= '0;
      credit <= 1'b0;
    end else begin
      credit <= owed != 5'd0 || pop || drop;
      if (pop && drop)
        owed <= owed + 5'd1;
      else if (!pop && !drop && owed != 5'd0)
        owed <= owed - 5'd1;
    end
  end

endmodule
