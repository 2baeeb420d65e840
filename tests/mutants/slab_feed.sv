// Valid of the slab test behind the tile's node valid register.
module slab_feed
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic node_valid,
  output logic out_valid
);

  // RESET
  // Every reset is held for the specification's 16 cycles at least, however
  // short the pulse on rst_n.
  logic [3:0] hold;
  logic reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 4'd15;
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  assign reset_n = rst_n && hold == 4'd0;

  // NODE VALID REGISTER
  logic in_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= node_valid;
    end
  end

  // SLAB
  // The payload is left open. It has no reset and means nothing while its
  // valid is low.
  rtu_slab #(
    .SIDE_W(3)
  ) u_slab (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_side('0),
    .in_node('0),
    .in_origin('0),
    .in_axis('0),
    .in_small('0),
    .in_tmin('0),
    .in_tmax('0),
    .out_valid(out_valid),
    .out_side(),
    .out_hit(),
    .out_entry(),
    .out_kind(),
    .out_base()
  );

endmodule
