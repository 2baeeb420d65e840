// Ray traversal unit with eight traversal tiles under the top's own units.
module rtu_top
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,

  // RAYS AND RESULTS
  input  logic ray_in_valid,
  output logic ray_in_ready,
  input  logic [255:0] ray_in_data,
  input  logic [15:0] ray_in_tag,
  output logic result_valid,
  input  logic result_ready,
  output logic [15:0] result_tag,
  output logic [31:0] result_distance,
  output logic [31:0] result_prim,

  // NODE PORTS
  output logic node0_req_valid,
  input  logic node0_req_ready,
  output logic [23:0] node0_req_index,
  input  logic node0_rsp_valid,
  output logic node0_rsp_ready,
  input  logic [319:0] node0_rsp_data,
  output logic node1_req_valid,
  input  logic node1_req_ready,
  output logic [23:0] node1_req_index,
  input  logic node1_rsp_valid,
  output logic node1_rsp_ready,
  input  logic [319:0] node1_rsp_data,
  output logic node2_req_valid,
  input  logic node2_req_ready,
  output logic [23:0] node2_req_index,
  input  logic node2_rsp_valid,
  output logic node2_rsp_ready,
  input  logic [319:0] node2_rsp_data,
  output logic node3_req_valid,
  input  logic node3_req_ready,
  output logic [23:0] node3_req_index,
  input  logic node3_rsp_valid,
  output logic node3_rsp_ready,
  input  logic [319:0] node3_rsp_data,

  // LEAF REQUESTS AND HIT RETURNS
  output logic leaf0_req_valid,
  input  logic leaf0_req_ready,
  output logic [47:0] leaf0_req_data,
  output logic leaf1_req_valid,
  input  logic leaf1_req_ready,
  output logic [47:0] leaf1_req_data,
  input  logic hit0_valid,
  output logic hit0_ready,
  input  logic [3:0] hit0_slot,
  input  logic hit0_found,
  input  logic hit0_terminate,
  input  logic [31:0] hit0_distance,
  input  logic [31:0] hit0_prim,
  input  logic hit1_valid,
  output logic hit1_ready,
  input  logic [3:0] hit1_slot,
  input  logic hit1_found,
  input  logic hit1_terminate,
  input  logic [31:0] hit1_distance,
  input  logic [31:0] hit1_prim,

  // REGISTERS
  input  logic csr_req,
  output logic csr_ack,
  input  logic csr_write,
  input  logic [7:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  localparam int UNIT_INTAKE = 0;
  localparam int UNIT_NODE = 1;          // node port p at UNIT_NODE + p
  localparam int UNIT_MERGE = 5;
  localparam int UNIT_LEAF = 6;
  localparam int UNIT_RETIRE = 7;
  localparam int UNIT_CSR = 8;           // no port enable: it owns no pin of the core
  localparam int NUM_UNITS = 9;
  localparam int NUM_PORT_UNITS = 8;

  logic reg_rst_sync_n;
  logic [NUM_UNITS-1:0] unit_rst_n;
  logic [NUM_TILES-1:0] tile_rst_n;
  logic [NUM_PORT_UNITS-1:0] port_enable;

  rtu_top_reset #(
    .NUM_UNITS(NUM_UNITS),
    .NUM_PORT_UNITS(NUM_PORT_UNITS)
  ) u_reset (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reg_rst_sync_n(reg_rst_sync_n),
    .unit_rst_n(unit_rst_n),
    .tile_rst_n(tile_rst_n),
    .port_enable(port_enable)
  );

  // CONFIGURATION
  logic intake_enable;
  logic [INDEX_W-1:0] scene_base;
  logic [NUM_TILES-1:0] scene_mask;

  // SLOTS
  logic [NUM_RAYS-1:0] slot_busy;
  logic [NUM_RAYS-1:0] slot_epoch;
  logic [NUM_RAYS-1:0][TAG_W-1:0] slot_tag;
  logic alloc_valid;
  logic [SLOT_W-1:0] alloc_slot;
  logic alloc_reject;
  logic [30:0] alloc_t_max;
  logic intake_pending;

  // RAY BUS
  logic ray_valid;
  logic [1:0] ray_beat;
  logic [SLOT_W-1:0] ray_slot;
  logic ray_epoch;
  logic [RAY_BUS_W-1:0] ray_data;
  logic [NUM_TILES-1:0] ray_walk;

  // BOUND LANES
  logic [NUM_BOUND_LANES-1:0] bound_valid;
  logic [NUM_BOUND_LANES-1:0][SLOT_W-1:0] bound_slot;
  logic [NUM_BOUND_LANES-1:0] bound_epoch;
  logic [NUM_BOUND_LANES-1:0][DIST_W-1:0] bound_value;
  logic [NUM_BOUND_LANES-1:0] bound_terminate;

  // TILE NODE AND LEAF SIGNALS
  logic [NUM_TILES-1:0] tile_node_req_valid;
  logic [NUM_TILES-1:0] tile_node_req_ready;
  logic [NUM_TILES-1:0][INDEX_W-1:0] tile_node_req_index;
  logic [NUM_TILES-1:0] tile_node_rsp_valid;
  logic [NUM_NODE_PORTS-1:0][NODE_W-1:0] port_node_rsp_data;
  logic [NUM_NODE_PORTS-1:0] node_returned;
  logic [NUM_TILES-1:0] tile_leaf_valid;
  logic [NUM_TILES-1:0] tile_leaf_ready;
  logic [NUM_TILES-1:0] tile_leaf_done;
  logic [NUM_TILES-1:0][SLOT_W-1:0] tile_leaf_slot;
  logic [NUM_TILES-1:0] tile_leaf_epoch;
  logic [NUM_TILES-1:0][INDEX_W-1:0] tile_leaf_index;
  logic [NUM_TILES-1:0] tile_restart;
  logic [NUM_TILES-1:0][3:0] tile_scan_in;
  logic [NUM_TILES-1:0][3:0] tile_scan_out;

  // REGISTER BLOCK
  logic ray_taken;
  logic [NUM_LEAF_PORTS-1:0] leaf_taken;

  rtu_csr u_csr (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_CSR]),
    .scan_en(scan_en),
    .intake_enable(intake_enable),
    .scene_base(scene_base),
    .scene_mask(scene_mask),
    .ray_taken(ray_taken),
    .node_returned(node_returned),
    .leaf_taken(leaf_taken),
    .tile_restart(tile_restart),
    .intake_pending(intake_pending),
    .slot_busy(slot_busy)
  );

  // RAY INTAKE
  rtu_ray_intake u_ray_intake (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_INTAKE]),
    .port_enable(port_enable[UNIT_INTAKE]),
    .scan_en(scan_en),
    .intake_enable(intake_enable),
    .scene_base(scene_base),
    .scene_mask(scene_mask),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .ray_in_tag(ray_in_tag),
    .slot_busy(slot_busy),
    .slot_epoch(slot_epoch),
    .slot_tag(slot_tag),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_reject(alloc_reject),
    .alloc_t_max(alloc_t_max),
    .intake_pending(intake_pending),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk)
  );

  // NODE PORTS
  rtu_node_port u_node_port0 (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_NODE + 0]),
    .port_enable(port_enable[UNIT_NODE + 0]),
    .tile_req_valid(tile_node_req_valid[1:0]),
    .tile_req_ready(tile_node_req_ready[1:0]),
    .tile_req_index(tile_node_req_index[1:0]),
    .tile_rsp_valid(tile_node_rsp_valid[1:0]),
    .tile_rsp_data(port_node_rsp_data[0]),
    .node_req_valid(node0_req_valid),
    .node_req_ready(node0_req_ready),
    .node_req_index(node0_req_index),
    .node_rsp_valid(node0_rsp_valid),
    .node_rsp_ready(node0_rsp_ready),
    .node_rsp_data(node0_rsp_data),
    .return_event(node_returned[0])
  );

  rtu_node_port u_node_port1 (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_NODE + 1]),
    .port_enable(port_enable[UNIT_NODE + 1]),
    .tile_req_valid(tile_node_req_valid[3:2]),
    .tile_req_ready(tile_node_req_ready[3:2]),
    .tile_req_index(tile_node_req_index[3:2]),
    .tile_rsp_valid(tile_node_rsp_valid[3:2]),
    .tile_rsp_data(port_node_rsp_data[1]),
    .node_req_valid(node1_req_valid),
    .node_req_ready(node1_req_ready),
    .node_req_index(node1_req_index),
    .node_rsp_valid(node1_rsp_valid),
    .node_rsp_ready(node1_rsp_ready),
    .node_rsp_data(node1_rsp_data),
    .return_event(node_returned[1])
  );

  rtu_node_port u_node_port2 (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_NODE + 2]),
    .port_enable(port_enable[UNIT_NODE + 2]),
    .tile_req_valid(tile_node_req_valid[5:4]),
    .tile_req_ready(tile_node_req_ready[5:4]),
    .tile_req_index(tile_node_req_index[5:4]),
    .tile_rsp_valid(tile_node_rsp_valid[5:4]),
    .tile_rsp_data(port_node_rsp_data[2]),
    .node_req_valid(node2_req_valid),
    .node_req_ready(node2_req_ready),
    .node_req_index(node2_req_index),
    .node_rsp_valid(node2_rsp_valid),
    .node_rsp_ready(node2_rsp_ready),
    .node_rsp_data(node2_rsp_data),
    .return_event(node_returned[2])
  );

  rtu_node_port u_node_port3 (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_NODE + 3]),
    .port_enable(port_enable[UNIT_NODE + 3]),
    .tile_req_valid(tile_node_req_valid[7:6]),
    .tile_req_ready(tile_node_req_ready[7:6]),
    .tile_req_index(tile_node_req_index[7:6]),
    .tile_rsp_valid(tile_node_rsp_valid[7:6]),
    .tile_rsp_data(port_node_rsp_data[3]),
    .node_req_valid(node3_req_valid),
    .node_req_ready(node3_req_ready),
    .node_req_index(node3_req_index),
    .node_rsp_valid(node3_rsp_valid),
    .node_rsp_ready(node3_rsp_ready),
    .node_rsp_data(node3_rsp_data),
    .return_event(node_returned[3])
  );

  // HIT MERGE
  logic [NUM_LEAF_PORTS-1:0] return_valid;
  logic [NUM_LEAF_PORTS-1:0][SLOT_W-1:0] return_slot;
  logic [NUM_RAYS-1:0] merge_busy;
  logic [NUM_RAYS-1:0] best_found;
  logic [NUM_RAYS-1:0][30:0] best_distance;
  logic [NUM_RAYS-1:0][31:0] best_prim;

  rtu_hit_merge u_hit_merge (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_MERGE]),
    .port_enable(port_enable[UNIT_MERGE]),
    .hit_valid({hit1_valid, hit0_valid}),
    .hit_ready({hit1_ready, hit0_ready}),
    .hit_slot({hit1_slot, hit0_slot}),
    .hit_found({hit1_found, hit0_found}),
    .hit_terminate({hit1_terminate, hit0_terminate}),
    .hit_distance({hit1_distance, hit0_distance}),
    .hit_prim({hit1_prim, hit0_prim}),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_t_max(alloc_t_max),
    .slot_epoch(slot_epoch),
    .return_valid(return_valid),
    .return_slot(return_slot),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .merge_busy(merge_busy),
    .best_found(best_found),
    .best_distance(best_distance),
    .best_prim(best_prim)
  );

  // LEAF ARBITER
  logic [NUM_TILES-1:0] done_valid;
  logic [NUM_TILES-1:0][SLOT_W-1:0] done_slot;
  logic [NUM_TILES-1:0] done_epoch;
  logic [NUM_RAYS-1:0] outstanding_zero;

  rtu_leaf_arb u_leaf_arb (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_LEAF]),
    .port_enable(port_enable[UNIT_LEAF]),
    .tile_leaf_valid(tile_leaf_valid),
    .tile_leaf_ready(tile_leaf_ready),
    .tile_leaf_done(tile_leaf_done),
    .tile_leaf_slot(tile_leaf_slot),
    .tile_leaf_epoch(tile_leaf_epoch),
    .tile_leaf_index(tile_leaf_index),
    .slot_tag(slot_tag),
    .leaf_req_valid({leaf1_req_valid, leaf0_req_valid}),
    .leaf_req_ready({leaf1_req_ready, leaf0_req_ready}),
    .leaf_req_data({leaf1_req_data, leaf0_req_data}),
    .leaf_taken(leaf_taken),
    .return_valid(return_valid),
    .return_slot(return_slot),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_epoch(done_epoch),
    .outstanding_zero(outstanding_zero)
  );

  // RETIRE
  rtu_retire u_retire (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_RETIRE]),
    .port_enable(port_enable[UNIT_RETIRE]),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_reject(alloc_reject),
    .slot_epoch(slot_epoch),
    .slot_tag(slot_tag),
    .slot_busy(slot_busy),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_epoch(done_epoch),
    .outstanding_zero(outstanding_zero),
    .merge_busy(merge_busy),
    .best_found(best_found),
    .best_distance(best_distance),
    .best_prim(best_prim),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_tag(result_tag),
    .result_distance(result_distance),
    .result_prim(result_prim),
    .ray_taken(ray_taken)
  );

  // TEST BUSES
  // Bus p takes tiles 2p and 2p+1 one after the other on scan_in[4p+3:4p].
  // The top's own chains are stitched in after placement, between tile 5
  // and scan_out[11:8].
  for (genvar bus = 0; bus < NUM_TILES / 2; bus++) begin : g_test_bus
    assign tile_scan_in[2 * bus] = scan_in[4 * bus +: 4];
    assign tile_scan_in[2 * bus + 1] = tile_scan_out[2 * bus];
    assign scan_out[4 * bus +: 4] = tile_scan_out[2 * bus + 1];
  end

  // TILES
  rtu_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0]),
    .tile_id(3'd0),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk[0]),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .node_req_valid(tile_node_req_valid[0]),
    .node_req_ready(tile_node_req_ready[0]),
    .node_req_index(tile_node_req_index[0]),
    .node_rsp_valid(tile_node_rsp_valid[0]),
    .node_rsp_data(port_node_rsp_data[0]),
    .leaf_valid(tile_leaf_valid[0]),
    .leaf_ready(tile_leaf_ready[0]),
    .leaf_done(tile_leaf_done[0]),
    .leaf_slot(tile_leaf_slot[0]),
    .leaf_epoch(tile_leaf_epoch[0]),
    .leaf_index(tile_leaf_index[0]),
    .restart(tile_restart[0])
  );

  rtu_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1]),
    .tile_id(3'd1),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk[1]),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .node_req_valid(tile_node_req_valid[1]),
    .node_req_ready(tile_node_req_ready[1]),
    .node_req_index(tile_node_req_index[1]),
    .node_rsp_valid(tile_node_rsp_valid[1]),
    .node_rsp_data(port_node_rsp_data[0]),
    .leaf_valid(tile_leaf_valid[1]),
    .leaf_ready(tile_leaf_ready[1]),
    .leaf_done(tile_leaf_done[1]),
    .leaf_slot(tile_leaf_slot[1]),
    .leaf_epoch(tile_leaf_epoch[1]),
    .leaf_index(tile_leaf_index[1]),
    .restart(tile_restart[1])
  );

  rtu_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2]),
    .tile_id(3'd2),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk[2]),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .node_req_valid(tile_node_req_valid[2]),
    .node_req_ready(tile_node_req_ready[2]),
    .node_req_index(tile_node_req_index[2]),
    .node_rsp_valid(tile_node_rsp_valid[2]),
    .node_rsp_data(port_node_rsp_data[1]),
    .leaf_valid(tile_leaf_valid[2]),
    .leaf_ready(tile_leaf_ready[2]),
    .leaf_done(tile_leaf_done[2]),
    .leaf_slot(tile_leaf_slot[2]),
    .leaf_epoch(tile_leaf_epoch[2]),
    .leaf_index(tile_leaf_index[2]),
    .restart(tile_restart[2])
  );

  rtu_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3]),
    .tile_id(3'd3),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk[3]),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .node_req_valid(tile_node_req_valid[3]),
    .node_req_ready(tile_node_req_ready[3]),
    .node_req_index(tile_node_req_index[3]),
    .node_rsp_valid(tile_node_rsp_valid[3]),
    .node_rsp_data(port_node_rsp_data[1]),
    .leaf_valid(tile_leaf_valid[3]),
    .leaf_ready(tile_leaf_ready[3]),
    .leaf_done(tile_leaf_done[3]),
    .leaf_slot(tile_leaf_slot[3]),
    .leaf_epoch(tile_leaf_epoch[3]),
    .leaf_index(tile_leaf_index[3]),
    .restart(tile_restart[3])
  );

  rtu_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4]),
    .tile_id(3'd4),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk[4]),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .node_req_valid(tile_node_req_valid[4]),
    .node_req_ready(tile_node_req_ready[4]),
    .node_req_index(tile_node_req_index[4]),
    .node_rsp_valid(tile_node_rsp_valid[4]),
    .node_rsp_data(port_node_rsp_data[2]),
    .leaf_valid(tile_leaf_valid[4]),
    .leaf_ready(tile_leaf_ready[4]),
    .leaf_done(tile_leaf_done[4]),
    .leaf_slot(tile_leaf_slot[4]),
    .leaf_epoch(tile_leaf_epoch[4]),
    .leaf_index(tile_leaf_index[4]),
    .restart(tile_restart[4])
  );

  rtu_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5]),
    .tile_id(3'd5),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk[5]),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .node_req_valid(tile_node_req_valid[5]),
    .node_req_ready(tile_node_req_ready[5]),
    .node_req_index(tile_node_req_index[5]),
    .node_rsp_valid(tile_node_rsp_valid[5]),
    .node_rsp_data(port_node_rsp_data[2]),
    .leaf_valid(tile_leaf_valid[5]),
    .leaf_ready(tile_leaf_ready[5]),
    .leaf_done(tile_leaf_done[5]),
    .leaf_slot(tile_leaf_slot[5]),
    .leaf_epoch(tile_leaf_epoch[5]),
    .leaf_index(tile_leaf_index[5]),
    .restart(tile_restart[5])
  );

  rtu_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6]),
    .tile_id(3'd6),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk[6]),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .node_req_valid(tile_node_req_valid[6]),
    .node_req_ready(tile_node_req_ready[6]),
    .node_req_index(tile_node_req_index[6]),
    .node_rsp_valid(tile_node_rsp_valid[6]),
    .node_rsp_data(port_node_rsp_data[3]),
    .leaf_valid(tile_leaf_valid[6]),
    .leaf_ready(tile_leaf_ready[6]),
    .leaf_done(tile_leaf_done[6]),
    .leaf_slot(tile_leaf_slot[6]),
    .leaf_epoch(tile_leaf_epoch[6]),
    .leaf_index(tile_leaf_index[6]),
    .restart(tile_restart[6])
  );

  rtu_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7]),
    .tile_id(3'd7),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk[7]),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .node_req_valid(tile_node_req_valid[7]),
    .node_req_ready(tile_node_req_ready[7]),
    .node_req_index(tile_node_req_index[7]),
    .node_rsp_valid(tile_node_rsp_valid[7]),
    .node_rsp_data(port_node_rsp_data[3]),
    .leaf_valid(tile_leaf_valid[7]),
    .leaf_ready(tile_leaf_ready[7]),
    .leaf_done(tile_leaf_done[7]),
    .leaf_slot(tile_leaf_slot[7]),
    .leaf_epoch(tile_leaf_epoch[7]),
    .leaf_index(tile_leaf_index[7]),
    .restart(tile_restart[7])
  );

endmodule
