// Testbench for rtu_slab: drives vectors with bubbles and compares every output bit with the model.
module tb_slab;
  import rtu_pkg::*;

  localparam int VECTOR_W = 624;
  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [7:0] in_side = '0;
  logic [NODE_W-1:0] in_node = '0;
  logic [95:0] in_origin = '0;
  logic [95:0] in_axis = '0;
  logic [2:0] in_small = '0;
  logic [DIST_W-1:0] in_tmin = '0;
  logic [DIST_W-1:0] in_tmax = '0;
  logic out_valid;
  logic [7:0] out_side;
  logic [3:0] out_hit;
  logic [63:0] out_entry;
  logic [7:0] out_kind;
  logic [INDEX_W-1:0] out_base;

  rtu_slab dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_side(in_side),
    .in_node(in_node),
    .in_origin(in_origin),
    .in_axis(in_axis),
    .in_small(in_small),
    .in_tmin(in_tmin),
    .in_tmax(in_tmax),
    .out_valid(out_valid),
    .out_side(out_side),
    .out_hit(out_hit),
    .out_entry(out_entry),
    .out_kind(out_kind),
    .out_base(out_base)
  );

  always #1 clk = ~clk;

  logic [VECTOR_W-1:0] vectors [MAX_VECTORS];
  int count;
  int sent;
  int checked;
  int mismatches;
  int dropped;
  bit reset_done;
  int expected [$];
  int latency [$];
  int cycle;
  string path;

  // CHECKER
  logic reset_seen = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= !rst_n;
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: output without a vector in flight at cycle %0d", cycle);
        mismatches++;
      end else begin
        automatic int index = expected.pop_front();
        automatic int start = latency.pop_front();
        automatic logic [VECTOR_W-1:0] v = vectors[index];
        if (cycle - start != SLAB_STAGES) begin
          $display("ERROR: vector %0d left after %0d cycles", index, cycle - start);
          mismatches++;
        end
        if (out_hit !== v[559:556] || out_entry !== v[623:560] || out_side !== v[7:0]
            || out_kind !== v[8 + NODE_KIND_LSB +: 8] || out_base !== v[8 + NODE_BASE_LSB +: INDEX_W]) begin
          if (mismatches < 20) begin
            $display("ERROR: vector %0d hit %b/%b entry %h/%h side %h/%h", index, out_hit, v[559:556],
                     out_entry, v[623:560], out_side, v[7:0]);
          end
          mismatches++;
        end
        checked++;
      end
    end
    if (reset_seen && out_valid) begin
      $display("ERROR: out_valid after a reset edge at cycle %0d", cycle);
      mismatches++;
    end
  end

  // STIMULUS
  task automatic drive(input int index);
    automatic logic [VECTOR_W-1:0] v = vectors[index];
    in_valid <= 1'b1;
    in_side <= v[7:0];
    in_node <= v[327:8];
    in_origin <= v[423:328];
    in_axis <= v[519:424];
    in_small <= v[522:520];
    in_tmin <= v[539:524];
    in_tmax <= v[555:540];
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "usage: +vectors=FILE +count=N");
    end
    $readmemh(path, vectors, 0, count - 1);
    cycle = 0;
    sent = 0;
    checked = 0;
    mismatches = 0;
    dropped = 0;
    reset_done = 1'b0;

    // Garbage with in_valid high during reset must never come out.
    repeat (3) begin
      @(negedge clk);
      in_valid <= 1'b1;
      in_node <= {10{$urandom()}};
    end
    @(negedge clk);
    rst_n <= 1'b1;
    in_valid <= 1'b0;

    while (sent < count) begin
      @(negedge clk);
      if (sent == count / 2 && !reset_done) begin
        // Reset in mid-traffic drops what is in flight.
        reset_done = 1'b1;
        rst_n <= 1'b0;
        in_valid <= 1'b1;
        dropped = expected.size();
        expected.delete();
        latency.delete();
        @(negedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
        in_valid <= 1'b0;
        @(negedge clk);
      end
      if ($urandom_range(0, 3) != 0) begin
        drive(sent);
        expected.push_back(sent);
        latency.push_back(cycle);
        sent++;
      end else begin
        in_valid <= 1'b0;
        in_node <= {10{$urandom()}};
      end
    end
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (SLAB_STAGES + 2) @(negedge clk);

    if (checked + dropped != count || expected.size() != 0) begin
      $display("ERROR: %0d checked and %0d dropped by the reset, of %0d", checked, dropped, count);
      mismatches++;
    end
    $display("slab: %0d vectors sent, %0d checked, %0d dropped by the reset, %0d mismatches", count, checked, dropped, mismatches);
    if (mismatches != 0 || checked == 0) begin
      $fatal(1, "slab unit test FAILED");
    end
    $display("slab unit test PASSED");
    $finish;
  end

endmodule
