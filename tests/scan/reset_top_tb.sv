// Four-state reset of the top netlist from an unknown start, with idle inputs.
`timescale 1ns/1ps
module reset_top_tb;

  localparam realtime CORE_HALF_PERIOD = 0.588ns;
  localparam realtime REGISTER_HALF_PERIOD = 2.5ns;
  localparam realtime REGISTER_PHASE = 0.3ns;        // reg_clk is not aligned with clk
  localparam int CORE_RESET_CYCLES = 16;             // minimum lengths of the interface
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 64;                  // reg_clk cycles, about 270 of clk
  localparam int CONTROLS = 14;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  wire [CONTROLS-1:0] control;
  wire csr_ack;

  always #(CORE_HALF_PERIOD) clk = ~clk;

  initial begin
    #(REGISTER_PHASE);
    forever #(REGISTER_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  rtu_top dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .ray_in_valid(1'b0),
    .ray_in_ready(control[0]),
    .ray_in_data(256'd0),
    .ray_in_tag(16'd0),
    .result_valid(control[1]),
    .result_ready(1'b1),
    .result_tag(),
    .result_distance(),
    .result_prim(),
    .node0_req_valid(control[2]),
    .node0_req_ready(1'b1),
    .node0_req_index(),
    .node0_rsp_valid(1'b0),
    .node0_rsp_ready(control[3]),
    .node0_rsp_data(320'd0),
    .node1_req_valid(control[4]),
    .node1_req_ready(1'b1),
    .node1_req_index(),
    .node1_rsp_valid(1'b0),
    .node1_rsp_ready(control[5]),
    .node1_rsp_data(320'd0),
    .node2_req_valid(control[6]),
    .node2_req_ready(1'b1),
    .node2_req_index(),
    .node2_rsp_valid(1'b0),
    .node2_rsp_ready(control[7]),
    .node2_rsp_data(320'd0),
    .node3_req_valid(control[8]),
    .node3_req_ready(1'b1),
    .node3_req_index(),
    .node3_rsp_valid(1'b0),
    .node3_rsp_ready(control[9]),
    .node3_rsp_data(320'd0),
    .leaf0_req_valid(control[10]),
    .leaf0_req_ready(1'b1),
    .leaf0_req_data(),
    .leaf1_req_valid(control[11]),
    .leaf1_req_ready(1'b1),
    .leaf1_req_data(),
    .hit0_valid(1'b0),
    .hit0_ready(control[12]),
    .hit0_slot(4'd0),
    .hit0_found(1'b0),
    .hit0_terminate(1'b0),
    .hit0_distance(32'd0),
    .hit0_prim(32'd0),
    .hit1_valid(1'b0),
    .hit1_ready(control[13]),
    .hit1_slot(4'd0),
    .hit1_found(1'b0),
    .hit1_terminate(1'b0),
    .hit1_distance(32'd0),
    .hit1_prim(32'd0),
    .csr_req(1'b0),
    .csr_ack(csr_ack),
    .csr_write(1'b0),
    .csr_addr(8'd0),
    .csr_wdata(32'd0),
    .csr_rdata(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  string names [CONTROLS] = '{"ray_in_ready", "result_valid", "node0_req_valid", "node0_rsp_ready",
                              "node1_req_valid", "node1_rsp_ready", "node2_req_valid", "node2_rsp_ready",
                              "node3_req_valid", "node3_rsp_ready", "leaf0_req_valid", "leaf1_req_valid",
                              "hit0_ready", "hit1_ready"};
  int first_known [CONTROLS];
  int ack_first_known = -1;
  int unknown_samples = 0;
  int core_edges = 0;
  int register_edges = 0;

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) register_edges++;

  // RESETS
  // Both are asserted from the start and released at a falling edge of their
  // own clock after their minimum length.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // CORE OUTPUTS
  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_known[index] = -1;
    end
    forever begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (first_known[index] < 0 && !$isunknown(control[index])) begin
          first_known[index] = core_edges;
        end
        if (rst_n && $isunknown(control[index])) begin
          report_unknown(names[index], control[index], "clk");
        end
      end
    end
  end

  // REGISTER OUTPUT
  initial begin
    forever begin
      @(negedge reg_clk);
      if (ack_first_known < 0 && !$isunknown(csr_ack)) begin
        ack_first_known = register_edges;
      end
      if (reg_rst_n && $isunknown(csr_ack)) begin
        report_unknown("csr_ack", csr_ack, "reg_clk");
      end
    end
  end

  // SUMMARY
  initial begin
    wait (rst_n && reg_rst_n);
    repeat (WATCH_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s: known after %0d clk edges, now %b", names[index], first_known[index], control[index]);
    end
    $display("csr_ack: known after %0d reg_clk edges, now %b", ack_first_known, csr_ack);
    if (unknown_samples != 0) begin
      $error("RESET FAIL: %0d unknown samples", unknown_samples);
    end else begin
      $display("RESET PASS: %0d outputs known for %0d reg_clk cycles after both resets", CONTROLS + 1,
               WATCH_CYCLES);
    end
    $finish;
  end

  task automatic report_unknown(string name, logic value, string clock);
    unknown_samples++;
    if (unknown_samples <= 20) begin
      $display("%s unknown at %0t, a falling edge of %s after its reset: %b", name, $time, clock, value);
    end
  endtask

endmodule
