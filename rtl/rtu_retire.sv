// Retire tracker with the done events of each slot, the retire decision and the result port.
module rtu_retire
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,

  // ALLOCATION
  input  logic alloc_valid,
  input  logic [SLOT_W-1:0] alloc_slot,
  input  logic alloc_reject,
  input  logic [NUM_RAYS-1:0] slot_epoch,
  input  logic [NUM_RAYS-1:0][TAG_W-1:0] slot_tag,
  output logic [NUM_RAYS-1:0] slot_busy,

  // DONE EVENTS AND SLOT STATE
  input  logic [NUM_TILES-1:0] done_valid,
  input  logic [NUM_TILES-1:0][SLOT_W-1:0] done_slot,
  input  logic [NUM_TILES-1:0] done_epoch,
  input  logic [NUM_RAYS-1:0] outstanding_zero,
  input  logic [NUM_RAYS-1:0] merge_busy,
  input  logic [NUM_RAYS-1:0] best_found,
  input  logic [NUM_RAYS-1:0][30:0] best_distance,
  input  logic [NUM_RAYS-1:0][31:0] best_prim,

  // RESULT PORT
  output logic result_valid,
  input  logic result_ready,
  output logic [TAG_W-1:0] result_tag,
  output logic [31:0] result_distance,
  output logic [31:0] result_prim,
  output logic ray_taken
);

  localparam int RAY_INDEX_W = $clog2(NUM_RAYS);

  logic [NUM_RAYS-1:0] queued;           // result waiting at the port
  logic [NUM_RAYS-1:0][NUM_TILES-1:0] done_seen;
  logic result_full;
  logic [RAY_INDEX_W-1:0] result_slot;
  logic take;

  assign take = result_full && result_ready && port_enable;

  // DONE EVENTS
  for (genvar s = 0; s < NUM_RAYS; s++) begin : g_done
    for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          done_seen[s][k] <= 1'b0;
        end else if (alloc_valid && (alloc_slot == SLOT_W'(s))) begin
          done_seen[s][k] <= alloc_reject;
        end else if (done_valid[k] && (done_slot[k] == SLOT_W'(s)) && (done_epoch[k] == slot_epoch[s])) begin
          done_seen[s][k] <= 1'b1;
        end
      end
    end
  end

  // RETIRE CHOICE
  logic [NUM_RAYS-1:0] retire_ready;
  logic [RAY_INDEX_W-1:0] pointer;
  logic chosen_found;
  logic [RAY_INDEX_W-1:0] chosen;

  always_comb begin
    for (int s = 0; s < NUM_RAYS; s++) begin
      retire_ready[s] = slot_busy[s] && !queued[s] && (&done_seen[s]) && outstanding_zero[s] && !merge_busy[s];
    end
  end

  always_comb begin
    chosen_found = 1'b0;
    chosen = '0;
    for (int i = 0; i < NUM_RAYS; i++) begin
      if (!chosen_found && retire_ready[RAY_INDEX_W'(i) + pointer]) begin
        chosen_found = 1'b1;
        chosen = RAY_INDEX_W'(i) + pointer;
      end
    end
  end

  logic load;

  assign load = chosen_found && !result_full;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      queued <= '0;
      result_full <= 1'b0;
      pointer <= '0;
    end else begin
      if (alloc_valid) begin
        slot_busy[alloc_slot[RAY_INDEX_W-1:0]] <= 1'b1;
      end
      if (load) begin
        queued[chosen] <= 1'b1;
        result_full <= 1'b1;
        pointer <= chosen + 1'b1;
      end
      if (take) begin
        slot_busy[result_slot] <= 1'b0;
        queued[result_slot] <= 1'b0;
        result_full <= 1'b0;
      end
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      result_slot <= chosen;
      result_tag <= slot_tag[chosen];
      result_distance <= best_found[chosen] ? {1'b0, best_distance[chosen]} : 32'h7F800000;
      result_prim <= best_found[chosen] ? best_prim[chosen] : 32'hFFFFFFFF;
    end
  end

  assign result_valid = result_full && port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_taken <= 1'b0;
    end else begin
      ray_taken <= take;
    end
  end

endmodule
