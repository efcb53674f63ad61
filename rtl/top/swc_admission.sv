// ============================================================================
// swc_admission.sv
// Packet admission, reservations and per-output cell counts
// ============================================================================

module swc_admission
  import swc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [7:0]           early_sop,
  input  logic [7:0][2:0]      early_dest,
  input  logic [7:0][1:0]      early_prio,
  input  logic [7:0][2:0]      early_reserve,
  input  logic [7:0]           sop,
  input  logic [7:0][2:0]      dest,
  input  logic [7:0]           restart,
  input  logic [7:0][4:0]      fill,
  input  logic                 cfg_enable,
  input  logic [3:0][8:0]      cfg_watermark,
  input  logic [5:0]           cfg_skid_retry,
  input  logic [7:0][3:0][8:0] cfg_out_cap,
  input  logic                 end_valid,
  input  logic [2:0]           end_dest,
  input  logic [2:0]           end_unused,
  input  logic [7:0]           deq_valid,
  input  logic [7:0][2:0]      deq_cells,
  input  logic [7:0]           ret_valid,
  output logic [7:0]           accept,
  output logic [7:0][1:0]      code,
  output logic [7:0][2:0]      reserve,
  output logic [8:0]           st_free_cells
);

  // Cell counts may dip below zero for a cycle, because every first word
  // takes its reservation at once and refused packets give it back later.
  logic signed [10:0]      available;
  logic signed [10:0]      out_used [8];
  logic [7:0]              dropping;

  // Precomputed one stage ahead
  logic [7:0][9:0]         need;
  logic signed [7:0][10:0] cap_left;
  logic [5:0]              sop_cells;
  logic [7:0][5:0]         out_add;

  // Returns one stage behind
  logic [7:0]              refused;
  logic [7:0][2:0]         refused_cells;
  logic [7:0][2:0]         refused_dest;
  logic [6:0]              available_back;
  logic [7:0][6:0]         out_back;

  // Sum of the bounds of the ports in a set, as three counts of ones
  // weighted 1, 2 and 4, which keeps the adders shallow
  function automatic logic [5:0] bound_sum(input logic [7:0][2:0] bound, input logic [7:0] members);
    logic [2:0][3:0] ones;
    for (int weight = 0; weight < 3; weight++) begin
      ones[weight] = '0;
      for (int port = 0; port < 8; port++)
        ones[weight] = ones[weight] + 4'(members[port] && bound[port][weight]);
    end
    return 6'(ones[0]) + {1'b0, ones[1], 1'b0} + {ones[2], 2'b0};
  endfunction

  // ------------------------------------------------------------------------
  // Precompute from the boundary stage
  // ------------------------------------------------------------------------
  // A first word is tested as if every lower-numbered first word of the
  // same cycle were accepted, so eight first words are decided together.
  always_ff @(posedge clk) begin
    logic [7:0] lower;
    logic [7:0] same;
    logic [7:0] to_output;
    if (rst) begin
      need      <= '0;
      cap_left  <= '0;
      sop_cells <= '0;
      out_add   <= '0;
      reserve   <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        for (int other = 0; other < 8; other++) begin
          lower[other] = other < port && early_sop[other];
          same[other]  = lower[other] && early_dest[other] == early_dest[port];
        end
        need[port]     <= 10'(cfg_watermark[early_prio[port]]) + 10'(early_reserve[port]) + 10'd1
                          + 10'(bound_sum(early_reserve, lower));
        cap_left[port] <= 11'(cfg_out_cap[early_dest[port]][early_prio[port]]) - 11'(bound_sum(early_reserve, same));
        reserve[port]  <= early_reserve[port];
      end
      sop_cells <= bound_sum(early_reserve, early_sop);
      for (int out = 0; out < 8; out++) begin
        for (int port = 0; port < 8; port++)
          to_output[port] = early_sop[port] && early_dest[port] == 3'(out);
        out_add[out] <= bound_sum(early_reserve, to_output);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decision at the first word
  // ------------------------------------------------------------------------
  always_comb begin
    logic room;
    logic below_cap;
    logic skid_ok;
    logic drop;
    for (int port = 0; port < 8; port++) begin
      room         = available >= $signed({1'b0, need[port]});
      below_cap    = out_used[dest[port]] < $signed(cap_left[port]);
      skid_ok      = {1'b0, fill[port]} < cfg_skid_retry;
      drop         = dropping[port] && !restart[port];
      accept[port] = sop[port] && cfg_enable && room && below_cap && skid_ok && !drop;
      if (accept[port])
        code[port] = ADM_ACCEPTED;
      else if (drop)
        code[port] = ADM_DROPPED;
      else
        code[port] = ADM_RETRIED;
    end
  end

  // Drop after retry
  always_ff @(posedge clk) begin
    if (rst)
      dropping <= '0;
    else
      for (int port = 0; port < 8; port++)
        if (sop[port]) begin
          if (code[port] == ADM_RETRIED)
            dropping[port] <= 1'b1;
          else if (restart[port])
            dropping[port] <= 1'b0;
        end
  end

  // ------------------------------------------------------------------------
  // Cells coming back
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      refused       <= '0;
      refused_cells <= '0;
      refused_dest  <= '0;
    end else begin
      refused       <= sop & ~accept;
      refused_cells <= reserve;
      refused_dest  <= dest;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] returned;
    logic [7:0] to_output;
    if (rst) begin
      available_back <= '0;
      out_back       <= '0;
    end else begin
      returned = '0;
      for (int port = 0; port < 8; port++)
        returned = returned + 4'(ret_valid[port]);
      available_back <= 7'(bound_sum(refused_cells, refused)) + 7'(returned)
                        + (end_valid ? 7'(end_unused) : 7'd0);
      for (int out = 0; out < 8; out++) begin
        for (int port = 0; port < 8; port++)
          to_output[port] = refused[port] && refused_dest[port] == 3'(out);
        out_back[out] <= 7'(bound_sum(refused_cells, to_output))
                         + (end_valid && end_dest == 3'(out) ? 7'(end_unused) : 7'd0)
                         + (deq_valid[out] ? 7'(deq_cells[out]) : 7'd0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Counts
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      available <= 11'sd256;
      for (int out = 0; out < 8; out++)
        out_used[out] <= '0;
    end else begin
      available <= available - $signed({5'b0, sop_cells}) + $signed({4'b0, available_back});
      for (int out = 0; out < 8; out++)
        out_used[out] <= out_used[out] + $signed({5'b0, out_add[out]}) - $signed({4'b0, out_back[out]});
    end
  end

  assign st_free_cells = available < 0 ? 9'd0 : available[8:0];

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // A check starts once the reset has been held for eight cycles: from a
  // random power-up state the counts hold arbitrary values until then. The
  // flag loads nothing but the check.
  bit [7:0] reset_history = '0;
  bit       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst};
    if (&reset_history) reset_seen <= 1'b1;
  end

  for (genvar out = 0; out < 8; out++) begin : check_output
    out_used_positive : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      out_used[out] >= 0);
  end

endmodule
