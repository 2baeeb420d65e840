// Four-state reset of the tile netlist from an unknown start, with idle inputs.
`timescale 1ns/1ps
module reset_tile_tb;

  localparam realtime HALF_PERIOD = 0.588ns;
  localparam int RESET_CYCLES = 16;        // minimum core reset of the interface
  localparam int WATCH_CYCLES = 64;
  localparam int CONTROLS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire node_req_valid;
  wire leaf_valid;
  wire restart;

  always #(HALF_PERIOD) clk = ~clk;

  rtu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(),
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
    .node_req_valid(node_req_valid),
    .node_req_ready(1'b1),
    .node_req_index(),
    .node_rsp_valid(1'b0),
    .node_rsp_data(320'd0),
    .leaf_valid(leaf_valid),
    .leaf_ready(1'b1),
    .leaf_done(),
    .leaf_slot(),
    .leaf_epoch(),
    .leaf_index(),
    .restart(restart)
  );

  // CONTROL OUTPUTS
  // leaf_done is left out: it is part of the leaf queue's payload and has a
  // meaning only with leaf_valid.
  wire [CONTROLS-1:0] control = {restart, leaf_valid, node_req_valid};
  string names [CONTROLS] = '{"node_req_valid", "leaf_valid", "restart"};
  int first_known [CONTROLS];
  int unknown_samples;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_known[index] = -1;
    end
    unknown_samples = 0;

    // RESET
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      note_known(cycle);
    end
    rst_n = 1'b1;

    // WATCH
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      note_known(RESET_CYCLES + cycle);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          unknown_samples++;
          if (unknown_samples <= 20) begin
            $display("%s unknown at cycle %0d after reset: %b", names[index], cycle, control[index]);
          end
        end
      end
    end

    // SUMMARY
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s: known after %0d reset edges, now %b", names[index], first_known[index], control[index]);
    end
    if (unknown_samples != 0) begin
      $error("RESET FAIL: %0d unknown samples", unknown_samples);
    end else begin
      $display("RESET PASS: %0d outputs known for %0d cycles after a %0d-cycle reset", CONTROLS, WATCH_CYCLES,
               RESET_CYCLES);
    end
    $finish;
  end

  task automatic note_known(int cycle);
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_known[index] < 0 && !$isunknown(control[index])) begin
        first_known[index] = cycle + 1;
      end
    end
  endtask

endmodule
