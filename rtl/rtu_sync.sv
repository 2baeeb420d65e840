// Two-stage synchronizer for a level from another clock domain.
module rtu_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset: the receiving domain's reset outlasts two edges, so both
  // stages hold the source level by the time it ends.
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
