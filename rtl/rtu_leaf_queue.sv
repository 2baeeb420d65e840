// Leaf queue of the tile: node entries and done events in one order, sent one leaf at a time.
module rtu_leaf_queue
  import rtu_pkg::*;
#(
  parameter int LEAF_NODE_ENTRIES = 12,
  localparam int SLOT_BITS = (NUM_RAYS > 1) ? $clog2(NUM_RAYS) : 1,
  localparam int DEPTH = LEAF_NODE_ENTRIES + NUM_RAYS,
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // node entry from the child sort, written first
  input  logic node_write,
  input  logic [SLOT_BITS-1:0] node_slot,
  input  logic node_epoch,
  input  logic [INDEX_W-1:0] node_base,
  input  logic [3:0] node_mask,

  // done event, written after the node entry of the same cycle
  input  logic done_write,
  input  logic [SLOT_BITS-1:0] done_slot,
  input  logic done_epoch,

  input  logic [NUM_RAYS-1:0] stop,             // walks stopped by a terminate

  output logic leaf_valid,
  input  logic leaf_ready,
  output logic leaf_done,
  output logic [SLOT_W-1:0] leaf_slot,
  output logic leaf_epoch,
  output logic [INDEX_W-1:0] leaf_index,

  output logic node_pop                         // a node entry left the queue in the cycle before
);

  // STORAGE
  logic [DEPTH-1:0] store_done;
  logic [DEPTH-1:0][SLOT_BITS-1:0] store_slot;
  logic [DEPTH-1:0] store_epoch;
  logic [DEPTH-1:0][INDEX_W-1:0] store_base;
  logic [DEPTH-1:0][3:0] store_mask;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_second;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic pop;

  assign write_second = (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic first_here;
    logic second_here;
    logic entry_clk;

    assign first_here = (node_write || done_write) && write_pointer == POINTER_W'(i);
    assign second_here = node_write && done_write && write_second == POINTER_W'(i);

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(first_here || second_here),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic row_done;
    logic [SLOT_BITS-1:0] row_slot;
    logic row_epoch;
    logic [INDEX_W-1:0] row_base;
    logic [3:0] row_mask;

    always_ff @(posedge entry_clk) begin
      if (first_here && node_write) begin
        row_done <= 1'b0;
        row_slot <= node_slot;
        row_epoch <= node_epoch;
        row_base <= node_base;
        row_mask <= node_mask;
      end else begin
        row_done <= 1'b1;
        row_slot <= done_slot;
        row_epoch <= done_epoch;
        row_base <= '0;
        row_mask <= '0;
      end
    end

    assign store_done[i] = row_done;
    assign store_slot[i] = row_slot;
    assign store_epoch[i] = row_epoch;
    assign store_base[i] = row_base;
    assign store_mask[i] = row_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (node_write && done_write) begin
        write_pointer <= (write_second == POINTER_W'(DEPTH - 1)) ? '0 : write_second + 1'b1;
      end else if (node_write || done_write) begin
        write_pointer <= write_second;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(node_write) + COUNT_W'(done_write) - COUNT_W'(pop);
    end
  end

  // EXPANSION INTO SINGLE LEAVES
  logic head_done;
  logic [3:0] head_mask;
  logic [SLOT_BITS-1:0] head_slot;
  logic head_epoch;
  logic [INDEX_W-1:0] head_base;
  logic [3:0] sent;
  logic [3:0] remaining;
  logic [1:0] child;
  logic [3:0] child_bit;
  logic final_item;
  logic take;
  logic discard;
  logic held_valid;
  logic [SLOT_BITS-1:0] held_slot_index;
  logic held_drop;

  always_comb begin
    // The depth need not be a power of two, and a pointer past it reads zero.
    head_done = 1'b0;
    head_mask = '0;
    head_slot = '0;
    head_epoch = 1'b0;
    head_base = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head_done = store_done[i];
        head_mask = store_mask[i];
        head_slot = store_slot[i];
        head_epoch = store_epoch[i];
        head_base = store_base[i];
      end
    end
    remaining = head_mask & ~sent;

    child = '0;
    for (int k = 3; k >= 0; k--) begin
      if (remaining[k]) begin
        child = 2'(k);
      end
    end
    child_bit = 4'b1 << child;
    final_item = head_done || (remaining & ~child_bit) == 4'b0;

    // Leaves of a stopped walk are no longer needed: its node entries are
    // dropped whole at the head, and its done event still follows them.
    discard = count != '0 && !head_done && stop[head_slot];
    take = count != '0 && !held_valid && !discard;
    pop = (take && final_item) || discard;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_pop <= 1'b0;
    end else begin
      node_pop <= pop && !head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (discard) begin
      sent <= 4'b0;
    end else if (take) begin
      sent <= final_item ? 4'b0 : (sent | child_bit);
    end
  end

  // OUTPUT REGISTER AND HOLDING REGISTER
  // An item taken while the output waits is parked in the holding register,
  // so leaf_ready reaches only the output register's clock gate.
  logic item_done;
  logic [SLOT_W-1:0] item_slot;
  logic item_epoch;
  logic [INDEX_W-1:0] item_index;
  logic held_done;
  logic [SLOT_W-1:0] held_slot;
  logic held_epoch;
  logic [INDEX_W-1:0] held_index;
  logic output_load;
  logic output_clk;

  always_comb begin
    item_done = head_done;
    item_slot = SLOT_W'(head_slot);
    item_epoch = head_epoch;
    item_index = head_done ? '0 : head_base + INDEX_W'(child);
    output_load = !leaf_valid || leaf_ready;
    held_slot_index = SLOT_BITS'(held_slot);
    held_drop = held_valid && !held_done && stop[held_slot_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      leaf_done <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      // A parked leaf of a stopped walk has not been seen at the port, so it is dropped.
      if (output_load) begin
        leaf_valid <= (held_valid && !held_drop) || take;
        leaf_done <= (held_valid && !held_drop) ? held_done : item_done;
        held_valid <= 1'b0;
      end else if (take) begin
        held_valid <= 1'b1;
      end else if (held_drop) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_done <= item_done;
      held_slot <= item_slot;
      held_epoch <= item_epoch;
      held_index <= item_index;
    end
  end

  rtu_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    leaf_slot <= (held_valid && !held_drop) ? held_slot : item_slot;
    leaf_epoch <= (held_valid && !held_drop) ? held_epoch : item_epoch;
    leaf_index <= (held_valid && !held_drop) ? held_index : item_index;
  end

endmodule
