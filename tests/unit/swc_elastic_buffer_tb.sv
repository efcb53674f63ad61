// ============================================================================
// swc_elastic_buffer_tb.sv
// Unit testbench of the lane elastic buffer
// ============================================================================

`timescale 1ps/1ps

module swc_elastic_buffer_tb #(
  parameter int DEPTH = 8
);

  localparam int WIDTH         = 66;
  localparam int POINTER_WIDTH = swc_pkg::gray_width(DEPTH);

  logic             test_mode;
  logic             wr_clk;
  logic             wr_rst;
  logic             wr_valid;
  logic [WIDTH-1:0] wr_data;
  logic             wr_ready;
  logic             wr_full;
  logic             rd_clk;
  logic             rd_rst;
  logic             rd_pop;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_ready;

  swc_elastic_buffer #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) dut (
    .test_mode (test_mode),
    .wr_clk    (wr_clk),
    .wr_rst    (wr_rst),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready),
    .wr_full   (wr_full),
    .rd_clk    (rd_clk),
    .rd_rst    (rd_rst),
    .rd_pop    (rd_pop),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_ready  (rd_ready)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Lane clock 153.9 MHz with a per-run offset of up to 2000 ppm, so the
  // sampling phase sweeps against the 800 MHz read clock.
  int wr_half_ps;
  int rd_half_ps;

  initial begin
    wr_clk = 1'b0;
    #(17 + $urandom_range(0, 3000));
    forever #(wr_half_ps) wr_clk = ~wr_clk;
  end

  initial begin
    rd_clk = 1'b0;
    forever #(rd_half_ps) rd_clk = ~rd_clk;
  end

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------

  int unsigned next_write;
  int unsigned next_read;
  int unsigned written_total;
  int unsigned read_total;
  int unsigned errors;
  int unsigned gray_steps_rd;
  int unsigned full_cycles;
  int unsigned first_after_reset;
  bit          reset_pending;
  bit          first_seen;
  bit          writer_cleared;
  bit          reader_cleared;
  int          pop_percent;
  int unsigned reads_since_reset;

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  // Blocks accepted before either side has dropped its ready flag are lost
  // with the reset, so the first expected block is the first accepted after.
  always @(posedge wr_clk) begin
    if (reset_pending && !wr_ready)
      writer_cleared = 1'b1;
    if (wr_valid && wr_ready && !wr_full && !wr_rst) begin
      if (reset_pending && writer_cleared && !first_seen) begin
        first_after_reset = next_write;
        first_seen        = 1'b1;
      end
      next_write    <= next_write + 1;
      written_total <= written_total + 1;
    end
    if (wr_full && !wr_rst)
      full_cycles <= full_cycles + 1;
  end

  always @(negedge wr_clk) begin
    wr_valid <= ($urandom_range(0, 99) < 95);
    wr_data  <= {2'b10, 32'(next_write) ^ 32'hA5A5_0000, 32'(next_write)};
  end

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------

  always @(negedge rd_clk) begin
    rd_pop <= ($urandom_range(0, 99) < pop_percent);
  end

  always @(posedge rd_clk) begin
    if (rd_valid && !rd_ready) begin
      $error("rd_valid without rd_ready");
      errors++;
    end
    if (reset_pending && !rd_ready)
      reader_cleared = 1'b1;
    if (rd_pop && rd_valid && !rd_rst) begin
      if (reset_pending && reader_cleared) begin
        if (!first_seen || rd_data[31:0] != first_after_reset) begin
          $error("first block after reset %0d, expected %0d (stale or lost)", rd_data[31:0], first_after_reset);
          errors++;
        end
        reset_pending = 1'b0;
        next_read     = rd_data[31:0];
      end
      if (rd_data != {2'b10, 32'(next_read) ^ 32'hA5A5_0000, 32'(next_read)}) begin
        $error("read %h, expected block %0d", rd_data, next_read);
        errors++;
      end
      next_read         <= next_read + 1;
      read_total        <= read_total + 1;
      reads_since_reset <= reads_since_reset + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Gray pointer monitors
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] wr_gray_seen;
  logic [POINTER_WIDTH-1:0] rd_gray_source;

  always @(posedge rd_clk) begin
    if (!dut.rd_side_rst && $countones(dut.wr_gray_in_rd ^ wr_gray_seen) > 1) begin
      $error("write pointer moved %b -> %b on the read clock", wr_gray_seen, dut.wr_gray_in_rd);
      errors++;
    end
    if (!dut.rd_clear && $countones(dut.rd_gray ^ rd_gray_source) > 1) begin
      $error("read pointer moved %b -> %b in one step", rd_gray_source, dut.rd_gray);
      errors++;
    end
    if (dut.rd_gray != rd_gray_source)
      gray_steps_rd <= gray_steps_rd + 1;
    wr_gray_seen   <= dut.wr_gray_in_rd;
    rd_gray_source <= dut.rd_gray;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic run_rd_cycles(input int cycles);
    repeat (cycles) @(posedge rd_clk);
  endtask

  task automatic expect_recovery(input string name);
    reads_since_reset = 0;
    run_rd_cycles(3000);
    if (reads_since_reset < 100) begin
      $error("%s: traffic did not resume (%0d reads)", name, reads_since_reset);
      errors++;
    end
  endtask

  task automatic reset_write_side(input int cycles);
    @(posedge wr_clk);
    reset_pending  = 1'b1;
    first_seen     = 1'b0;
    writer_cleared = 1'b0;
    reader_cleared = 1'b0;
    wr_rst <= 1'b1;
    repeat (cycles) @(posedge wr_clk);
    wr_rst <= 1'b0;
  endtask

  task automatic reset_read_side(input int cycles);
    @(posedge rd_clk);
    reset_pending  = 1'b1;
    first_seen     = 1'b0;
    writer_cleared = 1'b0;
    reader_cleared = 1'b0;
    rd_rst <= 1'b1;
    repeat (cycles) @(posedge rd_clk);
    rd_rst <= 1'b0;
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    wr_half_ps    = 3249 + $urandom_range(0, 12) - 6;
    rd_half_ps    = 625;
    test_mode     = 1'b0;
    wr_rst        = 1'b1;
    rd_rst        = 1'b1;
    wr_valid      = 1'b0;
    wr_data       = '0;
    rd_pop        = 1'b0;
    pop_percent   = 100;
    next_write    = 0;
    next_read     = 0;
    errors        = 0;
    reset_pending = 1'b0;
    first_seen    = 1'b0;
    wr_gray_seen  = '0;
    rd_gray_source = '0;
    written_total = 0;
    read_total    = 0;
    gray_steps_rd = 0;
    full_cycles   = 0;

    repeat (8) @(posedge wr_clk);
    rd_rst <= 1'b0;
    wr_rst <= 1'b0;
    expect_recovery("power-up");

    // Drain at full rate, then at low rates that fill the buffer
    pop_percent = 100;
    run_rd_cycles(20000);
    pop_percent = 10;
    run_rd_cycles(20000);
    pop_percent = 20;
    run_rd_cycles(20000);
    pop_percent = 25;

    // Each side reset alone in mid-traffic
    for (int round = 0; round < 6; round++) begin
      run_rd_cycles($urandom_range(200, 2000));
      reset_write_side(4 + $urandom_range(0, 4));
      expect_recovery("write-side reset");
      run_rd_cycles($urandom_range(200, 2000));
      reset_read_side(32 + $urandom_range(0, 40));
      expect_recovery("read-side reset");
      pop_percent = (round % 2 == 0) ? 100 : 15;
    end

    // Both resets overlapping
    pop_percent = 60;
    fork
      reset_write_side(6);
      reset_read_side(40);
    join
    expect_recovery("both resets");
    run_rd_cycles(5000);

    $display("DEPTH %0d seed %0d: %0d written, %0d read, %0d read-pointer steps, %0d full write cycles",
             DEPTH, seed, written_total, read_total, gray_steps_rd, full_cycles);
    if (full_cycles == 0) begin
      $error("buffer never filled");
      errors++;
    end
    if (errors == 0)
      $display("EB TEST PASS");
    else
      $display("EB TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule
