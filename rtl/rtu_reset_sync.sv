// Reset synchronizer: asserts with the pin, releases two clock edges after it.
module rtu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,      // scan: the pin drives the reset directly
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // The test-mode bypass is one kept AND-OR cell. Synthesis would otherwise
  // merge the select into the logic behind the reset, where the pin's path
  // stays open to a structural search even with test_mode held low.
  logic test_mode_n;

  assign test_mode_n = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_pin_n),
    .B1(test_mode_n),
    .B2(stage2_n),
    .Y(rst_sync_n)
  );

endmodule
