// Two-cycle choice of the next stack entry of a context, beside its node's last slab stages.
module rtu_pop_select
  import rtu_pkg::*;
#(
  localparam int SLOT_BITS = (NUM_RAYS > 1) ? $clog2(NUM_RAYS) : 1,
  localparam int ENTRY_BITS = $clog2(STACK_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,

  input  logic start_valid,                      // node of the slot in the third slab stage
  input  logic [SLOT_BITS-1:0] start_slot,

  input  logic [NUM_RAYS-1:0][DIST_W-1:0] bound,
  input  logic [NUM_RAYS-1:0][STACK_DEPTH-1:0] entry_valid,
  input  logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][INDEX_W-1:0] entry_index,
  input  logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][DIST_W-1:0] entry_dist,
  input  logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][LEVEL_W-1:0] entry_level,
  input  logic [NUM_RAYS-1:0][STACK_DEPTH-1:0][1:0] entry_order,
  input  logic [NUM_RAYS-1:0][STACK_DEPTH-1:0] entry_last,

  output logic pop_found,
  output logic [ENTRY_BITS-1:0] pop_entry,
  output logic [INDEX_W-1:0] pop_index,
  output logic [LEVEL_W-1:0] pop_level,
  output logic [1:0] pop_order,
  output logic pop_last
);

  // CYCLE 1: COMPARE WITH THE BOUND
  // The walk order of the slot's entries is taken here as well: deepest level
  // first, then lower rank, position breaking a tie.
  logic compare_valid;
  logic [SLOT_BITS-1:0] compare_slot;
  logic [STACK_DEPTH-1:0] survivor;
  logic [STACK_DEPTH-1:0][STACK_DEPTH-1:0] precedes;
  logic [STACK_DEPTH-1:0][STACK_DEPTH-1:0] precedes_next;

  always_comb begin
    for (int a = 0; a < STACK_DEPTH; a++) begin
      for (int b = 0; b < STACK_DEPTH; b++) begin
        if (entry_level[start_slot][a] != entry_level[start_slot][b]) begin
          precedes_next[a][b] = entry_level[start_slot][a] > entry_level[start_slot][b];
        end else if (entry_order[start_slot][a] != entry_order[start_slot][b]) begin
          precedes_next[a][b] = entry_order[start_slot][a] < entry_order[start_slot][b];
        end else begin
          precedes_next[a][b] = a < b;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_slot <= start_slot;
    precedes <= precedes_next;
    for (int e = 0; e < STACK_DEPTH; e++) begin
      survivor[e] <= entry_valid[start_slot][e] && entry_dist[start_slot][e] <= bound[start_slot];
    end
  end

  // CYCLE 2: FIRST SURVIVOR IN WALK ORDER
  // Entries culled since cycle 1 are masked with the current valid bits.
  logic [STACK_DEPTH-1:0] candidate;
  logic found;
  logic [ENTRY_BITS-1:0] first;

  always_comb begin
    candidate = survivor & entry_valid[compare_slot];
    found = 1'b0;
    first = '0;
    for (int a = 0; a < STACK_DEPTH; a++) begin
      logic is_first;
      is_first = candidate[a];
      for (int b = 0; b < STACK_DEPTH; b++) begin
        if (b != a && candidate[b] && !precedes[a][b]) begin
          is_first = 1'b0;
        end
      end
      if (is_first) begin
        found = 1'b1;
        first = ENTRY_BITS'(a);
      end
    end
  end

  always_ff @(posedge clk) begin
    pop_found <= compare_valid && found;
    pop_entry <= first;
    pop_index <= entry_index[compare_slot][first];
    pop_level <= entry_level[compare_slot][first];
    pop_order <= entry_order[compare_slot][first];
    pop_last <= entry_last[compare_slot][first];
  end

endmodule
