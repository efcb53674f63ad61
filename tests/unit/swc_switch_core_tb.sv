// ============================================================================
// swc_switch_core_tb.sv
// Switch core bench: forwarding, order, integrity, cell returns
// ============================================================================

`timescale 1ns / 1ps

module swc_switch_core_tb;

  import swc_pkg::*;

  localparam int PACKETS = 40;
  localparam int SOURCES = 4;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic [7:0]           ing_valid;
  logic [7:0][63:0]     ing_data;
  logic [7:0]           ing_sop;
  logic [7:0]           ing_eop;
  logic [7:0][2:0]      ing_dest;
  logic [7:0][1:0]      ing_prio;
  logic [7:0]           ing_restart;
  logic [7:0][5:0]      ing_len;
  logic [7:0]           ing_bad;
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
  logic [7:0]           egr_credit;
  logic [7:0]           ret_valid;
  logic [7:0][7:0]      ret_cell;
  logic [7:0][3:0][8:0] out_cap;
  logic [8:0]           st_free_cells;
  logic [5:0]           st_stage_max;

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
    .ret_valid       (ret_valid),
    .ret_cell        (ret_cell),
    .cfg_enable      (1'b1),
    .cfg_watermark   ({9'd0, 9'd5, 9'd10, 9'd15}),
    .cfg_stage_retry (6'd8),
    .cfg_out_cap     (out_cap),
    .st_free_cells   (st_free_cells),
    .st_stage_max    (st_stage_max)
  );

  // Word contents identify source, packet number and word
  function automatic logic [63:0] pattern(int source, int number, int word);
    return {8'(source), 16'(number), 8'(word), 32'(source * 7919 + number * 104729 + word * 31)};
  endfunction

  // ==========================================================================
  // Sources
  // ==========================================================================
  int sent_len    [8][PACKETS];
  int sent_dest   [8][PACKETS];
  int sent_prio   [8][PACKETS];
  int sent_count  [8];
  int result_count[8];
  int accepted    [8][PACKETS];
  int credits     [8];
  int retried     [8];
  int restart_due [8];
  int done_count;
  int errors;

  initial begin
    errors     = 0;
    done_count = 0;
    ing_valid   = '0;
    ing_data    = '0;
    ing_sop     = '0;
    ing_eop     = '0;
    ing_dest    = '0;
    ing_prio    = '0;
    ing_restart = '0;
    ing_len     = '0;
    ing_bad     = '0;
    for (int port = 0; port < 8; port++) begin
      sent_count[port]   = 0;
      result_count[port] = 0;
      credits[port]      = ING_CREDITS;
      retried[port]      = 0;
      restart_due[port]  = 0;
    end
  end

  always @(posedge clk)
    for (int port = 0; port < 8; port++)
      if (ing_credit[port])
        credits[port] = credits[port] + 1;

  // A retried packet is followed, as after restart-from-retry, by a packet
  // marked with ing_restart.
  task automatic source(int port);
    int length;
    int restart_now;
    for (int number = 0; number < PACKETS; number++) begin
      length = $urandom_range(1, 35);
      sent_len[port][number]  = length;
      sent_dest[port][number] = $urandom_range(0, 7);
      sent_prio[port][number] = $urandom_range(0, 3);
      sent_count[port]        = number + 1;
      restart_now             = restart_due[port];
      restart_due[port]       = 0;
      for (int word = 0; word < length; word++) begin
        while (credits[port] == 0 || $urandom_range(0, 99) < 23) begin
          ing_valid[port] <= 1'b0;
          @(posedge clk);
        end
        credits[port] = credits[port] - 1;
        ing_valid[port]   <= 1'b1;
        ing_data[port]    <= pattern(port, number, word);
        ing_sop[port]     <= word == 0;
        ing_eop[port]     <= word == length - 1;
        ing_dest[port]    <= 3'(sent_dest[port][number]);
        ing_prio[port]    <= 2'(sent_prio[port][number]);
        ing_restart[port] <= word == 0 && restart_now != 0;
        ing_len[port]     <= 6'(length);
        @(posedge clk);
      end
      ing_valid[port] <= 1'b0;
      repeat ($urandom_range(0, 6)) @(posedge clk);
    end
    ing_valid[port] <= 1'b0;
    done_count++;
  endtask

  // Admission results, in packet order
  always @(posedge clk)
    for (int port = 0; port < 8; port++)
      if (adm_valid[port]) begin
        accepted[port][result_count[port]] = adm_code[port] == ADM_ACCEPTED;
        if (adm_code[port] == ADM_RETRIED) begin
          retried[port]++;
          restart_due[port] = 1;
        end
        result_count[port]++;
      end

  // ==========================================================================
  // Egress model
  // ==========================================================================
  int         expect_next [8][8][4];
  int         delivered;
  int         words_in    [8];
  int         cur_source  [8];
  int         cur_number  [8];
  logic [7:0] cells_held  [8][$];
  logic [7:0] returns     [8][$];
  logic [7:0] credit_pipe [2];

  initial begin
    delivered = 0;
    for (int a = 0; a < 8; a++) begin
      words_in[a] = 0;
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < 4; c++)
          expect_next[a][b][c] = 0;
    end
    credit_pipe[0] = '0;
    credit_pipe[1] = '0;
  end

  always @(posedge clk) begin
    credit_pipe[1] <= credit_pipe[0];
    credit_pipe[0] <= egr_valid;
    egr_credit     <= credit_pipe[1];
  end

  always @(posedge clk) begin
    for (int out = 0; out < 8; out++) begin
      if (egr_valid[out]) begin
        if (egr_sop[out]) begin
          words_in[out]   = 0;
          cur_source[out] = int'(egr_data[out][63:56]);
          cur_number[out] = int'(egr_data[out][55:40]);
          cells_held[out].delete();
        end
        if (egr_data[out] !== pattern(cur_source[out], cur_number[out], words_in[out])) begin
          $display("BENCH FAIL output %0d word %0d of %0d/%0d is %h", out, words_in[out],
                   cur_source[out], cur_number[out], egr_data[out]);
          errors++;
        end
        if (cells_held[out].size() == 0 || cells_held[out][cells_held[out].size() - 1] != egr_cell[out])
          cells_held[out].push_back(egr_cell[out]);
        words_in[out]++;
        if (egr_eop[out]) begin
          int source_port;
          int number;
          int level;
          source_port = cur_source[out];
          number      = cur_number[out];
          level       = sent_prio[source_port][number];
          if (sent_dest[source_port][number] != out || words_in[out] != sent_len[source_port][number]
              || int'(egr_len[out]) != words_in[out] || egr_bad[out]) begin
            $display("BENCH FAIL output %0d packet %0d/%0d length %0d", out, source_port, number, words_in[out]);
            errors++;
          end
          while (expect_next[source_port][out][level] < number
                 && !accepted[source_port][expect_next[source_port][out][level]]
                 || expect_next[source_port][out][level] < number
                 && (sent_dest[source_port][expect_next[source_port][out][level]] != out
                     || sent_prio[source_port][expect_next[source_port][out][level]] != level))
            expect_next[source_port][out][level]++;
          if (expect_next[source_port][out][level] != number) begin
            $display("BENCH FAIL output %0d packet %0d/%0d out of order", out, source_port, number);
            errors++;
          end
          expect_next[source_port][out][level] = number + 1;
          delivered++;
          foreach (cells_held[out][index])
            returns[out].push_back(cells_held[out][index]);
        end
      end
    end
  end

  // Cell returns, one per port and cycle
  always @(posedge clk) begin
    for (int out = 0; out < 8; out++) begin
      if (returns[out].size() != 0) begin
        ret_valid[out] <= 1'b1;
        ret_cell[out]  <= returns[out].pop_front();
      end else begin
        ret_valid[out] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int expected;
    ret_valid  = '0;
    ret_cell   = '0;
    egr_credit = '0;
    repeat (40) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);
    fork
      source(0);
      source(1);
      source(2);
      source(5);
    join
    repeat (3000) @(posedge clk);

    expected = 0;
    for (int port = 0; port < 8; port++) begin
      if (result_count[port] != sent_count[port]) begin
        $display("BENCH FAIL port %0d sent %0d results %0d", port, sent_count[port], result_count[port]);
        errors++;
      end
      for (int number = 0; number < sent_count[port]; number++)
        expected += accepted[port][number];
    end
    $display("FIGURE packets_delivered %0d", delivered);
    $display("FIGURE packets_accepted %0d", expected);
    $display("FIGURE packets_retried %0d", retried[0] + retried[1] + retried[2] + retried[5]);
    $display("FIGURE stage_max %0d", st_stage_max);
    if (delivered != expected) begin
      $display("BENCH FAIL delivered %0d of %0d accepted", delivered, expected);
      errors++;
    end
    if (st_free_cells != 9'd256) begin
      $display("BENCH FAIL free cells %0d after returns", st_free_cells);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
