// Reset synchronizers of both domains and the registered core reset tree.
module rtu_top_reset
  import rtu_pkg::*;
#(
  parameter int NUM_UNITS = 9,           // top units with a reset leaf of their own
  parameter int NUM_PORT_UNITS = 8       // the first units, which own pins of the core
) (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic reg_rst_sync_n,
  output logic [NUM_UNITS-1:0] unit_rst_n,
  output logic [NUM_TILES-1:0] tile_rst_n,
  output logic [NUM_PORT_UNITS-1:0] port_enable  // unit out of reset, drops with the pin
);

  logic core_rst_sync_n;
  logic reset_root_n;

  rtu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  rtu_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reg_rst_sync_n)
  );

  // TREE
  // Two registered levels, so the tiles and the top's own units leave reset
  // on the same edge, four clk edges after rst_n rises. Each unit has its own
  // leaf, which keeps the enables of its ports local.
  always_ff @(posedge clk) begin
    reset_root_n <= core_rst_sync_n;
  end

  always_ff @(posedge clk) begin
    unit_rst_n <= {NUM_UNITS{reset_root_n}};
    tile_rst_n <= {NUM_TILES{reset_root_n}};
  end

  // Ports take no transfer from the first edge with rst_n low, before the
  // tree has reached the logic behind them. The enable falls at any time, so
  // it reaches only the pins of the core and logic that the tree resets two
  // edges later. The register block, whose state crosses to reg_clk, has none.
  assign port_enable = unit_rst_n[NUM_PORT_UNITS-1:0] & {NUM_PORT_UNITS{core_rst_sync_n}};

endmodule
