// ============================================================================
// swc_queue_mgr_tb.sv
// Queue manager unit testbench, requests that meet in one cycle
// ============================================================================

`timescale 1ns/1ps

module swc_queue_mgr_tb;

  logic              clk;
  logic              rst;

  logic [7:0]        enq_req;
  logic [7:0][4:0]   writer_queue;
  logic [7:0][7:0]   writer_head;
  logic [7:0]        writer_open;
  logic [7:0]        enq_ack;
  logic [7:0]        end_req;
  logic [7:0][7:0]   end_head;
  logic [7:0][4:0]   end_queue;
  logic [7:0][5:0]   end_len;
  logic [7:0]        end_bad;
  logic [7:0][2:0]   end_unused;
  logic [7:0]        end_ack;
  logic [7:0]        link_wr_req;
  logic [7:0][7:0]   link_wr_prev;
  logic [7:0][7:0]   link_wr_next;
  logic [7:0]        link_wr_ack;

  logic [7:0]        deq_req;
  logic [7:0][1:0]   deq_prio;
  logic [7:0]        deq_has_succ;
  logic [7:0][7:0]   deq_succ;
  logic [7:0]        deq_ack;
  logic [7:0]        link_rd_ack;
  logic [7:0]        link_rd_valid;
  logic [7:0]        link_rd_data;
  logic [7:0]        desc_rd_ack;
  logic [7:0]        desc_rd_valid;
  logic [15:0]       desc_rd_data;

  logic [31:0]       queue_valid;
  logic [31:0][7:0]  queue_head;
  logic [31:0]       queue_head_open;
  logic [31:0][2:0]  queue_head_src;
  logic [31:0][7:0]  queue_tail;
  logic [31:0]       queue_tail_open;
  logic [31:0][5:0]  queue_tail_len;
  logic [31:0]       queue_tail_bad;
  logic [31:0]       queue_owed;
  logic [31:0]       queue_pair;
  logic [31:0][2:0]  queue_tail_src;

  logic              end_valid;
  logic [2:0]        end_dest;
  logic [2:0]        end_released;

  logic              link_wr_en;
  logic [7:0]        link_wr_slot;
  logic [15:0]       link_wr_data;
  logic              link_rd_en;
  logic [7:0]        link_rd_slot;
  logic              desc_wr_en;
  logic [7:0]        desc_wr_slot;
  logic [15:0]       desc_wr_data;
  logic              desc_rd_en;
  logic [7:0]        desc_rd_slot;

  swc_queue_mgr u_queue (
    .clk             (clk),
    .rst             (rst),
    .enq_req         (enq_req),
    .writer_queue    (writer_queue),
    .writer_head     (writer_head),
    .writer_open     (writer_open),
    .enq_ack         (enq_ack),
    .end_held        (end_req),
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
    .link_rd_req     (8'd0),
    .link_rd_addr    ('0),
    .link_rd_ack     (link_rd_ack),
    .link_rd_valid   (link_rd_valid),
    .link_rd_data    (link_rd_data),
    .desc_rd_req     (8'd0),
    .desc_rd_addr    ('0),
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
    .link_rd_word    (16'd0),
    .desc_wr_en      (desc_wr_en),
    .desc_wr_slot    (desc_wr_slot),
    .desc_wr_data    (desc_wr_data),
    .desc_rd_en      (desc_rd_en),
    .desc_rd_slot    (desc_rd_slot),
    .desc_rd_word    (16'd0)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // RAM models and grant checks
  // ==========================================================================

  logic [7:0]  link_mem [256];
  int          link_writes [256];
  logic [15:0] desc_mem [256];
  int          desc_writes [256];
  int          errors;
  int          checks;

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] CHECK %s", $time, message);
    end
  endfunction

  always @(posedge clk) begin
    if (link_wr_en) begin
      link_mem[link_wr_slot] <= link_wr_data[7:0];
      link_writes[link_wr_slot]++;
    end
    if (desc_wr_en) begin
      desc_mem[desc_wr_slot] <= desc_wr_data;
      desc_writes[desc_wr_slot]++;
    end
  end

  always @(posedge clk) if (!rst) begin
    if ($countones(link_wr_ack) > 1)
      expect_true(0, $sformatf("link write grants %b in one cycle", link_wr_ack));
    if ($countones(enq_ack) > 1)
      expect_true(0, $sformatf("enqueue grants %b in one cycle", enq_ack));
    if ($countones(end_ack) > 1)
      expect_true(0, $sformatf("end grants %b in one cycle", end_ack));
    if ((link_wr_ack & ~link_wr_req) != 8'd0 || (enq_ack & ~enq_req) != 8'd0 || (end_ack & ~end_req) != 8'd0)
      expect_true(0, "grant without a request");
  end

  // ==========================================================================
  // Writer and reader steps
  // ==========================================================================

  // Requests are held until granted and dropped in the next cycle, as the
  // write port does.
  task automatic open_packet(int port, int head_cell, int queue);
    @(negedge clk);
    writer_open[port]  = 1'b1;
    writer_head[port]  = 8'(head_cell);
    writer_queue[port] = 5'(queue);
    enq_req[port]      = 1'b1;
    do
      @(posedge clk);
    while (!enq_ack[port]);
    @(negedge clk);
    enq_req[port] = 1'b0;
  endtask

  task automatic end_packet(int port, int head_cell, int queue, int length);
    @(negedge clk);
    end_req[port]   = 1'b1;
    end_head[port]  = 8'(head_cell);
    end_queue[port] = 5'(queue);
    end_len[port]   = 6'(length);
    end_bad[port]   = 1'b0;
    end_unused[port] = 3'(5 - (length + 7) / 8);
    do
      @(posedge clk);
    while (!end_ack[port]);
    @(negedge clk);
    end_req[port]     = 1'b0;
    writer_open[port] = 1'b0;
  endtask

  task automatic settle();
    repeat (4)
      @(posedge clk);
    @(negedge clk);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Model case Q2: every port asks for a link write in the same cycle. One
  // is granted per cycle, the others hold their request, and every link
  // reaches the RAM exactly once.
  task automatic link_writes_case();
    int grant_cycle[8];
    int cycle;
    bit taken[8];
    @(negedge clk);
    for (int port = 0; port < 8; port++) begin
      link_wr_req[port]  = 1'b1;
      link_wr_prev[port] = 8'(100 + port);
      link_wr_next[port] = 8'(200 + port);
      grant_cycle[port]  = -1;
    end
    cycle = 0;
    while (link_wr_req != 8'd0 && cycle < 16) begin
      @(posedge clk);
      for (int port = 0; port < 8; port++)
        if (link_wr_ack[port])
          grant_cycle[port] = cycle;
      @(negedge clk);
      for (int port = 0; port < 8; port++)
        if (grant_cycle[port] >= 0)
          link_wr_req[port] = 1'b0;
      cycle++;
    end
    settle();
    taken = '{default: 0};
    for (int port = 0; port < 8; port++) begin
      expect_true(grant_cycle[port] >= 0 && grant_cycle[port] < 8,
                  $sformatf("link write of port %0d granted in cycle %0d, 0 to 7 expected", port, grant_cycle[port]));
      if (grant_cycle[port] >= 0 && grant_cycle[port] < 8) begin
        expect_true(!taken[grant_cycle[port]], $sformatf("two link writes granted in cycle %0d", grant_cycle[port]));
        taken[grant_cycle[port]] = 1;
      end
      expect_true(link_writes[100 + port] == 1 && link_mem[100 + port] == 8'(200 + port),
                  $sformatf("link of cell %0d written %0d times, holds %0d, %0d expected", 100 + port,
                            link_writes[100 + port], link_mem[100 + port], 200 + port));
    end
  endtask

  // Model case Q3, packet end: port 0 ends the open tail packet of queue 13
  // in the cycle in which port 1 enqueues behind it. The tail's descriptor
  // must be written once, naming port 1's packet as its successor.
  task automatic end_meets_enqueue();
    localparam int QUEUE = 13;
    bit same_cycle;
    open_packet(0, 40, QUEUE);
    settle();
    expect_true(queue_valid[QUEUE] && queue_tail[QUEUE] == 8'd40 && queue_tail_open[QUEUE],
                "queue 13 does not hold the open packet 40");

    end_req[0]         = 1'b1;
    end_head[0]        = 8'd40;
    end_queue[0]       = 5'(QUEUE);
    end_len[0]         = 6'd9;
    end_bad[0]         = 1'b0;
    end_unused[0]      = 3'd3;
    writer_open[1]     = 1'b1;
    writer_head[1]     = 8'd50;
    writer_queue[1]    = 5'(QUEUE);
    enq_req[1]         = 1'b1;
    @(posedge clk);
    same_cycle = end_ack[0] && enq_ack[1];
    @(negedge clk);
    end_req[0]     = 1'b0;
    writer_open[0] = 1'b0;
    enq_req[1]     = 1'b0;
    expect_true(same_cycle, "end of packet 40 and enqueue of packet 50 were not granted in the same cycle");
    settle();

    expect_true(desc_writes[40] == 1 && desc_mem[40] == {8'd50, 6'd9, 1'b0, 1'b0},
                $sformatf("descriptor of cell 40 written %0d times, holds %h, %h expected", desc_writes[40],
                          desc_mem[40], {8'd50, 6'd9, 1'b0, 1'b0}));
    expect_true(!queue_owed[QUEUE], "queue 13 still owes a descriptor");
    expect_true(queue_head[QUEUE] == 8'd40 && !queue_head_open[QUEUE],
                $sformatf("queue 13 head %0d open %0d, 40 closed expected", queue_head[QUEUE], queue_head_open[QUEUE]));
    expect_true(queue_tail[QUEUE] == 8'd50 && queue_tail_open[QUEUE] && queue_tail_src[QUEUE] == 3'd1,
                $sformatf("queue 13 tail %0d open %0d port %0d, 50 open from port 1 expected", queue_tail[QUEUE],
                          queue_tail_open[QUEUE], queue_tail_src[QUEUE]));

    end_packet(1, 50, QUEUE, 5);
    settle();
    expect_true(!queue_tail_open[QUEUE] && queue_tail_len[QUEUE] == 6'd5 && desc_writes[50] == 0,
                $sformatf("after its end, tail 50 open %0d length %0d, descriptor writes %0d", queue_tail_open[QUEUE],
                          queue_tail_len[QUEUE], desc_writes[50]));
  endtask

  // Model case Q3, dequeue: output 6 takes the only packet of queue 26 in
  // the cycle in which port 4 enqueues into it. The new packet must become
  // the head of a valid queue, and the packet that left needs no descriptor.
  task automatic dequeue_meets_enqueue();
    localparam int QUEUE = 26;
    bit same_cycle;
    open_packet(3, 60, QUEUE);
    end_packet(3, 60, QUEUE, 4);
    settle();
    expect_true(queue_valid[QUEUE] && queue_head[QUEUE] == 8'd60 && queue_tail[QUEUE] == 8'd60,
                "queue 26 does not hold packet 60 alone");

    deq_req[6]      = 1'b1;
    deq_prio[6]     = 2'd2;
    deq_has_succ[6] = 1'b0;
    writer_open[4]  = 1'b1;
    writer_head[4]  = 8'd70;
    writer_queue[4] = 5'(QUEUE);
    enq_req[4]      = 1'b1;
    @(posedge clk);
    same_cycle = deq_ack[6] && enq_ack[4];
    @(negedge clk);
    deq_req[6] = 1'b0;
    enq_req[4] = 1'b0;
    expect_true(same_cycle, "dequeue of packet 60 and enqueue of packet 70 were not granted in the same cycle");
    settle();

    expect_true(queue_valid[QUEUE] && queue_head[QUEUE] == 8'd70 && queue_head_open[QUEUE]
                && queue_head_src[QUEUE] == 3'd4,
                $sformatf("queue 26 valid %0d head %0d open %0d port %0d, 70 open from port 4 expected",
                          queue_valid[QUEUE], queue_head[QUEUE], queue_head_open[QUEUE], queue_head_src[QUEUE]));
    expect_true(queue_tail[QUEUE] == 8'd70 && queue_tail_open[QUEUE],
                $sformatf("queue 26 tail %0d open %0d, 70 open expected", queue_tail[QUEUE], queue_tail_open[QUEUE]));
    expect_true(desc_writes[60] == 0 && !queue_owed[QUEUE],
                $sformatf("descriptor of the dequeued cell 60 written %0d times, owed %0d", desc_writes[60],
                          queue_owed[QUEUE]));

    end_packet(4, 70, QUEUE, 3);
    @(negedge clk);
    deq_req[6] = 1'b1;
    @(posedge clk);
    expect_true(deq_ack[6], "packet 70 could not be dequeued");
    @(negedge clk);
    deq_req[6] = 1'b0;
    settle();
    expect_true(!queue_valid[QUEUE], "queue 26 still valid after its last packet left");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors       = 0;
    checks       = 0;
    enq_req      = '0;
    writer_queue = '0;
    writer_head  = '0;
    writer_open  = '0;
    end_req      = '0;
    end_head     = '0;
    end_queue    = '0;
    end_len      = '0;
    end_bad      = '0;
    end_unused   = '0;
    link_wr_req  = '0;
    link_wr_prev = '0;
    link_wr_next = '0;
    deq_req      = '0;
    deq_prio     = '0;
    deq_has_succ = '0;
    deq_succ     = '0;
    for (int slot = 0; slot < 256; slot++) begin
      link_writes[slot] = 0;
      desc_writes[slot] = 0;
    end
    rst = 1'b1;
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    link_writes_case();
    end_meets_enqueue();
    dequeue_meets_enqueue();

    if (errors == 0)
      $display("BENCH PASS %0d checks", checks);
    else
      $display("BENCH FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
