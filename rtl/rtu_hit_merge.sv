// Nearest hit per slot from both hit ports, and the bound lanes back to the tiles.
module rtu_hit_merge
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,

  // HIT PORTS
  input  logic [NUM_LEAF_PORTS-1:0] hit_valid,
  output logic [NUM_LEAF_PORTS-1:0] hit_ready,
  input  logic [NUM_LEAF_PORTS-1:0][SLOT_W-1:0] hit_slot,
  input  logic [NUM_LEAF_PORTS-1:0] hit_found,
  input  logic [NUM_LEAF_PORTS-1:0] hit_terminate,
  input  logic [NUM_LEAF_PORTS-1:0][31:0] hit_distance,
  input  logic [NUM_LEAF_PORTS-1:0][31:0] hit_prim,

  // ALLOCATION
  input  logic alloc_valid,
  input  logic [SLOT_W-1:0] alloc_slot,
  input  logic [30:0] alloc_t_max,
  input  logic [NUM_RAYS-1:0] slot_epoch,

  // RETURNS SEEN, FOR THE OUTSTANDING COUNTS
  output logic [NUM_LEAF_PORTS-1:0] return_valid,
  output logic [NUM_LEAF_PORTS-1:0][SLOT_W-1:0] return_slot,

  // BOUND LANES
  output logic [NUM_BOUND_LANES-1:0] bound_valid,
  output logic [NUM_BOUND_LANES-1:0][SLOT_W-1:0] bound_slot,
  output logic [NUM_BOUND_LANES-1:0] bound_epoch,
  output logic [NUM_BOUND_LANES-1:0][DIST_W-1:0] bound_value,
  output logic [NUM_BOUND_LANES-1:0] bound_terminate,

  // MERGED RESULT PER SLOT
  output logic [NUM_RAYS-1:0] merge_busy,
  output logic [NUM_RAYS-1:0] best_found,
  output logic [NUM_RAYS-1:0][30:0] best_distance,
  output logic [NUM_RAYS-1:0][31:0] best_prim
);

  localparam int PORTS = NUM_LEAF_PORTS;

  // PORT REGISTERS (EDGE 1)
  logic [PORTS-1:0] port_merge;          // found, sign clear
  logic [PORTS-1:0] port_terminate;
  logic [PORTS-1:0][30:0] port_distance;
  logic [PORTS-1:0][31:0] port_prim;

  assign hit_ready = {PORTS{port_enable}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= hit_valid & {PORTS{port_enable}};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      return_slot[j] <= hit_slot[j];
      port_merge[j] <= hit_found[j] && !hit_distance[j][31];
      port_terminate[j] <= hit_terminate[j] && hit_found[j] && !hit_distance[j][31];
      port_distance[j] <= hit_distance[j][30:0];
      port_prim[j] <= hit_prim[j];
    end
  end

  // COMPARE AND UPDATE (EDGE 2)
  // Hits order by distance, then a found hit before none, then primitive.
  // The initial t_max carries no hit, so a hit at exactly t_max still wins.
  logic [PORTS-1:0][63:0] hit_key;
  logic [PORTS-1:0][63:0] held_key;
  logic [PORTS-1:0] valid_merge;
  logic [PORTS-1:0] wins;
  logic same_slot;
  logic first_nearer;

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      hit_key[j] = {port_distance[j], 1'b0, port_prim[j]};
      held_key[j] = '1;
      for (int s = 0; s < NUM_RAYS; s++) begin
        if (return_slot[j] == SLOT_W'(s)) begin
          held_key[j] = {best_distance[s], !best_found[s], best_prim[s]};
        end
      end
      valid_merge[j] = return_valid[j] && port_merge[j] && (return_slot[j] < SLOT_W'(NUM_RAYS));
      wins[j] = valid_merge[j] && (hit_key[j] < held_key[j]);
    end
  end

  assign same_slot = (return_slot[0] == return_slot[1]);
  assign first_nearer = (hit_key[0] < hit_key[1]);

  // Each lane carries its slot's new best once both ports are merged.
  logic [PORTS-1:0] take_first;
  logic [PORTS-1:0] take_second;
  logic [PORTS-1:0][30:0] merged_distance;

  always_comb begin
    take_first[0] = wins[0] && !(same_slot && wins[1] && !first_nearer);
    take_second[0] = same_slot && wins[1] && !take_first[0];
    take_second[1] = wins[1] && !(same_slot && wins[0] && first_nearer);
    take_first[1] = same_slot && wins[0] && !take_second[1];
    for (int j = 0; j < PORTS; j++) begin
      merged_distance[j] = held_key[j][63:33];
      if (take_first[j]) begin
        merged_distance[j] = port_distance[0];
      end
      if (take_second[j]) begin
        merged_distance[j] = port_distance[1];
      end
    end
  end

  for (genvar s = 0; s < NUM_RAYS; s++) begin : g_slot
    logic update_first;
    logic update_second;

    assign update_first = wins[0] && (return_slot[0] == SLOT_W'(s)) && !(wins[1] && same_slot && !first_nearer);
    assign update_second = wins[1] && (return_slot[1] == SLOT_W'(s)) && !update_first;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        best_found[s] <= 1'b0;
      end else if (alloc_valid && (alloc_slot == SLOT_W'(s))) begin
        best_found[s] <= 1'b0;
      end else if (update_first || update_second) begin
        best_found[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_valid && (alloc_slot == SLOT_W'(s))) begin
        best_distance[s] <= alloc_t_max;
        best_prim[s] <= '1;
      end else if (update_first) begin
        best_distance[s] <= port_distance[0];
        best_prim[s] <= port_prim[0];
      end else if (update_second) begin
        best_distance[s] <= port_distance[1];
        best_prim[s] <= port_prim[1];
      end
    end
  end

  // Lane stage. The epoch is taken here, before the slot can be freed.
  logic [PORTS-1:0] lane_valid;
  logic [PORTS-1:0][SLOT_W-1:0] lane_slot;
  logic [PORTS-1:0] lane_epoch;
  logic [PORTS-1:0] lane_terminate;
  logic [PORTS-1:0][30:0] lane_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int j = 0; j < PORTS; j++) begin
        lane_valid[j] <= wins[j] || (valid_merge[j] && port_terminate[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      lane_slot[j] <= return_slot[j];
      lane_epoch[j] <= slot_epoch[return_slot[j][$clog2(NUM_RAYS)-1:0]];
      lane_terminate[j] <= port_terminate[j];
      lane_distance[j] <= merged_distance[j];
    end
  end

  // BROADCAST REGISTER (EDGE 3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= '0;
    end else begin
      bound_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      bound_slot[j] <= lane_slot[j];
      bound_epoch[j] <= lane_epoch[j];
      bound_terminate[j] <= lane_terminate[j];
      bound_value[j] <= lane_distance[j][30:15] + {15'd0, (lane_distance[j][14:0] != 15'd0)};
    end
  end

  // BUSY SLOTS
  always_comb begin
    for (int s = 0; s < NUM_RAYS; s++) begin
      merge_busy[s] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        merge_busy[s] = merge_busy[s]
          || (return_valid[j] && (return_slot[j] == SLOT_W'(s)))
          || (lane_valid[j] && (lane_slot[j] == SLOT_W'(s)))
          || (bound_valid[j] && (bound_slot[j] == SLOT_W'(s)));
      end
    end
  end

endmodule
