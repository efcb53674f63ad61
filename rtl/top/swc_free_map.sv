// ============================================================================
// swc_free_map.sv
// Free cell map and allocation in the ports' write slots
// ============================================================================

module swc_free_map (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      alloc_req,
  output logic [7:0]      alloc_grant,
  output logic [7:0][7:0] alloc_cell,
  input  logic [7:0]      ret_valid,
  input  logic [7:0][7:0] ret_cell
);

  // Cell c is bit c; group g holds the cells with c mod 8 = g.
  logic [255:0]    free_map;
  logic [7:0]      group_free;
  logic [7:0][4:0] group_first;
  logic [7:0]      taken;
  logic [2:0]      slot;

  // Slot count
  // A copy of the scheduler's count, equal to it from reset on, so that the
  // allocation's selects do not load the count of the read arbitration.
  always_ff @(posedge clk) begin
    if (rst)
      slot <= '0;
    else
      slot <= slot + 3'd1;
  end

  // ------------------------------------------------------------------------
  // Allocation
  // ------------------------------------------------------------------------
  // Port p's slot is group slot + p, so every group is offered to one port
  // per cycle. The first two requests from port slot onwards are served.
  always_comb begin
    logic [2:0] port;
    logic [1:0] served;
    alloc_grant = '0;
    served      = '0;
    for (int step = 0; step < 8; step++) begin
      port = slot + 3'(step);
      if (alloc_req[port] && group_free[slot + port] && served != 2'd2) begin
        alloc_grant[port] = 1'b1;
        served            = served + 2'd1;
      end
    end
    for (int group = 0; group < 8; group++)
      taken[group] = alloc_grant[3'(group) - slot];
    for (int port_index = 0; port_index < 8; port_index++)
      alloc_cell[port_index] = {group_first[slot + 3'(port_index)], slot + 3'(port_index)};
  end

  // ------------------------------------------------------------------------
  // Group summaries
  // ------------------------------------------------------------------------
  // The summary names a free cell of the group, not always the lowest one,
  // because cells returned in the last cycle are not yet seen. A group
  // taken from moves to the lowest free cell other than the one taken, so
  // the summary is never stale in the cycle after a take.
  always_ff @(posedge clk) begin
    logic [31:0] members;
    logic [31:0] others;
    logic        now_found;
    logic [4:0]  now_index;
    logic        after_found;
    logic [4:0]  after_index;
    if (rst) begin
      group_free  <= '1;
      group_first <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        for (int index = 0; index < 32; index++) begin
          members[index] = free_map[index * 8 + group];
          others[index]  = members[index] && group_first[group] != 5'(index);
        end
        now_found   = 1'b0;
        now_index   = '0;
        after_found = 1'b0;
        after_index = '0;
        for (int index = 31; index >= 0; index--) begin
          if (members[index]) begin
            now_found = 1'b1;
            now_index = 5'(index);
          end
          if (others[index]) begin
            after_found = 1'b1;
            after_index = 5'(index);
          end
        end
        group_free[group]  <= taken[group] ? after_found : now_found;
        group_first[group] <= taken[group] ? after_index : now_index;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Map
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      for (int group = 0; group < 8; group++)
        if (taken[group])
          free_map[{group_first[group], 3'(group)}] <= 1'b0;
      for (int port = 0; port < 8; port++)
        if (ret_valid[port])
          free_map[ret_cell[port]] <= 1'b1;
    end
  end

endmodule
