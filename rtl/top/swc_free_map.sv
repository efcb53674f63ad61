// ============================================================================
// swc_free_map.sv
// Free cell map and one spare cell per port
// ============================================================================

module swc_free_map (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0][2:0] preferred,
  input  logic [7:0]      take,
  input  logic [7:0]      release_spare,
  input  logic [7:0]      ret_valid,
  input  logic [7:0][7:0] ret_cell,
  output logic [7:0]      spare_valid,
  output logic [7:0][7:0] spare_cell,
  output logic            map_empty
);

  // Cell c is bit c; group g holds the cells with c mod 8 = g.
  logic [255:0]    free_map;
  logic [7:0]      group_free;
  logic [7:0][4:0] group_first;
  logic [7:0][4:0] group_last;
  logic [7:0]      group_locked;
  logic [2:0]      rotate;

  // Group summaries, one cycle behind the map
  always_ff @(posedge clk) begin
    if (rst) begin
      group_free  <= '0;
      group_first <= '0;
      group_last  <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        group_free[group]  <= 1'b0;
        group_first[group] <= '0;
        group_last[group]  <= '0;
        for (int index = 31; index >= 0; index--)
          if (free_map[index * 8 + group]) begin
            group_free[group]  <= 1'b1;
            group_first[group] <= 5'(index);
          end
        for (int index = 0; index < 32; index++)
          if (free_map[index * 8 + group])
            group_last[group] <= 5'(index);
      end
    end
  end

  assign map_empty = ~|group_free;

  // ------------------------------------------------------------------------
  // Two allocations per cycle
  // ------------------------------------------------------------------------
  // A summary is stale for a group taken from in the cycle before, so such a
  // group is locked for one cycle.
  logic       grant_first_valid;
  logic [2:0] grant_first_port;
  logic       grant_second_valid;
  logic [2:0] grant_second_port;
  logic       first_found;
  logic [2:0] first_group;
  logic       second_found;
  logic [2:0] second_group;
  logic       second_ok;
  logic [7:0] open_groups;

  always_comb begin
    logic [2:0] port;
    logic [2:0] group;
    grant_first_valid  = 1'b0;
    grant_first_port   = '0;
    grant_second_valid = 1'b0;
    grant_second_port  = '0;
    for (int step = 0; step < 8; step++) begin
      port = rotate + 3'(step);
      if (!spare_valid[port]) begin
        if (!grant_first_valid) begin
          grant_first_valid = 1'b1;
          grant_first_port  = port;
        end else if (!grant_second_valid) begin
          grant_second_valid = 1'b1;
          grant_second_port  = port;
        end
      end
    end

    open_groups  = group_free & ~group_locked;
    first_found  = 1'b0;
    first_group  = '0;
    second_found = 1'b0;
    second_group = '0;
    for (int step = 0; step < 8; step++) begin
      group = preferred[grant_first_port] + 3'(step);
      if (!first_found && open_groups[group]) begin
        first_found = 1'b1;
        first_group = group;
      end
      group = preferred[grant_second_port] + 3'(step);
      if (!second_found && open_groups[group]) begin
        second_found = 1'b1;
        second_group = group;
      end
    end
    second_ok = second_found && !(first_found && grant_first_valid && first_group == second_group
                                  && group_first[second_group] == group_last[second_group]);
  end

  // ------------------------------------------------------------------------
  // Map and spares
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map     <= '1;
      spare_valid  <= '0;
      spare_cell   <= '0;
      group_locked <= '0;
      rotate       <= '0;
    end else begin
      rotate       <= rotate + 3'd1;
      group_locked <= '0;
      for (int port = 0; port < 8; port++) begin
        if (take[port] || release_spare[port])
          spare_valid[port] <= 1'b0;
        if (release_spare[port])
          free_map[spare_cell[port]] <= 1'b1;
        if (ret_valid[port])
          free_map[ret_cell[port]] <= 1'b1;
      end
      if (grant_first_valid && first_found) begin
        spare_valid[grant_first_port] <= 1'b1;
        spare_cell[grant_first_port]  <= {group_first[first_group], first_group};
        free_map[{group_first[first_group], first_group}] <= 1'b0;
        group_locked[first_group] <= 1'b1;
      end
      if (grant_second_valid && second_ok) begin
        spare_valid[grant_second_port] <= 1'b1;
        spare_cell[grant_second_port]  <= {group_last[second_group], second_group};
        free_map[{group_last[second_group], second_group}] <= 1'b0;
        group_locked[second_group] <= 1'b1;
      end
    end
  end

endmodule
