// Register block with the top's reset synchronizers and tree, as rtu_top connects them.
module csr_harness
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic csr_req,
  output logic csr_ack,
  input  logic csr_write,
  input  logic [7:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  input  logic ray_taken,
  input  logic intake_pending,
  input  logic [NUM_RAYS-1:0] slot_busy,
  output logic [INDEX_W-1:0] scene_base,

  // PROBES
  output logic probe_perform,
  output logic probe_write,
  output logic [7:0] probe_addr,
  output logic [31:0] probe_wdata,
  output logic probe_top_rst_n,
  output logic probe_port_enable,
  output logic probe_ray_event,
  output logic [31:0] probe_ray_count
);

  logic reg_rst_sync_n;
  logic [1:0] unit_rst_n;
  logic [NUM_TILES-1:0] tile_rst_n;
  logic [0:0] port_enable;
  logic intake_enable;
  logic [NUM_TILES-1:0] scene_mask;

  rtu_top_reset #(
    .NUM_UNITS(2),
    .NUM_PORT_UNITS(1)
  ) u_reset (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
    .reg_rst_sync_n(reg_rst_sync_n),
    .unit_rst_n(unit_rst_n),
    .tile_rst_n(tile_rst_n),
    .port_enable(port_enable)
  );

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
    .rst_n(unit_rst_n[1]),
    .scan_en(1'b0),
    .intake_enable(intake_enable),
    .scene_base(scene_base),
    .scene_mask(scene_mask),
    .ray_taken(ray_taken),
    .node_returned(4'd0),
    .leaf_taken(2'd0),
    .tile_restart(8'd0),
    .intake_pending(intake_pending),
    .slot_busy(slot_busy)
  );

  assign probe_perform = u_csr.perform;
  assign probe_write = u_csr.held_write;
  assign probe_addr = u_csr.held_addr;
  assign probe_wdata = u_csr.held_wdata;
  assign probe_top_rst_n = unit_rst_n[1];
  assign probe_port_enable = port_enable[0];
  assign probe_ray_event = u_csr.increment[0][0];
  assign probe_ray_count = u_csr.counter[0];

endmodule
