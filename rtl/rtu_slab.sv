// Reduced-precision slab test of the four child boxes of a node, four pipeline stages.
module rtu_slab
  import rtu_pkg::*;
#(
  parameter int SIDE_W = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [SIDE_W-1:0] in_side,
  input  logic [NODE_W-1:0] in_node,
  input  logic [95:0] in_origin,
  input  logic [95:0] in_axis,
  input  logic [2:0] in_small,
  input  logic [DIST_W-1:0] in_tmin,
  input  logic [DIST_W-1:0] in_tmax,
  output logic out_valid,
  output logic [SIDE_W-1:0] out_side,
  output logic [3:0] out_hit,
  output logic [63:0] out_entry,
  output logic [7:0] out_kind,
  output logic [INDEX_W-1:0] out_base
);

  // VALID PIPELINE
  logic [SLAB_STAGES-2:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[SLAB_STAGES-3:0], in_valid};
      out_valid <= valid_pipe[SLAB_STAGES-2];
    end
  end

  // STAGE CLOCKS
  // The registers of a stage load only with a valid node. A bubble leaves them
  // holding the last node, which no reader looks at without out_valid.
  logic [SLAB_STAGES:1] stage_load;
  logic [SLAB_STAGES:1] stage_clk;

  assign stage_load = {valid_pipe, in_valid};

  for (genvar s = 1; s <= SLAB_STAGES; s++) begin : g_stage_gate
    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[s]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // PASS-THROUGH FIELDS
  // Entry 0 is the input and entry s the register of stage s. Each stage
  // declares its own registers, since they run on different clocks.
  logic [SIDE_W-1:0] side_pipe [SLAB_STAGES];
  logic [7:0] kind_pipe [SLAB_STAGES];
  logic [INDEX_W-1:0] base_pipe [SLAB_STAGES];
  logic [DIST_W-1:0] tmin_pipe [SLAB_STAGES];
  logic [DIST_W-1:0] tmax_pipe [SLAB_STAGES];

  assign side_pipe[0] = in_side;
  assign kind_pipe[0] = in_node[NODE_KIND_LSB +: 8];
  assign base_pipe[0] = in_node[NODE_BASE_LSB +: INDEX_W];
  assign tmin_pipe[0] = in_tmin;
  assign tmax_pipe[0] = in_tmax;

  for (genvar s = 1; s < SLAB_STAGES; s++) begin : g_pass
    logic [SIDE_W-1:0] side;
    logic [7:0] kind;
    logic [INDEX_W-1:0] base;
    logic [DIST_W-1:0] tmin;
    logic [DIST_W-1:0] tmax;

    always_ff @(posedge stage_clk[s]) begin
      side <= side_pipe[s-1];
      kind <= kind_pipe[s-1];
      base <= base_pipe[s-1];
      tmin <= tmin_pipe[s-1];
      tmax <= tmax_pipe[s-1];
    end

    assign side_pipe[s] = side;
    assign kind_pipe[s] = kind;
    assign base_pipe[s] = base;
    assign tmin_pipe[s] = tmin;
    assign tmax_pipe[s] = tmax;
  end

  logic [2:0] small_s1;
  logic [2:0] small_s2;

  always_ff @(posedge stage_clk[1]) begin
    small_s1 <= in_small;
  end

  always_ff @(posedge stage_clk[2]) begin
    small_s2 <= small_s1;
  end

  // PLANE SELECTION
  // On a negative axis the near plane is hi and the far plane lo, and both enter inverted
  // (255 - q), because the axis base already holds the distance of plane 255.
  logic [7:0] near_plane [4][3];
  logic [7:0] far_plane [4][3];
  logic [7:0] near_plane_s1 [4][3];
  logic [7:0] far_plane_s1 [4][3];
  logic [7:0] near_plane_s2 [4][3];
  logic [7:0] far_plane_s2 [4][3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 3; a++) begin
        if (in_axis[32*a + 31] && !in_small[a]) begin
          near_plane[k][a] = ~in_node[NODE_PLANE_LSB + 8*(6*k + 2*a + 1) +: 8];
          far_plane[k][a] = ~in_node[NODE_PLANE_LSB + 8*(6*k + 2*a) +: 8];
        end else begin
          near_plane[k][a] = in_node[NODE_PLANE_LSB + 8*(6*k + 2*a) +: 8];
          far_plane[k][a] = in_node[NODE_PLANE_LSB + 8*(6*k + 2*a + 1) +: 8];
        end
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    near_plane_s1 <= near_plane;
    far_plane_s1 <= far_plane;
  end

  always_ff @(posedge stage_clk[2]) begin
    near_plane_s2 <= near_plane_s1;
    far_plane_s2 <= far_plane_s1;
  end

  // STAGES 1 AND 2: AXIS TERMS
  logic signed [17:0] near_base [3];
  logic signed [17:0] far_base [3];
  logic [11:0] step [3];
  logic [13:0] step3 [3];
  logic [7:0] exponent_low [3];
  logic [4:0] over_from [3];
  logic [4:0] under_to [3];

  for (genvar a = 0; a < 3; a++) begin : g_axis
    rtu_slab_axis u_axis (
      .stage1_clk(stage_clk[1]),
      .stage2_clk(stage_clk[2]),
      .node_origin(in_node[NODE_ORIGIN_LSB + 24*a +: 24]),
      .grid(in_node[NODE_EXP_LSB + 8*a +: 8]),
      .origin(in_origin[32*a +: 32]),
      .axis_value(in_axis[32*a +: 32]),
      .small_axis(in_small[a]),
      .near_base(near_base[a]),
      .far_base(far_base[a]),
      .step(step[a]),
      .step3(step3[a]),
      .exponent_low(exponent_low[a]),
      .over_from(over_from[a]),
      .under_to(under_to[a])
    );
  end

  logic [7:0] exponent_pipe [3];
  logic [4:0] over_pipe [3];
  logic [4:0] under_pipe [3];
  logic [2:0] small_last;

  always_ff @(posedge stage_clk[3]) begin
    exponent_pipe <= exponent_low;
    over_pipe <= over_from;
    under_pipe <= under_to;
    small_last <= small_s2;
  end

  // STAGES 3 AND 4: PLANE DISTANCES AND CODES
  logic [15:0] near_code [4][3];
  logic [15:0] far_code [4][3];
  logic far_sticky [4][3];
  logic near_positive [4][3];
  logic far_negative [4][3];

  for (genvar k = 0; k < 4; k++) begin : g_child
    for (genvar a = 0; a < 3; a++) begin : g_axis
      rtu_slab_plane #(
        .ROUND_UP(1'b0)
      ) u_near (
        .stage3_clk(stage_clk[3]),
        .base(near_base[a]),
        .plane(near_plane_s2[k][a]),
        .step(step[a]),
        .step3(step3[a]),
        .exponent_low(exponent_pipe[a]),
        .over_from(over_pipe[a]),
        .under_to(under_pipe[a]),
        .code(near_code[k][a]),
        .sticky(),
        .negative(),
        .positive(near_positive[k][a])
      );

      rtu_slab_plane #(
        .ROUND_UP(1'b1)
      ) u_far (
        .stage3_clk(stage_clk[3]),
        .base(far_base[a]),
        .plane(far_plane_s2[k][a]),
        .step(step[a]),
        .step3(step3[a]),
        .exponent_low(exponent_pipe[a]),
        .over_from(over_pipe[a]),
        .under_to(under_pipe[a]),
        .code(far_code[k][a]),
        .sticky(far_sticky[k][a]),
        .negative(far_negative[k][a]),
        .positive()
      );
    end
  end

  // STAGE 4: ENTRY, EXIT AND HIT
  // A small axis sets no limit, or rejects the child when the widened origin lies outside its planes.
  logic [15:0] near [4][4];
  logic [3:0] miss;
  logic [3:0] near_wins [4];
  logic [15:0] entry [4];
  logic [16:0] exit_gap [4][3];
  logic [2:0] exit_ok [4];
  logic [3:0] hit;
  logic [63:0] entry_bus;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      near[k][3] = tmin_pipe[3];
      miss[k] = 1'b0;
      for (int a = 0; a < 3; a++) begin
        near[k][a] = small_last[a] ? 16'h0000 : near_code[k][a];
        miss[k] = miss[k] || far_negative[k][a] || (small_last[a] && near_positive[k][a]);
      end
    end
  end

  // The maximum is picked one-hot from all pairwise compares, ties to the lower index.
  // The entry is then held against each axis's exit (code plus sticky, saturated) in turn,
  // which equals a compare with their minimum and needs no increment.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        near_wins[k][i] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (j < i && near[k][j] >= near[k][i]) begin
            near_wins[k][i] = 1'b0;
          end
          if (j > i && near[k][j] > near[k][i]) begin
            near_wins[k][i] = 1'b0;
          end
        end
      end
      entry[k] = 16'h0000;
      for (int i = 0; i < 4; i++) begin
        entry[k] = entry[k] | (near_wins[k][i] ? near[k][i] : 16'h0000);
      end
      for (int a = 0; a < 3; a++) begin
        exit_gap[k][a] = {1'b0, entry[k]} - {1'b0, far_code[k][a]};
        exit_ok[k][a] = small_last[a] || (far_code[k][a] >= 16'hFF00) || (far_code[k][a] == 16'hFEFF && far_sticky[k][a]) || exit_gap[k][a][16] || (exit_gap[k][a] == 17'd0) || (far_sticky[k][a] && exit_gap[k][a] == 17'd1);
      end
      hit[k] = (kind_pipe[3][2*k +: 2] == KIND_INTERNAL || kind_pipe[3][2*k +: 2] == KIND_LEAF) && !miss[k] && (&exit_ok[k]) && (entry[k] <= tmax_pipe[3]);
      entry_bus[16*k +: 16] = entry[k];
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    out_side <= side_pipe[3];
    out_kind <= kind_pipe[3];
    out_base <= base_pipe[3];
    out_hit <= hit;
    out_entry <= entry_bus;
  end

endmodule
