// ============================================================================
// swc_latency_tb.sv
// First-word latency of the switch core alone
// ============================================================================

`timescale 1ns / 1ps

module swc_latency_tb;

  import swc_pkg::*;

  localparam int LIMIT = 13;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic [7:0]           ing_valid = '0;
  logic [7:0][63:0]     ing_data = '0;
  logic [7:0]           ing_sop = '0;
  logic [7:0]           ing_eop = '0;
  logic [7:0][2:0]      ing_dest = '0;
  logic [7:0][1:0]      ing_prio = '0;
  logic [7:0]           ing_restart = '0;
  logic [7:0][5:0]      ing_len = '0;
  logic [7:0]           ing_bad = '0;
  logic [7:0]           ing_credit;
  logic [7:0]           adm_valid;
  logic [7:0][1:0]      adm_code;
  logic [7:0]           egr_valid;
  logic [7:0][63:0]     egr_data;
  logic [7:0]           egr_sop;
  logic [7:0]           egr_eop;
  logic [7:0][7:0]      egr_cell;
  logic [7:0][1:0]      egr_prio;
  logic [7:0]           egr_replay;
  logic [7:0][5:0]      egr_len;
  logic [7:0]           egr_bad;
  logic [7:0]           egr_credit = '0;
  logic [7:0][3:0][8:0] out_cap;
  logic [8:0]           st_free_cells;
  logic [5:0]           st_skid_max;

  always #0.625 clk = ~clk;

  always_comb
    for (int out = 0; out < 8; out++)
      for (int level = 0; level < 4; level++)
        out_cap[out][level] = 9'(96 + 10 * level);

  swc_switch_core dut (
    .core_clk        (clk),
    .core_rst        (rst),
    .test_mode       (1'b0),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .ing_sop         (ing_sop),
    .ing_eop         (ing_eop),
    .ing_dest        (ing_dest),
    .ing_prio        (ing_prio),
    .ing_restart     (ing_restart),
    .ing_len         (ing_len),
    .ing_bad         (ing_bad),
    .ing_credit      (ing_credit),
    .adm_valid       (adm_valid),
    .adm_code        (adm_code),
    .egr_valid       (egr_valid),
    .egr_data        (egr_data),
    .egr_sop         (egr_sop),
    .egr_eop         (egr_eop),
    .egr_cell        (egr_cell),
    .egr_prio        (egr_prio),
    .egr_replay      (egr_replay),
    .egr_len         (egr_len),
    .egr_bad         (egr_bad),
    .egr_credit      (egr_credit),
    .egr_pause       ('0),
    .egr_rpl_valid   ('0),
    .egr_rpl_cell    ('0),
    .egr_rpl_len     ('0),
    .ret_valid       ('0),
    .ret_cell        ('0),
    .cfg_enable      (1'b1),
    .cfg_watermark   ({9'd0, 9'd5, 9'd10, 9'd15}),
    .cfg_skid_retry  (6'd12),
    .cfg_out_cap     (out_cap),
    .st_free_cells   (st_free_cells),
    .st_skid_max     (st_skid_max)
  );

  // The egress takes every word at once
  always @(posedge clk)
    egr_credit <= egr_valid;

  // Edge count. Both ends are sampled in this block, so that they are
  // counted alike whatever order the simulator runs the processes of one
  // edge in. The ingress register loaded word 0 one edge before this block
  // sees it, and the egress input register takes it at the edge where this
  // block first sees it.
  int  edge_count = 0;
  int  sent_edge  = -1;
  int  seen_edge  = -1;
  bit  measuring  = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (measuring && sent_edge < 0 && ing_valid[0] && ing_sop[0] && ing_dest[0] == 3'd3)
      sent_edge <= edge_count - 1;
    if (sent_edge >= 0 && seen_edge < 0 && egr_valid[3] && egr_sop[3])
      seen_edge <= edge_count;
  end

  // One word per edge from the ingress output register (cycle 0 is the
  // edge that loads word 0)
  task automatic send_word(int dest, int word, int length);
    ing_valid[0] <= 1'b1;
    ing_data[0]  <= {8'(dest), 48'h0, 8'(word)};
    ing_sop[0]   <= word == 0;
    ing_eop[0]   <= word == length - 1;
    ing_dest[0]  <= 3'(dest);
    ing_prio[0]  <= 2'd1;
    ing_len[0]   <= 6'(length);
    @(posedge clk);
    ing_valid[0] <= 1'b0;
    ing_sop[0]   <= 1'b0;
    ing_eop[0]   <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // The lanes deliver a column of four words every 5.2 cycles, and a
  // packet's delimiter takes one block. A packet whose start is in lane k
  // follows the tail of an earlier packet to another output in lanes 0 to
  // k - 2 and its delimiter in lane k - 1 (lane 3 of the column before for
  // k = 0). Its words then come at the column cadence.
  task automatic lane_case(int lane, output int latency);
    int tail;
    int word;
    sent_edge = -1;
    seen_edge = -1;
    measuring = 1;
    tail = lane == 0 ? 3 : lane - 1;
    for (int slot = 0; slot < tail; slot++)
      send_word(5, slot, tail);
    idle(1);
    if (lane == 0)
      idle(1);
    word = 0;
    for (int column = 0; word < 12; column++) begin
      for (int position = (column == 0 ? lane : 0); position < 4 && word < 12; position++) begin
        send_word(3, word, 12);
        word++;
      end
      if (column % 5 == 4)
        idle(2);
      else
        idle(1);
    end
    idle(60);
    latency = seen_edge < 0 ? -1 : seen_edge - sent_edge;
  endtask

  initial begin
    int latency;
    int highest;
    int missing;
    repeat (40) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);

    // Single packet alone
    sent_edge = -1;
    seen_edge = -1;
    measuring = 1;
    for (int word = 0; word < 4; word++)
      send_word(3, word, 4);
    idle(40);
    highest = seen_edge < 0 ? -1 : seen_edge - sent_edge;
    missing = seen_edge < 0;
    $display("alone: %0d cycles", highest);

    // Start of packet in each lane
    for (int lane = 0; lane < 4; lane++) begin
      lane_case(lane, latency);
      $display("start in lane %0d: %0d cycles", lane, latency);
      if (latency < 0)
        missing = 1;
      else if (latency > highest)
        highest = latency;
    end

    // The egress input register captures at the edge that samples egr_valid
    if (missing) begin
      $display("BENCH FAIL no word reached the egress");
    end else begin
      $display("FIGURE first_word_latency_cycles %0d", highest);
      if (highest > LIMIT)
        $display("BENCH FAIL latency above %0d cycles", LIMIT);
      else
        $display("BENCH PASS");
    end
    $finish;
  end

endmodule
