// Traversal tile: walks one subtree of every ray in flight.
module rtu_tile
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  input  logic [2:0] tile_id,

  input  logic ray_valid,
  input  logic [1:0] ray_beat,
  input  logic [3:0] ray_slot,
  input  logic ray_epoch,
  input  logic [63:0] ray_data,
  input  logic ray_walk,

  input  logic [1:0] bound_valid,
  input  logic [7:0] bound_slot,
  input  logic [1:0] bound_epoch,
  input  logic [31:0] bound_value,
  input  logic [1:0] bound_terminate,

  output logic node_req_valid,
  input  logic node_req_ready,
  output logic [23:0] node_req_index,

  input  logic node_rsp_valid,
  input  logic [319:0] node_rsp_data,

  output logic leaf_valid,
  input  logic leaf_ready,
  output logic leaf_done,
  output logic [3:0] leaf_slot,
  output logic leaf_epoch,
  output logic [23:0] leaf_index,

  output logic restart
);

  localparam int SLOT_BITS = (NUM_RAYS > 1) ? $clog2(NUM_RAYS) : 1;
  localparam int ENTRY_BITS = $clog2(STACK_DEPTH);
  localparam int LEAF_NODE_ENTRIES = 12;

  // The chains are stitched after placement, and test_mode has no use inside the tile.
  assign scan_out = '0;

  // RESET
  // The reset pin is registered once here, because it arrives late and fans
  // out to every control register of the tile.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic ray_in_valid;
  logic [1:0] ray_in_beat;
  logic [SLOT_W-1:0] ray_in_slot;
  logic ray_in_epoch;
  logic [RAY_BUS_W-1:0] ray_in_data;
  logic ray_in_walk;

  logic [NUM_BOUND_LANES-1:0] lane_valid;
  logic [NUM_BOUND_LANES-1:0][SLOT_W-1:0] lane_slot;
  logic [NUM_BOUND_LANES-1:0] lane_epoch;
  logic [NUM_BOUND_LANES-1:0][DIST_W-1:0] lane_value;
  logic [NUM_BOUND_LANES-1:0] lane_terminate;
  logic [2:0] tile_number;                       // tile_id is tied, and registered for timing

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ray_in_valid <= 1'b0;
      lane_valid <= '0;
    end else begin
      ray_in_valid <= ray_valid;
      lane_valid <= bound_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_number <= tile_id;
  end

  // The payload registers load only with their valid, and every reader of them
  // qualifies them by ray_in_valid or lane_valid.
  logic ray_clk;

  rtu_clock_gate u_ray_gate (
    .clk(clk),
    .enable(ray_valid),
    .test_enable(scan_en),
    .gated_clk(ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray_in_beat <= ray_beat;
    ray_in_slot <= ray_slot;
    ray_in_epoch <= ray_epoch;
    ray_in_data <= ray_data;
    ray_in_walk <= ray_walk;
  end

  for (genvar i = 0; i < NUM_BOUND_LANES; i++) begin : g_lane
    logic lane_clk;
    logic [SLOT_W-1:0] row_slot;
    logic row_epoch;
    logic [DIST_W-1:0] row_value;
    logic row_terminate;

    rtu_clock_gate u_lane_gate (
      .clk(clk),
      .enable(bound_valid[i]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      row_slot <= bound_slot[SLOT_W*i +: SLOT_W];
      row_epoch <= bound_epoch[i];
      row_value <= bound_value[DIST_W*i +: DIST_W];
      row_terminate <= bound_terminate[i];
    end

    assign lane_slot[i] = row_slot;
    assign lane_epoch[i] = row_epoch;
    assign lane_value[i] = row_value;
    assign lane_terminate[i] = row_terminate;
  end

  // RAY TABLE
  logic [SLOT_BITS-1:0] return_slot;
  logic [95:0] ray_origin;
  logic [95:0] ray_axis;
  logic [2:0] ray_small;
  logic [DIST_W-1:0] ray_tmin;
  logic [DIST_W-1:0] ray_tmax;
  logic [SLOT_BITS-1:0] stage4_slot;
  logic [INDEX_W-1:0] root_index;
  logic [NUM_RAYS-1:0] start;
  logic start_walk;
  logic [INDEX_W-1:0] start_root;
  logic [NUM_RAYS-1:0] epoch;
  logic [NUM_RAYS-1:0][DIST_W-1:0] bound;
  logic [NUM_RAYS-1:0] terminate_now;
  logic [NUM_BOUND_LANES-1:0] lane_live;
  logic [NUM_BOUND_LANES-1:0][SLOT_BITS-1:0] lane_slot_index;

  rtu_ray_table u_ray_table (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .tile_id(tile_number),
    .ray_valid(ray_in_valid),
    .ray_beat(ray_in_beat),
    .ray_slot(ray_in_slot),
    .ray_epoch(ray_in_epoch),
    .ray_data(ray_in_data),
    .ray_walk(ray_in_walk),
    .lane_valid(lane_valid),
    .lane_slot(lane_slot),
    .lane_epoch(lane_epoch),
    .lane_value(lane_value),
    .lane_terminate(lane_terminate),
    .read_valid(node_rsp_valid),
    .read_slot(return_slot),
    .read_origin(ray_origin),
    .read_axis(ray_axis),
    .read_small(ray_small),
    .read_tmin(ray_tmin),
    .read_tmax(ray_tmax),
    .root_slot(stage4_slot),
    .root_index(root_index),
    .context_start(start),
    .context_walk(start_walk),
    .context_root(start_root),
    .epoch(epoch),
    .bound(bound),
    .terminate_now(terminate_now),
    .lane_live(lane_live)
  );

  always_comb begin
    for (int i = 0; i < NUM_BOUND_LANES; i++) begin
      lane_slot_index[i] = lane_slot[i][SLOT_BITS-1:0];
    end
  end

  // NODE INPUT REGISTER AND SLOT PIPELINE
  logic [NODE_W-1:0] node_data;
  logic [SLAB_STAGES:1] stage_valid;
  logic [SLAB_STAGES:1][SLOT_BITS-1:0] stage_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SLAB_STAGES-1:1], node_rsp_valid};
    end
  end

  logic node_clk;

  rtu_clock_gate u_node_gate (
    .clk(clk),
    .enable(node_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_data <= node_rsp_data;
  end

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[SLAB_STAGES-1:1], return_slot};
  end

  assign stage4_slot = stage_slot[SLAB_STAGES];

  // SLAB TEST
  logic slab_valid;
  logic [SLOT_BITS-1:0] slab_slot;
  logic [3:0] slab_hit;
  logic [63:0] slab_entry;
  logic [7:0] slab_kind;
  logic [INDEX_W-1:0] slab_base;

  rtu_slab #(
    .SIDE_W(SLOT_BITS)
  ) u_slab (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(stage_valid[1]),
    .in_side(stage_slot[1]),
    .in_node(node_data),
    .in_origin(ray_origin),
    .in_axis(ray_axis),
    .in_small(ray_small),
    .in_tmin(ray_tmin),
    .in_tmax(ray_tmax),
    .out_valid(slab_valid),
    .out_side(slab_slot),
    .out_hit(slab_hit),
    .out_entry(slab_entry),
    .out_kind(slab_kind),
    .out_base(slab_base)
  );

  // SHORT STACK
  logic commit_valid;
  logic [SLOT_BITS-1:0] commit_slot;
  logic [1:0] commit_push_count;
  logic [LEVEL_W-1:0] commit_push_level;
  logic [2:0][INDEX_W-1:0] commit_push_index;
  logic [2:0][DIST_W-1:0] commit_push_dist;
  logic [2:0][1:0] commit_push_order;
  logic [2:0] commit_push_last;
  logic commit_pop;
  logic [ENTRY_BITS-1:0] commit_pop_entry;
  logic commit_flush;
  logic commit_trail;
  logic [LEVEL_W-1:0] commit_trail_level;
  logic [1:0] commit_trail_order;
  logic commit_trail_last;
  logic [LEVEL_W-1:0] commit_depth;
  logic commit_replay_write;
  logic [LEVEL_W-1:0] commit_replay;
  logic commit_incomplete;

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

  rtu_short_stack u_short_stack (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .bound(bound),
    .lane_live(lane_live),
    .lane_slot(lane_slot_index),
    .lane_value(lane_value),
    .lane_terminate(lane_terminate),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .commit_push_count(commit_push_count),
    .commit_push_level(commit_push_level),
    .commit_push_index(commit_push_index),
    .commit_push_dist(commit_push_dist),
    .commit_push_order(commit_push_order),
    .commit_push_last(commit_push_last),
    .commit_pop(commit_pop),
    .commit_pop_entry(commit_pop_entry),
    .commit_flush(commit_flush),
    .commit_trail(commit_trail),
    .commit_trail_level(commit_trail_level),
    .commit_trail_order(commit_trail_order),
    .commit_trail_last(commit_trail_last),
    .commit_depth(commit_depth),
    .commit_replay_write(commit_replay_write),
    .commit_replay(commit_replay),
    .commit_incomplete(commit_incomplete),
    .read_slot(stage4_slot),
    .node_level(node_level),
    .node_replay(node_replay),
    .node_target_parent(node_target_parent),
    .node_min_order(node_min_order),
    .node_incomplete(node_incomplete),
    .search_found(search_found),
    .search_level(search_level),
    .search_order(search_order),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry_dist(entry_dist),
    .entry_level(entry_level),
    .entry_order(entry_order),
    .entry_last(entry_last)
  );

  // POP SELECT
  logic pop_found;
  logic [ENTRY_BITS-1:0] pop_entry;
  logic [INDEX_W-1:0] pop_index;
  logic [LEVEL_W-1:0] pop_level;
  logic [1:0] pop_order;
  logic pop_last;

  rtu_pop_select u_pop_select (
    .clk(clk),
    .rst_n(reset_n),
    .start_valid(stage_valid[SLAB_STAGES - 1]),
    .start_slot(stage_slot[SLAB_STAGES - 1]),
    .bound(bound),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry_dist(entry_dist),
    .entry_level(entry_level),
    .entry_order(entry_order),
    .entry_last(entry_last),
    .pop_found(pop_found),
    .pop_entry(pop_entry),
    .pop_index(pop_index),
    .pop_level(pop_level),
    .pop_order(pop_order),
    .pop_last(pop_last)
  );

  // CHILD SORT
  logic [NUM_RAYS-1:0] stopped;
  logic [NUM_RAYS-1:0] stop;
  logic sort_valid;
  logic [SLOT_BITS-1:0] sort_slot;
  logic sort_next;
  logic [INDEX_W-1:0] sort_next_index;
  logic sort_done;
  logic sort_release;
  logic queue_node_write;
  logic [SLOT_BITS-1:0] queue_node_slot;
  logic queue_node_epoch;
  logic [INDEX_W-1:0] queue_node_base;
  logic [3:0] queue_node_mask;

  assign stop = stopped | terminate_now;

  rtu_child_sort u_child_sort (
    .clk(clk),
    .rst_n(reset_n),
    .node_valid(slab_valid),
    .node_slot(slab_slot),
    .node_hit(slab_hit),
    .node_entry(slab_entry),
    .node_kind(slab_kind),
    .node_base(slab_base),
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
    .sort_valid(sort_valid),
    .sort_slot(sort_slot),
    .sort_next(sort_next),
    .sort_next_index(sort_next_index),
    .sort_done(sort_done),
    .sort_release(sort_release),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .commit_push_count(commit_push_count),
    .commit_push_level(commit_push_level),
    .commit_push_index(commit_push_index),
    .commit_push_dist(commit_push_dist),
    .commit_push_order(commit_push_order),
    .commit_push_last(commit_push_last),
    .commit_pop(commit_pop),
    .commit_pop_entry(commit_pop_entry),
    .commit_flush(commit_flush),
    .commit_trail(commit_trail),
    .commit_trail_level(commit_trail_level),
    .commit_trail_order(commit_trail_order),
    .commit_trail_last(commit_trail_last),
    .commit_depth(commit_depth),
    .commit_replay_write(commit_replay_write),
    .commit_replay(commit_replay),
    .commit_incomplete(commit_incomplete),
    .leaf_write(queue_node_write),
    .leaf_slot(queue_node_slot),
    .leaf_epoch(queue_node_epoch),
    .leaf_base(queue_node_base),
    .leaf_mask(queue_node_mask),
    .restart(restart)
  );

  // SCHEDULER
  logic queue_node_pop;
  logic done_write;
  logic [SLOT_BITS-1:0] done_slot;

  rtu_tile_sched #(
    .LEAF_NODE_ENTRIES(LEAF_NODE_ENTRIES)
  ) u_sched (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .start_walk(start_walk),
    .start_root(start_root),
    .terminate_now(terminate_now),
    .sort_valid(sort_valid),
    .sort_slot(sort_slot),
    .sort_next(sort_next),
    .sort_next_index(sort_next_index),
    .sort_done(sort_done),
    .sort_release(sort_release),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_index(node_req_index),
    .node_rsp_valid(node_rsp_valid),
    .return_slot(return_slot),
    .queue_node_pop(queue_node_pop),
    .done_write(done_write),
    .done_slot(done_slot),
    .stopped(stopped)
  );

  // LEAF QUEUE
  rtu_leaf_queue #(
    .LEAF_NODE_ENTRIES(LEAF_NODE_ENTRIES)
  ) u_leaf_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .node_write(queue_node_write),
    .node_slot(queue_node_slot),
    .node_epoch(queue_node_epoch),
    .node_base(queue_node_base),
    .node_mask(queue_node_mask),
    .done_write(done_write),
    .done_slot(done_slot),
    .done_epoch(epoch[done_slot]),
    .stop(stop),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_done(leaf_done),
    .leaf_slot(leaf_slot),
    .leaf_epoch(leaf_epoch),
    .leaf_index(leaf_index),
    .node_pop(queue_node_pop)
  );

endmodule
