// Per-axis base, step and widening of the slab test, two pipeline stages.
module rtu_slab_axis (
  input  logic stage1_clk,
  input  logic stage2_clk,
  input  logic [23:0] node_origin,          // FP32 bits 31:8
  input  logic [7:0] grid,                  // biased step exponent
  input  logic [31:0] origin,
  input  logic [31:0] axis_value,
  input  logic small_axis,
  output logic signed [17:0] near_base,     // in units of 64 window units
  output logic signed [17:0] far_base,
  output logic [11:0] step,
  output logic [13:0] step3,
  output logic [7:0] exponent_low,         // code exponent of a distance of bit length 0, low byte
  output logic [4:0] over_from,            // a distance of this bit length or more saturates high
  output logic [4:0] under_to              // a distance of this bit length or less saturates low
);

  // STAGE 1: DIFFERENCE ON THE GRID OF THE LARGER EXPONENT
  logic node_sign;
  logic [7:0] node_exp;
  logic [23:0] node_sig;
  logic origin_sign;
  logic [7:0] origin_exp;
  logic [23:0] origin_sig;
  logic [7:0] node_over;
  logic [7:0] origin_over;
  logic node_exp_first;
  logic node_first;
  logic [7:0] top;
  logic [7:0] shift;
  logic same_sign;
  logic close;
  logic [23:0] node_aligned;
  logic [23:0] origin_aligned;
  logic [23:0] far_big;
  logic [23:0] far_little;
  logic [24:0] far_addend;
  logic [24:0] far_magnitude;
  logic [5:0] far_length;
  logic [23:0] close_node;
  logic [23:0] close_origin;
  logic [24:0] node_minus_origin;
  logic [23:0] origin_minus_node;
  logic [23:0] close_magnitude;
  logic [5:0] close_length;
  logic [5:0] close_index;
  logic [24:0] magnitude;
  logic diff_negative;
  logic lost;
  logic [5:0] length;
  logic signed [11:0] scale_top;
  logic signed [11:0] widen_base;
  logic signed [11:0] scale_shift;
  logic [5:0] length_shift;

  assign node_sign = node_origin[23];
  assign node_exp = node_origin[22:15];
  assign node_sig = (node_exp != 8'd0) ? {1'b1, node_origin[14:0], 8'd0} : 24'd0;
  assign origin_sign = origin[31];
  assign origin_exp = origin[30:23];
  assign origin_sig = (origin_exp != 8'd0) ? {1'b1, origin[22:0]} : 24'd0;

  assign node_over = node_exp - origin_exp;
  assign origin_over = origin_exp - node_exp;
  assign node_exp_first = node_exp >= origin_exp;
  assign top = node_exp_first ? node_exp : origin_exp;
  assign shift = node_exp_first ? node_over : origin_over;
  assign same_sign = node_sign == origin_sign;

  // Two paths, as in a floating-point adder. Only a subtraction of operands whose exponents
  // differ by at most one can cancel many bits, and that path needs no alignment shifter but
  // a full leading-one count. Every other case has a long shift and a length of 23 to 25 bits.
  assign close = same_sign && (shift <= 8'd1);

  assign node_aligned = node_exp_first ? node_sig : ((origin_over > 8'd23) ? 24'd0 : (node_sig >> origin_over[4:0]));
  assign origin_aligned = !node_exp_first ? origin_sig : ((node_over > 8'd23) ? 24'd0 : (origin_sig >> node_over[4:0]));
  assign far_big = node_exp_first ? node_aligned : origin_aligned;
  assign far_little = node_exp_first ? origin_aligned : node_aligned;
  assign far_addend = same_sign ? ~{1'b0, far_little} : {1'b0, far_little};
  assign far_magnitude = {1'b0, far_big} + far_addend + {24'd0, same_sign};
  assign far_length = far_magnitude[24] ? 6'd25 : (far_magnitude[23] ? 6'd24 : (far_magnitude[22] ? 6'd23 : 6'd0));

  assign node_first = {node_origin[22:0], 8'd0} >= origin[30:0];
  assign close_node = node_exp_first ? node_sig : (node_sig >> 1);
  assign close_origin = node_exp_first ? ((shift[0]) ? (origin_sig >> 1) : origin_sig) : origin_sig;
  assign node_minus_origin = {1'b0, close_node} - {1'b0, close_origin};
  assign origin_minus_node = close_origin - close_node;
  assign close_magnitude = node_minus_origin[24] ? origin_minus_node : node_minus_origin[23:0];

  rtu_slab_length #(
    .GROUPS(6)
  ) u_length (
    .value(close_magnitude),
    .length(close_length),
    .index(close_index)
  );

  assign magnitude = close ? {1'b0, close_magnitude} : far_magnitude;
  assign length = close ? close_length : far_length;
  assign diff_negative = same_sign ? (node_sign ^ !node_first) : node_sign;

  // Bits of the smaller operand can fall off the grid only in these two cases.
  assign lost = node_exp_first ? ((origin_exp != 8'd0) && (shift != 8'd0)) : ((node_exp != 8'd0) && (shift > 8'd8));

  assign scale_top = $signed({4'd0, grid}) - $signed({4'd0, top}) + 12'sd31;
  assign scale_shift = scale_top - 12'sd1;
  assign length_shift = close ? close_index : (far_length - 6'd1);
  assign widen_base = $signed({4'd0, axis_value[30:23]}) - $signed({4'd0, top}) + 12'sd43;

  logic [24:0] s1_magnitude;
  logic s1_diff_negative;
  logic s1_lost;
  logic [5:0] s1_length;
  logic signed [11:0] s1_scale_top;
  logic [5:0] s1_length_shift;
  logic [5:0] s1_scale_shift;
  logic s1_scale_zero;
  logic [7:0] s1_top;
  logic signed [11:0] s1_widen_base;
  logic [31:12] s1_axis_value;
  logic s1_small;

  always_ff @(posedge stage1_clk) begin
    s1_magnitude <= magnitude;
    s1_diff_negative <= diff_negative;
    s1_lost <= lost;
    s1_length <= length;
    s1_scale_top <= scale_top;
    s1_length_shift <= length_shift;
    s1_scale_shift <= scale_shift[5:0];
    s1_scale_zero <= (scale_shift < 12'sd0) || (scale_shift > 12'sd35);
    s1_top <= top;
    s1_widen_base <= widen_base;
    s1_axis_value <= axis_value[31:12];
    s1_small <= small_axis;
  end

  // STAGE 2: WINDOW, REDUCED PRODUCT AND WIDENING
  // The window is set either by the difference's length or by the grid step. Both candidates
  // are shifted in parallel and the choice is made last, to keep the compare off the path.
  logic length_wins;
  logic signed [11:0] length_signed;
  logic signed [11:0] top_bit;
  logic [35:0] extended;
  logic [11:0] by_length;
  logic [11:0] by_scale;
  logic [11:0] reduced;
  logic [7:0] recip_exp;
  logic [11:0] recip_mant;
  logic negative;
  logic signed [11:0] step_amount;
  logic [11:0] step_value;
  logic signed [12:0] recip_signed;
  logic signed [25:0] product;
  logic signed [27:0] product_wide;
  logic signed [27:0] middle;
  logic [23:0] step_scaled;
  logic [20:0] lost_term;
  logic [7:0] widen_exp;
  logic signed [11:0] widen_by_length;
  logic signed [11:0] widen_by_scale;
  logic [21:0] widen_length_term;
  logic [21:0] widen_scale_term;
  logic [21:0] widen_term;
  logic [22:0] widen;
  logic signed [27:0] near_full;
  logic signed [27:0] far_full;
  logic signed [11:0] exponent_value;
  logic signed [11:0] over_value;
  logic signed [11:0] under_value;

  assign length_signed = $signed({6'd0, s1_length});
  assign length_wins = (s1_length != 6'd0) && (length_signed > s1_scale_top);
  assign top_bit = length_wins ? length_signed : s1_scale_top;

  // floor(magnitude x 2^(12 - J)) is one right shift of the magnitude extended by 11 zero bits.
  assign extended = {s1_magnitude, 11'd0};
  assign by_length = 12'(extended >> s1_length_shift);
  assign by_scale = s1_scale_zero ? 12'd0 : 12'(extended >> s1_scale_shift);
  assign reduced = length_wins ? by_length : by_scale;

  assign recip_exp = s1_small ? 8'd127 : s1_axis_value[30:23];
  assign recip_mant = s1_small ? 12'h800 : ((s1_axis_value[30:23] != 8'd0) ? {1'b1, s1_axis_value[22:12]} : 12'd0);
  assign negative = s1_axis_value[31] & ~s1_small;

  assign step_amount = length_signed - s1_scale_top;
  assign step_value = !length_wins ? recip_mant : ((step_amount > 12'sd11) ? 12'd0 : (recip_mant >> step_amount[3:0]));

  assign recip_signed = (s1_diff_negative ^ negative) ? -$signed({1'b0, recip_mant}) : $signed({1'b0, recip_mant});
  assign step_scaled = negative ? ({step_value, 12'd0} - {8'd0, step_value, 4'd0}) : 24'd0;

  // The cancellation term covers the bits that alignment dropped from the smaller operand.
  assign lost_term = !s1_lost ? 21'd0 : ((top_bit > 12'sd21) ? 21'd1 : (21'd1 << (12'sd21 - top_bit)));

  // The small-axis widening is rounded up to a power of two in window units.
  assign widen_exp = s1_axis_value[30:23];
  assign widen_by_length = s1_widen_base - length_signed;
  assign widen_by_scale = s1_widen_base - s1_scale_top;
  assign widen_length_term = (widen_by_length <= 12'sd0) ? 22'd1 : ((widen_by_length >= 12'sd21) ? 22'h200000 : (22'd1 << widen_by_length[4:0]));
  assign widen_scale_term = (widen_by_scale <= 12'sd0) ? 22'd1 : ((widen_by_scale >= 12'sd21) ? 22'h200000 : (22'd1 << widen_by_scale[4:0]));
  assign widen_term = !s1_small ? 22'd0 : ((widen_exp == 8'd0) ? 22'd1 : (length_wins ? widen_length_term : widen_scale_term));
  assign widen = 23'd2048 + {2'd0, lost_term} + {1'b0, widen_term};

  // The widening and step terms are ready early and join the partial products of the multiplier.
  assign product = $signed({1'b0, reduced}) * recip_signed;
  assign product_wide = {{2{product[25]}}, product};
  assign middle = product_wide - $signed({4'd0, step_scaled});
  assign near_full = middle - $signed({1'b0, widen, 4'd0});
  assign far_full = middle + $signed({1'b0, widen, 4'd0});
  assign exponent_value = $signed({4'd0, s1_top}) + $signed({4'd0, recip_exp}) + top_bit - 12'sd164;
  assign over_value = 12'sd255 - exponent_value;
  assign under_value = -exponent_value;

  always_ff @(posedge stage2_clk) begin
    near_base <= near_full[27:10];
    far_base <= far_full[27:10];
    step <= step_value;
    step3 <= {2'd0, step_value} + {1'b0, step_value, 1'b0};
    exponent_low <= exponent_value[7:0];
    over_from <= (over_value < 12'sd0) ? 5'd0 : ((over_value > 12'sd31) ? 5'd31 : over_value[4:0]);
    under_to <= (under_value < 12'sd0) ? 5'd0 : ((under_value > 12'sd31) ? 5'd31 : under_value[4:0]);
  end

endmodule
