// ============================================================================
// swc_switch_core.sv
// Shared buffer, crossbars and queues between the ports
// ============================================================================

module swc_switch_core
  import swc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 test_mode,

  input  logic [7:0]           ing_valid,
  input  logic [7:0][63:0]     ing_data,
  input  logic [7:0]           ing_sop,
  input  logic [7:0]           ing_eop,
  input  logic [7:0][2:0]      ing_dest,
  input  logic [7:0][1:0]      ing_prio,
  input  logic [7:0]           ing_restart,
  input  logic [7:0][5:0]      ing_len,
  input  logic [7:0]           ing_bad,
  output logic [7:0]           ing_credit,
  output logic [7:0]           adm_valid,
  output logic [7:0][1:0]      adm_code,

  output logic [7:0]           egr_valid,
  output logic [7:0][63:0]     egr_data,
  output logic [7:0]           egr_sop,
  output logic [7:0]           egr_eop,
  output logic [7:0][7:0]      egr_cell,
  output logic [7:0][1:0]      egr_prio,
  output logic [7:0]           egr_replay,
  output logic [7:0][5:0]      egr_len,
  output logic [7:0]           egr_bad,
  input  logic [7:0]           egr_credit,
  input  logic [7:0][3:0]      egr_pause,
  input  logic [7:0]           egr_rpl_valid,
  input  logic [7:0][7:0]      egr_rpl_cell,
  input  logic [7:0][5:0]      egr_rpl_len,

  input  logic [7:0]           ret_valid,
  input  logic [7:0][7:0]      ret_cell,

  input  logic                 cfg_enable,
  input  logic [3:0][8:0]      cfg_watermark,
  input  logic [5:0]           cfg_skid_retry,
  input  logic [7:0][3:0][8:0] cfg_out_cap,
  output logic [8:0]           st_free_cells,
  output logic [5:0]           st_skid_max
);

  localparam int ING_WIDTH   = 80;
  localparam int ENTRY_WIDTH = 74;
  localparam int META_WIDTH  = 20;
  localparam int EGR_WIDTH   = 1 + 64 + META_WIDTH;
  localparam int BACK_WIDTH  = 1 + 4 + 1 + 8 + 6 + 1 + 8;

  // ==========================================================================
  // Ingress boundary and transport registers
  // ==========================================================================
  logic [7:0]       bnd_valid;
  logic [7:0]       bnd_sop;
  logic [7:0][2:0]  bnd_dest;
  logic [7:0][1:0]  bnd_prio;
  logic [7:0][2:0]  bnd_reserve;

  logic [7:0]       trn_valid;
  logic [7:0][63:0] trn_data;
  logic [7:0]       trn_sop;
  logic [7:0]       trn_eop;
  logic [7:0][2:0]  trn_dest;
  logic [7:0][1:0]  trn_prio;
  logic [7:0]       trn_restart;
  logic [7:0][5:0]  trn_len;
  logic [7:0]       trn_bad;

  for (genvar port = 0; port < 8; port++) begin : g_ingress
    logic [ING_WIDTH-1:0] bnd_word;
    logic [ING_WIDTH-1:0] trn_word;
    logic [63:0]          bnd_data;
    logic                 bnd_eop;
    logic                 bnd_restart;
    logic [5:0]           bnd_len;
    logic                 bnd_bad;

    swc_pipe_reg #(.WIDTH(ING_WIDTH)) u_bnd (
      .clk (core_clk),
      .rst (core_rst),
      .d   ({ing_valid[port], ing_data[port], ing_sop[port], ing_eop[port], ing_dest[port],
             ing_prio[port], ing_restart[port], ing_len[port], ing_bad[port]}),
      .q   (bnd_word)
    );

    assign {bnd_valid[port], bnd_data, bnd_sop[port], bnd_eop, bnd_dest[port], bnd_prio[port],
            bnd_restart, bnd_len, bnd_bad} = bnd_word;

    assign bnd_reserve[port] = packet_cells(bnd_data);

    swc_pipe_reg #(.WIDTH(ING_WIDTH)) u_trn (
      .clk (core_clk),
      .rst (core_rst),
      .d   (bnd_word),
      .q   (trn_word)
    );

    assign {trn_valid[port], trn_data[port], trn_sop[port], trn_eop[port], trn_dest[port],
            trn_prio[port], trn_restart[port], trn_len[port], trn_bad[port]} = trn_word;
  end

  // ==========================================================================
  // Egress-side inputs, boundary and transport registers
  // ==========================================================================
  logic [7:0]       back_credit;
  logic [7:0][3:0]  back_pause;
  logic [7:0]       back_rpl_valid;
  logic [7:0][7:0]  back_rpl_cell;
  logic [7:0][5:0]  back_rpl_len;
  logic [7:0]       back_ret_valid;
  logic [7:0][7:0]  back_ret_cell;

  for (genvar port = 0; port < 8; port++) begin : g_back
    logic [BACK_WIDTH-1:0] bnd_word;
    logic [BACK_WIDTH-1:0] trn_word;

    swc_pipe_reg #(.WIDTH(BACK_WIDTH)) u_bnd (
      .clk (core_clk),
      .rst (core_rst),
      .d   ({egr_credit[port], egr_pause[port], egr_rpl_valid[port], egr_rpl_cell[port],
             egr_rpl_len[port], ret_valid[port], ret_cell[port]}),
      .q   (bnd_word)
    );

    swc_pipe_reg #(.WIDTH(BACK_WIDTH)) u_trn (
      .clk (core_clk),
      .rst (core_rst),
      .d   (bnd_word),
      .q   (trn_word)
    );

    assign {back_credit[port], back_pause[port], back_rpl_valid[port], back_rpl_cell[port],
            back_rpl_len[port], back_ret_valid[port], back_ret_cell[port]} = trn_word;
  end

  // ==========================================================================
  // Admission
  // ==========================================================================
  logic [7:0]      accept;
  logic [7:0][1:0] code;
  logic [7:0][2:0] reserve;
  logic [7:0][4:0] fill;
  logic            end_valid;
  logic [2:0]      end_dest;
  logic [2:0]      end_released;
  logic [7:0]      deq_ack;
  logic [7:0][2:0] deq_cells;

  swc_admission u_admission (
    .clk             (core_clk),
    .rst             (core_rst),
    .early_sop       (bnd_valid & bnd_sop),
    .early_dest      (bnd_dest),
    .early_prio      (bnd_prio),
    .early_reserve   (bnd_reserve),
    .sop             (trn_valid & trn_sop),
    .dest            (trn_dest),
    .restart         (trn_restart),
    .fill            (fill),
    .cfg_enable      (cfg_enable),
    .cfg_watermark   (cfg_watermark),
    .cfg_skid_retry  (cfg_skid_retry),
    .cfg_out_cap     (cfg_out_cap),
    .end_valid       (end_valid),
    .end_dest        (end_dest),
    .end_unused      (end_released),
    .deq_valid       (deq_ack),
    .deq_cells       (deq_cells),
    .ret_valid       (back_ret_valid),
    .accept          (accept),
    .code            (code),
    .reserve         (reserve),
    .st_free_cells   (st_free_cells)
  );

  // Skid credits, returned with the admission result
  logic [7:0]       skid_credit;

  // Admission result back to the ports
  for (genvar port = 0; port < 8; port++) begin : g_result
    logic [2:0] result;
    logic [2:0] result_trn;
    logic [2:0] result_bnd;
    logic       credit_trn;
    logic       credit_bnd;

    assign result = {trn_valid[port] & trn_sop[port], code[port]};

    swc_pipe_reg #(.WIDTH(3)) u_result (
      .clk (core_clk),
      .rst (core_rst),
      .d   (result),
      .q   (result_trn)
    );

    swc_pipe_reg #(.WIDTH(4)) u_trn (
      .clk (core_clk),
      .rst (core_rst),
      .d   ({result_trn, skid_credit[port]}),
      .q   ({result_bnd, credit_trn})
    );

    swc_pipe_reg #(.WIDTH(4)) u_bnd (
      .clk (core_clk),
      .rst (core_rst),
      .d   ({result_bnd, credit_trn}),
      .q   ({adm_valid[port], adm_code[port], credit_bnd})
    );

    assign ing_credit[port] = credit_bnd;
  end

  // ==========================================================================
  // Skids and writers
  // ==========================================================================
  logic [2:0]       slot;
  logic [7:0][4:0]  skid_max;
  logic [7:0][63:0] head_data;
  logic [7:0]       alloc_req;
  logic [7:0]       alloc_grant;
  logic [7:0][7:0]  alloc_cell;
  logic [7:0]       wr_valid;
  logic [7:0][7:0]  wr_row;
  logic [7:0]       writer_open;
  logic [7:0]       writer_ending;
  logic [7:0][7:0]  writer_head;
  logic [7:0][5:0]  writer_words;
  logic [7:0]       hand_valid;
  logic [7:0][7:0]  hand_prev;
  logic [7:0][7:0]  hand_next;
  logic [7:0]       enq_req;
  logic [7:0][4:0]  writer_queue;
  logic [7:0]       enq_ack;
  logic [7:0]       end_held;
  logic [7:0]       end_req;
  logic [7:0][7:0]  end_head;
  logic [7:0][4:0]  end_queue;
  logic [7:0][5:0]  end_len;
  logic [7:0]       end_bad;
  logic [7:0][2:0]  end_unused;
  logic [7:0]       end_ack;
  logic [7:0]       link_wr_req;
  logic [7:0][7:0]  link_wr_prev;
  logic [7:0][7:0]  link_wr_next;
  logic [7:0]       link_wr_ack;

  for (genvar port = 0; port < 8; port++) begin : g_writer
    logic [ENTRY_WIDTH-1:0] push_entry;
    logic [ENTRY_WIDTH-1:0] head_entry;
    logic                   keep;
    logic                   refused;
    logic [5:0]             entered;
    logic [5:0]             allowed;
    logic                   pop;
    logic                   head_eop;
    logic [4:0]             head_queue;
    logic                   head_bad;
    logic [2:0]             head_reserve;

    // Skid entry
    // Words of a retried or dropped packet, and words beyond the packet's
    // reservation, are dropped here and only return their credit.
    assign keep = trn_sop[port] ? accept[port] : !refused && entered < allowed;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        refused <= 1'b0;
        entered <= '0;
        allowed <= '0;
      end else if (trn_valid[port]) begin
        if (trn_sop[port]) begin
          refused <= !accept[port];
          entered <= 6'd1;
          allowed <= {reserve[port], 3'd0};
        end else if (entered != 6'h3F) begin
          entered <= entered + 6'd1;
        end
      end
    end

    assign push_entry = {trn_data[port], trn_eop[port], trn_dest[port], trn_prio[port], trn_bad[port],
                         reserve[port]};
    assign {head_data[port], head_eop, head_queue, head_bad, head_reserve} = head_entry;

    swc_skid #(.WIDTH(ENTRY_WIDTH), .DEPTH(SKID_WORDS)) u_skid (
      .clk        (core_clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .arrive     (trn_valid[port]),
      .keep       (keep),
      .push_entry (push_entry),
      .pop        (pop),
      .head_entry (head_entry),
      .count      (fill[port]),
      .credit     (skid_credit[port]),
      .fill_max   (skid_max[port])
    );

    swc_write_port #(.PORT(3'(port))) u_writer (
      .clk          (core_clk),
      .rst          (core_rst),
      .slot         (slot),
      .count        (fill[port]),
      .head_eop     (head_eop),
      .head_queue   (head_queue),
      .head_bad     (head_bad),
      .head_reserve (head_reserve),
      .pop          (pop),
      .alloc_req    (alloc_req[port]),
      .alloc_grant  (alloc_grant[port]),
      .alloc_cell   (alloc_cell[port]),
      .write        (wr_valid[port]),
      .row          (wr_row[port]),
      .open         (writer_open[port]),
      .ending       (writer_ending[port]),
      .end_held     (end_held[port]),
      .head_cell    (writer_head[port]),
      .words        (writer_words[port]),
      .hand_valid   (hand_valid[port]),
      .hand_prev    (hand_prev[port]),
      .hand_next    (hand_next[port]),
      .enq_req      (enq_req[port]),
      .queue        (writer_queue[port]),
      .enq_ack      (enq_ack[port]),
      .end_req      (end_req[port]),
      .end_head     (end_head[port]),
      .end_queue    (end_queue[port]),
      .end_len      (end_len[port]),
      .end_bad      (end_bad[port]),
      .end_unused   (end_unused[port]),
      .end_ack      (end_ack[port]),
      .link_req     (link_wr_req[port]),
      .link_prev    (link_wr_prev[port]),
      .link_next    (link_wr_next[port]),
      .link_ack     (link_wr_ack[port])
    );
  end

  // Highest skid fill
  // The eight fills are compared as a tree of pairs, because a chain of
  // seven compares was the slowest path of the top at the slow corner.
  logic [3:0][4:0] pair_max;
  logic [1:0][4:0] quad_max;
  logic [4:0]      fill_highest;

  always_comb begin
    for (int pair = 0; pair < 4; pair++)
      pair_max[pair] = (skid_max[2 * pair + 1] > skid_max[2 * pair]) ? skid_max[2 * pair + 1] : skid_max[2 * pair];
    for (int quad = 0; quad < 2; quad++)
      quad_max[quad] = (pair_max[2 * quad + 1] > pair_max[2 * quad]) ? pair_max[2 * quad + 1] : pair_max[2 * quad];
    fill_highest = (quad_max[1] > quad_max[0]) ? quad_max[1] : quad_max[0];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      st_skid_max <= '0;
    else
      st_skid_max <= {1'b0, fill_highest};
  end

  swc_free_map u_free_map (
    .clk         (core_clk),
    .rst         (core_rst),
    .alloc_req   (alloc_req),
    .alloc_grant (alloc_grant),
    .alloc_cell  (alloc_cell),
    .ret_valid   (back_ret_valid),
    .ret_cell    (back_ret_cell)
  );

  // ==========================================================================
  // Bank scheduler and crossbars
  // ==========================================================================
  logic [7:0]       rd_req;
  logic [7:0][2:0]  rd_bank;
  logic [7:0]       rd_grant;
  logic [7:0][7:0]  rd_row;
  logic [7:0]       sched_rd_valid;
  logic [7:0][2:0]  sched_rd_port;
  logic [7:0]       bank_wr_en;
  logic [7:0][7:0]  bank_wr_row;
  logic [7:0][63:0] bank_wr_data;
  logic [7:0]       bank_rd_en;
  logic [7:0][7:0]  bank_rd_row;
  logic [7:0][63:0] bank_rd_data;
  logic [7:0]       xbar_valid;
  logic [7:0][63:0] xbar_data;

  swc_bank_sched u_sched (
    .clk           (core_clk),
    .rst           (core_rst),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .slot          (slot),
    .rd_grant      (rd_grant),
    .bank_rd_valid (sched_rd_valid),
    .bank_rd_port  (sched_rd_port)
  );

  swc_write_xbar u_write_xbar (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_valid   (wr_valid),
    .port_data    (head_data),
    .port_row     (wr_row),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_row  (bank_wr_row),
    .bank_wr_data (bank_wr_data)
  );

  swc_read_xbar u_read_xbar (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_row     (rd_row),
    .bank_valid   (sched_rd_valid),
    .bank_port    (sched_rd_port),
    .port_grant   (rd_grant),
    .port_bank    (rd_bank),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_row  (bank_rd_row),
    .bank_rd_data (bank_rd_data),
    .port_valid   (xbar_valid),
    .port_data    (xbar_data)
  );

  // ==========================================================================
  // Buffer banks
  // ==========================================================================
  swc_bank_ram u_bank0 (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (bank_wr_en[0]), .wr_row (bank_wr_row[0]), .wr_data (bank_wr_data[0]),
    .rd_en (bank_rd_en[0]), .rd_row (bank_rd_row[0]), .rd_data (bank_rd_data[0])
  );

  swc_bank_ram u_bank1 (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (bank_wr_en[1]), .wr_row (bank_wr_row[1]), .wr_data (bank_wr_data[1]),
    .rd_en (bank_rd_en[1]), .rd_row (bank_rd_row[1]), .rd_data (bank_rd_data[1])
  );

  swc_bank_ram u_bank2 (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (bank_wr_en[2]), .wr_row (bank_wr_row[2]), .wr_data (bank_wr_data[2]),
    .rd_en (bank_rd_en[2]), .rd_row (bank_rd_row[2]), .rd_data (bank_rd_data[2])
  );

  swc_bank_ram u_bank3 (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (bank_wr_en[3]), .wr_row (bank_wr_row[3]), .wr_data (bank_wr_data[3]),
    .rd_en (bank_rd_en[3]), .rd_row (bank_rd_row[3]), .rd_data (bank_rd_data[3])
  );

  swc_bank_ram u_bank4 (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (bank_wr_en[4]), .wr_row (bank_wr_row[4]), .wr_data (bank_wr_data[4]),
    .rd_en (bank_rd_en[4]), .rd_row (bank_rd_row[4]), .rd_data (bank_rd_data[4])
  );

  swc_bank_ram u_bank5 (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (bank_wr_en[5]), .wr_row (bank_wr_row[5]), .wr_data (bank_wr_data[5]),
    .rd_en (bank_rd_en[5]), .rd_row (bank_rd_row[5]), .rd_data (bank_rd_data[5])
  );

  swc_bank_ram u_bank6 (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (bank_wr_en[6]), .wr_row (bank_wr_row[6]), .wr_data (bank_wr_data[6]),
    .rd_en (bank_rd_en[6]), .rd_row (bank_rd_row[6]), .rd_data (bank_rd_data[6])
  );

  swc_bank_ram u_bank7 (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (bank_wr_en[7]), .wr_row (bank_wr_row[7]), .wr_data (bank_wr_data[7]),
    .rd_en (bank_rd_en[7]), .rd_row (bank_rd_row[7]), .rd_data (bank_rd_data[7])
  );

  // ==========================================================================
  // Queues, link and descriptor RAMs
  // ==========================================================================
  logic [7:0]       deq_req;
  logic [7:0][1:0]  deq_prio;
  logic [7:0]       deq_has_succ;
  logic [7:0][7:0]  deq_succ;
  logic [7:0]       link_rd_req;
  logic [7:0][7:0]  link_rd_addr;
  logic [7:0]       link_rd_ack;
  logic [7:0]       link_rd_valid;
  logic [7:0]       link_rd_data;
  logic [7:0]       desc_rd_req;
  logic [7:0][7:0]  desc_rd_addr;
  logic [7:0]       desc_rd_ack;
  logic [7:0]       desc_rd_valid;
  logic [15:0]      desc_rd_data;
  logic [31:0]      queue_valid;
  logic [31:0][7:0] queue_head;
  logic [31:0]      queue_head_open;
  logic [31:0][2:0] queue_head_src;
  logic [31:0][7:0] queue_tail;
  logic [31:0]      queue_tail_open;
  logic [31:0][5:0] queue_tail_len;
  logic [31:0]      queue_tail_bad;
  logic [31:0]      queue_owed;
  logic [31:0]      queue_pair;
  logic [31:0][2:0] queue_tail_src;
  logic             link_wr_en;
  logic [7:0]       link_wr_slot;
  logic [15:0]      link_wr_data;
  logic             link_rd_en;
  logic [7:0]       link_rd_slot;
  logic [15:0]      link_rd_word;
  logic             desc_wr_en;
  logic [7:0]       desc_wr_slot;
  logic [15:0]      desc_wr_data;
  logic             desc_rd_en;
  logic [7:0]       desc_rd_slot;
  logic [15:0]      desc_rd_word;

  swc_queue_mgr u_queue_mgr (
    .clk             (core_clk),
    .rst             (core_rst),
    .enq_req         (enq_req),
    .writer_queue    (writer_queue),
    .writer_head     (writer_head),
    .writer_open     (writer_open),
    .enq_ack         (enq_ack),
    .end_held        (end_held),
    .end_req         (end_req),
    .end_head        (end_head),
    .end_queue       (end_queue),
    .end_len         (end_len),
    .end_bad         (end_bad),
    .end_unused      (end_unused),
    .end_ack         (end_ack),
    .link_wr_req     (link_wr_req),
    .link_wr_prev    (link_wr_prev),
    .link_wr_next    (link_wr_next),
    .link_wr_ack     (link_wr_ack),
    .deq_req         (deq_req),
    .deq_prio        (deq_prio),
    .deq_has_succ    (deq_has_succ),
    .deq_succ        (deq_succ),
    .deq_ack         (deq_ack),
    .link_rd_req     (link_rd_req),
    .link_rd_addr    (link_rd_addr),
    .link_rd_ack     (link_rd_ack),
    .link_rd_valid   (link_rd_valid),
    .link_rd_data    (link_rd_data),
    .desc_rd_req     (desc_rd_req),
    .desc_rd_addr    (desc_rd_addr),
    .desc_rd_ack     (desc_rd_ack),
    .desc_rd_valid   (desc_rd_valid),
    .desc_rd_data    (desc_rd_data),
    .queue_valid     (queue_valid),
    .queue_head      (queue_head),
    .queue_head_open (queue_head_open),
    .queue_head_src  (queue_head_src),
    .queue_tail      (queue_tail),
    .queue_tail_open (queue_tail_open),
    .queue_tail_len  (queue_tail_len),
    .queue_tail_bad  (queue_tail_bad),
    .queue_owed      (queue_owed),
    .queue_pair      (queue_pair),
    .queue_tail_src  (queue_tail_src),
    .end_valid       (end_valid),
    .end_dest        (end_dest),
    .end_released    (end_released),
    .link_wr_en      (link_wr_en),
    .link_wr_slot    (link_wr_slot),
    .link_wr_data    (link_wr_data),
    .link_rd_en      (link_rd_en),
    .link_rd_slot    (link_rd_slot),
    .link_rd_word    (link_rd_word),
    .desc_wr_en      (desc_wr_en),
    .desc_wr_slot    (desc_wr_slot),
    .desc_wr_data    (desc_wr_data),
    .desc_rd_en      (desc_rd_en),
    .desc_rd_slot    (desc_rd_slot),
    .desc_rd_word    (desc_rd_word)
  );

  swc_slot_ram u_link_ram (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (link_wr_en), .wr_slot (link_wr_slot), .wr_data (link_wr_data),
    .rd_en (link_rd_en), .rd_slot (link_rd_slot), .rd_data (link_rd_word)
  );

  swc_slot_ram u_desc_ram (
    .clk (core_clk), .test_mode (test_mode),
    .wr_en (desc_wr_en), .wr_slot (desc_wr_slot), .wr_data (desc_wr_data),
    .rd_en (desc_rd_en), .rd_slot (desc_rd_slot), .rd_data (desc_rd_word)
  );

  // ==========================================================================
  // Readers and egress registers
  // ==========================================================================
  for (genvar out = 0; out < 8; out++) begin : g_reader
    logic                  word_sop;
    logic                  word_eop;
    logic [1:0]            word_prio;
    logic                  word_replay;
    logic [5:0]            word_len;
    logic                  word_bad;
    logic [3:0][META_WIDTH-1:0] meta;
    logic [EGR_WIDTH-1:0]  egress_trn;
    logic [EGR_WIDTH-1:0]  egress_bnd;

    swc_read_port u_reader (
      .clk             (core_clk),
      .rst             (core_rst),
      .queue_valid     (queue_valid[4*out +: 4]),
      .queue_head      (queue_head[4*out +: 4]),
      .queue_head_open (queue_head_open[4*out +: 4]),
      .queue_head_src  (queue_head_src[4*out +: 4]),
      .queue_tail      (queue_tail[4*out +: 4]),
      .queue_tail_open (queue_tail_open[4*out +: 4]),
      .queue_tail_len  (queue_tail_len[4*out +: 4]),
      .queue_tail_bad  (queue_tail_bad[4*out +: 4]),
      .queue_owed      (queue_owed[4*out +: 4]),
      .queue_pair      (queue_pair[4*out +: 4]),
      .queue_tail_src  (queue_tail_src[4*out +: 4]),
      .writer_words    (writer_words),
      .writer_ending   (writer_ending),
      .writer_bad      (end_bad),
      .hand_valid      (hand_valid),
      .hand_prev       (hand_prev),
      .hand_next       (hand_next),
      .pause           (back_pause[out]),
      .credit          (back_credit[out]),
      .replay_valid    (back_rpl_valid[out]),
      .replay_cell     (back_rpl_cell[out]),
      .replay_len      (back_rpl_len[out]),
      .req_valid       (rd_req[out]),
      .req_bank        (rd_bank[out]),
      .grant           (rd_grant[out]),
      .row             (rd_row[out]),
      .word_sop        (word_sop),
      .word_eop        (word_eop),
      .word_prio       (word_prio),
      .word_replay     (word_replay),
      .word_len        (word_len),
      .word_bad        (word_bad),
      .link_req        (link_rd_req[out]),
      .link_addr       (link_rd_addr[out]),
      .link_ack        (link_rd_ack[out]),
      .link_valid      (link_rd_valid[out]),
      .link_data       (link_rd_data),
      .desc_req        (desc_rd_req[out]),
      .desc_addr       (desc_rd_addr[out]),
      .desc_ack        (desc_rd_ack[out]),
      .desc_valid      (desc_rd_valid[out]),
      .desc_data       (desc_rd_data),
      .deq_req         (deq_req[out]),
      .deq_prio        (deq_prio[out]),
      .deq_has_succ    (deq_has_succ[out]),
      .deq_succ        (deq_succ[out]),
      .deq_cells       (deq_cells[out]),
      .deq_ack         (deq_ack[out])
    );

    // Word information follows the bank read
    always_ff @(posedge core_clk) begin
      meta <= {meta[2:0], {word_sop, word_eop, rd_row[out], word_prio, word_replay, word_len, word_bad}};
    end

    swc_pipe_reg #(.WIDTH(EGR_WIDTH)) u_trn (
      .clk (core_clk),
      .rst (core_rst),
      .d   ({xbar_valid[out], xbar_data[out], meta[3]}),
      .q   (egress_trn)
    );

    swc_pipe_reg #(.WIDTH(EGR_WIDTH)) u_bnd (
      .clk (core_clk),
      .rst (core_rst),
      .d   (egress_trn),
      .q   (egress_bnd)
    );

    assign {egr_valid[out], egr_data[out], egr_sop[out], egr_eop[out], egr_cell[out], egr_prio[out],
            egr_replay[out], egr_len[out], egr_bad[out]} = egress_bnd;
  end

endmodule
