// Short stack beside its mutant, under the pushes that the child sort makes.
module stack_order
  import rtu_pkg::*;
#(
  localparam int SLOT_BITS = (NUM_RAYS > 1) ? $clog2(NUM_RAYS) : 1,
  localparam int ENTRY_BITS = $clog2(STACK_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_RAYS-1:0] start,
  input  logic [NUM_RAYS-1:0][DIST_W-1:0] bound,
  input  logic [NUM_BOUND_LANES-1:0] lane_live,
  input  logic [NUM_BOUND_LANES-1:0][SLOT_BITS-1:0] lane_slot,
  input  logic [NUM_BOUND_LANES-1:0][DIST_W-1:0] lane_value,
  input  logic [NUM_BOUND_LANES-1:0] lane_terminate,
  input  logic commit_valid,
  input  logic [SLOT_BITS-1:0] commit_slot,
  input  logic [1:0] commit_push_count,
  input  logic [LEVEL_W-1:0] commit_push_level,
  input  logic [2:0][INDEX_W-1:0] commit_push_index,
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
  input  logic [SLOT_BITS-1:0] read_slot
);

  // DESIGN AND MUTANT
  typedef struct packed {
    logic [LEVEL_W-1:0] node_level;
    logic node_replay;
    logic node_target_parent;
    logic [1:0] node_min_order;
    logic node_incomplete;
    logic search_found;
    logic [LEVEL_W-1:0] search_level;
    logic [1:0] search_order;
    logic [NUM_RAYS-1:0][STACK_DEPTH-1:0] entry_valid;
    logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][INDEX_W-1:0] entry_index;
    logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][DIST_W-1:0] entry_dist;
    logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][LEVEL_W-1:0] entry_level;
    logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][1:0] entry_order;
    logic [NUM_RAYS-1:0][STACK_DEPTH-1:0] entry_last;
  } stack_outputs_t;

  stack_outputs_t design_out;
  stack_outputs_t mutant_out;

  `define STACK_PORTS(out) \
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .start(start), .bound(bound), \
    .lane_live(lane_live), .lane_slot(lane_slot), .lane_value(lane_value), .lane_terminate(lane_terminate), \
    .commit_valid(commit_valid), .commit_slot(commit_slot), .commit_push_count(commit_push_count), \
    .commit_push_level(commit_push_level), .commit_push_index(commit_push_index), \
    .commit_push_dist(commit_push_dist), .commit_push_order(commit_push_order), \
    .commit_push_last(commit_push_last), .commit_pop(commit_pop), .commit_pop_entry(commit_pop_entry), \
    .commit_flush(commit_flush), .commit_trail(commit_trail), .commit_trail_level(commit_trail_level), \
    .commit_trail_order(commit_trail_order), .commit_trail_last(commit_trail_last), \
    .commit_depth(commit_depth), .commit_replay_write(commit_replay_write), .commit_replay(commit_replay), \
    .commit_incomplete(commit_incomplete), .read_slot(read_slot), \
    .node_level(out.node_level), .node_replay(out.node_replay), .node_target_parent(out.node_target_parent), \
    .node_min_order(out.node_min_order), .node_incomplete(out.node_incomplete), \
    .search_found(out.search_found), .search_level(out.search_level), .search_order(out.search_order), \
    .entry_valid(out.entry_valid), .entry_index(out.entry_index), .entry_dist(out.entry_dist), \
    .entry_level(out.entry_level), .entry_order(out.entry_order), .entry_last(out.entry_last)

  rtu_short_stack u_design (`STACK_PORTS(design_out));
  rtu_short_stack_mutant u_mutant (`STACK_PORTS(mutant_out));

  // PUSHES OF THE CHILD SORT
  // A push goes one level below the node, deeper than every entry of its
  // slot, and carries consecutive ranks in push order.
  logic push;
  logic push_level_free;
  logic push_ranks_rise;

  always_comb begin
    push = commit_valid && commit_push_count != 2'd0;
    push_level_free = 1'b1;
    for (int e = 0; e < STACK_DEPTH; e++) begin
      if (design_out.entry_valid[commit_slot][e] && design_out.entry_level[commit_slot][e] == commit_push_level) begin
        push_level_free = 1'b0;
      end
    end
    push_ranks_rise = (commit_push_count < 2'd2 || commit_push_order[0] < commit_push_order[1])
                      && (commit_push_count < 2'd3 || commit_push_order[1] < commit_push_order[2]);
  end

  always_comb begin
    if (push) begin
      assume (push_level_free);
      assume (push_ranks_rise);
    end
  end

  // START FROM RESET
  // Both copies power up alike and see a reset before their first edge.
  logic first_cycle = 1'b1;
  logic same_state;
  logic [NUM_RAYS-1:0] same_gates;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  assign same_state = mutant_out == design_out
                      && u_mutant.trail_order == u_design.trail_order
                      && u_mutant.trail_last == u_design.trail_last
                      && u_mutant.depth == u_design.depth
                      && u_mutant.replay == u_design.replay
                      && u_mutant.incomplete == u_design.incomplete
                      && &same_gates;

  for (genvar s = 0; s < NUM_RAYS; s++) begin : g_gates
    logic [STACK_DEPTH-1:0] same_entry_gates;

    for (genvar e = 0; e < STACK_DEPTH; e++) begin : g_entry
      assign same_entry_gates[e] = u_mutant.g_slot[s].g_entry[e].u_entry_gate.u_icg.enable
                                   == u_design.g_slot[s].g_entry[e].u_entry_gate.u_icg.enable;
    end

    assign same_gates[s] = &same_entry_gates
                           && u_mutant.g_slot[s].u_trail_gate.u_icg.enable
                              == u_design.g_slot[s].u_trail_gate.u_icg.enable;
  end

  always_comb begin
    if (first_cycle) begin
      assume (same_state);
      assume (!rst_n);
    end
  end

  // ENTRIES OF ONE LEVEL IN RANK ORDER
  logic ranks_in_position_order;

  always_comb begin
    ranks_in_position_order = 1'b1;
    for (int s = 0; s < NUM_RAYS; s++) begin
      for (int a = 0; a < STACK_DEPTH; a++) begin
        for (int b = a + 1; b < STACK_DEPTH; b++) begin
          if (design_out.entry_valid[s][a] && design_out.entry_valid[s][b]
              && design_out.entry_level[s][a] == design_out.entry_level[s][b]
              && design_out.entry_order[s][a] > design_out.entry_order[s][b]) begin
            ranks_in_position_order = 1'b0;
          end
        end
      end
    end
  end

  // CLAIMS
  always_comb begin
    if (!first_cycle) begin
      assert (ranks_in_position_order);
      assert (same_state);
    end
  end

endmodule
