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

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [PTR_WIDTH-1:0]        write_ptr;
  logic [PTR_WIDTH-1:0]        read_ptr;
  logic [4:0]                  owed;
  logic [4:0]                  due;

  // Storage
  // Every arriving word is stored, and only a kept one moves the pointer.
  // The entry at the write pointer is free whenever a word arrives, since
  // the partition holds no more credits than the skid has entries.
  always_ff @(posedge clk) begin
    if (arrive)
      store[write_ptr] <= push_entry;
  end

  assign head_entry = store[read_ptr];

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      fill_max  <= '0;
    end else begin
      if (arrive && keep)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count + 5'(arrive && keep) - 5'(pop);
      if (count > fill_max)
        fill_max <= count;
    end
  end

  // Credits
  // A word written to a bank and a word dropped at the entry can fall in
  // one cycle, so credits beyond one per cycle wait in a count.
  assign due = owed + 5'(pop) + 5'(arrive && !keep);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed   <= '0;
      credit <= 1'b0;
    end else begin
      credit <= due != 5'd0;
      owed   <= due - 5'(due != 5'd0);
    end
  end

endmodule
