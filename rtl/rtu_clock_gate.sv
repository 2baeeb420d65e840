// Integrated clock gate with a test enable, for one register group.
module rtu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en: every gated register shifts
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
