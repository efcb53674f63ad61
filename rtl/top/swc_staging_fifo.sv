// ============================================================================
// swc_staging_fifo.sv
// Per-port staging FIFO beside the banks
// ============================================================================

module swc_staging_fifo
  import swc_pkg::*;
#(
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] head_entry,
  output logic [WIDTH-1:0] next_entry,
  output logic [4:0]       count,
  output logic             credit,
  output logic [4:0]       fill_max
);

  localparam int DEPTH = ING_CREDITS;

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [3:0]                  write_ptr;
  logic [3:0]                  read_ptr;

  // Storage
  always_ff @(posedge clk) begin
    if (push)
      store[write_ptr] <= push_entry;
  end

  assign head_entry = store[read_ptr];
  assign next_entry = store[read_ptr + 4'd1];

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      credit    <= 1'b0;
      fill_max  <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 4'd1;
      if (pop)
        read_ptr <= read_ptr + 4'd1;
      count  <= count + 5'(push) - 5'(pop);
      credit <= pop;
      if (count > fill_max)
        fill_max <= count;
    end
  end

endmodule
