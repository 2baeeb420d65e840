module rtu_tb;
  import rtu_pkg::*;

  // CASE SET LIMITS
  localparam int NODE_MAX = 32768;
  localparam int RAY_MAX = 8192;
  localparam int HIT_MAX = 65536;
  localparam int TAG_SPACE = 65536;
  localparam int ERROR_LIMIT = 20;
  localparam int OWNER_NONE = 255;
  localparam int WALK_MAX = 65536;

  localparam logic [31:0] MISS_DISTANCE = 32'h7F80_0000;
  localparam logic [31:0] MISS_PRIM = 32'hFFFF_FFFF;
  localparam int NODE_LATENCY = 6;
  localparam int HIT_LATENCY = 4;
  localparam int READY_EDGES = 9;          // first edge after rst_n rises, plus the 8 cycles the unit may take
  localparam logic [23:0] COPY_SHIFT = 24'h04_0000;  // second copy of the scene, above every case set
  localparam int LEAF_REACH = 32;          // node return to its leaves at the arbiter, with margin
  localparam int LEAF_REFILL = 8;          // a tile's next leaf at the arbiter after a take, with margin
  localparam int PAIR_QUIET = 16;          // last node request after a bound that culls everything
  localparam int PAIR_WAIT = 600;          // cycles a held return waits for its partner
  localparam logic [31:0] PAIR_PRIM = 32'h00C0_FFEE;
  localparam logic [31:0] PAIR_FAR = 32'h4118_0000;  // 9.5, inside the pair rays' interval
  localparam logic [31:0] CULL_PRIM = 32'h00C0_FFEF;
  localparam int CULL_MAX = 1024;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h10;
  localparam logic [7:0] REG_SCENE_BASE = 8'h11;
  localparam logic [7:0] REG_SCENE_MASK = 8'h12;
  localparam logic [7:0] REG_IN_FLIGHT = 8'h13;
  localparam logic [7:0] REG_RAY_COUNT = 8'h20;
  localparam logic [7:0] REG_NODE_COUNT = 8'h21;
  localparam logic [7:0] REG_LEAF_COUNT = 8'h22;
  localparam logic [7:0] REG_RESTART_COUNT = 8'h23;
  localparam logic [31:0] ID_VALUE = 32'h5254_5530;
  localparam int CSR_TIMEOUT = 400;        // reg_clk cycles for either phase of an access

  // DUT PORTS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;                      // falls at 0.01 ns
  logic reg_rst_n = 1'b1;

  logic ray_in_valid = 1'b0;
  logic ray_in_ready;
  logic [255:0] ray_in_data = '0;
  logic [15:0] ray_in_tag = '0;

  logic result_valid;
  logic result_ready = 1'b0;
  logic [15:0] result_tag;
  logic [31:0] result_distance;
  logic [31:0] result_prim;

  logic node_req_valid [4];
  logic node_req_ready [4] = '{default: 1'b0};
  logic [23:0] node_req_index [4];
  logic node_rsp_valid [4] = '{default: 1'b0};
  logic node_rsp_ready [4];
  logic [319:0] node_rsp_data [4] = '{default: '0};

  logic leaf_req_valid [2];
  logic leaf_req_ready [2] = '{default: 1'b0};
  logic [47:0] leaf_req_data [2];
  logic hit_valid [2] = '{default: 1'b0};
  logic hit_ready [2];
  logic [3:0] hit_slot [2] = '{default: '0};
  logic hit_found [2] = '{default: 1'b0};
  logic hit_terminate [2] = '{default: 1'b0};
  logic [31:0] hit_distance [2] = '{default: '0};
  logic [31:0] hit_prim [2] = '{default: '0};

  logic csr_req = 1'b0;
  logic csr_ack;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rtu_top dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .ray_in_tag(ray_in_tag),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_tag(result_tag),
    .result_distance(result_distance),
    .result_prim(result_prim),
    .node0_req_valid(node_req_valid[0]),
    .node0_req_ready(node_req_ready[0]),
    .node0_req_index(node_req_index[0]),
    .node0_rsp_valid(node_rsp_valid[0]),
    .node0_rsp_ready(node_rsp_ready[0]),
    .node0_rsp_data(node_rsp_data[0]),
    .node1_req_valid(node_req_valid[1]),
    .node1_req_ready(node_req_ready[1]),
    .node1_req_index(node_req_index[1]),
    .node1_rsp_valid(node_rsp_valid[1]),
    .node1_rsp_ready(node_rsp_ready[1]),
    .node1_rsp_data(node_rsp_data[1]),
    .node2_req_valid(node_req_valid[2]),
    .node2_req_ready(node_req_ready[2]),
    .node2_req_index(node_req_index[2]),
    .node2_rsp_valid(node_rsp_valid[2]),
    .node2_rsp_ready(node_rsp_ready[2]),
    .node2_rsp_data(node_rsp_data[2]),
    .node3_req_valid(node_req_valid[3]),
    .node3_req_ready(node_req_ready[3]),
    .node3_req_index(node_req_index[3]),
    .node3_rsp_valid(node_rsp_valid[3]),
    .node3_rsp_ready(node_rsp_ready[3]),
    .node3_rsp_data(node_rsp_data[3]),
    .leaf0_req_valid(leaf_req_valid[0]),
    .leaf0_req_ready(leaf_req_ready[0]),
    .leaf0_req_data(leaf_req_data[0]),
    .leaf1_req_valid(leaf_req_valid[1]),
    .leaf1_req_ready(leaf_req_ready[1]),
    .leaf1_req_data(leaf_req_data[1]),
    .hit0_valid(hit_valid[0]),
    .hit0_ready(hit_ready[0]),
    .hit0_slot(hit_slot[0]),
    .hit0_found(hit_found[0]),
    .hit0_terminate(hit_terminate[0]),
    .hit0_distance(hit_distance[0]),
    .hit0_prim(hit_prim[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_ready(hit_ready[1]),
    .hit1_slot(hit_slot[1]),
    .hit1_found(hit_found[1]),
    .hit1_terminate(hit_terminate[1]),
    .hit1_distance(hit_distance[1]),
    .hit1_prim(hit_prim[1]),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real clk_period_ns = 1.176;
  real reg_period_ns = 5.0;
  int errors = 0;
  longint cycle = 0;

  // Own generator, so that a run repeats exactly in every simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return (limit == 0) ? 0 : int'(random_state[47:16] % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    random_state = random_state ^ {32'h0, seed} ^ ({32'h0, seed} << 40);
    repeat (4) void'(random_below(2));
  end

  initial begin
    #(clk_period_ns / 2.0);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The phase of reg_clk against clk is drawn from the seed, so runs with different seeds cross the domains differently.
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.1 + (phase_seed * 37 % 97) * reg_period_ns / 100.0);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // CASE DATA
  string case_dir;
  logic [31:0] meta [0:7];
  logic [319:0] nodes [0:NODE_MAX-1];
  logic [511:0] rays [0:RAY_MAX-1];
  logic [95:0] hits [0:HIT_MAX-1];
  int node_lines;
  int ray_count;
  int hit_count;
  logic [23:0] set_base;
  logic [7:0] set_mask;

  byte unsigned owner [NODE_MAX];            // tile whose subtree holds the index
  bit is_internal [NODE_MAX];
  bit is_leaf [NODE_MAX];
  int parent [NODE_MAX];
  logic [31:0] walks [0:WALK_MAX-1];
  int walk_at [RAY_MAX];                     // first walks.hex word of each ray

  function automatic logic [1:0] child_kind(logic [319:0] node, int child);
    return node[NODE_KIND_LSB + 2 * child +: 2];
  endfunction

  function automatic logic [23:0] child_base(logic [319:0] node);
    return node[NODE_BASE_LSB +: INDEX_W];
  endfunction

  function automatic logic [31:0] hit_distance_of(int record);
    return hits[record][31:0];
  endfunction

  function automatic logic [31:0] hit_prim_of(int record);
    return hits[record][63:32];
  endfunction

  function automatic int hit_leaf_of(int record);
    return int'(hits[record][87:64]);
  endfunction

  function automatic int ray_first_hit(int line);
    return int'(rays[line][383:352]);
  endfunction

  function automatic int ray_hit_count(int line);
    return int'(rays[line][415:384]);
  endfunction

  // Nearer of two hits, ties to the lower primitive. Distances are non-negative, so their bits order like values.
  function automatic bit nearer(logic [31:0] distance, logic [31:0] prim, logic [31:0] best_distance, logic [31:0] best_prim);
    return (distance < best_distance) || (distance == best_distance && prim < best_prim);
  endfunction

  function automatic void nearest_record(int line, logic [7:0] mask, int leaf, output bit any,
                                         output logic [31:0] distance, output logic [31:0] prim);
    int first;
    int count;
    any = 1'b0;
    distance = MISS_DISTANCE;
    prim = MISS_PRIM;
    first = ray_first_hit(line);
    count = ray_hit_count(line);
    for (int record = first; record < first + count; record++) begin
      int record_leaf;
      record_leaf = hit_leaf_of(record);
      if (leaf != -1 && record_leaf != leaf) continue;
      if (owner[record_leaf] == OWNER_NONE || !mask[owner[record_leaf]]) continue;
      if (!any || nearer(hit_distance_of(record), hit_prim_of(record), distance, prim)) begin
        distance = hit_distance_of(record);
        prim = hit_prim_of(record);
      end
      any = 1'b1;
    end
  endfunction

  function automatic int nearest_tile(int line);
    bit any;
    logic [31:0] distance;
    logic [31:0] prim;
    nearest_record(line, 8'hFF, -1, any, distance, prim);
    if (!any) return -1;
    for (int record = ray_first_hit(line); record < ray_first_hit(line) + ray_hit_count(line); record++)
      if (hit_distance_of(record) == distance && hit_prim_of(record) == prim) return owner[hit_leaf_of(record)];
    return -1;
  endfunction

  // Each tile's subtree is walked once to learn which tile owns every node and leaf index.
  task automatic analyse_scene();
    int stack [$];
    for (int index = 0; index < NODE_MAX; index++) begin
      owner[index] = OWNER_NONE;
      is_internal[index] = 1'b0;
      is_leaf[index] = 1'b0;
      parent[index] = -1;
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      int root;
      root = int'(set_base) + tile;
      if (root >= node_lines) begin
        fail($sformatf("case set: root of tile %0d (%0d) is outside its %0d node lines", tile, root, node_lines));
        continue;
      end
      owner[root] = byte'(tile);
      is_internal[root] = 1'b1;
      stack.push_back(root);
      while (stack.size() > 0) begin
        int index;
        logic [319:0] node;
        index = stack.pop_back();
        node = nodes[index];
        for (int child = 0; child < 4; child++) begin
          int target;
          logic [1:0] kind;
          kind = child_kind(node, child);
          if (kind != KIND_INTERNAL && kind != KIND_LEAF) continue;
          target = int'(child_base(node) + 24'(child));
          if (target >= node_lines) begin
            fail($sformatf("case set: child %0d of node %0d points outside the node lines", child, index));
            continue;
          end
          if (owner[target] != OWNER_NONE) begin
            fail($sformatf("case set: index %0d is reached twice", target));
            continue;
          end
          owner[target] = byte'(tile);
          parent[target] = index;
          if (kind == KIND_INTERNAL) begin
            is_internal[target] = 1'b1;
            stack.push_back(target);
          end else begin
            is_leaf[target] = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic load_set(string name);
    case_dir = {case_root, "/", name};
    for (int i = 0; i < 8; i++) meta[i] = 'x;
    $readmemh({case_dir, "/meta.hex"}, meta);
    if ($isunknown(meta[0]) || $isunknown(meta[1]) || $isunknown(meta[2]) || $isunknown(meta[4])) begin
      fail($sformatf("case set %s: meta.hex missing or short", case_dir));
      finish_run();
    end
    node_lines = int'(meta[0]);
    ray_count = int'(meta[1]);
    hit_count = int'(meta[2]);
    set_base = meta[3][23:0];
    set_mask = meta[4][7:0];
    if (node_lines > NODE_MAX || ray_count > RAY_MAX || hit_count > HIT_MAX || ray_count == 0) begin
      fail($sformatf("case set %s: %0d nodes, %0d rays, %0d hits exceed the bench's arrays",
                     case_dir, node_lines, ray_count, hit_count));
      finish_run();
    end
    $readmemh({case_dir, "/nodes.hex"}, nodes, 0, node_lines - 1);
    $readmemh({case_dir, "/rays.hex"}, rays, 0, ray_count - 1);
    if (hit_count > 0) $readmemh({case_dir, "/hits.hex"}, hits, 0, hit_count - 1);
    analyse_scene();

    // Reader self-check: every ray's expected result must be the nearest of its own records.
    for (int line = 0; line < ray_count; line++) begin
      bit any;
      logic [31:0] distance;
      logic [31:0] prim;
      if (rays[line][271:256] != 16'(line))
        fail($sformatf("case set: ray %0d carries tag %0d", line, rays[line][271:256]));
      if (ray_first_hit(line) + ray_hit_count(line) > hit_count)
        fail($sformatf("case set: hit records of ray %0d run past the file", line));
      for (int record = ray_first_hit(line); record < ray_first_hit(line) + ray_hit_count(line); record++)
        if (!is_leaf[hit_leaf_of(record)])
          fail($sformatf("case set: hit record %0d names index %0d, which is no leaf", record, hit_leaf_of(record)));
      if (rays[line][337]) begin
        any = 1'b0;
        distance = MISS_DISTANCE;
        prim = MISS_PRIM;
      end else begin
        nearest_record(line, 8'hFF, -1, any, distance, prim);
      end
      if (!rays[line][336] && (distance != rays[line][303:272] || prim != rays[line][335:304]))
        fail($sformatf("case set: ray %0d expects %h/%h but its hit records give %h/%h",
                       line, rays[line][303:272], rays[line][335:304], distance, prim));
    end
    $display("case set %s: %0d node lines, %0d rays, %0d hit records, scene base %h, mask %h",
             case_dir, node_lines, ray_count, hit_count, set_base, set_mask);
  endtask

  // RAY RECORDS
  class RayRecord;
    int line;
    int tag;
    int slot;
    logic [23:0] shift;          // scene copy that the ray walks, 0 for the set's own place
    logic [7:0] mask;            // tiles whose hits the result must reflect
    logic [7:0] allowed;         // tiles that may request nodes and leaves for the ray
    bit occlusion;
    bit intake_miss;
    int leaves_out;
    logic [63:0] found [$];
    logic [63:0] bound;          // nearest found return so far
    longint accepted;
    bit fixed_result;             // result set by the bench's own returns, not by the records
    bit walk_closed;              // exact walk complete, while the next ray walks
    bit leaves_requested [int];
    logic [63:0] fixed_expect;
    function new();
      slot = -1;
      leaves_out = 0;
      walk_closed = 1'b0;
    endfunction
  endclass

  RayRecord in_flight [int];
  int slot_owner [16];
  bit tag_used [TAG_SPACE];
  int spare_tag;

  // BENCH STATE
  int core_reset_edges = 0;
  int edges_since_release = 0;
  bit core_ready = 1'b0;
  int reg_reset_edges = 0;

  logic [23:0] scene_base_now = '0;
  logic [7:0] scene_mask_now = 8'hFF;
  logic [7:0] scene_allowed_now = 8'hFF;
  bit intake_enabled = 1'b1;
  bit intake_may_stop = 1'b0;
  bit alternate_occlusion = 1'b0;            // every other ray terminates, whatever the set says

  // counts since the last core reset, for the counter registers
  longint results_taken = 0;
  longint nodes_taken = 0;
  longint leaves_taken = 0;
  longint rays_accepted = 0;
  longint rays_lost = 0;
  longint last_progress = 0;
  longint issue_count = 0;

  // ray source and result sink
  int source_queue [$];
  int offered_line;
  bit offer_enable = 1'b1;
  int offer_percent = 100;
  int result_percent = 100;
  bit result_hold = 1'b0;

  // node ports
  typedef struct packed {
    logic [319:0] data;
    logic [63:0] due;
    logic [7:0] tile;
  } node_return_t;
  node_return_t node_queue [4][$];
  int node_outstanding [4];
  int node_ready_percent = 100;
  int node_latency_extra = 0;
  bit node_hold = 1'b0;

  // intersection units
  typedef struct packed {
    logic [15:0] tag;
    logic [3:0] slot;
    logic found;
    logic terminate;
    logic [31:0] distance;
    logic [31:0] prim;
    logic [63:0] due;
    logic pair;
    logic timed;                             // leaves in exactly its due cycle
  } hit_return_t;
  hit_return_t hit_pending [2][$];
  hit_return_t hit_now [2];                  // the return on the port
  int leaf_ready_percent = 100;
  bit leaf_stalls = 1'b0;
  int leaf_stall_left = 0;
  int hit_latency_extra = 0;
  bit terminate_earliest = 1'b0;

  // EXACT WALKS
  // With one ray in flight and every leaf answered with found clear, each tile's requests follow from the
  // slab test, the child order, the stack and the trail alone, so the bench compares them one by one.
  bit exact_active = 1'b0;
  int exact_tag = -1;
  int exact_line = -1;
  int node_list_at [8];
  int node_expected [8];
  int node_seen [8];
  int leaf_list_at [8];
  int leaf_expected [8];
  int leaf_seen [8];
  int leaf_taken [8];
  longint restarts_expected = 0;
  longint restarts_base = 0;
  longint return_cycle [8][$];
  longint last_take [8];
  longint take_cycle [8];
  int takes_now [$];
  bit slot_used [16];

  // two found returns in one cycle, for two rays or for one
  bit pair_active = 1'b0;
  bit pair_single = 1'b0;                    // both returns belong to one ray
  int pair_accepted = 0;
  int pair_tag [2];
  logic [31:0] pair_port_distance [2];
  int pair_held_port [2];
  hit_return_t pair_held [2];
  bit pair_holding [2];
  longint pair_hold_since = 0;
  longint pair_hit_cycle = -1;
  bit pair_together = 1'b0;
  bit pair_done = 1'b0;
  int pairs_together = 0;
  int singles_together = 0;
  bit exact_mode = 1'b0;
  bit filler_mode = 1'b0;                    // rays accepted now only hold a slot

  // one found return on one lane alone
  bit lone_active = 1'b0;
  int lone_port;
  int lone_tag = -1;
  bit lone_sent = 1'b0;
  int lones_sent = 0;

  // waiting contexts served in turn, with every ray in its own copy of the scene
  localparam logic [23:0] TURN_COPY = 24'h00_0800;  // above the node lines of the lanes set
  bit turns_active = 1'b0;
  bit turns_recording = 1'b0;
  int turns_accepted = 0;
  int turn_slot [int];                       // by tag, from the order of acceptance into free slots
  int turn_order [8][$];

  // a found return timed to take away the entry that the pop select has just chosen
  logic [31:0] culls [0:CULL_MAX-1];
  bit cull_mode = 1'b0;
  int cull_tile;
  int cull_step;
  logic [31:0] cull_distance;
  int cull_keep;
  bit cull_holding = 1'b0;
  bit cull_sent = 1'b0;
  bit cull_timed = 1'b0;
  bit cull_keep_seen = 1'b0;
  int cull_port;
  hit_return_t cull_held;
  bit exact_loose = 1'b0;                    // the walk left its list after the timed return
  bit bound_mode = 1'b0;                     // the return culls between two steps, and the walk keeps its list
  int bound_port = -1;                       // hit port of the held return, -1 for either
  int cull_tests = 0;
  int lost_pops = 0;

  // The node of the chosen step returned in this cycle. Its pop select chooses in the fourth and fifth cycles
  // after, and the child sort uses the choice in the sixth. A return in the next cycle culls at the end of the
  // fifth, between choice and use. A return that is never timed goes once the walk is complete.
  function automatic void cull_send(bit timed);
    cull_held.due = 64'(cycle + 1);
    hit_pending[cull_port].push_back(cull_held);
    cull_sent = 1'b1;
    cull_timed = timed;
    exact_loose = timed;
    if (timed) cull_tests++;
  endfunction

  // Every tile has made the request of the chosen step. The return leaves in the next cycle and culls five
  // cycles later, before any of those nodes comes back, and after the commit of the step before.
  function automatic bit bound_due();
    for (int tile = 0; tile < NUM_TILES; tile++)
      if (node_expected[tile] > cull_step && node_seen[tile] <= cull_step) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void bound_send();
    cull_held.due = 64'(cycle + 1);
    hit_pending[cull_port].push_back(cull_held);
    cull_sent = 1'b1;
    cull_tests++;
  endfunction

  function automatic void exact_begin(int line, int tag);
    int at;
    at = walk_at[line] + 1;
    exact_tag = tag;
    exact_line = line;
    exact_loose = 1'b0;
    if (cull_mode || bound_mode) begin
      cull_tile = int'(culls[1 + 3 * line][7:0]);
      cull_step = int'(culls[1 + 3 * line][15:8]);
      cull_distance = culls[2 + 3 * line];
      cull_keep = int'(culls[3 + 3 * line]);
      cull_holding = cull_tile >= NUM_TILES;
      cull_sent = cull_tile >= NUM_TILES;
      cull_timed = 1'b0;
      cull_keep_seen = 1'b0;
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      node_expected[tile] = int'(walks[at][15:0]);
      restarts_expected += longint'(walks[at][31:16]);
      leaf_expected[tile] = int'(walks[at + 1]);
      node_list_at[tile] = at + 2;
      leaf_list_at[tile] = at + 2 + node_expected[tile];
      node_seen[tile] = 0;
      leaf_seen[tile] = 0;
      leaf_taken[tile] = 0;
      return_cycle[tile].delete();
      last_take[tile] = -1;
      take_cycle[tile] = -1;
      at = leaf_list_at[tile] + leaf_expected[tile];
    end
  endfunction

  function automatic bit exact_walk_complete();
    if (exact_tag < 0 || exact_loose) return 1'b0;
    for (int tile = 0; tile < NUM_TILES; tile++)
      if (node_seen[tile] < node_expected[tile] || leaf_seen[tile] < leaf_expected[tile]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void exact_end();
    if (cull_timed && !cull_keep_seen)
      fail($sformatf("exact ray %0d tile %0d: node %h, which the bound keeps, was never requested", exact_line,
                     cull_tile, cull_keep));
    for (int tile = 0; tile < NUM_TILES && !exact_loose; tile++) begin
      if (node_seen[tile] != node_expected[tile])
        fail($sformatf("exact ray %0d tile %0d: %0d node requests, expected %0d", exact_line, tile,
                       node_seen[tile], node_expected[tile]));
      if (leaf_seen[tile] != leaf_expected[tile])
        fail($sformatf("exact ray %0d tile %0d: %0d leaf requests, expected %0d", exact_line, tile,
                       leaf_seen[tile], leaf_expected[tile]));
    end
    exact_tag = -1;
  endfunction

  function automatic void exact_node(int tile, int line);
    int expected;
    if (exact_loose) begin
      if (tile == cull_tile && line == cull_keep) cull_keep_seen = 1'b1;
    end else if (node_seen[tile] >= node_expected[tile]) begin
      fail($sformatf("exact ray %0d tile %0d: node request %0d (%h) beyond the %0d of the walk", exact_line, tile,
                     node_seen[tile], line, node_expected[tile]));
    end else begin
      expected = int'(walks[node_list_at[tile] + node_seen[tile]]);
      if (line != expected)
        fail($sformatf("exact ray %0d tile %0d: node request %0d is %h, expected %h", exact_line, tile,
                       node_seen[tile], line, expected));
    end
    node_seen[tile]++;
  endfunction

  function automatic void exact_leaf(int tile, int leaf);
    int expected;
    if (exact_loose) begin
    end else if (leaf_seen[tile] >= leaf_expected[tile]) begin
      fail($sformatf("exact ray %0d tile %0d: leaf request %0d (%h) beyond the %0d of the walk", exact_line, tile,
                     leaf_seen[tile], leaf, leaf_expected[tile]));
    end else begin
      expected = int'(walks[leaf_list_at[tile] + leaf_seen[tile]]);
      if (leaf != expected)
        fail($sformatf("exact ray %0d tile %0d: leaf request %0d is %h, expected %h", exact_line, tile,
                       leaf_seen[tile], leaf, expected));
    end
    leaf_seen[tile]++;
  endfunction

  // The first leaf request of each pair ray on a port that the other ray's held return does not use is held
  // back. When both are held they are released for the same cycle through the two bound lanes at once. The
  // lower distance is always 0, which culls every entry of the ray.
  function automatic bit pair_hold(int port, int tag, int slot);
    int which;
    hit_return_t entry;
    if (pair_done || pair_accepted < 2) return 1'b0;
    if (tag == pair_tag[0] && !pair_holding[0]) which = 0;
    else if (tag == pair_tag[1] && !pair_holding[1]) which = 1;
    else return 1'b0;
    if (pair_holding[1 - which] && pair_held_port[1 - which] == port) return 1'b0;
    entry.tag = 16'(tag);
    entry.slot = 4'(slot);
    entry.found = 1'b1;
    entry.terminate = 1'b0;
    entry.distance = pair_port_distance[port];
    entry.prim = PAIR_PRIM + 32'(port);
    if (nearer(entry.distance, entry.prim, in_flight[tag].fixed_expect[63:32], in_flight[tag].fixed_expect[31:0]))
      in_flight[tag].fixed_expect = {entry.distance, entry.prim};
    entry.pair = 1'b1;
    entry.timed = 1'b0;
    entry.due = '0;
    pair_held[which] = entry;
    pair_holding[which] = 1'b1;
    pair_held_port[which] = port;
    if (!pair_holding[1 - which]) begin
      pair_hold_since = cycle;
      return 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      pair_held[i].due = 64'(cycle + 3);
      hit_pending[pair_held_port[i]].push_back(pair_held[i]);
    end
    pair_together = 1'b1;
    pair_done = 1'b1;
    return 1'b1;
  endfunction

  // A held return whose partner never comes on the other port is released alone.
  function automatic void pair_step();
    if (pair_done || pair_holding[0] == pair_holding[1] || cycle - pair_hold_since <= PAIR_WAIT) return;
    for (int i = 0; i < 2; i++)
      if (pair_holding[i]) begin
        pair_held[i].due = 64'(cycle + 1);
        hit_pending[pair_held_port[i]].push_back(pair_held[i]);
      end
    pair_done = 1'b1;
  endfunction

  // Cycle from which the tile's next leaf is surely waiting at the leaf arbiter: its node has returned, the
  // leaf before it has been taken, and the margins cover the tile's pipeline and queue.
  function automatic longint leaf_waiting_from(int tile);
    int leaf;
    int node_number;
    longint from;
    if (leaf_taken[tile] >= leaf_expected[tile]) return -1;
    leaf = int'(walks[leaf_list_at[tile] + leaf_taken[tile]]);
    node_number = -1;
    for (int i = 0; i < node_expected[tile]; i++)
      if (int'(walks[node_list_at[tile] + i]) == parent[leaf]) begin
        node_number = i;
        break;
      end
    if (node_number < 0 || node_number >= return_cycle[tile].size()) return -1;
    from = return_cycle[tile][node_number] + LEAF_REACH;
    if (take_cycle[tile] >= 0 && take_cycle[tile] + LEAF_REFILL > from) from = take_cycle[tile] + LEAF_REFILL;
    return from;
  endfunction

  // Round robin: a tile that the arbiter takes twice must not pass a tile that was waiting all that time. A
  // take shows at the port one cycle after the arbiter's choice, and the waiting tile must lead it by 4 cycles
  // because the margins are not exact.
  function automatic void check_takes();
    longint waiting [8];
    foreach (takes_now[i]) begin
      int tile;
      tile = takes_now[i];
      last_take[tile] = take_cycle[tile];
    end
    for (int tile = 0; tile < NUM_TILES; tile++) waiting[tile] = leaf_waiting_from(tile);
    foreach (takes_now[i]) begin
      int tile;
      tile = takes_now[i];
      take_cycle[tile] = cycle;
      leaf_taken[tile]++;
    end
    foreach (takes_now[i]) begin
      int tile;
      tile = takes_now[i];
      if (last_take[tile] < 0) continue;
      for (int other = 0; other < NUM_TILES; other++) begin
        bit taken_now;
        taken_now = 1'b0;
        foreach (takes_now[j]) if (takes_now[j] == other) taken_now = 1'b1;
        if (other == tile || taken_now || waiting[other] < 0) continue;
        if (waiting[other] + 4 <= last_take[tile])
          fail($sformatf("exact ray %0d: leaf arbiter took tile %0d at cycles %0d and %0d while tile %0d waited from %0d",
                         exact_line, tile, last_take[tile], cycle, other, waiting[other]));
      end
    end
    takes_now.delete();
  endfunction

  // figures
  bit window_open = 1'b0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_nodes = 0;
  longint window_leaves = 0;
  longint window_port_nodes [4] = '{default: 0};
  longint window_tile_nodes [8] = '{default: 0};

  // PEAK WINDOW
  // The longest stretch of cycles in which all four node ports return a node, among those that hold a found hit
  // return that lowers its ray's bound. A stretch opens at the edge before its first cycle and closes at the edge
  // of its last.
  localparam int PEAK_MIN_CYCLES = 100;
  bit peak_open = 1'b0;
  int returns_now = 0;
  int culls_now = 0;
  realtime last_edge = 0;
  longint stretch_cycles = 0;
  longint stretch_returns = 0;
  longint stretch_culls = 0;
  realtime stretch_from = 0;
  longint peak_cycles = 0;
  longint peak_returns = 0;
  longint peak_culls = 0;
  longint peak_end = 0;
  realtime peak_from = 0;
  realtime peak_to = 0;

  function automatic void peak_step();
    if (returns_now == NUM_NODE_PORTS) begin
      if (stretch_cycles == 0) begin
        stretch_from = last_edge;
        stretch_returns = 0;
        stretch_culls = 0;
      end
      stretch_cycles++;
      stretch_returns += returns_now;
      stretch_culls += culls_now;
      if (stretch_culls > 0 && stretch_cycles > peak_cycles) begin
        peak_cycles = stretch_cycles;
        peak_returns = stretch_returns;
        peak_culls = stretch_culls;
        peak_end = cycle;
        peak_from = stretch_from;
        peak_to = $realtime;
      end
    end else begin
      stretch_cycles = 0;
    end
    last_edge = $realtime;
    returns_now = 0;
    culls_now = 0;
  endfunction

  // protocol history
  bit last_result_held = 1'b0;
  logic [79:0] last_result;
  bit last_node_held [4];
  logic [23:0] last_node_index [4];
  bit last_leaf_held [2];
  logic [47:0] last_leaf_data [2];

  function automatic int tag_for(int line);
    if (!tag_used[line]) begin
      tag_used[line] = 1'b1;
      return line;
    end
    while (spare_tag < TAG_SPACE && tag_used[spare_tag]) spare_tag++;
    if (spare_tag >= TAG_SPACE) begin
      fail("bench ran out of ray tags");
      return 0;
    end
    tag_used[spare_tag] = 1'b1;
    return spare_tag;
  endfunction

  // RAY SOURCE
  function automatic void ray_accepted(int line, int tag);
    RayRecord ray;
    if (in_flight.size() >= NUM_RAYS + 1)
      fail($sformatf("ray %0d accepted with %0d rays already in flight", tag, in_flight.size()));
    if (!intake_enabled)
      fail($sformatf("ray %0d accepted while CONTROL.INTAKE_EN is clear", tag));
    if (in_flight.exists(tag))
      fail($sformatf("bench offered tag %0d twice", tag));
    ray = new();
    ray.line = line;
    ray.tag = tag;
    ray.shift = scene_base_now - set_base;
    ray.mask = scene_mask_now;
    ray.allowed = scene_allowed_now;
    ray.intake_miss = rays[line][337];
    ray.occlusion = alternate_occlusion ? issue_count[0] == 1'b0 : rays[line][336];
    ray.accepted = cycle;
    if (exact_mode) begin
      ray.fixed_result = 1'b1;
      ray.fixed_expect = {MISS_DISTANCE, MISS_PRIM};
      if (filler_mode) begin
        if (scene_mask_now != 8'h00) fail("bench: filler ray accepted with tiles walking");
      end else if (turns_active) begin
        turn_slot[tag] = turns_accepted++;
      end else if (walks[walk_at[line]][0] && lone_active) begin
        lone_tag = tag;
      end else if (walks[walk_at[line]][0]) begin
        if (!pair_active || pair_accepted >= 2) fail($sformatf("pair ray %0d accepted outside a pair", line));
        pair_tag[pair_accepted++] = tag;
        if (pair_single) pair_tag[pair_accepted++] = tag;
      end else begin
        // The next ray may come as soon as the walk before it is complete. Its result is still checked,
        // and any later request of it fails.
        if (exact_tag >= 0) begin
          if (!exact_walk_complete()) fail($sformatf("exact ray %0d accepted while ray %0d walks", line, exact_line));
          if (in_flight.exists(exact_tag)) in_flight[exact_tag].walk_closed = 1'b1;
          exact_end();
        end
        exact_begin(line, tag);
      end
    end
    in_flight[tag] = ray;
    rays_accepted++;
    issue_count++;
  endfunction

  function automatic void ray_source_step();
    if (ray_in_valid && ray_in_ready === 1'b1) ray_accepted(offered_line, int'(ray_in_tag));
    if (ray_in_valid && ray_in_ready !== 1'b1) return;
    if (offer_enable && source_queue.size() > 0 && random_below(100) < offer_percent) begin
      offered_line = source_queue.pop_front();
      ray_in_valid <= 1'b1;
      ray_in_data <= rays[offered_line][255:0];
      ray_in_tag <= 16'(tag_for(offered_line));
    end else begin
      ray_in_valid <= 1'b0;
    end
  endfunction

  // RESULT SINK
  function automatic void check_result(int tag, logic [31:0] distance, logic [31:0] prim);
    RayRecord ray;
    bit any;
    logic [31:0] expect_distance;
    logic [31:0] expect_prim;
    bit matched;
    if (!in_flight.exists(tag)) begin
      fail($sformatf("result for tag %0d, which is not in flight (%h/%h)", tag, distance, prim));
      return;
    end
    ray = in_flight[tag];
    if (ray.leaves_out != 0)
      fail($sformatf("result for ray %0d (slot %0d) while %0d of its hit returns are still to come",
                     tag, ray.slot, ray.leaves_out));
    if (ray.intake_miss) begin
      any = 1'b0;
      expect_distance = MISS_DISTANCE;
      expect_prim = MISS_PRIM;
    end else begin
      nearest_record(ray.line, ray.mask, -1, any, expect_distance, expect_prim);
    end

    if (ray.fixed_result) begin
      if ({distance, prim} != ray.fixed_expect)
        fail($sformatf("ray %0d (line %0d, slot %0d): result %h/%h, expected %h/%h", tag, ray.line, ray.slot,
                       distance, prim, ray.fixed_expect[63:32], ray.fixed_expect[31:0]));
      if (tag == exact_tag) exact_end();
    end else if (ray.occlusion && ray.found.size() > 0) begin
      matched = 1'b0;
      foreach (ray.found[i]) if (ray.found[i] == {distance, prim}) matched = 1'b1;
      if (!matched)
        fail($sformatf("occlusion ray %0d (line %0d, slot %0d): result %h/%h is none of its %0d hit returns",
                       tag, ray.line, ray.slot, distance, prim, ray.found.size()));
    end else if (distance != expect_distance || prim != expect_prim) begin
      fail($sformatf("ray %0d (line %0d, slot %0d, mask %h): result %h/%h, expected %h/%h",
                     tag, ray.line, ray.slot, ray.mask, distance, prim, expect_distance, expect_prim));
    end

    if (ray.slot >= 0) slot_owner[ray.slot] = -1;
    in_flight.delete(tag);
    results_taken++;
    last_progress = cycle;
  endfunction

  function automatic void result_sink_step();
    bit fire;
    fire = result_valid === 1'b1 && result_ready;
    if (last_result_held && (result_valid !== 1'b1 || {result_tag, result_distance, result_prim} !== last_result))
      fail("result_valid dropped or its data changed before the transfer");
    if (fire) check_result(int'(result_tag), result_distance, result_prim);
    last_result_held = result_valid === 1'b1 && !fire;
    last_result = {result_tag, result_distance, result_prim};
    result_ready <= !result_hold && random_below(100) < result_percent;
  endfunction

  // NODE PORTS
  // A request is valid when it names an internal node of tile 2p or 2p+1, in the scene copy of some ray in
  // flight that lets that tile walk.
  function automatic bit node_lookup(int port, logic [23:0] index, output int line, output int tile,
                                     output int ray_tag);
    foreach (in_flight[tag]) begin
      RayRecord ray;
      int candidate;
      ray = in_flight[tag];
      candidate = int'(index - ray.shift);
      if (candidate < 0 || candidate >= node_lines || !is_internal[candidate]) continue;
      if (owner[candidate] / 2 != port || !ray.allowed[owner[candidate]]) continue;
      line = candidate;
      tile = owner[candidate];
      ray_tag = tag;
      return 1'b1;
    end
    line = -1;
    tile = OWNER_NONE;
    ray_tag = -1;
    return 1'b0;
  endfunction

  function automatic void node_requested(int port, logic [23:0] index);
    node_return_t entry;
    int line;
    int tile;
    int ray_tag;
    if (node_outstanding[port] >= NODE_PORT_CREDITS)
      fail($sformatf("node port %0d: request %h with %0d already outstanding", port, index, node_outstanding[port]));
    if (!node_lookup(port, index, line, tile, ray_tag)) begin
      fail($sformatf("node port %0d: index %h is no internal node of tiles %0d and %0d for any ray in flight",
                     port, index, 2 * port, 2 * port + 1));
      entry.data = '0;
    end else begin
      entry.data = nodes[line];
      entry.data[NODE_BASE_LSB +: INDEX_W] = child_base(nodes[line]) + (index - 24'(line));
      if (exact_tag >= 0) exact_node(tile, line);
      if (bound_mode && cull_holding && !cull_sent && bound_due()) bound_send();
      if (turns_recording && turn_slot.exists(ray_tag) && turn_order[tile].size() < NUM_RAYS)
        turn_order[tile].push_back(turn_slot[ray_tag]);
    end
    if (pair_together && pair_hit_cycle >= 0 && cycle > pair_hit_cycle + PAIR_QUIET)
      fail($sformatf("node port %0d: request %h %0d cycles after a return at distance 0 culled every entry",
                     port, index, cycle - pair_hit_cycle));
    entry.tile = 8'(tile);
    entry.due = 64'(cycle + NODE_LATENCY + ((node_latency_extra > 0) ? random_below(node_latency_extra + 1) : 0));
    node_queue[port].push_back(entry);
    node_outstanding[port]++;
  endfunction

  function automatic void node_returned(int port);
    node_return_t entry;
    entry = node_queue[port].pop_front();
    node_outstanding[port]--;
    nodes_taken++;
    returns_now++;
    if (exact_tag >= 0 && entry.tile < 8) begin
      return_cycle[entry.tile].push_back(cycle);
      if (cull_holding && !cull_sent && entry.tile == cull_tile && return_cycle[entry.tile].size() == cull_step + 1)
        cull_send(1'b1);
    end
    if (window_open) begin
      window_nodes++;
      window_port_nodes[port]++;
      if (entry.tile < 8) window_tile_nodes[entry.tile]++;
    end
  endfunction

  function automatic void node_port_step(int port);
    bit fire;
    fire = 1'b0;
    if (last_node_held[port] && (node_req_valid[port] !== 1'b1 || node_req_index[port] !== last_node_index[port]))
      fail($sformatf("node port %0d: request valid dropped or its index changed before the transfer", port));
    if (core_ready && node_rsp_ready[port] !== 1'b1) fail($sformatf("node%0d_rsp_ready low out of reset", port));
    if (node_rsp_valid[port] && node_rsp_ready[port] === 1'b1) begin
      node_returned(port);
      fire = 1'b1;
    end
    if (node_req_valid[port] === 1'b1 && node_req_ready[port]) node_requested(port, node_req_index[port]);
    last_node_held[port] = node_req_valid[port] === 1'b1 && !node_req_ready[port];
    last_node_index[port] = node_req_index[port];

    node_req_ready[port] <= random_below(100) < node_ready_percent;
    if (!node_rsp_valid[port] || fire) begin
      if (!node_hold && node_queue[port].size() > 0 && node_queue[port][0].due <= 64'(cycle + 1)) begin
        node_rsp_valid[port] <= 1'b1;
        node_rsp_data[port] <= node_queue[port][0].data;
      end else begin
        node_rsp_valid[port] <= 1'b0;
      end
    end
  endfunction

  // INTERSECTION UNITS
  function automatic void leaf_requested(int port, logic [47:0] request);
    RayRecord ray;
    hit_return_t entry;
    int tag;
    int slot;
    int leaf;
    bit any;
    logic [31:0] distance;
    logic [31:0] prim;
    int latency;

    tag = int'(request[43:28]);
    slot = int'(request[27:24]);
    leaves_taken++;
    if (window_open) window_leaves++;
    if (request[47:44] != 4'b0)
      fail($sformatf("leaf port %0d: bits 47:44 of request %h are not zero", port, request));
    if (!in_flight.exists(tag)) begin
      fail($sformatf("leaf port %0d: request %h for tag %0d, which is not in flight", port, request, tag));
      return;
    end
    ray = in_flight[tag];
    if (ray.intake_miss)
      fail($sformatf("leaf port %0d: request for ray %0d, which intake answers as a miss", port, tag));
    if (slot >= NUM_RAYS)
      fail($sformatf("leaf port %0d: ray %0d in slot %0d, beyond NUM_RAYS", port, tag, slot));
    if (ray.slot < 0) begin
      if (slot_owner[slot] >= 0)
        fail($sformatf("leaf port %0d: ray %0d names slot %0d, held by ray %0d", port, tag, slot, slot_owner[slot]));
      ray.slot = slot;
      slot_owner[slot] = tag;
    end else if (ray.slot != slot) begin
      fail($sformatf("leaf port %0d: ray %0d names slot %0d, earlier %0d", port, tag, slot, ray.slot));
    end

    leaf = int'(request[23:0] - ray.shift);
    if (leaf < 0 || leaf >= node_lines || !is_leaf[leaf] || !ray.allowed[owner[leaf]]) begin
      fail($sformatf("leaf port %0d: ray %0d requests index %h, no leaf of a tile walking it (mask %h)",
                     port, tag, request[23:0], ray.allowed));
      leaf = -2;
    end

    // A replayed node makes no leaf request, so a walk never asks for a leaf twice, restarts included.
    if (leaf >= 0) begin
      if (ray.leaves_requested.exists(leaf))
        fail($sformatf("leaf port %0d: ray %0d requests leaf %h a second time", port, tag, request[23:0]));
      ray.leaves_requested[leaf] = 1'b1;
    end

    slot_used[slot] = 1'b1;
    nearest_record(ray.line, 8'hFF, leaf, any, distance, prim);
    if (exact_mode) begin
      any = 1'b0;
      if (tag == exact_tag && leaf >= 0) exact_leaf(owner[leaf], leaf);
      if (ray.walk_closed)
        fail($sformatf("exact ray %0d: leaf request %h after its walk was complete", ray.line, request[23:0]));
    end
    entry.pair = 1'b0;
    entry.timed = 1'b0;
    if (pair_active && pair_hold(port, tag, slot)) begin
      ray.leaves_out++;
      return;
    end
    if (lone_active && !lone_sent && tag == lone_tag && port == lone_port) begin
      entry.tag = 16'(tag);
      entry.slot = 4'(slot);
      entry.found = 1'b1;
      entry.terminate = 1'b0;
      entry.distance = 32'h0;
      entry.prim = PAIR_PRIM + 32'(port);
      entry.pair = 1'b1;
      entry.due = 64'(cycle + 1);
      hit_pending[port].push_back(entry);
      ray.fixed_expect = {entry.distance, entry.prim};
      ray.leaves_out++;
      lone_sent = 1'b1;
      lones_sent++;
      return;
    end
    if ((cull_mode || bound_mode) && tag == exact_tag && !cull_holding && (bound_port < 0 || port == bound_port)) begin
      cull_held.tag = 16'(tag);
      cull_held.slot = 4'(slot);
      cull_held.found = 1'b1;
      cull_held.terminate = 1'b0;
      cull_held.distance = cull_distance;
      cull_held.prim = CULL_PRIM;
      cull_held.pair = 1'b0;
      cull_held.timed = 1'b1;
      cull_port = port;
      cull_holding = 1'b1;
      ray.fixed_expect = {cull_distance, CULL_PRIM};
      ray.leaves_out++;
      return;
    end
    entry.tag = 16'(tag);
    entry.slot = 4'(slot);
    entry.found = any;
    entry.terminate = any && ray.occlusion;
    entry.distance = any ? distance : 32'h0;
    entry.prim = any ? prim : 32'h0;
    latency = (hit_latency_extra > 0) ? 1 + random_below(HIT_LATENCY + hit_latency_extra) : HIT_LATENCY;
    if (terminate_earliest && entry.terminate) latency = 1;
    entry.due = 64'(cycle + latency);
    hit_pending[port].push_back(entry);
    ray.leaves_out++;
  endfunction

  function automatic void hit_returned(hit_return_t entry);
    RayRecord ray;
    int tag;
    tag = int'(entry.tag);
    if (!in_flight.exists(tag)) begin
      fail($sformatf("hit return for ray %0d taken after its result", tag));
      return;
    end
    ray = in_flight[tag];
    ray.leaves_out--;
    if (entry.found) begin
      if (ray.found.size() == 0 || nearer(entry.distance, entry.prim, ray.bound[63:32], ray.bound[31:0])) begin
        ray.bound = {entry.distance, entry.prim};
        culls_now++;
      end
      ray.found.push_back({entry.distance, entry.prim});
    end
    if (entry.pair && pair_together) begin
      if (pair_hit_cycle >= 0 && pair_hit_cycle != cycle)
        fail($sformatf("bench: the pair's returns left at cycles %0d and %0d", pair_hit_cycle, cycle));
      pair_hit_cycle = cycle;
    end
  endfunction

  function automatic void leaf_port_step(int port);
    bit fire;
    int pick;
    fire = 1'b0;
    if (last_leaf_held[port] && (leaf_req_valid[port] !== 1'b1 || leaf_req_data[port] !== last_leaf_data[port]))
      fail($sformatf("leaf port %0d: request valid dropped or its data changed before the transfer", port));
    if (core_ready && hit_ready[port] !== 1'b1) fail($sformatf("hit%0d_ready low out of reset", port));
    if (hit_valid[port] && hit_ready[port] === 1'b1) begin
      hit_returned(hit_now[port]);
      fire = 1'b1;
    end
    if (exact_tag >= 0 && !exact_loose && leaf_req_valid[port] === 1'b1 && !last_leaf_held[port]) begin
      int leaf;
      leaf = int'(leaf_req_data[port][23:0]);
      if (leaf < node_lines && is_leaf[leaf]) takes_now.push_back(owner[leaf]);
    end
    if (leaf_req_valid[port] === 1'b1 && leaf_req_ready[port]) leaf_requested(port, leaf_req_data[port]);
    last_leaf_held[port] = leaf_req_valid[port] === 1'b1 && !leaf_req_ready[port];
    last_leaf_data[port] = leaf_req_data[port];

    leaf_req_ready[port] <= leaf_stall_left == 0 && random_below(100) < leaf_ready_percent;
    if (!hit_valid[port] || fire) begin
      pick = -1;
      for (int i = 0; i < hit_pending[port].size(); i++)
        if (hit_pending[port][i].due <= 64'(cycle + 1) &&
            (pick < 0 || hit_pending[port][i].pair || hit_pending[port][i].timed ||
             (!hit_pending[port][pick].pair && !hit_pending[port][pick].timed &&
              hit_pending[port][i].due < hit_pending[port][pick].due))) pick = i;
      if (pick >= 0) begin
        hit_now[port] = hit_pending[port][pick];
        hit_pending[port].delete(pick);
        hit_valid[port] <= 1'b1;
        hit_slot[port] <= hit_now[port].slot;
        hit_found[port] <= hit_now[port].found;
        hit_terminate[port] <= hit_now[port].terminate;
        hit_distance[port] <= hit_now[port].distance;
        hit_prim[port] <= hit_now[port].prim;
      end else begin
        hit_valid[port] <= 1'b0;
      end
    end
  endfunction

  // CORE RESET
  function automatic void core_reset_begin();
    foreach (in_flight[tag]) rays_lost++;
    in_flight.delete();
    for (int slot = 0; slot < 16; slot++) slot_owner[slot] = -1;
    if (ray_in_valid) source_queue.push_front(offered_line);
    for (int port = 0; port < 4; port++) begin
      node_queue[port].delete();
      node_outstanding[port] = 0;
      last_node_held[port] = 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      hit_pending[port].delete();
      last_leaf_held[port] = 1'b0;
    end
    last_result_held = 1'b0;
    scene_base_now = '0;
    scene_mask_now = 8'hFF;
    scene_allowed_now = 8'hFF;
    intake_enabled = 1'b1;
    results_taken = 0;
    nodes_taken = 0;
    leaves_taken = 0;
  endfunction

  function automatic void check_reset_outputs();
    if (ray_in_ready !== 1'b0) fail("ray_in_ready not low during core reset");
    if (result_valid !== 1'b0) fail("result_valid not low during core reset");
    for (int port = 0; port < 4; port++) begin
      if (node_req_valid[port] !== 1'b0) fail($sformatf("node%0d_req_valid not low during core reset", port));
      if (node_rsp_ready[port] !== 1'b0) fail($sformatf("node%0d_rsp_ready not low during core reset", port));
    end
    for (int port = 0; port < 2; port++) begin
      if (leaf_req_valid[port] !== 1'b0) fail($sformatf("leaf%0d_req_valid not low during core reset", port));
      if (hit_ready[port] !== 1'b0) fail($sformatf("hit%0d_ready not low during core reset", port));
    end
  endfunction

  function automatic void hold_inputs_idle();
    ray_in_valid <= 1'b0;
    for (int port = 0; port < 4; port++) begin
      node_rsp_valid[port] <= 1'b0;
      node_req_ready[port] <= 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      hit_valid[port] <= 1'b0;
      leaf_req_ready[port] <= 1'b0;
    end
  endfunction

  // CORE SIDE, ONE PROCESS PER clk EDGE
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_reset_edges++;
      edges_since_release = 0;
      core_ready = 1'b0;
      if (core_reset_edges == 1) core_reset_begin();
      else check_reset_outputs();
      hold_inputs_idle();
    end else begin
      core_reset_edges = 0;
      edges_since_release++;
      if (edges_since_release >= READY_EDGES) core_ready = 1'b1;
      if (core_ready && $isunknown({ray_in_ready, result_valid, node_req_valid[0], node_req_valid[1],
                                    node_req_valid[2], node_req_valid[3], leaf_req_valid[0], leaf_req_valid[1]}))
        fail("a valid or ready output is unknown out of reset");
      if (core_ready && !intake_enabled && !intake_may_stop && ray_in_ready === 1'b1)
        fail("ray_in_ready high while CONTROL.INTAKE_EN is clear");
      if (leaf_stalls) begin
        if (leaf_stall_left > 0) leaf_stall_left--;
        else if (random_below(100) < 3) leaf_stall_left = 12 + random_below(24);
      end
      ray_source_step();
      result_sink_step();
      for (int port = 0; port < 4; port++) node_port_step(port);
      for (int port = 0; port < 2; port++) leaf_port_step(port);
      if (takes_now.size() > 0) check_takes();
      if (pair_active) pair_step();
      if (peak_open) peak_step();
      if (cull_holding && !cull_sent && exact_walk_complete()) cull_send(1'b0);
    end
  end

  // REGISTER PORT MONITOR
  logic last_csr_req = 1'b0;
  logic last_csr_ack = 1'b0;
  logic [31:0] last_csr_rdata = '0;
  bit last_reg_rst_n = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && csr_ack !== 1'b0) fail("csr_ack high during register reset");
    end else begin
      reg_reset_edges = 0;
      if (last_reg_rst_n) begin
        if (csr_ack === 1'b1 && last_csr_ack !== 1'b1 && csr_req !== 1'b1 && last_csr_req !== 1'b1)
          fail("csr_ack rose with no request");
        if (csr_ack !== 1'b1 && last_csr_ack === 1'b1 && csr_req === 1'b1 && last_csr_req === 1'b1)
          fail("csr_ack fell while csr_req was still high");
        if (csr_ack === 1'b1 && last_csr_ack === 1'b1 && csr_rdata !== last_csr_rdata)
          fail($sformatf("csr_rdata changed from %h to %h while csr_ack was high", last_csr_rdata, csr_rdata));
      end
    end
    last_reg_rst_n = reg_rst_n;
    last_csr_req = csr_req;
    last_csr_ack = csr_ack;
    last_csr_rdata = csr_rdata;
  end

  // REGISTER MASTER
  // The master drives a fifth of a reg_clk period after the edge, because a sequence process has no
  // nonblocking update order against the design's registers in every simulator. An access ends early, with
  // done clear, when reg_rst_n is seen low: the register reset cancels it.
  task automatic csr_drive(logic request, logic write, logic [7:0] address, logic [31:0] data);
    #(reg_period_ns * 0.2);
    csr_req = request;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
  endtask

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = 'x;
    @(posedge reg_clk);
    if (!reg_rst_n) return;
    csr_drive(1'b1, write, address, data);
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        csr_drive(1'b0, write, address, data);
        return;
      end
      if (csr_ack === 1'b1) break;
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register %s of %h: no acknowledge", write ? "write" : "read", address));
        csr_drive(1'b0, write, address, data);
        return;
      end
    end
    read_data = csr_rdata;
    done = 1'b1;
    csr_drive(1'b0, write, address, data);
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || csr_ack === 1'b0) break;
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register access to %h: csr_ack never fell", address));
        return;
      end
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    csr_access(1'b1, address, data, ignored, done);
    if (!done) fail($sformatf("register write of %h was not completed", address));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit done;
    csr_access(1'b0, address, '0, data, done);
    if (!done) fail($sformatf("register read of %h was not completed", address));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %h (%s) reads %h, expected %h", address, what, data, expected));
  endtask

  // SEQUENCE HELPERS
  longint cycle_limit = 200000;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (in_flight.size() > 0 && cycle - last_progress > 20000) begin
      fail("watchdog: no result for 20000 cycles");
      foreach (in_flight[tag])
        $display("  in flight: ray %0d line %0d slot %0d, %0d hit returns to come",
                 tag, in_flight[tag].line, in_flight[tag].slot, in_flight[tag].leaves_out);
      finish_run();
    end
  end

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic offer_rays(int first, int count);
    for (int i = 0; i < count; i++) source_queue.push_back((first + i) % ray_count);
  endtask

  function automatic bit bench_idle();
    bit pending;
    pending = 1'b0;
    for (int port = 0; port < 2; port++) if (hit_pending[port].size() > 0 || hit_valid[port]) pending = 1'b1;
    return source_queue.size() == 0 && !ray_in_valid && in_flight.size() == 0 && !pending;
  endfunction

  task automatic drain();
    last_progress = cycle;
    while (!bench_idle()) @(posedge clk);
    wait_clk(4);
  endtask

  task automatic pause_offers();
    offer_enable = 1'b0;
    while (ray_in_valid) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic resume_offers();
    offer_enable = 1'b1;
  endtask

  // The scene registers are written with the ray port idle, so that every ray's copy is known.
  task automatic set_scene(logic [23:0] base, logic [7:0] mask);
    pause_offers();
    reg_write(REG_SCENE_BASE, {8'h0, base});
    reg_write(REG_SCENE_MASK, {24'h0, mask});
    scene_base_now = base;
    scene_mask_now = mask;
    scene_allowed_now = mask;
    resume_offers();
  endtask

  task automatic configure_set();
    if (set_base != 0 || set_mask != 8'hFF) set_scene(set_base, set_mask);
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    reg_read(REG_RAY_COUNT, value);
    if (value != 32'(results_taken))
      fail($sformatf("%s: RAY_COUNT %0d, results taken %0d", when, value, results_taken));
    reg_read(REG_NODE_COUNT, value);
    if (value != 32'(nodes_taken))
      fail($sformatf("%s: NODE_COUNT %0d, node returns taken %0d", when, value, nodes_taken));
    reg_read(REG_LEAF_COUNT, value);
    if (value != 32'(leaves_taken))
      fail($sformatf("%s: LEAF_COUNT %0d, leaf requests taken %0d", when, value, leaves_taken));
    reg_read(REG_IN_FLIGHT, value);
    if (value != 32'(in_flight.size()))
      fail($sformatf("%s: IN_FLIGHT %0d, bench counts %0d", when, value, in_flight.size()));
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    #(clk_period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int cycles);
    #(reg_period_ns * 0.45);
    reg_rst_n = 1'b0;
    #(reg_period_ns * cycles);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!core_ready) @(posedge clk);
  endtask

  task automatic finish_run();
    int pending;
    pending = 0;
    for (int port = 0; port < 2; port++) pending += hit_pending[port].size() + (hit_valid[port] ? 1 : 0);
    if (in_flight.size() != 0) begin
      fail($sformatf("%0d rays have no result at the end of the run", in_flight.size()));
      foreach (in_flight[tag]) $display("  ray %0d line %0d slot %0d", tag, in_flight[tag].line, in_flight[tag].slot);
    end
    if (pending != 0) fail($sformatf("%0d hit returns were never taken", pending));
    $display("run %s: %0d rays accepted, %0d lost to core reset, %0d node returns, %0d leaf requests, %0d cycles",
             test_name, rays_accepted, rays_lost, nodes_taken, leaves_taken, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // RUNS
  task automatic run_workload();
    real rate;
    real leaf_rate;
    real spread;
    longint tile_min;
    longint tile_max;
    int warm;

    load_set("workload");
    configure_set();
    warm = 2 * (NUM_RAYS + 1);
    if (ray_count < 4 * warm) fail($sformatf("workload set has %0d rays, too few to reach a steady state", ray_count));
    peak_open = 1'b1;
    offer_rays(0, ray_count);
    while (rays_accepted < warm) @(posedge clk);
    window_open = 1'b1;
    window_start = cycle;
    while (source_queue.size() > 0 || ray_in_valid) @(posedge clk);
    window_open = 1'b0;
    window_end = cycle;
    drain();
    peak_open = 1'b0;

    rate = real'(window_nodes) / real'(window_end - window_start);
    leaf_rate = (window_nodes == 0) ? 0.0 : real'(window_leaves) / real'(window_nodes);
    tile_min = window_tile_nodes[0];
    tile_max = window_tile_nodes[0];
    for (int tile = 1; tile < NUM_TILES; tile++) begin
      if (window_tile_nodes[tile] < tile_min) tile_min = window_tile_nodes[tile];
      if (window_tile_nodes[tile] > tile_max) tile_max = window_tile_nodes[tile];
    end
    spread = (window_nodes == 0) ? 0.0 : real'(tile_max - tile_min) * NUM_TILES / real'(window_nodes);
    $display("window: cycles %0d to %0d, %0d node returns, %0d leaf requests", window_start, window_end,
             window_nodes, window_leaves);
    for (int port = 0; port < NUM_NODE_PORTS; port++)
      $display("  node port %0d: %0d returns (tile %0d %0d, tile %0d %0d)", port, window_port_nodes[port],
               2 * port, window_tile_nodes[2 * port], 2 * port + 1, window_tile_nodes[2 * port + 1]);
    $display("peak window: %0d cycles to cycle %0d, %0d node returns, %0d culling hit returns", peak_cycles,
             peak_end, peak_returns, peak_culls);
    if (peak_cycles < PEAK_MIN_CYCLES)
      fail($sformatf("longest stretch with every node port returning while hits cull is %0d cycles, below %0d",
                     peak_cycles, PEAK_MIN_CYCLES));
    $display("FIGURE peak_from_ns %0.3f", peak_from);
    $display("FIGURE peak_to_ns %0.3f", peak_to);
    $display("FIGURE peak_cycles %0d", peak_cycles);
    $display("FIGURE peak_node_returns_per_cycle %0.3f", (peak_cycles == 0) ? 0.0 : real'(peak_returns) / real'(peak_cycles));
    $display("FIGURE peak_culling_hits %0d", peak_culls);
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * clk_period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(window_end) * clk_period_ns);
    $display("FIGURE leaf_requests_per_node_test %0.3f", leaf_rate);
    $display("FIGURE tile_node_test_spread %0.3f", spread);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE node_tests_per_cycle %0.3f", rate);
    check_counters("workload end");
    if (rate < 3.0) fail($sformatf("%0.3f node tests per cycle, below the specification's 3.0", rate));
  endtask

  task automatic run_deep();
    logic [31:0] restarts;
    load_set("deep");
    configure_set();
    offer_rays(0, ray_count);
    drain();
    reg_read(REG_RESTART_COUNT, restarts);
    $display("deep: RESTART_COUNT %0d", restarts);
    if (restarts == 0) fail("RESTART_COUNT is zero after the deep set");
    check_counters("deep end");
  endtask

  task automatic run_plain(string set_name);
    load_set(set_name);
    configure_set();
    offer_rays(0, ray_count);
    drain();
    check_counters({set_name, " end"});
  endtask

  task automatic load_walks();
    int at;
    for (int i = 0; i < 2; i++) walks[i] = 'x;
    $readmemh({case_dir, "/walks.hex"}, walks, 0, 0);
    if ($isunknown(walks[0]) || walks[0] > WALK_MAX || walks[0] < 2) begin
      fail($sformatf("case set %s: walks.hex missing or too long", case_dir));
      finish_run();
    end
    $readmemh({case_dir, "/walks.hex"}, walks, 0, int'(walks[0]) - 1);
    at = 1;
    for (int line = 0; line < ray_count; line++) begin
      walk_at[line] = at;
      at++;
      for (int tile = 0; tile < NUM_TILES && at + 1 < int'(walks[0]); tile++)
        at += 2 + int'(walks[at][15:0]) + int'(walks[at + 1]);
    end
    if (at != int'(walks[0])) begin
      fail($sformatf("case set %s: walks.hex holds %0d words, its rays %0d", case_dir, walks[0], at));
      finish_run();
    end
  endtask

  task automatic check_walk_counters(string when);
    logic [31:0] value;
    reg_read(REG_NODE_COUNT, value);
    if (value != 32'(nodes_taken))
      fail($sformatf("%s: NODE_COUNT %0d, node returns taken %0d", when, value, nodes_taken));
    reg_read(REG_RESTART_COUNT, value);
    if (value != 32'(restarts_expected))
      fail($sformatf("%s: RESTART_COUNT %0d, the walks restart %0d times", when, value, restarts_expected));
  endtask

  // Slots are taken lowest first, so rays walked one at a time would all use slot 0. Fillers accepted with
  // every tile masked off hold the lower slots, with their results held, while the exact ray walks above them.
  task automatic hold_slots(int line, int fillers);
    longint accepted_before;
    if (fillers == 0) return;
    pause_offers();
    reg_write(REG_SCENE_MASK, 32'h0);
    scene_mask_now = 8'h00;
    scene_allowed_now = 8'h00;
    filler_mode = 1'b1;
    resume_offers();
    accepted_before = rays_accepted;
    for (int i = 0; i < fillers; i++) source_queue.push_back(line);
    while (rays_accepted < accepted_before + fillers) @(posedge clk);
    pause_offers();
    reg_write(REG_SCENE_MASK, {24'h0, set_mask});
    scene_mask_now = set_mask;
    scene_allowed_now = set_mask;
    filler_mode = 1'b0;
    resume_offers();
  endtask

  task automatic place_in_slot(int line, int fillers);
    result_hold = 1'b1;
    hold_slots(line, fillers);
    source_queue.push_back(line);
    while (!exact_walk_complete()) @(posedge clk);
    wait_clk(40);
    result_hold = 1'b0;
    drain();
  endtask

  task automatic lane_test(bit single, int first_line, int second_line, int fillers);
    longint started;
    result_hold = 1'b1;
    hold_slots(first_line, fillers);
    pair_single = single;
    pair_accepted = 0;
    pair_holding[0] = 1'b0;
    pair_holding[1] = 1'b0;
    pair_done = 1'b0;
    pair_together = 1'b0;
    pair_hit_cycle = -1;
    pair_active = 1'b1;
    source_queue.push_back(first_line);
    if (!single) source_queue.push_back(second_line);
    started = cycle;
    while (!pair_done && cycle - started < 3000) @(posedge clk);
    wait_clk(PAIR_QUIET + 60);
    result_hold = 1'b0;
    drain();
    pair_active = 1'b0;
  endtask

  // A ray alone gets distance 0 on one port only, at its first leaf request there, while the other port's
  // returns stay found clear. That lane alone must lower the bound, so the walk ends as after a pair.
  task automatic lone_test(int line, int fillers, int port);
    longint started;
    result_hold = 1'b1;
    hold_slots(line, fillers);
    lone_port = port;
    lone_tag = -1;
    lone_sent = 1'b0;
    pair_together = 1'b1;
    pair_hit_cycle = -1;
    lone_active = 1'b1;
    source_queue.push_back(line);
    started = cycle;
    while (pair_hit_cycle < 0 && cycle - started < 3000) @(posedge clk);
    wait_clk(PAIR_QUIET + 60);
    result_hold = 1'b0;
    drain();
    lone_active = 1'b0;
    pair_together = 1'b0;
  endtask

  // A tile serves its waiting contexts round robin (tile note, section Context states). Eight rays, each in its
  // own copy of the scene so that a node request names its slot, take slots 0 to 7 in order while the cache
  // returns nothing, so every walking tile picks its contexts 0 to 7 and last picked context 7. The cache then
  // stops taking requests and returns the roots. The first next nodes go straight to the registers on the
  // way to the cache, in slot order, and the rest wait. When the cache takes requests again, the turn
  // after context 7 wraps to the lowest waiting one, so each tile must issue its contexts in ascending
  // order. One tile of every port walks, so its eight roots fit the port's eight outstanding requests.
  task automatic turn_test(int first_line, logic [7:0] mask);
    int tiles_waiting;
    result_hold = 1'b1;
    node_hold = 1'b1;
    turn_slot.delete();
    turns_accepted = 0;
    turns_active = 1'b1;
    for (int slot = 0; slot < NUM_RAYS; slot++) begin
      set_scene(set_base + TURN_COPY * 24'(slot), mask);
      source_queue.push_back((first_line + slot) % ray_count);
      while (turns_accepted <= slot) @(posedge clk);
    end
    while (node_queue[0].size() + node_queue[1].size() + node_queue[2].size() + node_queue[3].size()
           < NUM_NODE_PORTS * NUM_RAYS) @(posedge clk);
    node_ready_percent = 0;
    wait_clk(2);
    node_hold = 1'b0;
    wait_clk(80);
    for (int tile = 0; tile < NUM_TILES; tile++) turn_order[tile].delete();
    turns_recording = 1'b1;
    node_ready_percent = 100;
    wait_clk(60);
    turns_recording = 1'b0;
    tiles_waiting = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (!mask[tile]) continue;
      if (turn_order[tile].size() != NUM_RAYS)
        fail($sformatf("turns: tile %0d issued %0d of its %0d contexts after the stall", tile,
                       turn_order[tile].size(), NUM_RAYS));
      for (int i = 1; i < turn_order[tile].size(); i++)
        if (turn_order[tile][i] <= turn_order[tile][i - 1])
          fail($sformatf("turns: tile %0d issued context %0d after context %0d, not round robin from context 7",
                         tile, turn_order[tile][i], turn_order[tile][i - 1]));
      tiles_waiting++;
    end
    turns_active = 1'b0;
    result_hold = 1'b0;
    drain();
    set_scene(set_base, set_mask);
    $display("exact: contexts issued in turn after a stall in %0d tiles (mask %h)", tiles_waiting, mask);
  endtask

  // The next ray is offered once every request of this walk has been seen and every node has returned,
  // because node returns are credited to the ray that walks.
  task automatic walk_next(int line);
    longint accepted_before;
    accepted_before = rays_accepted;
    source_queue.push_back(line);
    while (rays_accepted == accepted_before) @(posedge clk);
    while (exact_tag >= 0 && (!exact_walk_complete() || node_queue[0].size() + node_queue[1].size()
                                + node_queue[2].size() + node_queue[3].size() > 0)) @(posedge clk);
  endtask

  task automatic load_culls();
    for (int i = 0; i < 2; i++) culls[i] = 'x;
    $readmemh({case_dir, "/culls.hex"}, culls, 0, 0);
    if ($isunknown(culls[0]) || culls[0] != 32'(1 + 3 * ray_count)) begin
      fail($sformatf("case set %s: culls.hex missing or not three words a ray", case_dir));
      finish_run();
    end
    $readmemh({case_dir, "/culls.hex"}, culls, 0, int'(culls[0]) - 1);
  endtask

  // Each ray walks alone with one return timed between a pop choice and its use. RESTART_COUNT is read
  // after every ray, since the walk then leaves its list: a restart shows that the pop was lost.
  task automatic walk_pops();
    logic [31:0] restarts;
    load_set("pops");
    if (ray_count > (CULL_MAX - 1) / 3) fail("pops set: too many rays for the bench's cull list");
    load_walks();
    load_culls();
    set_scene(set_base, set_mask);
    cull_mode = 1'b1;
    for (int line = 0; line < ray_count; line++) begin
      source_queue.push_back(line);
      drain();
      reg_read(REG_RESTART_COUNT, restarts);
      if (cull_timed && 64'(restarts) > restarts_expected) lost_pops++;
      else if (64'(restarts) != restarts_expected)
        fail($sformatf("pops ray %0d: RESTART_COUNT %0d, expected %0d", line, restarts, restarts_expected));
      restarts_expected = 64'(restarts);
    end
    cull_mode = 1'b0;
    check_walk_counters("after the rays of pops");
    $display("exact: %0d pops rays, %0d returns timed, %0d restarts after a lost pop by cycle %0d", ray_count,
             cull_tests, lost_pops, cycle);
    if (lost_pops < (ray_count - 1) / 2) fail("too few timed returns took away a chosen pop");
  endtask

  // Each ray walks alone in the slot of its number, with one found return that culls between two steps. The
  // walks are listed with that bound, so every request is compared.
  task automatic walk_bounds(string set_name = "bounds", int port = -1);
    load_set(set_name);
    if (ray_count > (CULL_MAX - 1) / 3) fail({set_name, " set: too many rays for the bench's cull list"});
    load_walks();
    load_culls();
    set_scene(set_base, set_mask);
    node_ready_percent = 100;
    bound_mode = 1'b1;
    bound_port = port;
    cull_tests = 0;
    for (int line = 0; line < ray_count; line++) begin
      place_in_slot(line, line % NUM_RAYS);
      if (line % 8 == 7) check_walk_counters($sformatf("after %0d rays of %s", line + 1, set_name));
    end
    bound_mode = 1'b0;
    bound_port = -1;
    node_ready_percent = 70;
    check_walk_counters({"after the rays of ", set_name});
    $display("exact: %0d %s rays, %0d returns culled between two steps by cycle %0d, RESTART_COUNT %0d",
             ray_count, set_name, cull_tests, cycle, restarts_expected);
    if (cull_tests != ray_count) fail($sformatf("a %s ray made no leaf request before its step", set_name));
  endtask

  // Rays of the set that are not pair rays, each alone, every third one above fillers if asked.
  task automatic walk_alone(string set_name, bit move_slots);
    int walked;
    load_set(set_name);
    load_walks();
    set_scene(set_base, set_mask);
    walked = 0;
    for (int line = 0; line < ray_count; line++) begin
      if (walks[walk_at[line]][0]) continue;
      if (move_slots && walked % 3 == 1) begin
        drain();
        place_in_slot(line, 1 + (walked / 3) % (NUM_RAYS - 1));
      end else begin
        walk_next(line);
      end
      walked++;
      if (walked % 8 == 0) begin
        check_walk_counters($sformatf("after %0d rays of %s", walked, set_name));
      end
    end
    drain();
    check_walk_counters({"after the rays of ", set_name});
    $display("exact: %0d rays of %s walked alone by cycle %0d, RESTART_COUNT %0d", walked, set_name, cycle,
             restarts_expected);
  endtask

  task automatic run_exact();
    int pair_lines [$];
    int slots;
    logic [31:0] restarts;
    string alone_sets [8] = '{"faces", "far", "", "trail", "stack", "", "saturation", "exact"};

    exact_mode = 1'b1;
    node_ready_percent = 70;
    leaf_ready_percent = 45;
    // One call site for each step, so that the simulator builds each step's code once.
    for (int step = 0; step < 8; step++)
      case (step)
        2: walk_pops();
        5: walk_bounds();
        default: walk_alone(alone_sets[step], step > 2);
      endcase
    for (int line = 0; line < ray_count; line++) if (walks[walk_at[line]][0]) pair_lines.push_back(line);
    leaf_ready_percent = 25;

    // Two found returns in one cycle. A ray alone gets distance 0 on one port and a far hit on the other, so
    // its bound must take the lower lane. Two rays both get distance 0. The slots are moved by fillers.
    for (int i = 0; i < pair_lines.size(); i++) begin
      pair_port_distance[i % 2] = PAIR_FAR;
      pair_port_distance[1 - i % 2] = 32'h0;
      lane_test(1'b1, pair_lines[i], pair_lines[i], i % NUM_RAYS);
      if (pair_together) singles_together++;
    end
    pair_port_distance[0] = 32'h0;
    pair_port_distance[1] = 32'h0;
    for (int i = 0; i + 1 < pair_lines.size(); i += 2) begin
      lane_test(1'b0, pair_lines[i], pair_lines[i + 1], (i + 1) % (NUM_RAYS - 1));
      if (pair_together) pairs_together++;
    end
    $display("exact: returns in one cycle for %0d of %0d single rays and %0d of %0d pairs", singles_together,
             pair_lines.size(), pairs_together, pair_lines.size() / 2);
    if (singles_together < pair_lines.size() / 2 || pairs_together < pair_lines.size() / 4)
      fail("too few lane tests had both returns in one cycle");

    // One lane alone, in every slot on both ports. The lanes set makes its first leaf requests at the root,
    // so the return culls while every tile still has its subtree to walk.
    load_set("lanes");
    load_walks();
    set_scene(set_base, set_mask);
    leaf_ready_percent = 100;
    pair_lines.delete();
    for (int line = 0; line < ray_count; line++) if (walks[walk_at[line]][0]) pair_lines.push_back(line);
    for (int slot = 0; slot < NUM_RAYS; slot++)
      for (int port = 0; port < 2; port++)
        lone_test(pair_lines[(2 * slot + port) % pair_lines.size()], slot, port);
    $display("exact: %0d of %0d returns on one lane alone", lones_sent, 2 * NUM_RAYS);
    if (lones_sent < 2 * NUM_RAYS) fail("a ray had no leaf request on the port of its lone return");
    turn_test(0, 8'h55);
    turn_test(4, 8'hAA);

    // The lane tests restart wherever their cull takes a chosen pop, so the count starts afresh here.
    reg_read(REG_RESTART_COUNT, restarts);
    restarts_expected = 64'(restarts);

    // A bound that ties with an entry's odd code, on hit port 1 alone
    walk_bounds("ties", 1);

    // Rays that start inside a child, whose entry is then t_min
    walk_alone("inside", 1'b0);
    slots = 0;
    for (int slot = 0; slot < NUM_RAYS; slot++) slots += slot_used[slot];
    $display("exact: %0d slots used", slots);
    check_counters("exact end");
  endtask

  task automatic run_stalls();
    load_set("workload");
    configure_set();
    offer_percent = 60;
    result_percent = 50;
    node_ready_percent = 60;
    node_latency_extra = 24;
    hit_latency_extra = 16;
    leaf_ready_percent = 70;
    leaf_stalls = 1'b1;
    offer_rays(0, (ray_count < 160) ? ray_count : 160);
    drain();
    check_counters("stalls end");
  endtask

  task automatic run_inflight_terminate();
    load_set("occlusion");
    configure_set();
    alternate_occlusion = 1'b1;
    terminate_earliest = 1'b1;
    node_latency_extra = 10;
    offer_rays(0, ray_count);
    drain();
    check_counters("inflight_terminate end");
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    logic [31:0] mask_read;
    bit status_done;
    bit status_seen;
    int polls_after;
    bit mask_done;
    int quiet_tile;
    int held_back [$];
    longint accepted_before;

    load_set("workload");
    configure_set();
    if (set_base != 0) fail("reset_core expects the workload set at scene base 0");
    offer_rays(0, 90);
    while (results_taken < 12) @(posedge clk);

    // STATUS is polled back to back from the assertion, because the specification bounds the delay of the
    // register domain's view only by the reset itself. The core is in reset for at least 16 clk cycles, longer
    // than one read, so a read must land inside it.
    status_seen = 1'b0;
    polls_after = 0;
    fork
      core_reset(16);
      begin
        while (rst_n) @(posedge clk);
        while (!status_seen && (!rst_n || !core_ready || polls_after < 4)) begin
          csr_access(1'b0, REG_STATUS, '0, status, status_done);
          if (status_done && status[0] === 1'b1) status_seen = 1'b1;
          if (rst_n && core_ready) polls_after++;
        end
      end
    join
    if (!status_seen) fail("STATUS.CORE_RESET never read 1 during a core reset of 16 cycles");
    wait_core_ready();
    repeat (4) @(posedge reg_clk);
    reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
    while (results_taken < 12) @(posedge clk);
    core_reset(16);

    // One ray is offered in the first cycle after rst_n rises, while a SCENE_MASK write started in the first
    // reg_clk cycle after it waits for the core. The tile turned off holds none of that ray's nearest hit, so
    // its result is the same under either mask.
    held_back = source_queue[1:$];
    source_queue = source_queue[0:0];
    quiet_tile = (nearest_tile(source_queue[0]) + 1) % NUM_TILES;
    accepted_before = rays_accepted;
    mask_done = 1'b0;
    fork
      begin
        reg_write(REG_SCENE_MASK, {24'h0, 8'hFF & ~(8'h1 << quiet_tile)});
        mask_done = 1'b1;
      end
    join_none
    @(posedge clk);
    #(clk_period_ns * 0.25);
    if (!ray_in_valid) fail("bench did not offer a ray in the first cycle after the core reset");
    while (rays_accepted == accepted_before || !mask_done) @(posedge clk);
    scene_mask_now = 8'hFF & ~(8'h1 << quiet_tile);
    scene_allowed_now = scene_mask_now;
    reg_read(REG_SCENE_MASK, mask_read);
    if (mask_read != {24'h0, scene_mask_now})
      fail($sformatf("SCENE_MASK reads %h after the write in the first cycle after core reset", mask_read));
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after core reset");
    reg_expect(REG_SCENE_BASE, 32'h0, "SCENE_BASE after core reset");
    foreach (held_back[i]) source_queue.push_back(held_back[i]);
    drain();
    check_counters("after core reset");
    set_scene(set_base, 8'hFF);
    offer_rays(90, 20);
    drain();
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    bit done;
    logic [31:0] read_data;
    longint results_at;

    load_set("workload");
    configure_set();
    offer_percent = 80;
    offer_rays(0, 120);
    while (results_taken < 10) @(posedge clk);

    for (int point = 0; point < 6; point++) begin
      // freeze RAY_COUNT, then let a register reset land inside a write to it
      result_hold = 1'b1;
      wait_clk(3);
      reg_write(REG_RAY_COUNT, 32'h1000 + point);
      fork
        csr_access(1'b1, REG_RAY_COUNT, 32'h2000 + point, read_data, done);
        begin
          @(posedge reg_clk);
          #(clk_period_ns * (point * 5 + 1));
          register_reset(4);
        end
      join
        csr_access(1'b0, REG_ID, '0, value, done);
      if (!done || value !== ID_VALUE)
        fail($sformatf("first access after register reset: ID reads %h", value));
      reg_read(REG_RAY_COUNT, value);
      if (value != 32'h1000 + point && value != 32'h2000 + point)
        fail($sformatf("RAY_COUNT reads %h after a write cut by register reset, expected %h or %h",
                       value, 32'h1000 + point, 32'h2000 + point));
      reg_write(REG_RAY_COUNT, 32'h3000 + point);
      results_at = results_taken;
      result_hold = 1'b0;
      wait_clk(150);
      result_hold = 1'b1;
      wait_clk(3);
      reg_expect(REG_RAY_COUNT, 32'(32'h3000 + point + (results_taken - results_at)), "RAY_COUNT after register reset");
      result_hold = 1'b0;
    end

    // reset with no access under way, then a core access in the first reg_clk cycle after it
    register_reset(4);
    csr_access(1'b0, REG_CONTROL, '0, value, done);
    if (!done || value !== 32'h1) fail($sformatf("first access after register reset: CONTROL reads %h", value));
    drain();
    if (rays_lost != 0) fail("rays lost during register resets");
    result_hold = 1'b0;
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [7:0] address;
    longint events_before;
    int tile_off;

    load_set("workload");

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL");
    reg_expect(REG_SCENE_BASE, 32'h0, "SCENE_BASE");
    reg_expect(REG_SCENE_MASK, 32'hFF, "SCENE_MASK");
    reg_expect(REG_IN_FLIGHT, 32'h0, "IN_FLIGHT");
    for (int counter = 0; counter < 4; counter++) reg_expect(REG_RAY_COUNT + 8'(counter), 32'h0, "counter");

    // widths and read-only registers
    intake_may_stop = 1'b1;
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL, unused bits");
    reg_write(REG_CONTROL, 32'h1);
    intake_may_stop = 1'b0;
    reg_expect(REG_CONTROL, 32'h1, "CONTROL");
    reg_write(REG_SCENE_BASE, 32'hFFFF_FFFF);
    reg_expect(REG_SCENE_BASE, 32'h00FF_FFFF, "SCENE_BASE, unused bits");
    reg_write(REG_SCENE_MASK, 32'hFFFF_FF5A);
    reg_expect(REG_SCENE_MASK, 32'h0000_005A, "SCENE_MASK, unused bits");
    for (int counter = 0; counter < 4; counter++) begin
      reg_write(REG_RAY_COUNT + 8'(counter), 32'hA5C3_0F00 + counter);
      reg_expect(REG_RAY_COUNT + 8'(counter), 32'hA5C3_0F00 + counter, "counter write");
      reg_write(REG_RAY_COUNT + 8'(counter), 32'h0);
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_IN_FLIGHT, 32'hF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_expect(REG_IN_FLIGHT, 32'h0, "IN_FLIGHT after a write");

    // unmapped addresses read 0 and their writes reach no register
    // every unmapped address next to a register, then one in each further row of 16
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (address inside {REG_ID, REG_STATUS, REG_CONTROL, REG_SCENE_BASE, REG_SCENE_MASK, REG_IN_FLIGHT,
                          REG_RAY_COUNT, REG_NODE_COUNT, REG_LEAF_COUNT, REG_RESTART_COUNT}) continue;
      if (a >= 8'h30 && a[3:0] != 4'hF && a != 8'h80) continue;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0, "unmapped address");
    end
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after unmapped writes");
    reg_expect(REG_SCENE_BASE, 32'h00FF_FFFF, "SCENE_BASE after unmapped writes");
    reg_expect(REG_SCENE_MASK, 32'h5A, "SCENE_MASK after unmapped writes");
    for (int counter = 0; counter < 4; counter++) reg_expect(REG_RAY_COUNT + 8'(counter), 32'h0, "counter");
    reg_write(REG_SCENE_BASE, {8'h0, set_base});
    reg_write(REG_SCENE_MASK, {24'h0, set_mask});
    scene_base_now = set_base;
    scene_mask_now = set_mask;
    scene_allowed_now = set_mask;

    // IN_FLIGHT with results held, up to the slots and the holding register
    result_hold = 1'b1;
    offer_rays(0, 3);
    while (rays_accepted < 3) @(posedge clk);
    wait_clk(20);
    reg_expect(REG_IN_FLIGHT, 32'd3, "IN_FLIGHT with three rays");
    offer_rays(3, 12);
    wait_clk(400);
    if (in_flight.size() != NUM_RAYS + 1)
      fail($sformatf("%0d rays accepted with results held, expected %0d", in_flight.size(), NUM_RAYS + 1));
    reg_expect(REG_IN_FLIGHT, 32'(NUM_RAYS + 1), "IN_FLIGHT when full");
    result_hold = 1'b0;
    drain();

    // INTAKE_EN clear stops intake
    pause_offers();
    intake_may_stop = 1'b1;
    reg_write(REG_CONTROL, 32'h0);
    intake_enabled = 1'b0;
    intake_may_stop = 1'b0;
    resume_offers();
    offer_rays(15, 4);
    wait_clk(300);
    intake_may_stop = 1'b1;
    intake_enabled = 1'b1;
    reg_write(REG_CONTROL, 32'h1);
    intake_may_stop = 1'b0;
    drain();
    check_counters("registers, after intake");

    // counter writes while the count runs: the result must lie between the written value and the events since
    for (int trial = 0; trial < 6; trial++) begin
      offer_rays(20 + 10 * trial, 10);
      wait_clk(40 + trial * 7);
      events_before = nodes_taken;
      reg_write(REG_NODE_COUNT, 32'h0100_0000 * (trial + 1));
      node_hold = 1'b1;
      wait_clk(4);
      reg_read(REG_NODE_COUNT, value);
      if (value < 32'h0100_0000 * (trial + 1) || value > 32'h0100_0000 * (trial + 1) + 32'(nodes_taken - events_before))
        fail($sformatf("NODE_COUNT %h after a write of %h with %0d returns since", value,
                       32'h0100_0000 * (trial + 1), nodes_taken - events_before));
      node_hold = 1'b0;
    end
    drain();
    reg_write(REG_NODE_COUNT, 32'(nodes_taken));
    check_counters("registers, after counter writes");

    // SCENE_MASK with one tile off
    tile_off = 3;
    set_scene(set_base, set_mask & ~(8'h1 << tile_off));
    offer_rays(100, 24);
    drain();
    set_scene(set_base, set_mask);

    // SCENE_BASE moved while rays walk: those in flight stay on the old copy
    node_latency_extra = 30;
    offer_rays(130, 6);
    while (in_flight.size() < 4) @(posedge clk);
    set_scene(set_base + COPY_SHIFT, set_mask);
    if (in_flight.size() == 0) fail("no ray was in flight across the SCENE_BASE write");
    offer_rays(140, 24);
    drain();
    node_latency_extra = 0;
    set_scene(set_base, set_mask);
    offer_rays(170, 8);
    drain();
    check_counters("registers end");
  endtask

  // Results are held whenever RAY_COUNT is read or written, so that its value is known. A write or read
  // repeated or created by a reset shows later as a count that does not follow the results taken.
  task automatic sweep_point(int kind, int offset, inout logic [31:0] counter);
    logic [31:0] value_b;
    logic [31:0] value;
    logic [31:0] read_back;
    bit write_done;
    bit read_done;
    bit core_hit;
    longint results_at;
    logic [31:0] since;

    value_b = 32'h00B0_0000 + 32'(kind * 4096 + offset);
    core_hit = kind != 1;
    write_done = 1'b0;
    read_done = 1'b0;
    fork
      begin
        csr_access(1'b1, REG_RAY_COUNT, value_b, value, write_done);
        if (write_done) csr_access(1'b0, REG_RAY_COUNT, '0, read_back, read_done);
      end
      begin
        @(posedge clk);
        repeat (offset) @(posedge clk);
        #(clk_period_ns * 0.3);
        fork
          if (kind != 1) begin
            rst_n = 1'b0;
            #(clk_period_ns * 16);
            rst_n = 1'b1;
          end
          if (kind != 0) begin
            reg_rst_n = 1'b0;
            #(reg_period_ns * 4);
            reg_rst_n = 1'b1;
          end
        join
      end
    join
    wait_core_ready();

    if (read_done && read_back != value_b && !(core_hit && read_back == 32'h0))
      fail($sformatf("reset sweep %0d/%0d: RAY_COUNT read %h during the transfer, written %h", kind, offset,
                     read_back, value_b));
    // A single read after the burst checks both the value that the reset left and the count since.
    results_at = results_taken;
    result_hold = 1'b0;
    while (results_taken < results_at + 2) @(posedge clk);
    result_hold = 1'b1;
    wait_clk(3);
    since = 32'(results_taken - results_at);
    reg_read(REG_RAY_COUNT, value);
    if (core_hit ? (value != since && value != value_b + since)
                 : (value != counter + since && value != value_b + since))
      fail($sformatf("reset sweep %0d/%0d: RAY_COUNT %h after the reset and %0d results, held %h before a write of %h",
                     kind, offset, value, since, counter, value_b));
    counter = value;
  endtask

  task automatic run_reset_sweep();
    longint start;
    int span;
    logic [31:0] value;
    logic [31:0] counter;

    // The edge set's short walks keep the burst after each core reset short.
    load_set("edge");
    configure_set();
    offer_percent = 70;
    result_percent = 80;
    node_latency_extra = 4;
    offer_rays(0, ray_count);
    while (results_taken < 8) @(posedge clk);

    // length of a counter write and read between the clocks, in clk cycles
    result_hold = 1'b1;
    wait_clk(3);
    start = cycle;
    reg_write(REG_RAY_COUNT, 32'h0);
    reg_read(REG_RAY_COUNT, value);
    span = int'(cycle - start) + 2;
    $display("reset sweep: transfer span %0d clk cycles", span);

    reg_write(REG_RAY_COUNT, 32'h00A0_0000);
    counter = 32'h00A0_0000;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < span; offset++) begin
        if (source_queue.size() < 20) offer_rays(int'(issue_count % ray_count), 40);
        sweep_point(kind, offset, counter);
      end
    result_hold = 1'b0;
    source_queue.delete();
    drain();
  endtask

  // MAIN
  bit runs_start = 1'b0;

  initial begin
    for (int slot = 0; slot < 16; slot++) slot_owner[slot] = -1;
    for (int port = 0; port < 4; port++) node_outstanding[port] = 0;
    for (int tag = 0; tag < TAG_SPACE; tag++) tag_used[tag] = 1'b0;
    #0.01;
    spare_tag = RAY_MAX;
    $display("run %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns", test_name, seed, clk_period_ns, reg_period_ns);

    // Both resets fall before the first clock edge and are held past their minimum lengths. They start high,
    // because a reset that is low from time 0 has no falling edge, so the synchronizer stages keep their start
    // value (unknown, or random) until the first edge of their clock.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reg_period_ns * 6);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_core_ready();
    repeat (2) @(posedge reg_clk);

    // Each run is an initial block of its own (below), so that the simulator builds each as a
    // process of its own, not as one process with every run in it.
    if (!(test_name inside {"workload", "deep", "occlusion", "edge", "stalls", "inflight_terminate", "reset_core", "reset_reg", "reset_sweep", "registers", "exact"}))
    begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    runs_start = 1'b1;
  end

  // RUNS

  initial begin
    wait (runs_start);
    if (test_name == "workload") begin
      cycle_limit = 120000;
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "deep") begin
      cycle_limit = 80000;
      run_deep();
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "occlusion") begin
      cycle_limit = 60000;
      run_plain("occlusion");
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "edge") begin
      cycle_limit = 60000;
      run_plain("edge");
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "stalls") begin
      cycle_limit = 120000;
      run_stalls();
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "inflight_terminate") begin
      cycle_limit = 60000;
      run_inflight_terminate();
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "reset_core") begin
      cycle_limit = 60000;
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "reset_reg") begin
      cycle_limit = 80000;
      run_reset_reg();
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "reset_sweep") begin
      cycle_limit = 200000;
      run_reset_sweep();
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "registers") begin
      cycle_limit = 100000;
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (runs_start);
    if (test_name == "exact") begin
      cycle_limit = 120000;
      run_exact();
      finish_run();
    end
  end

endmodule
