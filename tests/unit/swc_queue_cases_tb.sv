// ============================================================================
// swc_queue_cases_tb.sv
// Directed cases of the queue pipeline model
// ============================================================================

`timescale 1ns / 1ps

module swc_queue_cases_tb;

  import swc_pkg::*;

  localparam int MAX_PACKETS = 4096;

  // A first word driven in cycle S is written to its bank in cycle
  // S + WRITE_DELAY when it waits for nothing (first-word latency, cycles 0
  // to 4).
  localparam int WRITE_DELAY = 4;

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
    .egr_rpl_valid   (8'd0),
    .egr_rpl_cell    ('0),
    .egr_rpl_len     ('0),
    .ret_valid       (ret_valid),
    .ret_cell        (ret_cell),
    .cfg_enable      (1'b1),
    .cfg_watermark   (watermark),
    .cfg_skid_retry  (6'd12),
    .cfg_out_cap     (out_cap),
    .st_free_cells   (st_free_cells),
    .st_skid_max     (st_skid_max)
  );

  string test_name;
  int    cycle;
  int    errors;

  always @(posedge clk)
    cycle <= rst ? 0 : cycle + 1;

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================
  // Every packet has an id. Its words carry the source in [63:56], the id
  // in [49:40] and [31:24] and the word index in [39:32]. Word 0 also
  // carries the format type in [53:50] and the size in [22:17].
  int  packets;
  int  pkt_source  [MAX_PACKETS];
  int  pkt_dest    [MAX_PACKETS];
  int  pkt_prio    [MAX_PACKETS];
  int  pkt_len     [MAX_PACKETS];
  int  pkt_ftype   [MAX_PACKETS];
  int  pkt_size    [MAX_PACKETS];
  bit  pkt_bad     [MAX_PACKETS];
  int  pkt_start   [MAX_PACKETS];
  bit  pkt_exact   [MAX_PACKETS];
  int  pkt_gap     [MAX_PACKETS];
  int  pkt_want    [MAX_PACKETS];
  int  pkt_sent    [MAX_PACKETS];
  int  pkt_code    [MAX_PACKETS];
  bit  pkt_done    [MAX_PACKETS];
  int  pkt_arrive  [MAX_PACKETS];
  int  pkt_cells   [MAX_PACKETS][$];

  function automatic logic [63:0] pattern(int id, int word);
    logic [63:0] value;
    value = {8'(pkt_source[id]), 6'd0, 10'(id), 8'(word), 8'(id >> 10), 24'(id * 104729 + word * 7919 + 12345)};
    if (word == 0) begin
      value[53:50] = 4'(pkt_ftype[id]);
      value[22:17] = 6'(pkt_size[id]);
    end
    return value;
  endfunction

  // Words the top keeps: a packet of type 5 that runs past its bound in
  // cells ends at the last word of its last reserved cell
  function automatic int bound_words(int id);
    if (pkt_ftype[id] == 5 && pkt_size[id] >= 1 && pkt_size[id] <= MAX_WORDS)
      return 8 * ((pkt_size[id] + 7) / 8);
    return 8 * MAX_CELLS;
  endfunction

  function automatic int kept_words(int id);
    return pkt_len[id] > bound_words(id) ? bound_words(id) : pkt_len[id];
  endfunction

  function automatic bit kept_bad(int id);
    return pkt_bad[id] || pkt_len[id] > bound_words(id);
  endfunction

  // New packet, sent no earlier than cycle start. With exact set it must
  // leave in exactly that cycle. Size 0 means the header's size equals
  // the length.
  function automatic int add_packet(int source, int dest, int prio, int length, int start,
                                    bit exact = 0, int size = 0, int ftype = 5, int gap = 0);
    int id;
    id = packets++;
    pkt_source[id] = source;
    pkt_dest[id]   = dest;
    pkt_prio[id]   = prio;
    pkt_len[id]    = length;
    pkt_ftype[id]  = ftype;
    pkt_size[id]   = size == 0 ? length : size;
    pkt_bad[id]    = 0;
    pkt_start[id]  = start;
    pkt_exact[id]  = exact;
    pkt_gap[id]    = gap;
    pkt_want[id]   = int'(ADM_ACCEPTED);
    pkt_sent[id]   = -1;
    pkt_code[id]   = -1;
    pkt_done[id]   = 0;
    pkt_arrive[id] = -1;
    pkt_cells[id].delete();
    send_queue[source].push_back(id);
    return id;
  endfunction

  // ==========================================================================
  // Ingress partitions
  // ==========================================================================
  // Words go one per cycle, or with pkt_gap idle cycles after every four
  // words, as the lanes deliver columns.
  int  send_queue  [8][$];
  int  sent_order  [8][$];
  int  credits     [8];
  int  open_id     [8];
  int  open_word   [8];
  int  open_run    [8];
  int  open_idle   [8];
  bit  restart_due [8];

  initial begin
    packets = 0;
    for (int port = 0; port < 8; port++) begin
      credits[port]     = ING_CREDITS;
      open_id[port]     = -1;
      restart_due[port] = 0;
    end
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

  always @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      int id;
      if (ing_credit[port]) begin
        credits[port]++;
        if (credits[port] > ING_CREDITS)
          fail($sformatf("port %0d regained more credits than it spent", port));
      end

      ing_valid[port] <= 1'b0;
      ing_sop[port]   <= 1'b0;
      ing_eop[port]   <= 1'b0;
      if (rst)
        continue;

      if (open_id[port] < 0 && send_queue[port].size() != 0 && cycle >= pkt_start[send_queue[port][0]]) begin
        open_id[port]   = send_queue[port].pop_front();
        open_word[port] = 0;
        open_run[port]  = 0;
        open_idle[port] = 0;
      end
      id = open_id[port];
      if (id < 0)
        continue;
      if (open_idle[port] != 0) begin
        open_idle[port]--;
        continue;
      end
      if (credits[port] == 0)
        continue;

      credits[port]--;
      ing_valid[port]   <= 1'b1;
      ing_data[port]    <= pattern(id, open_word[port]);
      ing_sop[port]     <= open_word[port] == 0;
      ing_eop[port]     <= open_word[port] == pkt_len[id] - 1;
      ing_dest[port]    <= 3'(pkt_dest[id]);
      ing_prio[port]    <= 2'(pkt_prio[id]);
      ing_restart[port] <= open_word[port] == 0 && restart_due[port];
      ing_len[port]     <= 6'(pkt_len[id]);
      ing_bad[port]     <= pkt_bad[id];
      if (open_word[port] == 0) begin
        pkt_sent[id] = cycle;
        sent_order[port].push_back(id);
        restart_due[port] = 0;
        if (pkt_exact[id] && cycle != pkt_start[id])
          fail($sformatf("setup: packet %0d left port %0d in cycle %0d, planned %0d", id, port, cycle,
                         pkt_start[id]));
      end
      open_word[port]++;
      open_run[port]++;
      if (pkt_gap[id] != 0 && open_run[port] == 4) begin
        open_run[port]  = 0;
        open_idle[port] = pkt_gap[id];
      end
      if (open_word[port] == pkt_len[id])
        open_id[port] = -1;
    end
  end

  // Admission results, in packet order
  always @(posedge clk)
    for (int port = 0; port < 8; port++)
      if (adm_valid[port]) begin
        int id;
        if (sent_order[port].size() == 0) begin
          fail($sformatf("port %0d result without a packet", port));
          continue;
        end
        id = sent_order[port].pop_front();
        pkt_code[id] = int'(adm_code[port]);
        if (pkt_want[id] >= 0 && pkt_code[id] != pkt_want[id])
          fail($sformatf("packet %0d from port %0d admitted with code %0d, expected %0d", id, port,
                         pkt_code[id], pkt_want[id]));
        if (adm_code[port] == ADM_RETRIED)
          restart_due[port] = 1;
      end

  // ==========================================================================
  // Egress partitions
  // ==========================================================================
  // Every word is checked against what was sent. Cells are returned after
  // return_delay cycles, or kept while an output holds its cells.
  int         return_delay;
  bit         hold_cells   [8];
  bit         hold_credits [8];
  int         held_words   [8];
  int         cur_id       [8];
  int         words_in     [8];
  int         cell_owner   [256];
  logic [7:0] kept_cells   [8][$];
  logic [7:0] return_cell  [8][$];
  int         return_due   [8][$];

  initial begin
    return_delay = 40;
    for (int out = 0; out < 8; out++) begin
      hold_cells[out]   = 0;
      hold_credits[out] = 0;
      held_words[out]   = 0;
      cur_id[out]       = -1;
    end
    for (int number = 0; number < 256; number++)
      cell_owner[number] = -1;
    egr_credit = '0;
    egr_pause  = '0;
    ret_valid  = '0;
    ret_cell   = '0;
  end

  always @(posedge clk) begin
    for (int out = 0; out < 8; out++) begin
      int id;
      egr_credit[out] <= 1'b0;
      if (!hold_credits[out] && held_words[out] != 0) begin
        held_words[out]--;
        egr_credit[out] <= 1'b1;
      end
      if (!egr_valid[out])
        continue;

      held_words[out]++;
      if (held_words[out] > EGR_CREDITS)
        fail($sformatf("output %0d above its credits", out));

      if (egr_sop[out]) begin
        if (cur_id[out] >= 0)
          fail($sformatf("output %0d starts a packet inside packet %0d", out, cur_id[out]));
        id = int'({egr_data[out][31:24], egr_data[out][49:40]});
        cur_id[out]   = id;
        words_in[out] = 0;
        if (id >= packets || pkt_code[id] != int'(ADM_ACCEPTED) || pkt_done[id] || pkt_dest[id] != out) begin
          fail($sformatf("output %0d starts packet %0d, which it does not expect", out, id));
          cur_id[out] = -1;
          continue;
        end
        pkt_arrive[id] = cycle;
      end
      id = cur_id[out];
      if (id < 0)
        continue;

      if (egr_data[out] !== pattern(id, words_in[out]))
        fail($sformatf("output %0d word %0d of packet %0d is %h, sent %h", out, words_in[out], id,
                       egr_data[out], pattern(id, words_in[out])));
      if (words_in[out] % CELL_WORDS == 0) begin
        if (cell_owner[egr_cell[out]] >= 0)
          fail($sformatf("output %0d packet %0d uses cell %0d, still held by packet %0d", out, id,
                         egr_cell[out], cell_owner[egr_cell[out]]));
        cell_owner[egr_cell[out]] = id;
        pkt_cells[id].push_back(egr_cell[out]);
      end else if (egr_cell[out] != pkt_cells[id][pkt_cells[id].size() - 1]) begin
        fail($sformatf("output %0d word %0d of packet %0d from cell %0d inside cell %0d", out,
                       words_in[out], id, egr_cell[out], pkt_cells[id][pkt_cells[id].size() - 1]));
      end
      words_in[out]++;

      if (egr_eop[out]) begin
        if (words_in[out] != kept_words(id) || int'(egr_len[out]) != kept_words(id)
            || egr_bad[out] != kept_bad(id))
          fail($sformatf("output %0d packet %0d ends with %0d words, length %0d, bad %0d; expected %0d, bad %0d",
                         out, id, words_in[out], egr_len[out], egr_bad[out], kept_words(id), kept_bad(id)));
        pkt_done[id] = 1;
        cur_id[out]  = -1;
        foreach (pkt_cells[id][index]) begin
          if (hold_cells[out]) begin
            kept_cells[out].push_back(pkt_cells[id][index]);
          end else begin
            return_cell[out].push_back(pkt_cells[id][index]);
            return_due[out].push_back(cycle + return_delay);
          end
        end
      end
    end
  end

  // Cell returns, one per output and cycle
  always @(posedge clk) begin
    for (int out = 0; out < 8; out++) begin
      ret_valid[out] <= 1'b0;
      if (return_due[out].size() != 0 && return_due[out][0] <= cycle) begin
        void'(return_due[out].pop_front());
        ret_valid[out] <= 1'b1;
        ret_cell[out]  <= return_cell[out][0];
        cell_owner[return_cell[out][0]] = -1;
        void'(return_cell[out].pop_front());
      end
    end
  end

  function automatic void release_cell(int out, logic [7:0] number);
    foreach (kept_cells[out][index])
      if (kept_cells[out][index] == number) begin
        kept_cells[out].delete(index);
        return_cell[out].push_back(number);
        return_due[out].push_back(cycle);
        return;
      end
    fail($sformatf("setup: output %0d does not hold cell %0d", out, number));
  endfunction

  function automatic void release_all(int out);
    hold_cells[out] = 0;
    foreach (kept_cells[out][index]) begin
      return_cell[out].push_back(kept_cells[out][index]);
      return_due[out].push_back(cycle);
    end
    kept_cells[out].delete();
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================
  function automatic bit traffic_done();
    for (int port = 0; port < 8; port++)
      if (send_queue[port].size() != 0 || open_id[port] >= 0 || sent_order[port].size() != 0)
        return 0;
    for (int id = 0; id < packets; id++)
      if (pkt_code[id] == int'(ADM_ACCEPTED) && !pkt_done[id])
        return 0;
    return 1;
  endfunction

  task automatic wait_traffic(int limit = 4000);
    int start;
    start = cycle;
    while (!traffic_done() && cycle - start < limit)
      @(posedge clk);
    if (!traffic_done())
      for (int id = 0; id < packets; id++)
        if (pkt_sent[id] < 0)
          fail($sformatf("packet %0d from port %0d never sent", id, pkt_source[id]));
        else if (pkt_code[id] < 0)
          fail($sformatf("packet %0d from port %0d has no admission result", id, pkt_source[id]));
        else if (pkt_code[id] == int'(ADM_ACCEPTED) && !pkt_done[id])
          fail($sformatf("packet %0d from port %0d to output %0d accepted and not delivered", id,
                         pkt_source[id], pkt_dest[id]));
  endtask

  // Next cycle at least ahead cycles away whose slot count is phase
  function automatic int next_phase(int ahead, int phase);
    int at;
    at = cycle + ahead;
    while (at % 8 != (phase % 8 + 8) % 8)
      at++;
    return at;
  endfunction

  task automatic settle_returns();
    bit busy;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int out = 0; out < 8; out++)
        if (return_due[out].size() != 0)
          busy = 1;
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
  endtask

  // Every credit back, every cell returned and FREE at 256
  task automatic check_idle(string step);
    wait_traffic();
    for (int out = 0; out < 8; out++)
      release_all(out);
    repeat (return_delay + 40) @(posedge clk);
    for (int port = 0; port < 8; port++)
      if (credits[port] != ING_CREDITS)
        fail($sformatf("%s: port %0d holds %0d credits of %0d", step, port, credits[port], ING_CREDITS));
    if (st_free_cells != 9'd256)
      fail($sformatf("%s: FREE is %0d after every cell returned", step, st_free_cells));
  endtask

  function automatic int group_of(int id);
    return pkt_cells[id].size() != 0 ? int'(pkt_cells[id][0]) % 8 : -1;
  endfunction

  // Fill every cell of one group with one-word packets from port 0 to
  // output 7, which keeps them. The first word written in cycle t takes a
  // cell of group t + port, so the packets leave 8 cycles apart.
  int base_latency;

  task automatic empty_group(int group);
    int at;
    int count;
    int first;
    hold_cells[7] = 1;
    at    = next_phase(8, group - WRITE_DELAY);
    first = packets;
    for (int index = 0; index < 32; index++)
      void'(add_packet(0, 7, 0, 1, at + 8 * index, 1));
    wait_traffic();
    base_latency = pkt_arrive[first] - pkt_sent[first];
    count = 0;
    foreach (kept_cells[7][index])
      if (int'(kept_cells[7][index]) % 8 == group)
        count++;
    if (count != 32 || kept_cells[7].size() != 32)
      fail($sformatf("setup: output 7 holds %0d cells, %0d of group %0d", kept_cells[7].size(), count, group));
  endtask

  // ==========================================================================
  // Q3: dequeue of the only ended packet meets an enqueue to its queue
  // ==========================================================================
  int bypass_hits;

  initial bypass_hits = 0;

  // Coverage only: counts the cycles in which the reader of output 4
  // empties queue (4, 2) while port 6's first packet word is enqueued to it
  always @(posedge clk)
    if (!rst && dut.deq_ack[4] && !dut.deq_has_succ[4] && dut.deq_prio[4] == 2'd2
        && dut.u_queue_mgr.enq_go && dut.u_queue_mgr.enq_port == 3'd6 && dut.writer_queue[6] == 5'd18)
      bypass_hits++;

  task automatic run_q3();
    for (int first_len = 1; first_len <= 9; first_len += 4) begin
      for (int offset = 0; offset < 32; offset++) begin
        int start;
        int head_id;
        int next_id;
        start   = cycle + 4;
        head_id = add_packet(1, 4, 2, first_len, start, 1);
        next_id = add_packet(6, 4, 2, 3, start + offset, 1);
        wait_traffic();
        if (offset != 0 && pkt_done[head_id] && pkt_done[next_id] && pkt_arrive[next_id] < pkt_arrive[head_id])
          fail($sformatf("Q3: packet %0d delivered before packet %0d, enqueued ahead of it", next_id, head_id));
        repeat (20) @(posedge clk);
      end
    end
    $display("FIGURE q3_bypass_cycles %0d", bypass_hits);
    if (bypass_hits == 0)
      fail("Q3: no dequeue met an enqueue to the emptied queue");
    check_idle("Q3");
  endtask

  // ==========================================================================
  // Q4: port p's slot group empty while another port writes mid-cell
  // ==========================================================================
  task automatic run_q4();
    int group;
    group = 3;
    empty_group(group);
    for (int trial = 0; trial < 4; trial++) begin
      int port;
      int other;
      int write_at;
      int first_id;
      int busy_id;
      port  = trial < 2 ? 2 : 5;
      other = (port + 1) % 8;

      // Port p's first word wants cycle write_at, in which its slot is bank
      // group. Port p + 1 then writes word 3 of its cell in bank group + 1.
      write_at = next_phase(24, group - port);
      busy_id  = add_packet(other, (other + 3) % 8, 1, 20, write_at - 3 - WRITE_DELAY, 1);
      first_id = add_packet(port, (port + 2) % 8, 1, trial % 2 == 0 ? 9 : 1, write_at - WRITE_DELAY, 1);
      wait_traffic();
      if (group_of(first_id) != (group + 1) % 8)
        fail($sformatf("Q4: port %0d's first cell %0d is in group %0d, expected group %0d (next slot)",
                       port, pkt_cells[first_id][0], group_of(first_id), (group + 1) % 8));
      if (group_of(busy_id) != (write_at - 3 + other) % 8)
        fail($sformatf("Q4: port %0d's cell %0d is not in the group of its write slot", other,
                       pkt_cells[busy_id][0]));
      if (pkt_arrive[first_id] - pkt_sent[first_id] != base_latency + 1)
        fail($sformatf("Q4: port %0d's first word took %0d cycles to the egress, expected %0d (one slot wait)",
                       port, pkt_arrive[first_id] - pkt_sent[first_id], base_latency + 1));
      $display("FIGURE q4_first_word port %0d cell %0d latency %0d uncontended %0d", port,
               pkt_cells[first_id][0], pkt_arrive[first_id] - pkt_sent[first_id], base_latency);
    end
    check_idle("Q4");
  endtask

  // ==========================================================================
  // Q5: first words of ports p and p - 1 in cycles t and t + 1
  // ==========================================================================
  task automatic run_q5();
    int group;
    group = 6;
    empty_group(group);
    for (int free_count = 1; free_count <= 2; free_count++) begin
      for (int trial = 0; trial < 2; trial++) begin
        int port;
        int write_at;
        int first_id;
        int second_id;
        port = trial == 0 ? 4 : 1;

        // Give back free_count cells of the group and let the map see them
        for (int index = 0; index < free_count; index++) begin
          release_cell(7, kept_cells[7][0]);
          @(posedge clk);
        end
        repeat (16) @(posedge clk);

        write_at  = next_phase(16, group - port);
        first_id  = add_packet(port, 5, 3, 1, write_at - WRITE_DELAY, 1);
        second_id = add_packet((port + 7) % 8, 5, 3, 9, write_at + 1 - WRITE_DELAY, 1);
        hold_cells[5] = 1;
        wait_traffic();

        if (pkt_cells[first_id].size() == 0 || pkt_cells[second_id].size() == 0)
          continue;
        if (group_of(first_id) != group)
          fail($sformatf("Q5: port %0d's cell %0d is not in group %0d", port, pkt_cells[first_id][0], group));
        if (free_count == 1 && group_of(second_id) != (group + 1) % 8)
          fail($sformatf("Q5: with one free cell, port %0d's cell %0d is in group %0d, expected %0d",
                         (port + 7) % 8, pkt_cells[second_id][0], group_of(second_id), (group + 1) % 8));
        if (free_count == 2 && group_of(second_id) != group)
          fail($sformatf("Q5: with two free cells, port %0d's cell %0d is in group %0d, expected %0d",
                         (port + 7) % 8, pkt_cells[second_id][0], group_of(second_id), group));
        if (pkt_cells[first_id][0] == pkt_cells[second_id][0])
          fail($sformatf("Q5: ports %0d and %0d were both given cell %0d", port, (port + 7) % 8,
                         pkt_cells[first_id][0]));
        $display("FIGURE q5 free %0d port %0d cell %0d port %0d cell %0d", free_count, port,
                 pkt_cells[first_id][0], (port + 7) % 8, pkt_cells[second_id][0]);

        // Group empty again: output 5 now holds the cells taken from it
        foreach (kept_cells[5][index])
          if (int'(kept_cells[5][index]) % 8 == group) begin
            kept_cells[7].push_back(kept_cells[5][index]);
          end else begin
            return_cell[5].push_back(kept_cells[5][index]);
            return_due[5].push_back(cycle);
          end
        kept_cells[5].delete();
      end
    end
    check_idle("Q5");
  endtask

  // ==========================================================================
  // Q6: first words of one cycle decided together
  // ==========================================================================
  // The watermark is set to FREE - n x B, so the first n - 1 ports pass and
  // the last one is retried by the bounds below it. With the watermark one
  // lower, all pass.
  task automatic q6_trial(int prio, int bound, int ports [$], int spare);
    int    start;
    int    ids [$];
    int    level;
    string codes;
    settle_returns();
    level = int'(st_free_cells) - ports.size() * bound - spare;
    watermark[prio] = 9'(level);
    repeat (4) @(posedge clk);
    start = cycle + 4;
    foreach (ports[index]) begin
      int id;
      id = add_packet(ports[index], (ports[index] + 3) % 8, prio, bound == MAX_CELLS ? MAX_WORDS : 8 * bound,
                      start, 1);
      pkt_want[id] = int'(spare == 0 && index == ports.size() - 1 ? ADM_RETRIED : ADM_ACCEPTED);
      ids.push_back(id);
    end
    wait_traffic();
    codes = "";
    foreach (ids[index])
      codes = {codes, $sformatf(" %0d", pkt_code[ids[index]])};
    $display("FIGURE q6 prio %0d bound %0d free %0d watermark %0d codes%s", prio, bound,
             level + ports.size() * bound + spare, level, codes);
    watermark = {9'd0, 9'd5, 9'd10, 9'd15};
  endtask

  task automatic run_q6();
    q6_trial(1, 2, {2, 5}, 0);
    q6_trial(1, 2, {2, 5}, 1);
    q6_trial(0, 1, {0, 7}, 0);
    q6_trial(3, 3, {1, 4, 6}, 0);
    q6_trial(2, 5, {3, 4}, 0);

    // Again with cells in use: four 4-cell packets kept at output 6
    hold_cells[6] = 1;
    for (int port = 0; port < 4; port++)
      void'(add_packet(port, 6, 0, 32, cycle + 4));
    wait_traffic();
    q6_trial(0, 2, {5, 6}, 0);
    q6_trial(2, 1, {3, 7}, 0);
    q6_trial(2, 1, {3, 7}, 1);
    check_idle("Q6");
  endtask

  // ==========================================================================
  // Q7: packets whose last word opens a cell, readers at and behind heels
  // ==========================================================================
  // All eight ports start in the same cycle, so their later cells open
  // within a few cycles and their link writes queue behind each other.
  // Each output's reader is held by a pause released hold cycles after
  // the first words, from the writer's heels to a cell behind it.
  int link_wait;
  int link_wait_max;

  initial begin
    link_wait     = 0;
    link_wait_max = 0;
  end

  // Coverage only: the longest run of cycles with a link write waiting
  always @(posedge clk)
    if (!rst && (dut.link_wr_req & ~dut.link_wr_ack) != 0) begin
      link_wait++;
      if (link_wait > link_wait_max)
        link_wait_max = link_wait;
    end else begin
      link_wait = 0;
    end

  task automatic run_q7();
    int lengths [3] = '{9, 17, 25};
    for (int length_index = 0; length_index < 3; length_index++)
      for (int phase = 0; phase < 8; phase++)
        for (int hold = 0; hold <= 24; hold += 3) begin
          int start;
          start = next_phase(6, phase);
          for (int out = 0; out < 8; out++)
            egr_pause[out] <= hold != 0 ? 4'hF : 4'h0;
          for (int port = 0; port < 8; port++)
            void'(add_packet(port, (port + phase + 1) % 8, port % 4, lengths[length_index], start, 1, 0, 5,
                             length_index == 1 && port % 2 == 1 ? 1 : 0));
          if (hold != 0) begin
            while (cycle < start + hold)
              @(posedge clk);
            egr_pause <= '0;
          end
          wait_traffic();
          repeat (4) @(posedge clk);
        end
    $display("FIGURE q7_link_wait_max %0d", link_wait_max);
    if (link_wait_max < 2)
      fail("Q7: link writes never waited behind each other");
    check_idle("Q7");
  endtask

  // ==========================================================================
  // Q8: a packet of several cells read only after its end
  // ==========================================================================
  task automatic run_q8();
    int lengths [3] = '{16, 24, 35};
    for (int length_index = 0; length_index < 3; length_index++) begin
      int words;
      words = lengths[length_index];

      // Reader paused until long after the end
      egr_pause[2] <= 4'hF;
      void'(add_packet(5, 2, 1, words, cycle + 4));
      repeat (150) @(posedge clk);
      egr_pause[2] <= 4'h0;
      wait_traffic();

      // Reader stalled in the first cell by its egress credits. The packet
      // before takes 16 of the output's 20 credits and keeps them.
      hold_credits[3] = 1;
      void'(add_packet(0, 3, 2, 16, cycle + 4));
      void'(add_packet(5, 3, 2, words, cycle + 30));
      repeat (200) @(posedge clk);
      hold_credits[3] = 0;
      wait_traffic();

      // Reader busy with another port's long packets at line pace
      for (int index = 0; index < 3; index++)
        void'(add_packet(1, 6, 0, 35, cycle + 4, 0, 0, 5, 1));
      void'(add_packet(4, 6, 0, words, cycle + 10));
      wait_traffic();
      repeat (20) @(posedge clk);
    end
    check_idle("Q8");
  endtask

  // ==========================================================================
  // Q9 and Q10: a packet that runs past its header's size
  // ==========================================================================
  // Type 5 with size s bounds a packet to ceil(s / 8) cells. A word past
  // that is discarded with its credit, and the packet ends bad with the
  // words written as its length.
  function automatic void cut_packet(int source, int dest, int size, int length, int start);
    void'(add_packet(source, dest, 1, length, start, 0, size));
  endfunction

  task automatic run_q9();
    // Size 8, nine words, reader at the writer's heels
    cut_packet(3, 2, 8, 9, cycle + 4);
    check_idle("Q9 size 8");

    // Size 8 with four words past it, size 3 to nine words, size 16 to 17
    cut_packet(3, 2, 8, 12, cycle + 4);
    check_idle("Q9 size 8 to 12 words");
    cut_packet(6, 0, 3, 9, cycle + 4);
    check_idle("Q9 size 3");
    cut_packet(1, 5, 16, 17, cycle + 4);
    check_idle("Q9 size 16");

    // From every port at once
    for (int port = 0; port < 8; port++)
      cut_packet(port, (port + 5) % 8, 8, 9, cycle + 4);
    check_idle("Q9 every port");
  endtask

  task automatic run_q10();
    // Reader paused until the end: length from the queue's tail state
    egr_pause[2] <= 4'hF;
    cut_packet(3, 2, 8, 9, cycle + 4);
    repeat (60) @(posedge clk);
    egr_pause[2] <= 4'h0;
    check_idle("Q10 tail");

    // A packet behind it in the same queue: length from the descriptor
    egr_pause[2] <= 4'hF;
    cut_packet(3, 2, 8, 9, cycle + 4);
    void'(add_packet(3, 2, 1, 5, cycle + 20));
    void'(add_packet(4, 2, 1, 12, cycle + 40));
    repeat (100) @(posedge clk);
    egr_pause[2] <= 4'h0;
    check_idle("Q10 descriptor");

    // Same with size 16 cut at 16 of 20 words, behind a packet of another port
    egr_pause[0] <= 4'hF;
    void'(add_packet(2, 0, 1, 7, cycle + 4));
    cut_packet(6, 0, 16, 20, cycle + 8);
    void'(add_packet(6, 0, 1, 3, cycle + 40));
    repeat (100) @(posedge clk);
    egr_pause[0] <= 4'h0;
    check_idle("Q10 descriptor size 16");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "q3";
    errors    = 0;
    watermark = {9'd0, 9'd5, 9'd10, 9'd15};
    for (int out = 0; out < 8; out++)
      for (int level = 0; level < 4; level++)
        out_cap[out][level] = 9'(96 + 10 * level);
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);
    if (int'(dut.slot) != cycle % 8)
      fail($sformatf("setup: slot count %0d in cycle %0d", dut.slot, cycle));

    case (test_name)
      "q3":    run_q3();
      "q4":    run_q4();
      "q5":    run_q5();
      "q6":    run_q6();
      "q7":    run_q7();
      "q8":    run_q8();
      "q9":    run_q9();
      "q10":   run_q10();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE packets %0d cycles %0d", packets, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    fail("watchdog");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
