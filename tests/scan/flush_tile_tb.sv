// Shift-mode flush of every chain of the tile netlist.
`timescale 1ns/1ps
module flush_tile_tb;

  localparam int LINES = 4;

  logic clk = 1'b0;
  logic [LINES-1:0] scan_in;
  wire [LINES-1:0] scan_out;

  always #5 clk = ~clk;

  rtu_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_id(3'd0),
    .ray_valid(1'b0),
    .ray_beat(2'd0),
    .ray_slot(4'd0),
    .ray_epoch(1'b0),
    .ray_data(64'd0),
    .ray_walk(1'b0),
    .bound_valid(2'd0),
    .bound_slot(8'd0),
    .bound_epoch(2'd0),
    .bound_value(32'd0),
    .bound_terminate(2'd0),
    .node_req_valid(),
    .node_req_ready(1'b0),
    .node_req_index(),
    .node_rsp_valid(1'b0),
    .node_rsp_data(320'd0),
    .leaf_valid(),
    .leaf_ready(1'b0),
    .leaf_done(),
    .leaf_slot(),
    .leaf_epoch(),
    .leaf_index(),
    .restart()
  );

  scan_flush #(.LINES(LINES)) flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
