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

  initial
    u_bench.latency_probed = 1;

  always @(posedge u_bench.core_clk) begin
    int latency;
    edge_count++;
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

  final
    for (int lane = 0; lane < 4; lane++)
      $display("FIGURE first_word_latency_lane%0d %0d", lane, highest[lane]);

endmodule
