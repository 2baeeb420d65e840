// Short stacks, cull and restart trails of the traversal contexts, one per slot.
module rtu_short_stack
  import rtu_pkg::*;
#(
  localparam int SLOT_BITS = (NUM_RAYS > 1) ? $clog2(NUM_RAYS) : 1,
  localparam int ENTRY_BITS = $clog2(STACK_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [NUM_RAYS-1:0] start,
  input  logic [NUM_RAYS-1:0][DIST_W-1:0] bound,

  // bound lanes from the tile input register, epoch already matched
  input  logic [NUM_BOUND_LANES-1:0] lane_live,
  input  logic [NUM_BOUND_LANES-1:0][SLOT_BITS-1:0] lane_slot,
  input  logic [NUM_BOUND_LANES-1:0][DIST_W-1:0] lane_value,
  input  logic [NUM_BOUND_LANES-1:0] lane_terminate,

  // commit of one node, a cycle after the child sort
  input  logic commit_valid,
  input  logic [SLOT_BITS-1:0] commit_slot,
  input  logic [1:0] commit_push_count,
  input  logic [LEVEL_W-1:0] commit_push_level,
  input  logic [2:0][INDEX_W-1:0] commit_push_index,  // in walk order
  input  logic [2:0][DIST_W-1:0] commit_push_dist,
  input  logic [2:0][1:0] commit_push_order,
  input  logic [2:0] commit_push_last,
  input  logic commit_pop,
  input  logic [ENTRY_BITS-1:0] commit_pop_entry,
  input  logic commit_flush,
  input  logic commit_trail,
  input  logic [LEVEL_W-1:0] commit_trail_level,
  input  logic [1:0] commit_trail_order,
  input  logic commit_trail_last,
  input  logic [LEVEL_W-1:0] commit_depth,
  input  logic commit_replay_write,
  input  logic [LEVEL_W-1:0] commit_replay,
  input  logic commit_incomplete,

  // context read in the fourth slab stage
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [LEVEL_W-1:0] node_level,
  output logic node_replay,                      // node lies on the trail above the target
  output logic node_target_parent,               // node is the parent of the restart target
  output logic [1:0] node_min_order,
  output logic node_incomplete,
  output logic search_found,
  output logic [LEVEL_W-1:0] search_level,
  output logic [1:0] search_order,

  // entries as they stand, for the pop select
  output logic [NUM_RAYS-1:0][STACK_DEPTH-1:0] entry_valid,
  output logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][INDEX_W-1:0] entry_index,
  output logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][DIST_W-1:0] entry_dist,
  output logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][LEVEL_W-1:0] entry_level,
  output logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][1:0] entry_order,
  output logic [NUM_RAYS-1:0][STACK_DEPTH-1:0] entry_last
);

  localparam int TOP_LEVEL = MAX_LEVELS - 1;

  // CONTEXT STATE
  logic [NUM_RAYS-1:0][TOP_LEVEL:1][1:0] trail_order;
  logic [NUM_RAYS-1:0][TOP_LEVEL:1] trail_last;
  logic [NUM_RAYS-1:0][LEVEL_W-1:0] depth;
  logic [NUM_RAYS-1:0][LEVEL_W-1:0] replay;
  logic [NUM_RAYS-1:0] incomplete;

  // CULL
  // Each lane compares its value with the four entries of its own slot only,
  // which keeps the compare off the min of the bound update.
  logic [NUM_BOUND_LANES-1:0][STACK_DEPTH-1:0] lane_drop;
  logic [NUM_RAYS-1:0][STACK_DEPTH-1:0] drop;

  always_comb begin
    for (int i = 0; i < NUM_BOUND_LANES; i++) begin
      for (int e = 0; e < STACK_DEPTH; e++) begin
        lane_drop[i][e] = lane_live[i]
                          && (lane_terminate[i] || entry_dist[lane_slot[i]][e] > lane_value[i]);
      end
    end
    for (int s = 0; s < NUM_RAYS; s++) begin
      drop[s] = '0;
      for (int i = 0; i < NUM_BOUND_LANES; i++) begin
        if (lane_slot[i] == SLOT_BITS'(s)) begin
          drop[s] = drop[s] | lane_drop[i];
        end
      end
    end
  end

  // WALK ORDER
  // Entries stay where they are written. Their walk order is deepest level
  // first, then lower rank. Position breaks a tie, which a correct walk never has.
  function automatic logic walk_before(input logic [LEVEL_W-1:0] level_a, input logic [1:0] order_a,
                                       input logic [LEVEL_W-1:0] level_b, input logic [1:0] order_b,
                                       input logic position_first);
    if (level_a != level_b) return level_a > level_b;
    if (order_a != order_b) return order_a < order_b;
    return position_first;
  endfunction

  // PUSH
  // Pushes are deeper than every stored entry, so they come first in walk
  // order. When they do not fit, the stored entries last in walk order are
  // dropped, and the pushes take the free positions in push order.
  logic [STACK_DEPTH-1:0] old_valid;
  logic [STACK_DEPTH-1:0] old_drop;
  logic [STACK_DEPTH-1:0][2:0] old_rank;
  logic [STACK_DEPTH-1:0] evict;
  logic [STACK_DEPTH-1:0] free;
  logic [STACK_DEPTH-1:0][2:0] free_rank;
  logic [STACK_DEPTH-1:0] push_write;
  logic [2:0] new_drop;
  logic [STACK_DEPTH-1:0] write_drop;
  logic [STACK_DEPTH-1:0][INDEX_W-1:0] write_index;
  logic [STACK_DEPTH-1:0][DIST_W-1:0] write_dist;
  logic [STACK_DEPTH-1:0][1:0] write_order;
  logic [STACK_DEPTH-1:0] write_last;
  logic overflow;

  always_comb begin
    old_valid = entry_valid[commit_slot];
    old_drop = drop[commit_slot];

    // The child sort compared the pushes with the bound of the cycle before.
    // The bound register and the lanes of this cycle cover what came since.
    for (int j = 0; j < 3; j++) begin
      new_drop[j] = commit_push_dist[j] > bound[commit_slot];
      for (int i = 0; i < NUM_BOUND_LANES; i++) begin
        if (lane_live[i] && lane_slot[i] == commit_slot
            && (lane_terminate[i] || commit_push_dist[j] > lane_value[i])) begin
          new_drop[j] = 1'b1;
        end
      end
    end

    overflow = 1'b0;
    for (int e = 0; e < STACK_DEPTH; e++) begin
      old_rank[e] = {1'b0, commit_push_count};
      for (int f = 0; f < STACK_DEPTH; f++) begin
        if (f != e && old_valid[f]
            && walk_before(entry_level[commit_slot][f], entry_order[commit_slot][f],
                           entry_level[commit_slot][e], entry_order[commit_slot][e], f < e)) begin
          old_rank[e] = old_rank[e] + 3'd1;
        end
      end
      evict[e] = old_valid[e] && old_rank[e] >= 3'(STACK_DEPTH);
      if (evict[e] && !old_drop[e]) begin
        overflow = 1'b1;
      end
      free[e] = !old_valid[e] || evict[e];
    end

    for (int p = 0; p < STACK_DEPTH; p++) begin
      free_rank[p] = '0;
      for (int q = 0; q < p; q++) begin
        free_rank[p] = free_rank[p] + 3'(free[q]);
      end
      push_write[p] = free[p] && free_rank[p] < {1'b0, commit_push_count};
      write_drop[p] = 1'b0;
      write_index[p] = '0;
      write_dist[p] = '0;
      write_order[p] = '0;
      write_last[p] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        if (free_rank[p] == 3'(j)) begin
          write_drop[p] = new_drop[j];
          write_index[p] = commit_push_index[j];
          write_dist[p] = commit_push_dist[j];
          write_order[p] = commit_push_order[j];
          write_last[p] = commit_push_last[j];
        end
      end
    end
  end

  // ROWS
  for (genvar s = 0; s < NUM_RAYS; s++) begin : g_slot
    logic commit_here;
    logic push_here;
    logic trail_here;
    logic trail_clk;
    logic [TOP_LEVEL:1][1:0] row_trail_order;
    logic [TOP_LEVEL:1] row_trail_last;

    assign commit_here = commit_valid && commit_slot == SLOT_BITS'(s);
    assign push_here = commit_here && commit_push_count != 2'd0;
    assign trail_here = commit_here && commit_trail;

    // One clock gate per entry, since a push writes only the free ones.
    for (genvar e = 0; e < STACK_DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [INDEX_W-1:0] row_index;
      logic [DIST_W-1:0] row_dist;
      logic [LEVEL_W-1:0] row_level;
      logic [1:0] row_order;
      logic row_last;

      rtu_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push_here && push_write[e]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        row_index <= write_index[e];
        row_dist <= write_dist[e];
        row_level <= commit_push_level;
        row_order <= write_order[e];
        row_last <= write_last[e];
      end

      assign entry_index[s][e] = row_index;
      assign entry_dist[s][e] = row_dist;
      assign entry_level[s][e] = row_level;
      assign entry_order[s][e] = row_order;
      assign entry_last[s][e] = row_last;
    end

    rtu_clock_gate u_trail_gate (
      .clk(clk),
      .enable(trail_here),
      .test_enable(scan_en),
      .gated_clk(trail_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n || start[s]) begin
        entry_valid[s] <= '0;
      end else if (push_here) begin
        for (int e = 0; e < STACK_DEPTH; e++) begin
          if (push_write[e]) begin
            entry_valid[s][e] <= !write_drop[e];
          end else begin
            entry_valid[s][e] <= old_valid[e] && !evict[e] && !old_drop[e];
          end
        end
      end else if (commit_here && commit_flush) begin
        entry_valid[s] <= '0;
      end else begin
        for (int e = 0; e < STACK_DEPTH; e++) begin
          if (drop[s][e] || (commit_here && commit_pop && commit_pop_entry == ENTRY_BITS'(e))) begin
            entry_valid[s][e] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge trail_clk) begin
      for (int l = 1; l <= TOP_LEVEL; l++) begin
        if (commit_trail_level == LEVEL_W'(l)) begin
          row_trail_order[l] <= commit_trail_order;
          row_trail_last[l] <= commit_trail_last;
        end
      end
    end

    assign trail_order[s] = row_trail_order;
    assign trail_last[s] = row_trail_last;

    always_ff @(posedge clk) begin
      if (start[s]) begin
        depth[s] <= '0;
        replay[s] <= '0;
        incomplete[s] <= 1'b0;
      end else if (commit_here) begin
        depth[s] <= commit_depth;
        if (commit_replay_write) begin
          replay[s] <= commit_replay;
        end
        if (commit_incomplete || (push_here && overflow)) begin
          incomplete[s] <= 1'b1;
        end
      end
    end
  end

  // CONTEXT READ
  logic [LEVEL_W-1:0] read_depth;
  logic [LEVEL_W-1:0] read_replay;
  logic [LEVEL_W:0] child_level;
  logic [1:0] child_order;
  logic found;
  logic [LEVEL_W-1:0] found_level;
  logic [1:0] found_order;

  always_comb begin
    read_depth = depth[read_slot];
    read_replay = replay[read_slot];
    child_level = {1'b0, read_depth} + 1'b1;

    child_order = '0;
    for (int l = 1; l <= TOP_LEVEL; l++) begin
      if (child_level == (LEVEL_W + 1)'(l)) begin
        child_order = trail_order[read_slot][l];
      end
    end

    // Deepest level of the path that still has a sibling after it.
    found = 1'b0;
    found_level = '0;
    found_order = '0;
    for (int l = 1; l <= TOP_LEVEL; l++) begin
      if (LEVEL_W'(l) <= read_depth && !trail_last[read_slot][l]) begin
        found = 1'b1;
        found_level = LEVEL_W'(l);
        found_order = trail_order[read_slot][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    node_level <= read_depth;
    node_replay <= read_depth < read_replay;
    node_target_parent <= child_level == {1'b0, read_replay};
    node_min_order <= (read_depth < read_replay) ? child_order : 2'd0;
    node_incomplete <= incomplete[read_slot];
    search_found <= found;
    search_level <= found_level;
    search_order <= found_order;
  end

endmodule
