// ============================================================================
// swc_ram_tb.sv
// Unit testbench of the bank and slot RAM wrappers
// ============================================================================

module swc_ram_tb;

  logic        clk;
  logic        bank_wr_en;
  logic [7:0]  bank_wr_row;
  logic [63:0] bank_wr_data;
  logic        bank_rd_en;
  logic [7:0]  bank_rd_row;
  logic [63:0] bank_rd_data;
  logic        slot_wr_en;
  logic [7:0]  slot_wr_slot;
  logic [15:0] slot_wr_data;
  logic        slot_rd_en;
  logic [7:0]  slot_rd_slot;
  logic [15:0] slot_rd_data;

  logic [63:0] bank_model [256];
  logic [15:0] slot_model [256];
  logic [63:0] bank_expect [3];
  logic [15:0] slot_expect [3];
  logic        bank_check [3];
  logic        slot_check [3];
  logic        bank_seen;
  logic        slot_seen;
  int          errors;
  int          checks;

  swc_bank_ram u_bank (
    .clk       (clk),
    .test_mode (1'b0),
    .wr_en     (bank_wr_en),
    .wr_row    (bank_wr_row),
    .wr_data   (bank_wr_data),
    .rd_en     (bank_rd_en),
    .rd_row    (bank_rd_row),
    .rd_data   (bank_rd_data)
  );

  swc_slot_ram u_slot (
    .clk       (clk),
    .test_mode (1'b0),
    .wr_en     (slot_wr_en),
    .wr_slot   (slot_wr_slot),
    .wr_data   (slot_wr_data),
    .rd_en     (slot_rd_en),
    .rd_slot   (slot_rd_slot),
    .rd_data   (slot_rd_data)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Fill every row, then mix reads and writes
  initial begin
    errors = 0;
    bank_seen = 1'b0;
    slot_seen = 1'b0;
    checks = 0;
    for (int i = 0; i < 3; i++) begin
      bank_check[i] = 1'b0;
      slot_check[i] = 1'b0;
    end
    bank_wr_en = 1'b0;
    bank_rd_en = 1'b0;
    slot_wr_en = 1'b0;
    slot_rd_en = 1'b0;
    bank_wr_row = '0;
    bank_rd_row = '0;
    bank_wr_data = '0;
    slot_wr_slot = '0;
    slot_rd_slot = '0;
    slot_wr_data = '0;

    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      bank_wr_en   = 1'b1;
      bank_wr_row  = 8'(i);
      bank_wr_data = {$urandom, $urandom};
      bank_model[i] = bank_wr_data;
      slot_wr_en   = 1'b1;
      slot_wr_slot = 8'(i);
      slot_wr_data = 16'($urandom);
      slot_model[i] = slot_wr_data;
    end

    for (int i = 0; i < 4000; i++) begin
      @(negedge clk);
      bank_wr_en   = 1'($urandom);
      bank_wr_row  = 8'($urandom);
      bank_wr_data = {$urandom, $urandom};
      bank_rd_en   = 1'($urandom);
      bank_rd_row  = ($urandom % 4 == 0) ? bank_wr_row : 8'($urandom);
      slot_wr_en   = 1'($urandom);
      slot_wr_slot = 8'($urandom);
      slot_wr_data = 16'($urandom);
      slot_rd_en   = 1'($urandom);
      slot_rd_slot = ($urandom % 4 == 0) ? slot_wr_slot : 8'($urandom);
    end

    @(negedge clk);
    bank_wr_en = 1'b0;
    bank_rd_en = 1'b0;
    slot_wr_en = 1'b0;
    slot_rd_en = 1'b0;
    repeat (4) @(negedge clk);
    if (errors == 0 && checks > 1000)
      $display("UNIT PASS %0d checks", checks);
    else
      $display("UNIT FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

  // Reference with two cycles of read latency, old data on a collision
  // Read data is checked in every cycle after the first read, so a value
  // that does not hold between reads is caught.
  always @(posedge clk) begin
    bank_seen <= bank_seen | bank_check[1];
    slot_seen <= slot_seen | slot_check[1];
    if (bank_seen) begin
      checks++;
      if (bank_rd_data !== bank_expect[2]) begin
        errors++;
        $display("bank mismatch %h expected %h", bank_rd_data, bank_expect[2]);
      end
    end
    if (slot_seen) begin
      checks++;
      if (slot_rd_data !== slot_expect[2]) begin
        errors++;
        $display("slot mismatch %h expected %h", slot_rd_data, slot_expect[2]);
      end
    end
    bank_check[2]  <= bank_check[1];
    bank_expect[2] <= bank_check[1] ? bank_expect[1] : bank_expect[2];
    bank_check[1]  <= bank_rd_en;
    bank_expect[1] <= bank_model[bank_rd_row];
    slot_check[2]  <= slot_check[1];
    slot_expect[2] <= slot_check[1] ? slot_expect[1] : slot_expect[2];
    slot_check[1]  <= slot_rd_en;
    slot_expect[1] <= slot_model[slot_rd_slot];
    if (bank_wr_en)
      bank_model[bank_wr_row] <= bank_wr_data;
    if (slot_wr_en)
      slot_model[slot_wr_slot] <= slot_wr_data;
  end

endmodule
