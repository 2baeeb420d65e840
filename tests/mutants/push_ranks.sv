// Ranks of the pushes that the child sort commits, for any node and context.
module push_ranks
  import rtu_pkg::*;
#(
  localparam int SLOT_BITS = (NUM_RAYS > 1) ? $clog2(NUM_RAYS) : 1,
  localparam int ENTRY_BITS = $clog2(STACK_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic node_valid,
  input  logic [SLOT_BITS-1:0] node_slot,
  input  logic [3:0] node_hit,
  input  logic [63:0] node_entry,
  input  logic [7:0] node_kind,
  input  logic [INDEX_W-1:0] node_base,
  input  logic [LEVEL_W-1:0] node_level,
  input  logic node_replay,
  input  logic node_target_parent,
  input  logic [1:0] node_min_order,
  input  logic node_incomplete,
  input  logic search_found,
  input  logic [LEVEL_W-1:0] search_level,
  input  logic [1:0] search_order,
  input  logic [INDEX_W-1:0] root_index,
  input  logic pop_found,
  input  logic [ENTRY_BITS-1:0] pop_entry,
  input  logic [INDEX_W-1:0] pop_index,
  input  logic [LEVEL_W-1:0] pop_level,
  input  logic [1:0] pop_order,
  input  logic pop_last,
  input  logic [NUM_RAYS-1:0][DIST_W-1:0] bound,
  input  logic [NUM_RAYS-1:0] stop,
  input  logic [NUM_RAYS-1:0] epoch,
  input  logic [NUM_RAYS-1:0][STACK_DEPTH-1:0] entry_valid
);

  logic [1:0] commit_push_count;
  logic [2:0][1:0] commit_push_order;

  rtu_child_sort u_child_sort (
    .clk(clk),
    .rst_n(rst_n),
    .node_valid(node_valid),
    .node_slot(node_slot),
    .node_hit(node_hit),
    .node_entry(node_entry),
    .node_kind(node_kind),
    .node_base(node_base),
    .node_level(node_level),
    .node_replay(node_replay),
    .node_target_parent(node_target_parent),
    .node_min_order(node_min_order),
    .node_incomplete(node_incomplete),
    .search_found(search_found),
    .search_level(search_level),
    .search_order(search_order),
    .root_index(root_index),
    .pop_found(pop_found),
    .pop_entry(pop_entry),
    .pop_index(pop_index),
    .pop_level(pop_level),
    .pop_order(pop_order),
    .pop_last(pop_last),
    .bound(bound),
    .stop(stop),
    .epoch(epoch),
    .entry_valid(entry_valid),
    .sort_valid(),
    .sort_slot(),
    .sort_next(),
    .sort_next_index(),
    .sort_done(),
    .sort_release(),
    .commit_valid(),
    .commit_slot(),
    .commit_push_count(commit_push_count),
    .commit_push_level(),
    .commit_push_index(),
    .commit_push_dist(),
    .commit_push_order(commit_push_order),
    .commit_push_last(),
    .commit_pop(),
    .commit_pop_entry(),
    .commit_flush(),
    .commit_trail(),
    .commit_trail_level(),
    .commit_trail_order(),
    .commit_trail_last(),
    .commit_depth(),
    .commit_replay(),
    .commit_replay_write(),
    .commit_incomplete(),
    .leaf_write(),
    .leaf_slot(),
    .leaf_epoch(),
    .leaf_base(),
    .leaf_mask(),
    .restart()
  );

  // CLAIM
  // After the first edge the commit registers hold one node's pushes, whose
  // ranks rise in push order.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (!first_cycle) begin
      assert (commit_push_count < 2'd2 || commit_push_order[0] < commit_push_order[1]);
      assert (commit_push_count < 2'd3 || commit_push_order[1] < commit_push_order[2]);
    end
  end

endmodule
