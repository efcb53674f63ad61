// ============================================================================
// swc_latency_tb.sv
// First-word latency probe around the testbench
// ============================================================================

`timescale 1ns/1ps

module swc_latency_tb;

  localparam int LIMIT = 13;

  swc_tb u_bench ();

  // Edge counts. Port 0's ing_ pin register takes word 0 at cycle 0, so its
  // sop is first seen one edge later. Port 3's egress input register takes
  // word 0 at the edge that first sees egr_sop on its pin.
  int edge_count;
  int sent_edge = -1;
  int sent_lane;
  int highest[4] = '{-1, -1, -1, -1};

  // Admission results. Each port's ing_ first words are queued by their
  // capture edge, and every adm_valid on the port's pins answers the
  // oldest; the adm_ pin register captures it at the edge that sees it.
  localparam int RESULT_LIMIT = 6;

  int sop_edges[8][$];
  int result_highest = -1;

  function automatic void result_check(int port, bit sop, bit result);
    int cycles;
    if (sop)
      sop_edges[port].push_back(edge_count - 1);
    if (!result)
      return;
    if (sop_edges[port].size() == 0) begin
      u_bench.board.fail($sformatf("port %0d: admission result with no first word waiting", port));
      return;
    end
    cycles = edge_count - sop_edges[port].pop_front();
    if (cycles > result_highest)
      result_highest = cycles;
    if (cycles > RESULT_LIMIT)
      u_bench.board.fail($sformatf("port %0d: admission result %0d cycles after its first word, limit %0d", port,
                                   cycles, RESULT_LIMIT));
  endfunction

  `define RESULT_CHECK(N) result_check(N, u_bench.dut.u_port``N``.ing_valid && u_bench.dut.u_port``N``.ing_sop, \
                                       u_bench.dut.u_port``N``.adm_valid)

  initial
    u_bench.latency_probed = 1;

  always @(posedge u_bench.core_clk) begin
    int latency;
    edge_count++;

    if (!u_bench.core_rst_n) begin
      for (int port = 0; port < 8; port++)
        sop_edges[port].delete();
    end else begin
      `RESULT_CHECK(0);
      `RESULT_CHECK(1);
      `RESULT_CHECK(2);
      `RESULT_CHECK(3);
      `RESULT_CHECK(4);
      `RESULT_CHECK(5);
      `RESULT_CHECK(6);
      `RESULT_CHECK(7);
    end

    if (u_bench.latency_lane >= 0 && u_bench.dut.u_port0.ing_valid && u_bench.dut.u_port0.ing_sop) begin
      sent_edge = edge_count - 1;
      sent_lane = u_bench.latency_lane;
    end
    if (sent_edge >= 0 && u_bench.dut.u_port3.egr_valid && u_bench.dut.u_port3.egr_sop) begin
      latency = edge_count - sent_edge;
      $display("[%0t] first word in %0d cycles, start-of-packet in lane %0d", $time, latency, sent_lane);
      if (latency > highest[sent_lane])
        highest[sent_lane] = latency;
      if (latency > LIMIT)
        u_bench.board.fail($sformatf("first word took %0d cycles with the start-of-packet in lane %0d, limit %0d",
                                     latency, sent_lane, LIMIT));
      u_bench.latency_measured++;
      sent_edge = -1;
    end
  end

  final begin
    for (int lane = 0; lane < 4; lane++)
      $display("FIGURE first_word_latency_lane%0d %0d", lane, highest[lane]);
    $display("FIGURE admission_result_cycles %0d", result_highest);
  end

endmodule
