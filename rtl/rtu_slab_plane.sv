// One plane distance of the slab test and its 16-bit distance code, pipeline stages 3 and 4.
module rtu_slab_plane #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic stage3_clk,
  input  logic signed [17:0] base,          // stage 3
  input  logic [7:0] plane,
  input  logic [11:0] step,
  input  logic [13:0] step3,
  input  logic [7:0] exponent_low,         // stage 4
  input  logic [4:0] over_from,
  input  logic [4:0] under_to,
  output logic [15:0] code,                 // stage 4: rounded down, or truncated when ROUND_UP
  output logic sticky,                      // ROUND_UP only: code must be incremented
  output logic negative,
  output logic positive
);

  // STAGE 3: PLANE DISTANCE
  logic [13:0] multiple [4];
  logic signed [17:0] distance;
  logic [5:0] length;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (plane[2*k +: 2])
        2'd0: multiple[k] = 14'd0;
        2'd1: multiple[k] = {2'd0, step};
        2'd2: multiple[k] = {1'b0, step, 1'b0};
        default: multiple[k] = step3;
      endcase
    end
  end

  // Each partial product is truncated to units of 64 before the sum, which drops the low columns.
  assign distance = base + $signed({10'd0, multiple[0][13:6]}) + $signed({8'd0, multiple[1][13:4]}) + $signed({6'd0, multiple[2][13:2]}) + $signed({4'd0, multiple[3]});

  rtu_slab_length #(
    .GROUPS(5)
  ) u_length (
    .value({3'd0, distance[16:0]}),
    .length(length),
    .index()
  );

  logic [16:0] s3_value;
  logic s3_negative;
  logic [4:0] s3_length;

  always_ff @(posedge stage3_clk) begin
    s3_value <= distance[16:0];
    s3_negative <= distance[17];
    s3_length <= length[4:0];
  end

  // STAGE 4: CODE CONVERSION
  logic zero;
  logic [16:0] normalized;
  logic [7:0] exponent;

  assign negative = s3_negative;
  assign zero = s3_length == 5'd0;
  assign positive = !s3_negative && !zero;
  assign normalized = s3_value << (5'd17 - s3_length);
  assign exponent = exponent_low + {3'd0, s3_length};

  always_comb begin
    sticky = 1'b0;
    if (s3_negative || zero) begin
      code = 16'h0000;
    end else if (s3_length >= over_from) begin
      code = ROUND_UP ? 16'hFFFF : 16'hFEFF;
    end else if (s3_length <= under_to) begin
      code = ROUND_UP ? 16'h0100 : 16'h0000;
    end else begin
      code = {exponent, normalized[15:8]};
      sticky = ROUND_UP && (normalized[7:0] != 8'd0);
    end
  end

endmodule
