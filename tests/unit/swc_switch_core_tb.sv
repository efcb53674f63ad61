// ============================================================================
// swc_switch_core_tb.sv
// Switch core bench: line rate, retries, replays, pauses
// ============================================================================

`timescale 1ns / 1ps

module swc_switch_core_tb;

  import swc_pkg::*;

  localparam int MAX_PACKETS = 400;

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
  logic [7:0][3:0]      egr_pause;
  logic [7:0]           egr_rpl_valid;
  logic [7:0][7:0]      egr_rpl_cell;
  logic [7:0][5:0]      egr_rpl_len;
  logic [7:0]           ret_valid;
  logic [7:0][7:0]      ret_cell;
  logic [3:0][8:0]      watermark;
  logic [7:0][3:0][8:0] out_cap;
  logic [8:0]           st_free_cells;
  logic [5:0]           st_skid_max;

  always #0.625 clk = ~clk;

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
    .egr_pause       (egr_pause),
    .egr_rpl_valid   (egr_rpl_valid),
    .egr_rpl_cell    (egr_rpl_cell),
    .egr_rpl_len     (egr_rpl_len),
    .ret_valid       (ret_valid),
    .ret_cell        (ret_cell),
    .cfg_enable      (1'b1),
    .cfg_watermark   (watermark),
    .cfg_skid_retry  (6'd12),
    .cfg_out_cap     (out_cap),
    .st_free_cells   (st_free_cells),
    .st_skid_max     (st_skid_max)
  );

  // Word contents identify source, packet number and word. Word 0 also
  // carries the format type and size fields that bound a packet.
  int  head_ftype  [8][MAX_PACKETS];
  int  head_size   [8][MAX_PACKETS];

  function automatic logic [63:0] pattern(int source, int number, int word);
    logic [63:0] value;
    value = {8'(source), 16'(number), 8'(word), 32'(source * 7919 + number * 104729 + word * 31)};
    if (word == 0) begin
      value[53:50] = 4'(head_ftype[source][number]);
      value[22:17] = 6'(head_size[source][number]);
    end
    return value;
  endfunction

  // Words the top keeps of a packet: a packet longer than its header's
  // bound in cells ends as bad at the end of its last reserved cell
  function automatic int kept_words(int source, int number, int length);
    int size;
    size = head_size[source][number];
    if (head_ftype[source][number] == 5 && size >= 1 && size <= MAX_WORDS && length > 8 * ((size + 7) / 8))
      return 8 * ((size + 7) / 8);
    return length;
  endfunction

  // ==========================================================================
  // Test selection
  // ==========================================================================
  // random    four ports, random lengths and gaps
  // linerate  eight ports at line rate, 9 and 18 words, one output each
  // short     eight ports at line rate with 4-word packets, paced by retry
  // features  replays, pauses, bad packets, credit stalls, watermark and
  //           cap retries, one cell group emptied by a blocked output
  // bound     eight ports at line rate with header bounds, exact, loose
  //           and overrun, and a buffer kept near full by slow returns
  string test_name;
  int    seed;
  int    return_delay;
  int    cycle;
  int    errors;

  // Source settings
  bit    port_active [8];
  bit    line_slots;
  int    packet_limit;
  int    length_pick;
  int    dest_shift;
  int    fixed_prio;
  int    fixed_dest  [8];
  int    fixed_len   [8];
  bit    bad_every;
  bit    bounds_on;

  // Egress settings
  bit    drain_hold  [8];
  bit    return_hold [8];
  bit    replay_on;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("return_delay=%d", return_delay))
      return_delay = 120;
    void'($urandom(seed));
  end

  always @(posedge clk)
    cycle <= rst ? 0 : cycle + 1;

  // ==========================================================================
  // Sources
  // ==========================================================================
  // Line rate is four block slots every 5.2 cycles, and every packet takes
  // one slot for its delimiter besides its words.
  int  slot_phase  [8];
  int  slot_burst  [8];
  int  credits     [8];
  int  pkt_count   [8];
  int  pkt_word    [8];
  bit  pkt_open    [8];
  bit  pkt_stalled [8];
  bit  delimiter   [8];
  int  restart_due [8];
  int  sent_len    [8][MAX_PACKETS];
  int  sent_dest   [8][MAX_PACKETS];
  int  sent_prio   [8][MAX_PACKETS];
  bit  sent_bad    [8][MAX_PACKETS];
  bit  sent_cut    [8][MAX_PACKETS];
  int  sent_order  [8][$];
  int  sent_cycle  [8][MAX_PACKETS];
  int  result_count[8];
  int  accepted_now[8][MAX_PACKETS];
  int  expect_queue[8][8][4][$];
  int  offered_packets;
  int  offered_words;
  int  accepted_packets;
  int  accepted_words;
  int  retried_packets;
  int  dropped_packets;
  int  sop_no_credit;
  int  mid_no_credit;
  int  sources_done;

  initial begin
    for (int port = 0; port < 8; port++) begin
      slot_phase[port]   = 0;
      slot_burst[port]   = 0;
      credits[port]      = ING_CREDITS;
      pkt_count[port]    = 0;
      pkt_word[port]     = 0;
      pkt_open[port]     = 0;
      pkt_stalled[port]  = 0;
      delimiter[port]    = 0;
      restart_due[port]  = 0;
      result_count[port] = 0;
      port_active[port]  = 0;
      drain_hold[port]   = 0;
      return_hold[port]  = 0;
      fixed_dest[port]   = -1;
      fixed_len[port]    = 0;
    end
    offered_packets  = 0;
    offered_words    = 0;
    accepted_packets = 0;
    accepted_words   = 0;
    retried_packets  = 0;
    dropped_packets  = 0;
    sop_no_credit    = 0;
    mid_no_credit    = 0;
    line_slots       = 1;
    packet_limit     = 40;
    length_pick      = 0;
    dest_shift       = 3;
    fixed_prio       = -1;
    bad_every        = 0;
    bounds_on        = 0;
    replay_on        = 0;
    errors           = 0;
    ing_valid   = '0;
    ing_data    = '0;
    ing_sop     = '0;
    ing_eop     = '0;
    ing_dest    = '0;
    ing_prio    = '0;
    ing_restart = '0;
    ing_len     = '0;
    ing_bad     = '0;
  end

  function automatic int pick_length(int port);
    if (fixed_len[port] != 0)
      return fixed_len[port];
    case (length_pick)
      1:       return $urandom_range(0, 1) ? 9 : 18;
      2:       return 4;
      default: return $urandom_range(1, 35);
    endcase
  endfunction

  function automatic int pick_dest(int port);
    if (fixed_dest[port] >= 0)
      return fixed_dest[port];
    if (length_pick == 0)
      return $urandom_range(0, 7);
    return (port + dest_shift) % 8;
  endfunction

  always @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      bit slot;
      int number;
      if (ing_credit[port])
        credits[port]++;

      // Block slots
      if (line_slots) begin
        slot_phase[port] += 100;
        if (slot_phase[port] >= 520) begin
          slot_phase[port] -= 520;
          slot_burst[port] += 4;
        end
        slot = slot_burst[port] != 0;
        if (slot)
          slot_burst[port]--;
      end else begin
        slot = $urandom_range(0, 99) >= 23;
      end

      ing_valid[port] <= 1'b0;
      ing_sop[port]   <= 1'b0;
      ing_eop[port]   <= 1'b0;
      if (rst || !port_active[port] || !slot)
        continue;

      // Next packet, after its delimiter slot
      if (!pkt_open[port]) begin
        if (pkt_count[port] >= packet_limit)
          continue;
        if (!delimiter[port] && line_slots) begin
          delimiter[port] = 1;
          continue;
        end
        delimiter[port] = 0;
        number = pkt_count[port];
        sent_len[port][number]  = pick_length(port);
        sent_dest[port][number] = pick_dest(port);
        sent_prio[port][number] = fixed_prio >= 0 ? fixed_prio : $urandom_range(0, 3);
        sent_bad[port][number]  = bad_every && number % 5 == 2;
        head_ftype[port][number] = 0;
        head_size[port][number]  = 0;
        if (bounds_on) begin
          head_ftype[port][number] = $urandom_range(0, 3) == 0 ? 2 : 5;
          case ($urandom_range(0, 2))
            0:       head_size[port][number] = sent_len[port][number];
            1:       head_size[port][number] = $urandom_range(sent_len[port][number], MAX_WORDS);
            default: head_size[port][number] = $urandom_range(1, sent_len[port][number]);
          endcase
        end
        sent_cut[port][number]  = 0;
        offered_packets++;
        offered_words += sent_len[port][number];
        pkt_open[port]    = 1;
        pkt_word[port]    = 0;
        pkt_stalled[port] = 0;
      end
      number = pkt_count[port];

      // The lanes cannot stall: no credit at the first word sends nothing,
      // and no credit later ends the packet as bad at the next credit.
      if (credits[port] == 0) begin
        if (pkt_word[port] == 0) begin
          sop_no_credit++;
          restart_due[port] = 1;
          pkt_open[port]    = 0;
          pkt_count[port]++;
        end else if (!pkt_stalled[port]) begin
          mid_no_credit++;
          pkt_stalled[port] = 1;
          sent_cut[port][number] = 1;
        end
        continue;
      end

      credits[port]--;
      ing_valid[port]   <= 1'b1;
      ing_data[port]    <= pattern(port, number, pkt_word[port]);
      ing_sop[port]     <= pkt_word[port] == 0;
      ing_eop[port]     <= pkt_stalled[port] || pkt_word[port] == sent_len[port][number] - 1;
      ing_dest[port]    <= 3'(sent_dest[port][number]);
      ing_prio[port]    <= 2'(sent_prio[port][number]);
      ing_restart[port] <= pkt_word[port] == 0 && restart_due[port] != 0;
      ing_bad[port]     <= pkt_stalled[port] || sent_bad[port][number];
      if (pkt_word[port] == 0) begin
        sent_cycle[port][number] = cycle;
        sent_order[port].push_back(number);
        restart_due[port] = 0;
      end
      if (pkt_stalled[port]) begin
        sent_bad[port][number] = 1;
        sent_len[port][number] = pkt_word[port] + 1;
      end
      ing_len[port] <= 6'(sent_len[port][number]);
      pkt_word[port]++;
      if (pkt_stalled[port] || pkt_word[port] == sent_len[port][number]) begin
        pkt_open[port] = 0;
        pkt_count[port]++;
      end
    end
  end

  // Admission results, in packet order
  always @(posedge clk)
    for (int port = 0; port < 8; port++)
      if (adm_valid[port]) begin
        int number;
        if (sent_order[port].size() == 0) begin
          $display("BENCH FAIL port %0d result without a packet", port);
          errors++;
          continue;
        end
        number = sent_order[port].pop_front();
        accepted_now[port][number] = adm_code[port] == ADM_ACCEPTED;
        if (adm_code[port] == ADM_ACCEPTED) begin
          accepted_packets++;
          accepted_words += sent_len[port][number];
          expect_queue[port][sent_dest[port][number]][sent_prio[port][number]].push_back(number);
        end else if (adm_code[port] == ADM_RETRIED) begin
          retried_packets++;
          restart_due[port] = 1;
        end else begin
          dropped_packets++;
        end
        result_count[port]++;
      end

  // ==========================================================================
  // Egress model
  // ==========================================================================
  int         drain_phase [8];
  int         drain_burst [8];
  int         held_words  [8];
  int         words_in    [8];
  int         cur_source  [8];
  int         cur_number  [8];
  bit         cur_replay  [8];
  int         delivered_packets;
  int         delivered_words;
  int         bad_seen;
  int         replays_done;
  int         replays_asked;
  logic [7:0] cells_held  [8][$];
  logic [7:0] return_cell [8][$];
  int         return_due  [8][$];
  logic [7:0] replay_head [8];
  int         replay_len  [8];
  logic [7:0] replay_cells[8][$];
  bit         replay_wait [8];
  int         replay_source[8];
  int         replay_number[8];
  int         replay_prio [8];
  int         pause_start [8];
  int         pause_errors;
  int         pause_late;

  initial begin
    delivered_packets = 0;
    delivered_words   = 0;
    bad_seen          = 0;
    replays_done      = 0;
    replays_asked     = 0;
    pause_errors      = 0;
    pause_late        = 0;
    for (int out = 0; out < 8; out++) begin
      drain_phase[out] = 0;
      drain_burst[out] = 0;
      held_words[out]  = 0;
      words_in[out]    = 0;
      replay_wait[out] = 0;
      pause_start[out] = -1;
    end
    egr_credit    = '0;
    egr_pause     = '0;
    egr_rpl_valid = '0;
    egr_rpl_cell  = '0;
    egr_rpl_len   = '0;
    ret_valid     = '0;
    ret_cell      = '0;
  end

  // The egress link drains at line rate and returns one credit per word
  always @(posedge clk) begin
    for (int out = 0; out < 8; out++) begin
      drain_phase[out] += 100;
      if (drain_phase[out] >= 520) begin
        drain_phase[out] -= 520;
        drain_burst[out] += 4;
        if (drain_burst[out] > 4)
          drain_burst[out] = 4;
      end
      egr_credit[out] <= 1'b0;
      if (!drain_hold[out] && drain_burst[out] != 0 && held_words[out] != 0) begin
        drain_burst[out]--;
        held_words[out]--;
        egr_credit[out] <= 1'b1;
      end
    end
  end

  function automatic void finish_packet(int out);
    int source_port;
    int number;
    int level;
    source_port = cur_source[out];
    number      = cur_number[out];
    level       = sent_prio[source_port][number];
    if (cur_replay[out]) begin
      if (source_port != replay_source[out] || number != replay_number[out]
          || words_in[out] != kept_words(source_port, number, sent_len[source_port][number])) begin
        $display("BENCH FAIL output %0d replay of %0d/%0d", out, source_port, number);
        errors++;
      end
      replays_done++;
      replay_wait[out] = 0;
      foreach (replay_cells[out][index]) begin
        return_cell[out].push_back(replay_cells[out][index]);
        return_due[out].push_back(cycle + return_delay);
      end
      replay_cells[out].delete();
      return;
    end
    if (sent_dest[source_port][number] != out
        || words_in[out] != kept_words(source_port, number, sent_len[source_port][number])
        || int'(egr_len[out]) != words_in[out]
        || egr_bad[out] != (sent_bad[source_port][number]
                            || words_in[out] != sent_len[source_port][number])) begin
      $display("BENCH FAIL output %0d packet %0d/%0d length %0d bad %0d", out, source_port, number,
               words_in[out], egr_bad[out]);
      errors++;
    end
    if (expect_queue[source_port][out][level].size() == 0
        || expect_queue[source_port][out][level][0] != number) begin
      $display("BENCH FAIL output %0d packet %0d/%0d out of order", out, source_port, number);
      errors++;
    end else begin
      void'(expect_queue[source_port][out][level].pop_front());
    end
    if (egr_bad[out]) begin
      bad_seen++;
    end else begin
      delivered_packets++;
      delivered_words += words_in[out];
    end

    // Keep one good packet of each output for a replay; the rest return
    if (replay_on && !egr_bad[out] && !replay_wait[out] && replay_cells[out].size() == 0
        && $urandom_range(0, 3) == 0) begin
      foreach (cells_held[out][index])
        replay_cells[out].push_back(cells_held[out][index]);
      replay_head[out]   = cells_held[out][0];
      replay_len[out]    = words_in[out];
      replay_source[out] = source_port;
      replay_number[out] = number;
      replay_prio[out]   = level;
    end else begin
      foreach (cells_held[out][index]) begin
        return_cell[out].push_back(cells_held[out][index]);
        return_due[out].push_back(cycle + return_delay);
      end
    end
  endfunction

  always @(posedge clk) begin
    for (int out = 0; out < 8; out++) begin
      if (!egr_valid[out])
        continue;
      held_words[out]++;
      if (held_words[out] > EGR_CREDITS) begin
        $display("BENCH FAIL output %0d above its credits", out);
        errors++;
      end
      if (egr_sop[out]) begin
        words_in[out]   = 0;
        cur_source[out] = int'(egr_data[out][63:56]);
        cur_number[out] = int'(egr_data[out][49:40]);
        cur_replay[out] = egr_replay[out];
        if (!egr_replay[out]) begin
          int delay;
          delay = cycle - sent_cycle[cur_source[out]][cur_number[out]];
          first_count++;
          first_sum += delay;
          if (delay > first_max)
            first_max = delay;
        end
        cells_held[out].delete();
        if (egr_replay[out] && !replay_wait[out]) begin
          $display("BENCH FAIL output %0d replay without a request", out);
          errors++;
        end
        if (egr_prio[out] != (egr_replay[out] ? 2'd0 : 2'(sent_prio[cur_source[out]][cur_number[out]]))) begin
          $display("BENCH FAIL output %0d packet %0d/%0d priority %0d", out, cur_source[out],
                   cur_number[out], egr_prio[out]);
          errors++;
        end
        if (!egr_replay[out] && pause_start[out] >= 0 && egr_pause[out][egr_prio[out]]) begin
          if (cycle - pause_start[out] > pause_late)
            pause_late = cycle - pause_start[out];
          if (cycle - pause_start[out] > 16)
            pause_errors++;
        end
      end
      if (egr_data[out] !== pattern(cur_source[out], cur_number[out], words_in[out])) begin
        $display("BENCH FAIL output %0d word %0d of %0d/%0d is %h", out, words_in[out],
                 cur_source[out], cur_number[out], egr_data[out]);
        errors++;
      end
      if (!cur_replay[out] && (cells_held[out].size() == 0
          || cells_held[out][cells_held[out].size() - 1] != egr_cell[out]))
        cells_held[out].push_back(egr_cell[out]);
      words_in[out]++;
      if (egr_eop[out])
        finish_packet(out);
    end
  end

  // Replay requests, one cycle each, one outstanding per output
  always @(posedge clk) begin
    for (int out = 0; out < 8; out++) begin
      egr_rpl_valid[out] <= 1'b0;
      if (replay_on && !replay_wait[out] && replay_cells[out].size() != 0 && $urandom_range(0, 7) == 0) begin
        egr_rpl_valid[out] <= 1'b1;
        egr_rpl_cell[out]  <= replay_head[out];
        egr_rpl_len[out]   <= 6'(replay_len[out]);
        replay_wait[out]   = 1;
        replays_asked++;
      end
    end
  end

  // Cell returns after the link round trip, one per port and cycle
  always @(posedge clk) begin
    for (int out = 0; out < 8; out++) begin
      ret_valid[out] <= 1'b0;
      if (!return_hold[out] && return_due[out].size() != 0 && return_due[out][0] <= cycle) begin
        ret_valid[out] <= 1'b1;
        ret_cell[out]  <= return_cell[out].pop_front();
        void'(return_due[out].pop_front());
      end
    end
  end

  // ==========================================================================
  // Writer wait profile
  // ==========================================================================
  int busy_cycles;
  int written_cycles;
  int cell_wait_cycles;
  int slot_wait_cycles;

  initial begin
    busy_cycles      = 0;
    written_cycles   = 0;
    cell_wait_cycles = 0;
    slot_wait_cycles = 0;
  end

  always @(posedge clk) begin
    if (!rst)
      for (int port = 0; port < 8; port++)
        if (dut.fill[port] != 0) begin
          busy_cycles++;
          if (dut.wr_valid[port])
            written_cycles++;
          else if (dut.alloc_req[port])
            cell_wait_cycles++;
          else
            slot_wait_cycles++;
        end
  end

  // ==========================================================================
  // Retry causes and cell holding time
  // ==========================================================================
  int retry_room;
  int retry_skid;
  int retry_cap;
  int take_cycle [256];
  int hold_count;
  int hold_sum;
  int hold_max;
  int first_count;
  int first_sum;
  int first_max;

  initial begin
    retry_room  = 0;
    retry_skid  = 0;
    retry_cap   = 0;
    hold_count  = 0;
    hold_sum    = 0;
    hold_max    = 0;
    first_count = 0;
    first_sum   = 0;
    first_max   = 0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int port = 0; port < 8; port++)
        if (dut.u_admission.sop[port] && !dut.u_admission.accept[port]
            && dut.u_admission.code[port] == ADM_RETRIED) begin
          if (dut.u_admission.available < $signed({1'b0, dut.u_admission.need[port]}))
            retry_room++;
          else if ({1'b0, dut.fill[port]} >= 6'd12)
            retry_skid++;
          else
            retry_cap++;
        end
      for (int port = 0; port < 8; port++)
        if (dut.alloc_grant[port])
          take_cycle[dut.alloc_cell[port]] = cycle;
      for (int out = 0; out < 8; out++)
        if (ret_valid[out]) begin
          int held;
          held = cycle - take_cycle[ret_cell[out]] - return_delay;
          hold_count++;
          hold_sum += held;
          if (held > hold_max)
            hold_max = held;
        end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic wait_sources();
    int busy;
    busy = 1;
    while (busy != 0) begin
      @(posedge clk);
      busy = 0;
      for (int port = 0; port < 8; port++)
        if (port_active[port] && (pkt_count[port] < packet_limit || pkt_open[port]))
          busy = 1;
    end
  endtask

  task automatic settle();
    repeat (800) @(posedge clk);
    for (int out = 0; out < 8; out++)
      return_hold[out] = 0;
    replay_on = 0;
    repeat (400) @(posedge clk);
    while (replay_wait[0] || replay_wait[1] || replay_wait[2] || replay_wait[3]
           || replay_wait[4] || replay_wait[5] || replay_wait[6] || replay_wait[7])
      @(posedge clk);
    for (int out = 0; out < 8; out++) begin
      foreach (replay_cells[out][index]) begin
        return_cell[out].push_back(replay_cells[out][index]);
        return_due[out].push_back(cycle);
      end
      replay_cells[out].delete();
    end
    repeat (600) @(posedge clk);
  endtask

  task automatic run_features();
    // Replays, pauses, bad packets and credit stalls under moderate load
    length_pick = 0;
    line_slots  = 1;
    bad_every   = 1;
    replay_on   = 1;
    packet_limit = 30;
    for (int port = 0; port < 8; port++)
      port_active[port] = port < 6;
    fork
      begin
        repeat (300) @(posedge clk);
        egr_pause[2]   <= 4'b0011;
        pause_start[2] = cycle;
        repeat (400) @(posedge clk);
        egr_pause[2]   <= 4'b0000;
        pause_start[2] = -1;
      end
      begin
        repeat (500) @(posedge clk);
        drain_hold[4] = 1;
        repeat (300) @(posedge clk);
        drain_hold[4] = 0;
      end
    join_none
    wait_sources();
    repeat (1500) @(posedge clk);
    bad_every = 0;

    // Watermark retry: priority 0 cannot pass a watermark of 300 cells
    watermark[0] = 9'd300;
    fixed_prio   = 0;
    packet_limit += 4;
    wait_sources();
    repeat (200) @(posedge clk);
    watermark[0] = 9'd15;

    // Cap retry: output 6 closed at priority 2
    out_cap[6][2] = 9'd0;
    fixed_prio    = 2;
    for (int port = 0; port < 8; port++) begin
      port_active[port] = port == 1;
      fixed_dest[port]  = 6;
    end
    restart_due[1] = 1;
    packet_limit += 4;
    wait_sources();
    repeat (200) @(posedge clk);
    out_cap[6][2] = 9'(116);

    // Group empty: 8-word packets to output 7, whose cells stay out until
    // the end, take every cell of one group
    fixed_prio = 3;
    return_hold[7] = 1;
    for (int port = 0; port < 8; port++) begin
      port_active[port] = port == 0;
      fixed_dest[port]  = 7;
      fixed_len[port]   = 8;
    end
    restart_due[0] = 1;
    packet_limit += 48;
    wait_sources();
    settle();
  endtask

  initial begin
    int cycles_run;
    int start_cycle;
    int cut_accepted;
    watermark = {9'd0, 9'd5, 9'd10, 9'd15};
    for (int out = 0; out < 8; out++)
      for (int level = 0; level < 4; level++)
        out_cap[out][level] = 9'(96 + 10 * level);
    repeat (40) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);
    start_cycle = cycle;

    case (test_name)
      "linerate": begin
        length_pick  = 1;
        packet_limit = 200;
        for (int port = 0; port < 8; port++)
          port_active[port] = 1;
        wait_sources();
        settle();
      end
      "short": begin
        length_pick  = 2;
        packet_limit = 300;
        for (int port = 0; port < 8; port++)
          port_active[port] = 1;
        wait_sources();
        settle();
      end
      "features": begin
        run_features();
      end
      "bound": begin
        length_pick  = 0;
        bounds_on    = 1;
        packet_limit = 120;
        return_delay = 400;
        for (int port = 0; port < 8; port++)
          port_active[port] = 1;
        wait_sources();
        settle();
      end
      default: begin
        line_slots = 0;
        for (int port = 0; port < 8; port++)
          port_active[port] = port == 0 || port == 1 || port == 2 || port == 5;
        wait_sources();
        settle();
      end
    endcase
    cycles_run = cycle - start_cycle;

    // Results
    for (int port = 0; port < 8; port++)
      if (sent_order[port].size() != 0) begin
        $display("BENCH FAIL port %0d has %0d packets without a result", port, sent_order[port].size());
        errors++;
      end
    for (int source_port = 0; source_port < 8; source_port++)
      for (int out = 0; out < 8; out++)
        for (int level = 0; level < 4; level++)
          if (expect_queue[source_port][out][level].size() != 0) begin
            $display("BENCH FAIL %0d accepted packets from %0d to %0d never delivered",
                     expect_queue[source_port][out][level].size(), source_port, out);
            errors++;
          end
    $display("FIGURE packets_offered %0d", offered_packets);
    $display("FIGURE packets_accepted %0d", accepted_packets);
    $display("FIGURE packets_retried %0d", retried_packets);
    $display("FIGURE packets_dropped %0d", dropped_packets);
    $display("FIGURE packets_delivered %0d", delivered_packets);
    $display("FIGURE packets_bad %0d", bad_seen);
    $display("FIGURE words_offered %0d", offered_words);
    $display("FIGURE words_delivered %0d", delivered_words);
    $display("FIGURE sop_no_credit %0d", sop_no_credit);
    cut_accepted = 0;
    for (int port = 0; port < 8; port++)
      for (int number = 0; number < pkt_count[port] && number < MAX_PACKETS; number++)
        if (sent_cut[port][number] && accepted_now[port][number])
          cut_accepted++;
    $display("FIGURE mid_no_credit %0d accepted %0d", mid_no_credit, cut_accepted);
    $display("FIGURE replays %0d of %0d", replays_done, replays_asked);
    $display("FIGURE skid_max %0d", st_skid_max);
    $display("FIGURE writer_busy %0d written %0d cell_wait %0d slot_wait %0d", busy_cycles,
             written_cycles, cell_wait_cycles, slot_wait_cycles);
    $display("FIGURE retry_cause room %0d skid %0d cap %0d", retry_room, retry_skid, retry_cap);
    $display("FIGURE cell_hold_cycles mean %0d max %0d", hold_count != 0 ? hold_sum / hold_count : 0, hold_max);
    $display("FIGURE first_word_delay mean %0d max %0d", first_count != 0 ? first_sum / first_count : 0, first_max);
    $display("FIGURE paused_start_latest %0d", pause_late);
    $display("FIGURE cycles %0d", cycles_run);

    if (test_name == "linerate" && (accepted_packets != offered_packets || delivered_words != offered_words)) begin
      $display("BENCH FAIL line rate not carried");
      errors++;
    end
    if (test_name == "short" && (cut_accepted != 0 || retried_packets == 0)) begin
      $display("BENCH FAIL short packets not paced by retry");
      errors++;
    end
    if (test_name == "features" && (replays_done == 0 || replays_done != replays_asked || bad_seen == 0
                                     || retried_packets == 0 || pause_errors != 0)) begin
      $display("BENCH FAIL features: replays %0d/%0d bad %0d retried %0d pause errors %0d",
               replays_done, replays_asked, bad_seen, retried_packets, pause_errors);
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
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
