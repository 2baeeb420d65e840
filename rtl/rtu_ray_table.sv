// Per-slot ray constants, far bound and epoch of the traversal tile.
module rtu_ray_table
  import rtu_pkg::*;
#(
  localparam int SLOT_BITS = (NUM_RAYS > 1) ? $clog2(NUM_RAYS) : 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] tile_id,

  // ray bus, from the tile input register
  input  logic ray_valid,
  input  logic [1:0] ray_beat,
  input  logic [SLOT_W-1:0] ray_slot,
  input  logic ray_epoch,
  input  logic [RAY_BUS_W-1:0] ray_data,
  input  logic ray_walk,

  // bound lanes, from the tile input register
  input  logic [NUM_BOUND_LANES-1:0] lane_valid,
  input  logic [NUM_BOUND_LANES-1:0][SLOT_W-1:0] lane_slot,
  input  logic [NUM_BOUND_LANES-1:0] lane_epoch,
  input  logic [NUM_BOUND_LANES-1:0][DIST_W-1:0] lane_value,
  input  logic [NUM_BOUND_LANES-1:0] lane_terminate,

  // read for the slab, registered with the node
  input  logic read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [95:0] read_origin,
  output logic [95:0] read_axis,
  output logic [2:0] read_small,
  output logic [DIST_W-1:0] read_tmin,
  output logic [DIST_W-1:0] read_tmax,

  // subtree root of the slot in the fourth slab stage, for a restart
  input  logic [SLOT_BITS-1:0] root_slot,
  output logic [INDEX_W-1:0] root_index,

  // context start, a cycle after beat 3, with the subtree root
  output logic [NUM_RAYS-1:0] context_start,
  output logic context_walk,
  output logic [INDEX_W-1:0] context_root,
  output logic [NUM_RAYS-1:0] epoch,
  output logic [NUM_RAYS-1:0][DIST_W-1:0] bound,
  output logic [NUM_RAYS-1:0] terminate_now,
  output logic [NUM_BOUND_LANES-1:0] lane_live  // lane names a slot of this tile with its current epoch
);

  // ROWS
  logic [NUM_RAYS-1:0] ray_start;
  logic [NUM_RAYS-1:0][95:0] origin;
  logic [NUM_RAYS-1:0][95:0] axis;
  logic [NUM_RAYS-1:0][2:0] small_axis;
  logic [NUM_RAYS-1:0][DIST_W-1:0] tmin;
  logic [NUM_RAYS-1:0][DIST_W-1:0] tmax;
  logic [NUM_RAYS-1:0][INDEX_W-1:0] root;

  // CONTEXT START
  // The root add takes a cycle of its own, so a context starts a cycle after beat 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_start <= '0;
    end else begin
      context_start <= ray_start;
    end
  end

  always_ff @(posedge clk) begin
    context_walk <= ray_walk;
    context_root <= ray_data[BEAT_SCENE_LSB +: INDEX_W] + INDEX_W'(tile_id);
  end

  for (genvar s = 0; s < NUM_RAYS; s++) begin : g_row
    logic [3:0] beat_write;
    logic [3:0] beat_clk;
    logic root_clk;

    // One clock gate per beat group, since a row is written once per ray.
    for (genvar b = 0; b < 4; b++) begin : g_gate
      assign beat_write[b] = ray_valid && ray_slot == SLOT_W'(s) && ray_beat == 2'(b);

      rtu_clock_gate u_gate (
        .clk(clk),
        .enable(beat_write[b]),
        .test_enable(scan_en),
        .gated_clk(beat_clk[b])
      );
    end

    assign ray_start[s] = beat_write[3];

    rtu_clock_gate u_root_gate (
      .clk(clk),
      .enable(context_start[s]),
      .test_enable(scan_en),
      .gated_clk(root_clk)
    );

    logic [63:0] row_origin_xy;
    logic [31:0] row_origin_z;
    logic [31:0] row_axis_x;
    logic [63:0] row_axis_yz;
    logic [2:0] row_small_axis;
    logic [DIST_W-1:0] row_tmin;
    logic [DIST_W-1:0] row_tmax;
    logic [INDEX_W-1:0] row_root;
    logic row_epoch;

    always_ff @(posedge beat_clk[0]) begin
      row_origin_xy <= ray_data;
    end

    always_ff @(posedge beat_clk[1]) begin
      row_origin_z <= ray_data[31:0];
      row_axis_x <= ray_data[63:32];
    end

    always_ff @(posedge beat_clk[2]) begin
      row_axis_yz <= ray_data;
    end

    always_ff @(posedge root_clk) begin
      row_root <= context_root;
    end

    always_ff @(posedge beat_clk[3]) begin
      row_tmin <= ray_data[BEAT_TMIN_LSB +: DIST_W];
      row_tmax <= ray_data[BEAT_TMAX_LSB +: DIST_W];
      row_small_axis <= ray_data[BEAT_SMALL_LSB +: 3];
      row_epoch <= ray_epoch;
    end

    assign origin[s] = {row_origin_z, row_origin_xy};
    assign axis[s] = {row_axis_yz, row_axis_x};
    assign small_axis[s] = row_small_axis;
    assign tmin[s] = row_tmin;
    assign tmax[s] = row_tmax;
    assign root[s] = row_root;
    assign epoch[s] = row_epoch;
  end

  // BOUND UPDATE
  logic [NUM_RAYS-1:0][NUM_BOUND_LANES-1:0] match;
  logic [NUM_RAYS-1:0][DIST_W-1:0] bound_next;

  always_comb begin
    lane_live = '0;
    for (int s = 0; s < NUM_RAYS; s++) begin
      lane_live = lane_live | match[s];
    end
  end

  for (genvar s = 0; s < NUM_RAYS; s++) begin : g_bound
    logic [DIST_W-1:0] lowest;

    always_comb begin
      lowest = bound[s];
      terminate_now[s] = 1'b0;
      for (int i = 0; i < NUM_BOUND_LANES; i++) begin
        match[s][i] = lane_valid[i] && lane_slot[i] == SLOT_W'(s) && lane_epoch[i] == epoch[s];
        if (match[s][i] && lane_value[i] < lowest) begin
          lowest = lane_value[i];
        end
        terminate_now[s] = terminate_now[s] | (match[s][i] & lane_terminate[i]);
      end
    end

    assign bound_next[s] = lowest;

    always_ff @(posedge clk) begin
      if (ray_start[s]) begin
        bound[s] <= ray_data[BEAT_TMAX_LSB +: DIST_W];
      end else begin
        bound[s] <= bound_next[s];
      end
    end
  end

  // SLAB READ
  logic read_clk;

  rtu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_origin <= origin[read_slot];
    read_axis <= axis[read_slot];
    read_small <= small_axis[read_slot];
    read_tmin <= tmin[read_slot];
    read_tmax <= tmax[read_slot];
  end

  always_ff @(posedge clk) begin
    root_index <= root[root_slot];
  end

endmodule
