// Child order, next node, pushes and leaf requests of one node per cycle.
module rtu_child_sort
  import rtu_pkg::*;
#(
  localparam int SLOT_BITS = (NUM_RAYS > 1) ? $clog2(NUM_RAYS) : 1,
  localparam int ENTRY_BITS = $clog2(STACK_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,

  // slab result
  input  logic node_valid,
  input  logic [SLOT_BITS-1:0] node_slot,
  input  logic [3:0] node_hit,
  input  logic [63:0] node_entry,
  input  logic [7:0] node_kind,
  input  logic [INDEX_W-1:0] node_base,

  // context of the node, read in the fourth slab stage
  input  logic [LEVEL_W-1:0] node_level,
  input  logic node_replay,
  input  logic node_target_parent,
  input  logic [1:0] node_min_order,
  input  logic node_incomplete,
  input  logic search_found,
  input  logic [LEVEL_W-1:0] search_level,
  input  logic [1:0] search_order,
  input  logic [INDEX_W-1:0] root_index,

  // pop select result
  input  logic pop_found,
  input  logic [ENTRY_BITS-1:0] pop_entry,
  input  logic [INDEX_W-1:0] pop_index,
  input  logic [LEVEL_W-1:0] pop_level,
  input  logic [1:0] pop_order,
  input  logic pop_last,

  // slot state as it stands
  input  logic [NUM_RAYS-1:0][DIST_W-1:0] bound,
  input  logic [NUM_RAYS-1:0] stop,
  input  logic [NUM_RAYS-1:0] epoch,
  input  logic [NUM_RAYS-1:0][STACK_DEPTH-1:0] entry_valid,

  // outcome for the scheduler, in the same cycle
  output logic sort_valid,
  output logic [SLOT_BITS-1:0] sort_slot,
  output logic sort_next,
  output logic [INDEX_W-1:0] sort_next_index,
  output logic sort_done,
  output logic sort_release,

  // commit to the stack, a cycle later
  output logic commit_valid,
  output logic [SLOT_BITS-1:0] commit_slot,
  output logic [1:0] commit_push_count,
  output logic [LEVEL_W-1:0] commit_push_level,
  output logic [2:0][INDEX_W-1:0] commit_push_index,
  output logic [2:0][DIST_W-1:0] commit_push_dist,
  output logic [2:0][1:0] commit_push_order,
  output logic [2:0] commit_push_last,
  output logic commit_pop,
  output logic [ENTRY_BITS-1:0] commit_pop_entry,
  output logic commit_flush,
  output logic commit_trail,
  output logic [LEVEL_W-1:0] commit_trail_level,
  output logic [1:0] commit_trail_order,
  output logic commit_trail_last,
  output logic [LEVEL_W-1:0] commit_depth,
  output logic commit_replay_write,
  output logic [LEVEL_W-1:0] commit_replay,
  output logic commit_incomplete,

  // leaf queue entry, a cycle later
  output logic leaf_write,
  output logic [SLOT_BITS-1:0] leaf_slot,
  output logic leaf_epoch,
  output logic [INDEX_W-1:0] leaf_base,
  output logic [3:0] leaf_mask,

  output logic restart
);

  // CHILD CLASSES
  logic [DIST_W-1:0] slot_bound;
  logic slot_stop;
  logic [3:0][DIST_W-1:0] entry;
  logic [3:0] internal;
  logic [3:0] leaf;
  logic [3:0] in_bound;
  logic [3:0][INDEX_W-1:0] child_index;

  always_comb begin
    slot_bound = bound[node_slot];
    slot_stop = stop[node_slot];
    for (int k = 0; k < 4; k++) begin
      entry[k] = node_entry[16*k +: 16];
      internal[k] = node_hit[k] && node_kind[2*k +: 2] == KIND_INTERNAL;
      leaf[k] = node_hit[k] && node_kind[2*k +: 2] == KIND_LEAF;
      in_bound[k] = entry[k] <= slot_bound;
      child_index[k] = node_base + INDEX_W'(k);
    end
  end

  // ORDER OF INTERNAL CHILDREN
  // Ties in distance go to the lower child number. The order depends on the
  // ray and the node only, and the bound decides which children are entered.
  logic [3:0][1:0] rank;
  logic [3:0] live;
  logic [2:0] live_count;
  logic [3:0] last;

  always_comb begin
    live_count = '0;
    for (int k = 0; k < 4; k++) begin
      rank[k] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j != k && internal[j]
            && (entry[j] < entry[k] || (entry[j] == entry[k] && j < k))) begin
          rank[k] = rank[k] + 2'd1;
        end
      end
      live[k] = internal[k] && in_bound[k];
      live_count = live_count + 3'(live[k]);
    end
    for (int k = 0; k < 4; k++) begin
      last[k] = {1'b0, rank[k]} == live_count - 3'd1;
    end
  end

  // ENTERED CHILD AND PUSHES
  logic single;
  logic [3:0] enter;
  logic enter_any;
  logic [INDEX_W-1:0] enter_index;
  logic [1:0] enter_order;
  logic enter_last;
  logic [1:0] push_count;
  logic [2:0][INDEX_W-1:0] push_index;
  logic [2:0][DIST_W-1:0] push_dist;
  logic [2:0][1:0] push_order;
  logic [2:0] push_last;
  logic [3:0] leaf_live;

  always_comb begin
    single = node_replay && !node_target_parent;
    enter_any = 1'b0;
    enter_index = '0;
    enter_order = '0;
    enter_last = 1'b0;
    for (int k = 0; k < 4; k++) begin
      enter[k] = live[k] && rank[k] == node_min_order;
      if (enter[k]) begin
        enter_any = 1'b1;
        enter_index = child_index[k];
        enter_order = rank[k];
        enter_last = last[k];
      end
    end

    push_count = '0;
    if (enter_any && !single) begin
      push_count = 2'(live_count - {1'b0, node_min_order} - 3'd1);
    end

    for (int i = 0; i < 3; i++) begin
      push_index[i] = '0;
      push_dist[i] = '0;
      push_order[i] = '0;
      push_last[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (live[k] && {1'b0, rank[k]} == {1'b0, node_min_order} + 3'(i) + 3'd1) begin
          push_index[i] = child_index[k];
          push_dist[i] = entry[k];
          push_order[i] = rank[k];
          push_last[i] = last[k];
        end
      end
    end

    leaf_live = leaf & in_bound & {4{!node_replay}};
  end

  // NEXT STEP OF THE CONTEXT
  logic active;
  logic pop_ok;
  logic pop_lost;
  logic restart_now;

  always_comb begin
    active = node_valid && !slot_stop;
    pop_ok = pop_found && entry_valid[node_slot][pop_entry];
    pop_lost = pop_found && !pop_ok;
    restart_now = !enter_any && !pop_ok && search_found && (node_incomplete || pop_lost);

    sort_valid = node_valid;
    sort_slot = node_slot;
    sort_next = active && (enter_any || pop_ok || restart_now);
    sort_done = node_valid && (slot_stop || !(enter_any || pop_ok || restart_now));
    sort_release = node_valid && (slot_stop || leaf_live == 4'b0);

    if (enter_any) begin
      sort_next_index = enter_index;
    end else if (pop_ok) begin
      sort_next_index = pop_index;
    end else begin
      sort_next_index = root_index;
    end
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      leaf_write <= 1'b0;
      restart <= 1'b0;
    end else begin
      commit_valid <= active;
      leaf_write <= active && leaf_live != 4'b0;
      restart <= active && restart_now;
    end
  end

  always_ff @(posedge clk) begin
    commit_slot <= node_slot;
    commit_push_count <= push_count;
    commit_push_level <= node_level + 1'b1;
    commit_push_index <= push_index;
    commit_push_dist <= push_dist;
    commit_push_order <= push_order;
    commit_push_last <= push_last;
    commit_pop <= !enter_any && pop_ok;
    commit_pop_entry <= pop_entry;
    commit_flush <= !enter_any && pop_lost;
    commit_incomplete <= !enter_any && pop_lost;
    commit_trail <= enter_any || pop_ok || restart_now;
    commit_replay_write <= (enter_any && node_target_parent) || (!enter_any && !pop_ok && restart_now);

    if (enter_any) begin
      commit_trail_level <= node_level + 1'b1;
      commit_trail_order <= enter_order;
      commit_trail_last <= enter_last;
      commit_depth <= node_level + 1'b1;
      commit_replay <= '0;
    end else if (pop_ok) begin
      commit_trail_level <= pop_level;
      commit_trail_order <= pop_order;
      commit_trail_last <= pop_last;
      commit_depth <= pop_level;
      commit_replay <= '0;
    end else begin
      // Restart: advance the trail at the found level. Its last bit is set
      // until the parent is visited again, so a later search cannot pick it.
      commit_trail_level <= search_level;
      commit_trail_order <= search_order + 2'd1;
      commit_trail_last <= 1'b1;
      commit_depth <= '0;
      commit_replay <= search_level;
    end

    leaf_slot <= node_slot;
    leaf_epoch <= epoch[node_slot];
    leaf_base <= node_base;
    leaf_mask <= leaf_live;
  end

endmodule
