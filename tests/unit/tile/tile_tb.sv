// Tile-level testbench: plays the top around one rtu_tile and checks its walks.
module tile_tb;
  import rtu_pkg::*;

  // SETTINGS
  int seed = 1;
  string phase = "walk";
  int ray_count = 200;
  int rays_in_flight = NUM_RAYS;
  int min_latency = 3;
  int max_latency = 8;
  int request_ready_pct = 85;
  int leaf_ready_pct = 70;
  int hit_pct = 0;
  int terminate_pct = 0;
  int walk_pct = 100;
  int scene_depth = 6;
  bit deep_scene = 0;
  bit reset_test = 0;
  int rays_lost = 0;
  int reset_edges = 0;

  localparam int REGION_SHIFT = 18;
  localparam int TILE_ID = 5;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ray_valid = 1'b0;
  logic [1:0] ray_beat = '0;
  logic [3:0] ray_slot = '0;
  logic ray_epoch = 1'b0;
  logic [63:0] ray_data = '0;
  logic ray_walk = 1'b0;
  logic [1:0] bound_valid = '0;
  logic [7:0] bound_slot = '0;
  logic [1:0] bound_epoch = '0;
  logic [31:0] bound_value = '0;
  logic [1:0] bound_terminate = '0;
  logic node_req_valid;
  logic node_req_ready = 1'b0;
  logic [23:0] node_req_index;
  logic node_rsp_valid = 1'b0;
  logic [319:0] node_rsp_data = '0;
  logic leaf_valid;
  logic leaf_ready = 1'b0;
  logic leaf_done;
  logic [3:0] leaf_slot;
  logic leaf_epoch;
  logic [23:0] leaf_index;
  logic restart;
  logic [3:0] scan_out;

  always #5 clk = ~clk;

  rtu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .tile_id(3'(TILE_ID)),
    .ray_valid(ray_valid),
    .ray_beat(ray_beat),
    .ray_slot(ray_slot),
    .ray_epoch(ray_epoch),
    .ray_data(ray_data),
    .ray_walk(ray_walk),
    .bound_valid(bound_valid),
    .bound_slot(bound_slot),
    .bound_epoch(bound_epoch),
    .bound_value(bound_value),
    .bound_terminate(bound_terminate),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_index(node_req_index),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_data(node_rsp_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_done(leaf_done),
    .leaf_slot(leaf_slot),
    .leaf_epoch(leaf_epoch),
    .leaf_index(leaf_index),
    .restart(restart)
  );

  // FLOATING POINT FUNCTIONS
  function automatic real pow2(input int n);
    real r;
    r = 1.0;
    if (n >= 0) for (int i = 0; i < n; i++) r = r * 2.0;
    else for (int i = 0; i < -n; i++) r = r / 2.0;
    return r;
  endfunction

  function automatic real f32(input logic [31:0] b);
    real m;
    if (b[30:23] == 8'd0) return 0.0;
    m = (1.0 + real'(b[22:0]) / 8388608.0) * pow2(int'(b[30:23]) - 127);
    return b[31] ? -m : m;
  endfunction

  // FP32 bits of x, rounded toward zero
  function automatic logic [31:0] to_f32(input real x);
    logic [63:0] d;
    int e;
    if (x == 0.0) return 32'd0;
    d = $realtobits(x);
    e = int'(d[62:52]) - 1023 + 127;
    if (e < 1) return {d[63], 31'd0};
    if (e > 254) return {d[63], 8'hFE, 23'h7FFFFF};
    return {d[63], e[7:0], d[51:29]};
  endfunction

  function automatic logic [15:0] code_down(input real x);
    logic [31:0] b;
    if (x <= 0.0) return 16'd0;
    b = to_f32(x);
    return b[30:15];
  endfunction

  function automatic logic [15:0] code_up(input real x);
    logic [31:0] b;
    if (x <= 0.0) return 16'd0;
    b = to_f32(x);
    if (f32({1'b0, b[30:15], 15'd0}) < x) return b[30:15] + 16'd1;
    return b[30:15];
  endfunction

  function automatic real code_value(input logic [15:0] c);
    return f32({1'b0, c, 15'd0});
  endfunction

  function automatic real urand();
    return real'($urandom % 1000000) / 1000000.0;
  endfunction

  // SCENE
  logic [319:0] node_mem [int];
  real leaf_lo [int];   // keyed by 3 x index + axis
  real leaf_hi [int];

  logic [319:0] local_node [int];
  real local_leaf_lo [int];
  real local_leaf_hi [int];
  int local_root;

  // Child box of node n on one axis, as the node encodes it.
  function automatic real child_lo(input logic [319:0] n, input int k, input int a);
    return f32({n[NODE_ORIGIN_LSB + 24*a +: 24], 8'd0})
           + real'(n[NODE_PLANE_LSB + 8*(6*k + 2*a) +: 8]) * pow2(int'(n[NODE_EXP_LSB + 8*a +: 8]) - 127);
  endfunction

  function automatic real child_hi(input logic [319:0] n, input int k, input int a);
    return f32({n[NODE_ORIGIN_LSB + 24*a +: 24], 8'd0})
           + real'(n[NODE_PLANE_LSB + 8*(6*k + 2*a + 1) +: 8]) * pow2(int'(n[NODE_EXP_LSB + 8*a +: 8]) - 127);
  endfunction

  // Builds one scene in local indices, breadth first; root at local index TILE_ID.
  task automatic build_scene();
    int work_index [$];
    int work_depth [$];
    int work_spine [$];
    real work_lo [$];
    real work_hi [$];
    int next_free;
    local_node.delete();
    local_leaf_lo.delete();
    local_leaf_hi.delete();
    local_root = TILE_ID;
    next_free = 16;
    work_index.push_back(local_root);
    work_depth.push_back(0);
    work_spine.push_back(1);
    for (int a = 0; a < 3; a++) begin
      work_lo.push_back(10.0 + 2.0 * urand());
      work_hi.push_back(90.0 - 2.0 * urand());
    end
    while (work_index.size() != 0) begin
      int index;
      int depth;
      int spine;
      real lo [3];
      real hi [3];
      real origin [3];
      int exponent [3];
      logic [319:0] n;
      int base;
      int spine_child;
      index = work_index.pop_front();
      depth = work_depth.pop_front();
      spine = work_spine.pop_front();
      for (int a = 0; a < 3; a++) begin
        lo[a] = work_lo.pop_front();
        hi[a] = work_hi.pop_front();
      end
      n = '0;
      for (int a = 0; a < 3; a++) begin
        logic [31:0] ob;
        int e;
        ob = to_f32(lo[a]);
        n[NODE_ORIGIN_LSB + 24*a +: 24] = ob[31:8];
        origin[a] = f32({ob[31:8], 8'd0});
        e = 0;
        while (pow2(e) * 255.0 < hi[a] - origin[a]) e++;
        while (e > -20 && pow2(e - 1) * 255.0 >= hi[a] - origin[a]) e--;
        exponent[a] = e;
        n[NODE_EXP_LSB + 8*a +: 8] = 8'(e + 127);
      end
      base = next_free;
      next_free += 4;
      n[NODE_BASE_LSB +: 24] = 24'(base);
      spine_child = $urandom % 4;
      for (int k = 0; k < 4; k++) begin
        logic [1:0] kind;
        int roll;
        roll = $urandom % 100;
        if (deep_scene) begin
          if (spine != 0) kind = (depth < scene_depth) ? KIND_INTERNAL : KIND_LEAF;
          else kind = (roll < 70) ? KIND_LEAF : KIND_EMPTY;
        end else if (depth >= scene_depth) begin
          kind = (roll < 75) ? KIND_LEAF : KIND_EMPTY;
        end else begin
          kind = (roll < 55) ? KIND_INTERNAL : (roll < 90) ? KIND_LEAF : KIND_EMPTY;
        end
        if (kind == KIND_INTERNAL && spine == 0) kind = KIND_LEAF;
        n[NODE_KIND_LSB + 2*k +: 2] = kind;
        for (int a = 0; a < 3; a++) begin
          real span;
          real c_lo;
          real c_hi;
          int q_lo;
          int q_hi;
          span = hi[a] - lo[a];
          if (deep_scene && spine != 0) begin
            c_lo = lo[a] + span * 0.15 * urand();
            c_hi = hi[a] - span * 0.15 * urand();
          end else begin
            c_lo = lo[a] + span * 0.4 * urand();
            c_hi = c_lo + (hi[a] - c_lo) * (0.5 + 0.5 * urand());
          end
          q_lo = int'($floor((c_lo - origin[a]) / pow2(exponent[a])));
          q_hi = int'($ceil((c_hi - origin[a]) / pow2(exponent[a])));
          if (q_lo < 0) q_lo = 0;
          if (q_hi > 255) q_hi = 255;
          if (q_hi < q_lo) q_hi = q_lo;
          n[NODE_PLANE_LSB + 8*(6*k + 2*a) +: 8] = 8'(q_lo);
          n[NODE_PLANE_LSB + 8*(6*k + 2*a + 1) +: 8] = 8'(q_hi);
        end
        if (kind == KIND_INTERNAL) begin
          work_index.push_back(base + k);
          work_depth.push_back(depth + 1);
          work_spine.push_back((!deep_scene || k == spine_child) ? 1 : 0);
          for (int a = 0; a < 3; a++) begin
            work_lo.push_back(child_lo(n, k, a));
            work_hi.push_back(child_hi(n, k, a));
          end
        end else if (kind == KIND_LEAF) begin
          for (int a = 0; a < 3; a++) begin
            local_leaf_lo[3*(base + k) + a] = child_lo(n, k, a);
            local_leaf_hi[3*(base + k) + a] = child_hi(n, k, a);
          end
        end
      end
      local_node[index] = n;
    end
  endtask

  // Copies the local scene into the region of one slot, moving every child base.
  task automatic place_scene(input int slot);
    int offset;
    offset = slot << REGION_SHIFT;
    foreach (local_node[i]) begin
      logic [319:0] n;
      n = local_node[i];
      n[NODE_BASE_LSB +: 24] = n[NODE_BASE_LSB +: 24] + 24'(offset);
      node_mem[i + offset] = n;
    end
    foreach (local_leaf_lo[i]) begin
      leaf_lo[i + 3*offset] = local_leaf_lo[i];
      leaf_hi[i + 3*offset] = local_leaf_hi[i];
    end
  endtask

  // RAYS
  real ray_o [int][3];
  real ray_d [int][3];
  real ray_tmin [int];
  real ray_tmax [int];
  logic [15:0] ray_tmin_code [int];
  logic [15:0] ray_tmax_code [int];
  logic [255:0] ray_bus [int];
  bit ray_walks [int];
  int ray_slot_of [int];
  bit ray_terminated [int];
  longint ray_terminate_cycle [int];
  logic [15:0] ray_bound [int];
  bit requested [int][int];
  logic [3:0] seen_hit [int][int];
  int slot_ray [NUM_RAYS];
  bit slot_busy [NUM_RAYS];
  logic slot_epoch [NUM_RAYS];

  task automatic make_ray(input int id);
    real o [3];
    real d [3];
    logic [31:0] ob [3];
    logic [31:0] ab [3];
    logic [31:0] db;
    logic [15:0] tmin_code;
    logic [15:0] tmax_code;
    for (int a = 0; a < 3; a++) begin
      real mag;
      o[a] = f32(to_f32(5.0 + 90.0 * urand()));
      mag = 0.1 + 0.9 * urand();
      db = to_f32(($urandom % 2) ? mag : -mag);
      d[a] = f32(db);
      ob[a] = to_f32(o[a]);
      ab[a] = to_f32(1.0 / d[a]);
      ray_o[id][a] = o[a];
      ray_d[id][a] = d[a];
    end
    ray_tmin[id] = ($urandom % 2) ? 0.0 : 5.0 * urand();
    tmin_code = code_down(ray_tmin[id]);
    if ($urandom % 3 == 0) begin
      ray_tmax[id] = 40.0 + 100.0 * urand();
      tmax_code = code_up(ray_tmax[id]);
    end else begin
      ray_tmax[id] = 1.0e30;
      tmax_code = 16'hFFFF;
    end
    ray_tmin_code[id] = tmin_code;
    ray_tmax_code[id] = tmax_code;
    ray_bus[id][63:0] = {ob[1], ob[0]};
    ray_bus[id][127:64] = {ab[0], ob[2]};
    ray_bus[id][191:128] = {ab[2], ab[1]};
    ray_bus[id][255:192] = {5'd0, 3'd0, 24'd0, tmax_code, tmin_code};
    ray_walks[id] = ($urandom % 100) < walk_pct;
    ray_terminated[id] = 0;
    ray_bound[id] = tmax_code;
  endtask

  // Exact entry and exit of a box, from the FP32 ray, without rounding.
  function automatic bit box_hit(input int id, input real lo [3], input real hi [3],
                                 input real margin, output real t_entry);
    real t_exit;
    t_entry = ray_tmin[id];
    t_exit = 1.0e300;
    for (int a = 0; a < 3; a++) begin
      real t1;
      real t2;
      real near;
      real far;
      t1 = (lo[a] - ray_o[id][a]) / ray_d[id][a];
      t2 = (hi[a] - ray_o[id][a]) / ray_d[id][a];
      near = (t1 < t2) ? t1 : t2;
      far = (t1 < t2) ? t2 : t1;
      if (near > t_entry) t_entry = near;
      if (far < t_exit) t_exit = far;
    end
    return t_entry * (1.0 - margin) <= t_exit * (1.0 + margin) + margin
           && t_exit >= 0.0
           && t_entry * (1.0 - margin) <= code_value(ray_tmax_code[id]) * (1.0 + margin) + margin;
  endfunction

  function automatic real box_exit(input int id, input real lo [3], input real hi [3]);
    real t_exit;
    t_exit = 1.0e300;
    for (int a = 0; a < 3; a++) begin
      real t1;
      real t2;
      real far;
      t1 = (lo[a] - ray_o[id][a]) / ray_d[id][a];
      t2 = (hi[a] - ray_o[id][a]) / ray_d[id][a];
      far = (t1 < t2) ? t2 : t1;
      if (far < t_exit) t_exit = far;
    end
    return t_exit;
  endfunction

  // Leaves of a walk: the exact walk under a bound, or a loose walk with a margin.
  task automatic reference_leaves(input int id, input real margin, input logic [15:0] bound,
                                  input bit use_bound, ref bit leaves [int]);
    int stack [$];
    int offset;
    offset = ray_slot_of[id] << REGION_SHIFT;
    leaves.delete();
    stack.push_back(offset + TILE_ID);
    while (stack.size() != 0) begin
      int index;
      logic [319:0] n;
      index = stack.pop_back();
      n = node_mem[index];
      for (int k = 0; k < 4; k++) begin
        logic [1:0] kind;
        real lo [3];
        real hi [3];
        real t_entry;
        kind = n[NODE_KIND_LSB + 2*k +: 2];
        if (kind != KIND_INTERNAL && kind != KIND_LEAF) continue;
        for (int a = 0; a < 3; a++) begin
          lo[a] = child_lo(n, k, a);
          hi[a] = child_hi(n, k, a);
        end
        if (!box_hit(id, lo, hi, margin, t_entry)) continue;
        if (use_bound && code_down(t_entry) > bound) continue;
        if (kind == KIND_LEAF) leaves[int'(n[NODE_BASE_LSB +: 24]) + k] = 1;
        else stack.push_back(int'(n[NODE_BASE_LSB +: 24]) + k);
      end
    end
  endtask

  // COUNTERS
  int errors = 0;
  longint cycle = 0;
  int rays_started = 0;
  int rays_done = 0;
  int leaf_requests = 0;
  int node_fetches = 0;
  int restarts = 0;
  int extra_leaves = 0;
  int terminations = 0;
  int loop_min = 1000;
  int must_total = 0;
  int lost_pops = 0;
  int pops = 0;
  int overflows = 0;
  int cancels = 0;
  int push_culls = 0;
  int culls = 0;
  int loop_histogram [int];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // END OF RAY CHECKS
  // The walk that the slab results allow: every child the slab reported hit,
  // from the root down. Without a bound the tile must request exactly its leaves.
  task automatic slab_walk(input int id, ref bit leaves [int], output int unseen);
    int stack [$];
    leaves.delete();
    unseen = 0;
    stack.push_back((ray_slot_of[id] << REGION_SHIFT) + TILE_ID);
    while (stack.size() != 0) begin
      logic [319:0] n;
      int base;
      n = node_mem[stack.pop_back()];
      base = int'(n[NODE_BASE_LSB +: 24]);
      if (!seen_hit.exists(id) || !seen_hit[id].exists(base)) begin
        unseen++;
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        if (!seen_hit[id][base][k]) continue;
        if (n[NODE_KIND_LSB + 2*k +: 2] == KIND_LEAF) leaves[base + k] = 1;
        else if (n[NODE_KIND_LSB + 2*k +: 2] == KIND_INTERNAL) stack.push_back(base + k);
      end
    end
  endtask

  task automatic check_ray(input int id);
    bit must [int];
    bit allowed [int];
    bit got [int];
    int missing;
    int extra;
    int unseen;
    missing = 0;
    extra = 0;
    if (requested.exists(id)) got = requested[id];
    if (!ray_walks[id]) begin
      if (got.size() != 0) fail($sformatf("ray %0d without a walk requested leaves", id));
      return;
    end
    slab_walk(id, allowed, unseen);
    foreach (got[leaf]) begin
      if (!allowed.exists(leaf)) extra++;
    end
    if (extra != 0) fail($sformatf("ray %0d requested %0d leaves outside the slab walk", id, extra));
    if (ray_terminated[id]) return;
    if (ray_bound[id] == ray_tmax_code[id]) begin
      if (unseen != 0) fail($sformatf("ray %0d left %0d nodes of its walk unfetched", id, unseen));
      if (got.size() != allowed.size()) begin
        fail($sformatf("ray %0d requested %0d leaves, its slab walk has %0d", id, got.size(), allowed.size()));
      end
    end
    reference_leaves(id, 0.0, ray_bound[id], 1, must);
    must_total += must.size();
    foreach (must[leaf]) begin
      if (!got.exists(leaf)) begin
        missing++;
        if (missing <= 3) $display("  ray %0d misses leaf %0h", id, leaf);
      end
    end
    if (missing != 0) fail($sformatf("ray %0d missed %0d of %0d leaves", id, missing, must.size()));
  endtask

  // TOP MODEL
  int pending_rays [$];
  int beat_ray = -1;
  int beat = 0;
  int beat_slot = 0;

  int rsp_index [$];
  longint rsp_due [$];
  longint last_due = 0;
  longint last_return [NUM_RAYS];
  bit request_shown = 0;
  bit leaf_shown = 0;

  int hit_slot [$];
  logic hit_epoch [$];
  logic [15:0] hit_code [$];
  bit hit_terminate [$];
  longint hit_due [$];
  logic [15:0] merged_bound [NUM_RAYS];

  function automatic int active_rays();
    int count;
    count = 0;
    for (int s = 0; s < NUM_RAYS; s++) count += slot_busy[s];
    return count;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n) reset_edges = 0;
    else reset_edges++;
    if (reset_edges >= 3 && (node_req_valid || leaf_valid || restart)) begin
      fail("tile output active during reset");
    end
    if (reset_edges >= 3 || (rst_n && cycle > 25)) begin
      if ($isunknown({node_req_valid, leaf_valid, restart, scan_out})) fail("unknown control output");
      if (node_req_valid && $isunknown(node_req_index)) fail("unknown node request index");
      if (leaf_valid && $isunknown({leaf_done, leaf_slot, leaf_epoch, leaf_index})) fail("unknown leaf item");
    end
    if (dut.u_leaf_queue.count > 12 + NUM_RAYS) fail("leaf queue overfilled");
    if (dut.u_sched.credit > 12) fail("leaf queue credit out of range");
    if (rst_n) begin
      // node requests seen this cycle
      if (node_req_valid) begin
        int slot;
        slot = int'(node_req_index) >> REGION_SHIFT;
        if (!request_shown) begin
          if (slot >= NUM_RAYS || !slot_busy[slot]) begin
            fail($sformatf("node request %0h for an idle slot", node_req_index));
          end else begin
            int loop;
            loop = int'(cycle - last_return[slot]);
            if (loop < loop_min) loop_min = loop;
            if (loop_histogram.exists(loop)) loop_histogram[loop]++;
            else loop_histogram[loop] = 1;
            if (ray_terminated[slot_ray[slot]] && cycle >= ray_terminate_cycle[slot_ray[slot]] + 2) begin
              fail($sformatf("slot %0d requested node %0h after its terminate", slot, node_req_index));
            end
          end
          if (!node_mem.exists(int'(node_req_index))) begin
            fail($sformatf("node request %0h outside the scene", node_req_index));
          end
        end
        request_shown = !node_req_ready;
        if (node_req_ready) begin
          longint due;
          due = cycle + longint'(min_latency + $urandom % (max_latency - min_latency + 1));
          if (due <= last_due) due = last_due + 1;
          last_due = due;
          rsp_index.push_back(int'(node_req_index));
          rsp_due.push_back(due);
          node_fetches++;
        end
      end

      // leaf queue output: a leaf of a terminated walk may no longer appear
      if (leaf_valid && !leaf_shown && !leaf_done && int'(leaf_slot) < NUM_RAYS && slot_busy[leaf_slot]) begin
        int id;
        id = slot_ray[leaf_slot];
        if (ray_terminated[id] && cycle >= ray_terminate_cycle[id] + 2) begin
          fail($sformatf("slot %0d sent leaf %0h after its terminate", leaf_slot, leaf_index));
        end
      end
      leaf_shown = leaf_valid && !leaf_ready;

      // leaf queue output taken this cycle
      if (leaf_valid && leaf_ready) begin
        int slot;
        int id;
        slot = int'(leaf_slot);
        if (slot >= NUM_RAYS || !slot_busy[slot] || slot_epoch[slot] != leaf_epoch) begin
          fail($sformatf("leaf item for slot %0d epoch %0d without a ray", slot, leaf_epoch));
        end else begin
          id = slot_ray[slot];
          if (leaf_done) begin
            check_ray(id);
            slot_busy[slot] = 0;
            rays_done++;
          end else begin
            leaf_requests++;
            if (requested.exists(id) && requested[id].exists(int'(leaf_index))) begin
              fail($sformatf("ray %0d requested leaf %0h twice", id, leaf_index));
            end
            requested[id][int'(leaf_index)] = 1;
            if (!leaf_lo.exists(3 * int'(leaf_index))) begin
              fail($sformatf("leaf request %0h is no leaf", leaf_index));
            end else if (($urandom % 100) < hit_pct) begin
              real lo [3];
              real hi [3];
              real t_entry;
              for (int a = 0; a < 3; a++) begin
                lo[a] = leaf_lo[3 * int'(leaf_index) + a];
                hi[a] = leaf_hi[3 * int'(leaf_index) + a];
              end
              if (box_hit(id, lo, hi, 0.0, t_entry)) begin
                hit_slot.push_back(slot);
                hit_epoch.push_back(slot_epoch[slot]);
                hit_code.push_back(code_up(t_entry + 0.5 * urand()));
                hit_terminate.push_back(($urandom % 100) < terminate_pct);
                hit_due.push_back(cycle + 2 + $urandom % 10);
              end
            end
          end
        end
      end
      if (restart) restarts++;
      if (dut.slab_valid) seen_hit[slot_ray[dut.slab_slot]][int'(dut.slab_base)] = dut.slab_hit;
      if (dut.commit_valid && dut.commit_flush) lost_pops++;
      if (dut.commit_valid && dut.commit_pop) pops++;
      if (dut.u_sched.held_cancel) cancels++;
      if (dut.commit_valid && dut.commit_push_count != 0
          && (dut.u_short_stack.new_drop != 0 || (dut.u_short_stack.old_drop & dut.u_short_stack.old_valid) != 0)) push_culls++;
      if (dut.commit_valid && dut.commit_push_count != 0 && dut.u_short_stack.overflow) overflows++;
      for (int s = 0; s < NUM_RAYS; s++) begin
        if (dut.u_short_stack.entry_valid[s] != 0 && (dut.u_short_stack.drop[s] & dut.u_short_stack.entry_valid[s]) != 0) culls++;
      end
    end

    // node returns
    node_rsp_valid <= 1'b0;
    if (rsp_index.size() != 0 && rsp_due[0] <= cycle) begin
      int index;
      index = rsp_index.pop_front();
      void'(rsp_due.pop_front());
      node_rsp_valid <= 1'b1;
      node_rsp_data <= node_mem.exists(index) ? node_mem[index] : '0;
      last_return[index >> REGION_SHIFT] = cycle + 1;
    end
    node_req_ready <= ($urandom % 100) < request_ready_pct;
    leaf_ready <= ($urandom % 100) < leaf_ready_pct;

    // bound lanes: merge due hits, at most two a cycle
    bound_valid <= '0;
    bound_terminate <= '0;
    begin
      int lane;
      lane = 0;
      for (int i = 0; i < hit_slot.size() && lane < 2; i++) begin
        if (hit_due[i] <= cycle) begin
          int slot;
          int id;
          slot = hit_slot[i];
          id = slot_ray[slot];
          if (slot_busy[slot] && slot_epoch[slot] == hit_epoch[i]
              && (hit_code[i] < merged_bound[slot] || hit_terminate[i])) begin
            if (hit_code[i] < merged_bound[slot]) merged_bound[slot] = hit_code[i];
            ray_bound[id] = merged_bound[slot];
            bound_valid[lane] <= 1'b1;
            bound_slot[4*lane +: 4] <= 4'(slot);
            bound_epoch[lane] <= hit_epoch[i];
            bound_value[16*lane +: 16] <= merged_bound[slot];
            bound_terminate[lane] <= hit_terminate[i];
            if (hit_terminate[i] && !ray_terminated[id]) begin
              ray_terminated[id] = 1;
              ray_terminate_cycle[id] = cycle + 1;
              terminations++;
            end
            lane++;
          end
          hit_slot.delete(i);
          hit_epoch.delete(i);
          hit_code.delete(i);
          hit_terminate.delete(i);
          hit_due.delete(i);
          i--;
        end
      end
    end

    // ray bus: four beats of one ray in consecutive cycles
    ray_valid <= 1'b0;
    if (beat_ray < 0 && rst_n && pending_rays.size() != 0 && active_rays() < rays_in_flight) begin
      for (int s = 0; s < NUM_RAYS; s++) begin
        if (!slot_busy[s] && beat_ray < 0) begin
          beat_ray = pending_rays.pop_front();
          beat_slot = s;
          beat = 0;
          slot_busy[s] = 1;
          slot_ray[s] = beat_ray;
          slot_epoch[s] = !slot_epoch[s];
          merged_bound[s] = ray_tmax_code[beat_ray];
          ray_slot_of[beat_ray] = s;
          place_scene(s);
          rays_started++;
        end
      end
    end
    if (beat_ray >= 0) begin
      logic [63:0] data;
      data = ray_bus[beat_ray][64*beat +: 64];
      if (beat == 3) data[BEAT_SCENE_LSB +: 24] = 24'(beat_slot << REGION_SHIFT);
      ray_valid <= 1'b1;
      ray_beat <= 2'(beat);
      ray_slot <= 4'(beat_slot);
      ray_epoch <= slot_epoch[beat_slot];
      ray_data <= data;
      ray_walk <= ray_walks[beat_ray];
      beat++;
      if (beat == 4) beat_ray = -1;
    end
  end

  // PHASES
  initial begin
    longint limit;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%s", phase));
    void'($value$plusargs("rays=%d", ray_count));
    void'($urandom(seed));
    case (phase)
      "walk": begin
        hit_pct = 0;
      end
      "cull": begin
        hit_pct = 60;
      end
      "terminate": begin
        hit_pct = 60;
        terminate_pct = 25;
      end
      "deep": begin
        deep_scene = 1;
        scene_depth = 12;
        hit_pct = 0;
      end
      "deepcull": begin
        deep_scene = 1;
        scene_depth = 14;
        hit_pct = 30;
      end
      "mixed": begin
        hit_pct = 40;
        terminate_pct = 5;
        walk_pct = 85;
        deep_scene = ($urandom % 2) == 1;
        scene_depth = deep_scene ? 9 : 5;
      end
      "stall": begin
        hit_pct = 50;
        terminate_pct = 30;
        deep_scene = (seed % 2) == 1;
        scene_depth = deep_scene ? 10 : 6;
        request_ready_pct = 30;
        leaf_ready_pct = 15;
        max_latency = 20;
      end
      "reset": begin
        hit_pct = 40;
        terminate_pct = 5;
        reset_test = 1;
      end
      "latency": begin
        rays_in_flight = 1;
        min_latency = 3;
        max_latency = 3;
        request_ready_pct = 100;
        leaf_ready_pct = 100;
      end
      default: begin
        $display("FAIL unknown phase %s", phase);
        $fatal(1);
      end
    endcase
    for (int s = 0; s < NUM_RAYS; s++) begin
      slot_busy[s] = 0;
      slot_epoch[s] = 0;
      last_return[s] = 0;
    end
    build_scene();
    for (int id = 0; id < ray_count; id++) begin
      make_ray(id);
      pending_rays.push_back(id);
    end

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;

    limit = 2000 + 4000 * longint'(ray_count) * (deep_scene ? 4 : 1);
    if (reset_test) begin
      // Reset in mid-traffic: rays in flight are lost, and nothing crosses the reset.
      while (rays_done < ray_count / 2 && cycle < limit) @(posedge clk);
      rst_n <= 1'b0;
      @(posedge clk);
      rsp_index.delete();
      rsp_due.delete();
      hit_slot.delete();
      hit_epoch.delete();
      hit_code.delete();
      hit_terminate.delete();
      hit_due.delete();
      last_due = 0;
      if (beat_ray >= 0) begin
        pending_rays.push_front(beat_ray);
        slot_busy[beat_slot] = 0;
        rays_started--;
        beat_ray = -1;
      end
      for (int s = 0; s < NUM_RAYS; s++) begin
        if (slot_busy[s]) rays_lost++;
        slot_busy[s] = 0;
      end
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
      $display("reset after %0d rays, %0d rays lost in flight", rays_done, rays_lost);
    end
    while (rays_done + rays_lost < ray_count && cycle < limit) @(posedge clk);
    repeat (20) @(posedge clk);

    if (rays_done + rays_lost != ray_count) fail($sformatf("only %0d of %0d rays reported done", rays_done, ray_count));
    if (phase == "deep" && restarts == 0) fail("deep scene made no restart");
    if (phase == "terminate" && terminations == 0) fail("no ray was terminated");
    if (phase == "latency" && loop_min != 6) fail($sformatf("loop latency %0d, expected 6", loop_min));

    $display("phase %s seed %0d: rays %0d, node fetches %0d, leaf requests %0d, restarts %0d, terminations %0d, cycles %0d",
             phase, seed, rays_done, node_fetches, leaf_requests, restarts, terminations, cycle);
    $display("events: pops %0d, pops lost to a cull %0d, overflows %0d, cycles with stack entries culled %0d, parked requests dropped %0d, culls in a push cycle %0d",
             pops, lost_pops, overflows, culls, cancels, push_culls);
    $display("scene: %0d nodes; reference leaves per walking ray: %0d in all", local_node.size(), must_total);
    $display("loop latency from node return to next request: minimum %0d cycles", loop_min);
    if (phase == "latency") begin
      foreach (loop_histogram[loop]) $display("  loop %0d cycles: %0d requests", loop, loop_histogram[loop]);
    end
    if (errors != 0) begin
      $display("FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
