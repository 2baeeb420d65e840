// Checker bound into the ray intake: its state register holds one of the five named states.
module rtu_intake_state_check (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] state
);

  logic started = 1'b0;

  // Reset is held until the first edge, and the check begins after it.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
`ifdef BROKEN
      assert (state <= 3'd3);
`else
      assert (state <= 3'd4);
`endif
    end
  end

endmodule

bind rtu_ray_intake rtu_intake_state_check u_state_check (
  .clk(clk),
  .rst_n(rst_n),
  .state(state)
);
