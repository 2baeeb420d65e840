// Bit length of an unsigned value (index of the leading one plus one, 0 for zero).
module rtu_slab_length #(
  parameter int GROUPS = 8                  // the value has 4 x GROUPS bits
) (
  input  logic [4*GROUPS-1:0] value,
  output logic [5:0] length,
  output logic [5:0] index                  // length - 1, and 63 for zero
);

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] leading;
  logic [5:0] group_length [GROUPS];
  logic [5:0] group_index [GROUPS];

  // Every group decodes its own length and the leading group is picked one-hot,
  // which keeps the depth logarithmic instead of a priority chain.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |value[4*g +: 4];
      if (value[4*g + 3]) begin
        group_length[g] = 6'(4*g + 4);
        group_index[g] = 6'(4*g + 3);
      end else if (value[4*g + 2]) begin
        group_length[g] = 6'(4*g + 3);
        group_index[g] = 6'(4*g + 2);
      end else if (value[4*g + 1]) begin
        group_length[g] = 6'(4*g + 2);
        group_index[g] = 6'(4*g + 1);
      end else begin
        group_length[g] = 6'(4*g + 1);
        group_index[g] = 6'(4*g);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      leading[g] = group_any[g] && ((group_any >> (g + 1)) == '0);
    end
    length = 6'd0;
    index = (group_any == '0) ? 6'd63 : 6'd0;
    for (int g = 0; g < GROUPS; g++) begin
      length = length | (leading[g] ? group_length[g] : 6'd0);
      index = index | (leading[g] ? group_index[g] : 6'd0);
    end
  end

endmodule
