// Shift-mode flush of every line of the top netlist, tiles included.
`timescale 1ns/1ps
module flush_top_tb;

  localparam int LINES = 16;

  // Both clock pins take the same shift clock, as the tester drives them.
  logic clk = 1'b0;
  logic [LINES-1:0] scan_in;
  wire [LINES-1:0] scan_out;

  always #5 clk = ~clk;

  rtu_top dut (
    .clk(clk),
    .reg_clk(clk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .ray_in_valid(1'b0),
    .ray_in_ready(),
    .ray_in_data(256'd0),
    .ray_in_tag(16'd0),
    .result_valid(),
    .result_ready(1'b0),
    .result_tag(),
    .result_distance(),
    .result_prim(),
    .node0_req_valid(),
    .node0_req_ready(1'b0),
    .node0_req_index(),
    .node0_rsp_valid(1'b0),
    .node0_rsp_ready(),
    .node0_rsp_data(320'd0),
    .node1_req_valid(),
    .node1_req_ready(1'b0),
    .node1_req_index(),
    .node1_rsp_valid(1'b0),
    .node1_rsp_ready(),
    .node1_rsp_data(320'd0),
    .node2_req_valid(),
    .node2_req_ready(1'b0),
    .node2_req_index(),
    .node2_rsp_valid(1'b0),
    .node2_rsp_ready(),
    .node2_rsp_data(320'd0),
    .node3_req_valid(),
    .node3_req_ready(1'b0),
    .node3_req_index(),
    .node3_rsp_valid(1'b0),
    .node3_rsp_ready(),
    .node3_rsp_data(320'd0),
    .leaf0_req_valid(),
    .leaf0_req_ready(1'b0),
    .leaf0_req_data(),
    .leaf1_req_valid(),
    .leaf1_req_ready(1'b0),
    .leaf1_req_data(),
    .hit0_valid(1'b0),
    .hit0_ready(),
    .hit0_slot(4'd0),
    .hit0_found(1'b0),
    .hit0_terminate(1'b0),
    .hit0_distance(32'd0),
    .hit0_prim(32'd0),
    .hit1_valid(1'b0),
    .hit1_ready(),
    .hit1_slot(4'd0),
    .hit1_found(1'b0),
    .hit1_terminate(1'b0),
    .hit1_distance(32'd0),
    .hit1_prim(32'd0),
    .csr_req(1'b0),
    .csr_ack(),
    .csr_write(1'b0),
    .csr_addr(8'd0),
    .csr_wdata(32'd0),
    .csr_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(.LINES(LINES)) flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
