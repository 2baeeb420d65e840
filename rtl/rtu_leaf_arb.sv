// Leaf arbiter from the tiles' leaf queues to the two leaf ports, with done events and outstanding counts.
module rtu_leaf_arb
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,

  // TILE LEAF QUEUES
  input  logic [NUM_TILES-1:0] tile_leaf_valid,
  output logic [NUM_TILES-1:0] tile_leaf_ready,
  input  logic [NUM_TILES-1:0] tile_leaf_done,
  input  logic [NUM_TILES-1:0][SLOT_W-1:0] tile_leaf_slot,
  input  logic [NUM_TILES-1:0] tile_leaf_epoch,
  input  logic [NUM_TILES-1:0][INDEX_W-1:0] tile_leaf_index,

  input  logic [NUM_RAYS-1:0][TAG_W-1:0] slot_tag,

  // LEAF PORTS
  output logic [NUM_LEAF_PORTS-1:0] leaf_req_valid,
  input  logic [NUM_LEAF_PORTS-1:0] leaf_req_ready,
  output logic [NUM_LEAF_PORTS-1:0][LEAF_REQ_W-1:0] leaf_req_data,
  output logic [NUM_LEAF_PORTS-1:0] leaf_taken,

  // HIT RETURNS
  input  logic [NUM_LEAF_PORTS-1:0] return_valid,
  input  logic [NUM_LEAF_PORTS-1:0][SLOT_W-1:0] return_slot,

  // TO THE RETIRE TRACKER
  output logic [NUM_TILES-1:0] done_valid,
  output logic [NUM_TILES-1:0][SLOT_W-1:0] done_slot,
  output logic [NUM_TILES-1:0] done_epoch,
  output logic [NUM_RAYS-1:0] outstanding_zero
);

  localparam int PORTS = NUM_LEAF_PORTS;
  localparam int TILE_W = $clog2(NUM_TILES);
  localparam int ENTRY_W = 1 + SLOT_W + 1 + INDEX_W;
  // Every leaf request of one ray can be in flight. A subtree has nodes on
  // MAX_LEVELS levels, 0 to MAX_LEVELS-1, and a node on the last level can
  // still have four leaf children, so it has at most 4^MAX_LEVELS leaves. A
  // walk requests each at most once, so a slot counts up to
  // NUM_TILES x 4^MAX_LEVELS = 2^35, which takes 36 bits.
  localparam int COUNT_W = $clog2(NUM_TILES) + 2 * MAX_LEVELS + 1;

  // TILE INPUT BUFFERS
  // Two entries per tile keep the tiles' ready a register output at full rate.
  logic [NUM_TILES-1:0] head_valid;
  logic [NUM_TILES-1:0] tail_valid;
  logic [NUM_TILES-1:0][ENTRY_W-1:0] head_entry;
  logic [NUM_TILES-1:0][ENTRY_W-1:0] tail_entry;
  logic [NUM_TILES-1:0] head_done;
  logic [NUM_TILES-1:0][SLOT_W-1:0] head_slot;
  logic [NUM_TILES-1:0] head_epoch;
  logic [NUM_TILES-1:0][INDEX_W-1:0] head_index;
  logic [NUM_TILES-1:0] tile_push;
  logic [NUM_TILES-1:0] head_pop;

  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      {head_done[k], head_slot[k], head_epoch[k], head_index[k]} = head_entry[k];
    end
  end

  assign tile_leaf_ready = ~tail_valid & {NUM_TILES{port_enable}};
  assign tile_push = tile_leaf_valid & tile_leaf_ready;

  for (genvar k = 0; k < NUM_TILES; k++) begin : g_buffer
    logic [ENTRY_W-1:0] incoming;
    logic head_free;

    assign incoming = {tile_leaf_done[k], tile_leaf_slot[k], tile_leaf_epoch[k], tile_leaf_index[k]};
    assign head_free = !head_valid[k] || head_pop[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[k] <= 1'b0;
        tail_valid[k] <= 1'b0;
      end else if (head_free) begin
        head_valid[k] <= tail_valid[k] || tile_push[k];
        tail_valid[k] <= tail_valid[k] && tile_push[k];
      end else if (tile_push[k]) begin
        tail_valid[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (head_free) begin
        head_entry[k] <= tail_valid[k] ? tail_entry[k] : incoming;
      end
    end

    always_ff @(posedge clk) begin
      if (tile_push[k] && (tail_valid[k] || !head_free)) begin
        tail_entry[k] <= incoming;
      end
    end
  end

  // ROUND ROBIN OVER TILES
  // A tile is not offered to a port while its earlier request still waits in
  // the other port's registers, so each tile's requests leave in order.
  logic [TILE_W-1:0] pointer;
  logic [NUM_TILES-1:0] request;
  logic [PORTS-1:0] port_open;
  logic [PORTS-1:0][NUM_TILES-1:0] held_at;   // tiles with a request in a port's registers
  logic [PORTS-1:0][NUM_TILES-1:0] rotated;
  logic [PORTS-1:0] grant_valid;
  logic [PORTS-1:0][TILE_W-1:0] grant_offset;
  logic [PORTS-1:0][TILE_W-1:0] grant_tile;

  assign request = head_valid & ~head_done;

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      for (int i = 0; i < NUM_TILES; i++) begin
        rotated[j][i] = request[TILE_W'(i) + pointer] && !held_at[1 - j][TILE_W'(i) + pointer] && port_open[j];
      end
    end
  end

  always_comb begin
    grant_valid = '0;
    grant_offset = '0;
    for (int i = NUM_TILES - 1; i >= 0; i--) begin
      if (rotated[0][i]) begin
        grant_valid[0] = 1'b1;
        grant_offset[0] = TILE_W'(i);
      end
    end
    for (int i = NUM_TILES - 1; i >= 0; i--) begin
      if (rotated[1][i] && !(grant_valid[0] && (grant_offset[0] == TILE_W'(i)))) begin
        grant_valid[1] = 1'b1;
        grant_offset[1] = TILE_W'(i);
      end
    end
    for (int j = 0; j < PORTS; j++) begin
      grant_tile[j] = grant_offset[j] + pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (grant_valid[1] && (!grant_valid[0] || (grant_offset[1] > grant_offset[0]))) begin
      pointer <= grant_tile[1] + 1'b1;
    end else if (grant_valid[0]) begin
      pointer <= grant_tile[0] + 1'b1;
    end
  end

  always_comb begin
    head_pop = head_valid & head_done;
    for (int j = 0; j < PORTS; j++) begin
      if (grant_valid[j]) begin
        head_pop[grant_tile[j]] = 1'b1;
      end
    end
  end

  // LEAF PORT REGISTERS AND SKIDS
  logic [PORTS-1:0][LEAF_REQ_W-1:0] push_data;
  logic [PORTS-1:0][SLOT_W-1:0] push_slot;
  logic [PORTS-1:0] out_valid;
  logic [PORTS-1:0][TILE_W-1:0] out_tile;
  logic [PORTS-1:0] skid_valid;
  logic [PORTS-1:0][TILE_W-1:0] skid_tile;
  logic [PORTS-1:0][LEAF_REQ_W-1:0] skid_data;
  logic [PORTS-1:0] pop;

  assign port_open = ~skid_valid & {PORTS{port_enable}};

  for (genvar j = 0; j < PORTS; j++) begin : g_port
    assign push_slot[j] = head_slot[grant_tile[j]];
    assign push_data[j] = {4'd0, slot_tag[push_slot[j][$clog2(NUM_RAYS)-1:0]], push_slot[j], head_index[grant_tile[j]]};
    assign pop[j] = out_valid[j] && leaf_req_ready[j] && port_enable;

    always_comb begin
      for (int k = 0; k < NUM_TILES; k++) begin
        held_at[j][k] = (out_valid[j] && (out_tile[j] == TILE_W'(k))) || (skid_valid[j] && (skid_tile[j] == TILE_W'(k)));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[j] <= 1'b0;
        skid_valid[j] <= 1'b0;
      end else if (pop[j] || !out_valid[j]) begin
        out_valid[j] <= skid_valid[j] || grant_valid[j];
        skid_valid[j] <= 1'b0;
      end else if (grant_valid[j]) begin
        skid_valid[j] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (pop[j] || !out_valid[j]) begin
        leaf_req_data[j] <= skid_valid[j] ? skid_data[j] : push_data[j];
        out_tile[j] <= skid_valid[j] ? skid_tile[j] : grant_tile[j];
      end
    end

    // The skid entry is loaded at every grant, whether it is needed or not, so
    // that its enable does not wait on the port's ready pin.
    always_ff @(posedge clk) begin
      if (grant_valid[j]) begin
        skid_data[j] <= push_data[j];
        skid_tile[j] <= grant_tile[j];
      end
    end
  end

  assign leaf_req_valid = out_valid & {PORTS{port_enable}};
  assign leaf_taken = pop;

  // EVENT REGISTERS
  logic [PORTS-1:0] count_up_valid;
  logic [PORTS-1:0][SLOT_W-1:0] count_up_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_up_valid <= '0;
      done_valid <= '0;
    end else begin
      count_up_valid <= grant_valid;
      done_valid <= head_valid & head_done;
    end
  end

  always_ff @(posedge clk) begin
    count_up_slot <= push_slot;
    done_slot <= head_slot;
    done_epoch <= head_epoch;
  end

  // OUTSTANDING LEAF REQUESTS PER SLOT
  logic [NUM_RAYS-1:0][COUNT_W-1:0] outstanding;

  for (genvar s = 0; s < NUM_RAYS; s++) begin : g_count
    logic [1:0] count_up;
    logic [1:0] count_down;

    always_comb begin
      count_up = 2'd0;
      count_down = 2'd0;
      for (int j = 0; j < PORTS; j++) begin
        count_up = count_up + 2'(count_up_valid[j] && (count_up_slot[j] == SLOT_W'(s)));
        count_down = count_down + 2'(return_valid[j] && (return_slot[j] == SLOT_W'(s)));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[s] <= '0;
      end else begin
        outstanding[s] <= outstanding[s] + COUNT_W'(count_up) - COUNT_W'(count_down);
      end
    end

    assign outstanding_zero[s] = (outstanding[s] == '0);
  end

endmodule
