// Traversal contexts of the tile, node request issue and done detection.
module rtu_tile_sched
  import rtu_pkg::*;
#(
  parameter int LEAF_NODE_ENTRIES = 12,
  localparam int SLOT_BITS = (NUM_RAYS > 1) ? $clog2(NUM_RAYS) : 1,
  localparam int CREDIT_W = $clog2(LEAF_NODE_ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ray start
  input  logic [NUM_RAYS-1:0] start,
  input  logic start_walk,
  input  logic [INDEX_W-1:0] start_root,
  input  logic [NUM_RAYS-1:0] terminate_now,

  // child sort outcome
  input  logic sort_valid,
  input  logic [SLOT_BITS-1:0] sort_slot,
  input  logic sort_next,
  input  logic [INDEX_W-1:0] sort_next_index,
  input  logic sort_done,
  input  logic sort_release,

  // node request and return order
  output logic node_req_valid,
  input  logic node_req_ready,
  output logic [INDEX_W-1:0] node_req_index,
  input  logic node_rsp_valid,
  output logic [SLOT_BITS-1:0] return_slot,

  // leaf queue
  input  logic queue_node_pop,
  output logic done_write,
  output logic [SLOT_BITS-1:0] done_slot,

  output logic [NUM_RAYS-1:0] stopped
);

  typedef enum logic [1:0] {
    IDLE,
    READY,
    BUSY
  } context_state_t;

  context_state_t [NUM_RAYS-1:0] state;
  logic [NUM_RAYS-1:0][INDEX_W-1:0] next_index;
  logic [NUM_RAYS-1:0] done_pending;

  // LEAF QUEUE CREDIT
  // Every node request holds one node entry of the leaf queue until its child
  // sort either fills the entry or gives it back, since returns cannot stall.
  logic [CREDIT_W-1:0] credit;
  logic credit_ok;
  logic issue;
  logic held_valid;
  logic held_cancel;

  assign credit_ok = credit != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_W'(LEAF_NODE_ENTRIES);
    end else begin
      credit <= credit - CREDIT_W'(issue) + CREDIT_W'(sort_release) + CREDIT_W'(queue_node_pop)
                + CREDIT_W'(held_cancel);
    end
  end

  // ISSUE
  logic [NUM_RAYS-1:0] ready_mask;
  logic any_ready;
  logic [SLOT_BITS-1:0] pick;
  logic [SLOT_BITS-1:0] last_pick;
  logic issue_ready;
  logic issue_bypass;

  always_comb begin
    for (int s = 0; s < NUM_RAYS; s++) begin
      ready_mask[s] = state[s] == READY && !terminate_now[s];
    end
    any_ready = |ready_mask;

    // Round robin: the first ready context after the last one picked.
    pick = '0;
    for (int s = NUM_RAYS - 1; s >= 0; s--) begin
      if (ready_mask[s]) begin
        pick = SLOT_BITS'(s);
      end
    end
    for (int s = NUM_RAYS - 1; s >= 0; s--) begin
      if (ready_mask[s] && SLOT_BITS'(s) > last_pick) begin
        pick = SLOT_BITS'(s);
      end
    end
  end

  // A context from the child sort goes straight to the request register
  // only when no waiting context is ready, so waiting ones are never starved.
  // A request issued while the register waits is parked in a holding
  // register, so node_req_ready reaches only the register's clock gate.
  logic [INDEX_W-1:0] held_index;
  logic [SLOT_BITS-1:0] held_slot;
  logic [INDEX_W-1:0] candidate_index;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic [SLOT_BITS-1:0] request_slot;
  logic output_load;
  logic output_clk;

  assign held_cancel = held_valid && (stopped[held_slot] || terminate_now[held_slot]);
  assign issue = credit_ok && !held_valid && (any_ready || sort_next);
  assign issue_ready = issue && any_ready;
  assign issue_bypass = issue && !any_ready;
  assign candidate_index = any_ready ? next_index[pick] : sort_next_index;
  assign candidate_slot = any_ready ? pick : sort_slot;
  assign output_load = !node_req_valid || node_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_req_valid <= 1'b0;
      held_valid <= 1'b0;
      last_pick <= '0;
    end else begin
      // A parked request of a walk that has stopped is dropped, since it has
      // not been seen at the port yet.
      if (output_load) begin
        node_req_valid <= (held_valid && !held_cancel) || issue;
        held_valid <= 1'b0;
      end else if (issue) begin
        held_valid <= 1'b1;
      end else if (held_cancel) begin
        held_valid <= 1'b0;
      end
      if (issue_ready) begin
        last_pick <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_index <= candidate_index;
      held_slot <= candidate_slot;
    end
  end

  rtu_clock_gate u_request_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    node_req_index <= held_valid ? held_index : candidate_index;
    request_slot <= held_valid ? held_slot : candidate_slot;
  end

  // CONTEXTS
  for (genvar s = 0; s < NUM_RAYS; s++) begin : g_context
    logic sorted_here;
    logic next_write;
    logic next_clk;

    assign sorted_here = sort_valid && sort_slot == SLOT_BITS'(s);
    assign next_write = start[s] || sorted_here;

    rtu_clock_gate u_next_gate (
      .clk(clk),
      .enable(next_write),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    logic [INDEX_W-1:0] row_next;

    always_ff @(posedge next_clk) begin
      row_next <= start[s] ? start_root : sort_next_index;
    end

    assign next_index[s] = row_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[s] <= IDLE;
        stopped[s] <= 1'b0;
        done_pending[s] <= 1'b0;
      end else if (start[s]) begin
        state[s] <= start_walk ? READY : IDLE;
        stopped[s] <= 1'b0;
        done_pending[s] <= !start_walk;
      end else begin
        if (terminate_now[s]) begin
          stopped[s] <= 1'b1;
        end
        if (sorted_here && sort_next) begin
          state[s] <= (issue_bypass && !issue_ready) ? BUSY : READY;
        end else if (sorted_here && sort_done) begin
          state[s] <= IDLE;
          done_pending[s] <= 1'b1;
        end else if ((state[s] == READY && terminate_now[s])
                     || (held_cancel && held_slot == SLOT_BITS'(s))) begin
          state[s] <= IDLE;
          done_pending[s] <= 1'b1;
        end else if (issue_ready && pick == SLOT_BITS'(s)) begin
          state[s] <= BUSY;
        end
        if (done_write && done_slot == SLOT_BITS'(s)) begin
          done_pending[s] <= 1'b0;
        end
      end
    end
  end

  // DONE EVENTS
  always_comb begin
    done_write = |done_pending;
    done_slot = '0;
    for (int s = NUM_RAYS - 1; s >= 0; s--) begin
      if (done_pending[s]) begin
        done_slot = SLOT_BITS'(s);
      end
    end
  end

  // RETURN ORDER
  logic [NUM_RAYS-1:0][SLOT_BITS-1:0] order_slot;
  logic [SLOT_BITS-1:0] order_write;
  logic [SLOT_BITS-1:0] order_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (node_req_valid && node_req_ready) begin
        order_write <= (order_write == SLOT_BITS'(NUM_RAYS - 1)) ? '0 : order_write + 1'b1;
      end
      if (node_rsp_valid) begin
        order_read <= (order_read == SLOT_BITS'(NUM_RAYS - 1)) ? '0 : order_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (node_req_valid && node_req_ready) begin
      order_slot[order_write] <= request_slot;
    end
  end

  assign return_slot = order_slot[order_read];

endmodule
