// Shared radix-8 reciprocal of up to three FP32 direction components, truncated toward zero.
module rtu_recip (
  input  logic clk,
  input  logic rst_n,
  input  logic start,                    // one cycle while idle, operands stable until done
  input  logic [2:0] axis_enable,        // axes to divide, x lowest
  input  logic [2:0][31:0] divisor,      // normal, biased exponent 95 to 254
  output logic done,                     // one cycle, every enabled result written
  output logic [2:0][31:0] quotient
);

  localparam logic [2:0] LAST_STEP = 3'd7;

  logic running;
  logic [2:0] pending;                   // axes not yet finished
  logic [1:0] axis;
  logic [2:0] step;
  logic [23:0] divisor_significand;      // 1.m scaled by 2^23
  logic [23:0] remainder;
  logic [20:0] quotient_bits;

  // AXIS SELECTION
  logic last_step;
  logic [2:0] remaining;
  logic [2:0] load_mask;
  logic [1:0] load_axis;
  logic [22:0] load_fraction;

  assign last_step = (step == LAST_STEP);
  assign remaining = pending & ~(3'b001 << axis);
  assign load_mask = running ? remaining : axis_enable;

  always_comb begin
    if (load_mask[0]) begin
      load_axis = 2'd0;
    end else if (load_mask[1]) begin
      load_axis = 2'd1;
    end else if (load_mask[2]) begin
      load_axis = 2'd2;
    end else begin
      load_axis = axis;
    end
  end

  // The case keeps every read inside the array, since index 3 is never used.
  function automatic logic [31:0] axis_operand(input logic [1:0] index, input logic [2:0][31:0] operands);
    case (index)
      2'd0: return operands[0];
      2'd1: return operands[1];
      default: return operands[2];
    endcase
  endfunction

  // The start remainders of all three axes are formed ahead of the choice,
  // so the axis choice and the subtraction run side by side.
  logic [2:0][23:0] start_remainder;
  logic [23:0] load_remainder;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      start_remainder[a] = 24'h800000 - {1'b0, divisor[a][22:0]};
    end
    case (load_axis)
      2'd0: begin
        load_fraction = divisor[0][22:0];
        load_remainder = start_remainder[0];
      end
      2'd1: begin
        load_fraction = divisor[1][22:0];
        load_remainder = start_remainder[1];
      end
      default: begin
        load_fraction = divisor[2][22:0];
        load_remainder = start_remainder[2];
      end
    endcase
  end

  // RADIX-8 STEP
  // Every trial 8r - kd is a carry-save sum of 8r and at most two multiples
  // of d that are shifts of d, so one carry-propagate add sets its sign.
  function automatic logic [27:0] three_input_sum(
    input logic [27:0] term_a,
    input logic [27:0] term_b,
    input logic [27:0] term_c,
    input logic [1:0] carry_in
  );
    logic [27:0] sum_bits;
    logic [27:0] carry_bits;
    sum_bits = term_a ^ term_b ^ term_c;
    carry_bits = {(term_a[26:0] & term_b[26:0]) | (term_a[26:0] & term_c[26:0]) | (term_b[26:0] & term_c[26:0]), carry_in[1]};
    return sum_bits + carry_bits + {27'd0, carry_in[0]};
  endfunction

  logic [27:0] scaled;
  logic [27:0] times_1;
  logic [27:0] times_2;
  logic [27:0] times_4;
  logic [27:0] times_8;
  logic [7:1][27:0] trial;

  assign scaled = {1'b0, remainder, 3'b000};
  assign times_1 = {4'd0, divisor_significand};
  assign times_2 = {3'd0, divisor_significand, 1'b0};
  assign times_4 = {2'd0, divisor_significand, 2'b00};
  assign times_8 = {1'b0, divisor_significand, 3'b000};

  assign trial[1] = three_input_sum(scaled, ~times_1, 28'd0, 2'b01);
  assign trial[2] = three_input_sum(scaled, ~times_2, 28'd0, 2'b01);
  assign trial[3] = three_input_sum(scaled, ~times_2, ~times_1, 2'b11);
  assign trial[4] = three_input_sum(scaled, ~times_4, 28'd0, 2'b01);
  assign trial[5] = three_input_sum(scaled, ~times_4, ~times_1, 2'b11);
  assign trial[6] = three_input_sum(scaled, ~times_4, ~times_2, 2'b11);
  assign trial[7] = three_input_sum(scaled, ~times_8, times_1, 2'b01);

  // The trials fall as k rises, so the non-negative ones form a thermometer code.
  logic [2:0] digit;
  logic [23:0] step_remainder;

  always_comb begin
    digit = 3'd0;
    step_remainder = scaled[23:0];
    for (int k = 1; k <= 7; k++) begin
      if (!trial[k][27]) begin
        digit = 3'(k);
        step_remainder = trial[k][23:0];
      end
    end
  end

  // RESULT ASSEMBLY
  logic [22:0] fraction_bits;            // the 25th quotient bit is dropped
  logic [31:0] operand;
  logic [7:0] divisor_exponent;
  logic divisor_power;                   // mantissa zero, quotient exact
  logic [8:0] result_exponent;
  logic [23:0] significand;
  logic [31:0] result;

  assign fraction_bits = {quotient_bits, digit[2:1]};
  assign operand = axis_operand(axis, divisor);
  assign divisor_exponent = operand[30:23];
  assign divisor_power = (operand[22:0] == 23'd0);

  always_comb begin
    if (divisor_power) begin
      result_exponent = 9'd254 - {1'b0, divisor_exponent};
      significand = {1'b1, 23'd0};
    end else begin
      result_exponent = 9'd253 - {1'b0, divisor_exponent};
      significand = {1'b1, fraction_bits};
    end

    // Divisors of 2^126 and above give subnormal quotients, one or two places down.
    if (result_exponent == 9'd0) begin
      result = {operand[31], 8'd0, significand[23:1]};
    end else if (result_exponent[8]) begin
      result = {operand[31], 9'd0, significand[23:2]};
    end else begin
      result = {operand[31], result_exponent[7:0], significand[22:0]};
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pending <= 3'b000;
      done <= 1'b0;
    end else if (!running) begin
      running <= start && (axis_enable != 3'b000);
      pending <= start ? axis_enable : 3'b000;
      done <= start && (axis_enable == 3'b000);
    end else if (last_step) begin
      running <= (remaining != 3'b000);
      pending <= remaining;
      done <= (remaining == 3'b000);
    end else begin
      done <= 1'b0;
    end
  end

  // The first quotient bit of 1/1.m is 1 for every m > 0, so each axis starts
  // from the remainder after it, 2 - 1.m, and needs eight steps for 24 bits.
  always_ff @(posedge clk) begin
    if (!running || last_step) begin
      step <= 3'd0;
      axis <= load_axis;
      divisor_significand <= {1'b1, load_fraction};
      remainder <= load_remainder;
    end else begin
      step <= step + 3'd1;
      remainder <= step_remainder;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      quotient_bits <= {quotient_bits[17:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (running && last_step) begin
      case (axis)
        2'd0: quotient[0] <= result;
        2'd1: quotient[1] <= result;
        default: quotient[2] <= result;
      endcase
    end
  end

endmodule
