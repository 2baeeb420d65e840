#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <vector>

#include "Vrtu_top.h"
#include "verilated.h"

static Vrtu_top *dut;
static std::mt19937 random_source;
static int failures;
static uint64_t cycle;

static void fail(const char *what) {
  if (failures < 20) std::printf("FAIL cycle %llu: %s\n", static_cast<unsigned long long>(cycle), what);
  failures++;
}

static uint32_t bits(float value) {
  uint32_t b;
  std::memcpy(&b, &value, 4);
  return b;
}

static void set_field(uint32_t *words, unsigned lsb, unsigned width, uint64_t value) {
  for (unsigned i = 0; i < width; i++) {
    unsigned bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) {
      words[bit / 32] |= mask;
    } else {
      words[bit / 32] &= ~mask;
    }
  }
}

// SCENE
// Every box spans -1000 to 1040 on each axis, so every ray enters every child.
// The root of tile k is node k: child 0 is internal node 100 + 10k, children 1
// and 2 are leaves 1001 + 10k and 1002 + 10k. Node 100 + 10k has four leaf
// children, 2000 + 10k to 2003 + 10k.
static bool scene_node(uint32_t index, uint32_t node[10]) {
  std::memset(node, 0, 40);
  uint32_t origin = bits(-1000.0f) >> 8;
  for (int a = 0; a < 3; a++) {
    set_field(node, 24 * a, 24, origin);
    set_field(node, 72 + 8 * a, 8, 130);                // grid step 8
  }
  for (int child = 0; child < 4; child++) {
    for (int a = 0; a < 3; a++) {
      set_field(node, 128 + 8 * (6 * child + 2 * a), 8, 0);
      set_field(node, 128 + 8 * (6 * child + 2 * a + 1), 8, 255);
    }
  }
  if (index < 8) {
    set_field(node, 96, 24, 1000 + 10 * index);
    set_field(node, 120, 8, 0x29);                      // internal, leaf, leaf, empty
    return true;
  }
  if (index >= 100 && index < 180 && index % 10 == 0) {
    set_field(node, 96, 24, 2000 + (index - 100));
    set_field(node, 120, 8, 0xAA);                      // four leaves
    return true;
  }
  return false;
}

// The root's internal child is reached through the child base, so node
// requests for it come as 1000 + 10k and are mapped here.
static uint32_t node_for_request(uint32_t index) {
  if (index >= 1000 && index < 1080 && index % 10 == 0) return 100 + (index - 1000);
  return index;
}

static unsigned tile_of_leaf(uint32_t leaf) { return (leaf % 1000) / 10; }

struct Hit {
  uint64_t due;
  unsigned slot;
  uint16_t tag;
  bool found;
  bool terminate;
  uint32_t distance;
  uint32_t prim;
};

struct RayRecord {
  bool reject;
  bool terminated;
  std::vector<std::pair<uint32_t, uint32_t>> hits;      // merged hits, distance and primitive
};

static std::deque<std::pair<uint64_t, uint32_t>> node_queue[4];
static std::vector<Hit> hit_queue[2];
static std::map<uint16_t, RayRecord> in_flight;
static std::set<uint16_t> without_tile_0;
static unsigned results;

static Hit make_hit(unsigned slot, uint16_t tag) {
  static const float distances[] = {0.5f, 1.0f, 1.5f, 2.0f, 3.0f};
  Hit h = {};
  h.slot = slot;
  h.tag = tag;
  h.found = random_source() % 5 < 3;
  h.distance = bits(distances[random_source() % 5]);
  if (random_source() % 20 == 0) h.distance |= 0x80000000u;
  h.prim = random_source() % 6;
  h.terminate = h.found && random_source() % 30 == 0;
  return h;
}

// REGISTER WRITE ON REG_CLK
// Halfway through, SCENE_MASK loses bit 0, so later rays make no requests in tile 0.
enum WriteState { WRITE_WAIT, WRITE_REQUEST, WRITE_DONE };
static WriteState write_state = WRITE_WAIT;

static void register_edge(bool start) {
  if (write_state == WRITE_WAIT && start) {
    dut->csr_write = 1;
    dut->csr_addr = 0x12;
    dut->csr_wdata = 0xFE;
    dut->csr_req = 1;
    write_state = WRITE_REQUEST;
  } else if (write_state == WRITE_REQUEST && dut->csr_ack) {
    dut->csr_req = 0;
    write_state = WRITE_DONE;
  }
}

static void check_result() {
  uint16_t tag = dut->result_tag;
  auto entry = in_flight.find(tag);
  if (entry == in_flight.end()) {
    fail("result for no ray");
    return;
  }
  const RayRecord &ray = entry->second;
  uint32_t distance = dut->result_distance;
  uint32_t prim = dut->result_prim;
  bool miss = distance == 0x7F800000 && prim == 0xFFFFFFFF;
  if (ray.reject) {
    if (!miss) fail("rejected ray not a miss");
  } else if (ray.terminated) {
    bool reported = false;
    for (const auto &hit : ray.hits) reported = reported || (hit.first == distance && hit.second == prim);
    if (!reported) fail("terminated ray without one of its hits");
  } else if (ray.hits.empty()) {
    if (!miss) fail("ray without hits not a miss");
  } else {
    auto nearest = ray.hits[0];
    for (const auto &hit : ray.hits) {
      if (hit.first < nearest.first || (hit.first == nearest.first && hit.second < nearest.second)) nearest = hit;
    }
    if (distance != nearest.first || prim != nearest.second) {
      if (failures < 20) {
        std::printf("  tag %u got %08x %u, nearest %08x %u\n", tag, distance, prim, nearest.first, nearest.second);
      }
      fail("not the nearest hit");
    }
  }
  in_flight.erase(entry);
  results++;
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vrtu_top;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) std::sscanf(argv[i], "+seed=%u", &seed);
  random_source.seed(seed);

  // Inputs start at 0, then both resets, the core one at its minimum length.
  dut->ray_in_valid = 0;
  dut->result_ready = 0;
  dut->node0_req_ready = 0;
  dut->node1_req_ready = 0;
  dut->node2_req_ready = 0;
  dut->node3_req_ready = 0;
  dut->node0_rsp_valid = 0;
  dut->node1_rsp_valid = 0;
  dut->node2_rsp_valid = 0;
  dut->node3_rsp_valid = 0;
  dut->leaf0_req_ready = 0;
  dut->leaf1_req_ready = 0;
  dut->hit0_valid = 0;
  dut->hit1_valid = 0;
  dut->csr_req = 0;
  dut->scan_en = 0;
  dut->test_mode = 0;
  dut->clk = 0;
  dut->reg_clk = 0;
  dut->rst_n = 1;
  dut->reg_rst_n = 1;
  dut->eval();
  dut->rst_n = 0;
  dut->reg_rst_n = 0;
  dut->eval();
  uint64_t reg_phase = 0;
  auto step = [&]() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    if (++reg_phase % 4 == 0) dut->reg_clk = !dut->reg_clk;
    dut->eval();
    cycle++;
  };
  for (int i = 0; i < 16; i++) step();
  dut->rst_n = 1;
  dut->reg_rst_n = 1;
  for (int i = 0; i < 40; i++) step();

  const unsigned rays = 300;
  const unsigned reset_at = 100;                        // rays sent when the core reset comes
  unsigned sent = 0;
  bool offering = false;
  uint16_t tag = 0;
  int reset_left = -1;                                  // cycles of rst_n low still to run
  int reopen_wait = -1;                                 // cycles since rst_n rose, until the ray port opens
  unsigned lost = 0;
  uint64_t hits_merged = 0;
  uint64_t terminates = 0;

  for (uint64_t n = 0; n < 400000 && results + lost < rays; n++) {
    // CORE RESET, ASSERTED BETWEEN EDGES
    if (reset_left < 0 && reopen_wait < 0 && sent == reset_at && lost == 0) {
      dut->rst_n = 0;
      reset_left = 16;
      for (auto it = in_flight.begin(); it != in_flight.end();) {
        if (offering && it->first == tag) {
          ++it;
        } else {
          it = in_flight.erase(it);
          lost++;
        }
      }
      for (int p = 0; p < 4; p++) node_queue[p].clear();
      for (int j = 0; j < 2; j++) hit_queue[j].clear();
    }
    bool in_reset = reset_left > 0;

    // RAY PORT
    // No ray is offered while the mask write is under way, so each ray's mask is known.
    bool pause = write_state == WRITE_REQUEST || (write_state == WRITE_WAIT && sent >= rays / 2);
    if (!offering && sent < rays && !pause) {
      offering = true;
      tag = static_cast<uint16_t>(sent * 7 + 3);
      float direction[3] = {1.0f, 0.5f, -0.25f};
      for (int a = 0; a < 3; a++) direction[a] += std::uniform_real_distribution<float>(-0.2f, 0.2f)(random_source);
      uint32_t ray[8] = {bits(1.0f), bits(2.0f), bits(-3.0f), bits(direction[0]), bits(direction[1]),
                         bits(direction[2]), bits(0.0f), 0x7F800000};
      bool reject = (sent % 17 == 5);
      if (reject) {
        ray[6] = bits(5.0f);
        ray[7] = bits(4.0f);
      }
      for (int i = 0; i < 8; i++) dut->ray_in_data[i] = ray[i];
      dut->ray_in_tag = tag;
      in_flight[tag] = RayRecord{reject, false, {}};
      if (write_state == WRITE_DONE) without_tile_0.insert(tag);
    }
    dut->ray_in_valid = offering;

    // NODE PORTS, IN ORDER
    bool rsp_valid[4];
    uint32_t *rsp_data[4] = {dut->node0_rsp_data.data(), dut->node1_rsp_data.data(), dut->node2_rsp_data.data(),
                             dut->node3_rsp_data.data()};
    for (int p = 0; p < 4; p++) {
      rsp_valid[p] = !in_reset && !node_queue[p].empty() && node_queue[p].front().first <= cycle;
      uint32_t node[10];
      if (!scene_node(rsp_valid[p] ? node_for_request(node_queue[p].front().second) : 0, node)) {
        fail("node request outside the scene");
      }
      std::memcpy(rsp_data[p], node, 40);
    }
    dut->node0_rsp_valid = rsp_valid[0];
    dut->node1_rsp_valid = rsp_valid[1];
    dut->node2_rsp_valid = rsp_valid[2];
    dut->node3_rsp_valid = rsp_valid[3];
    dut->node0_req_ready = random_source() % 4 != 0;
    dut->node1_req_ready = random_source() % 4 != 0;
    dut->node2_req_ready = random_source() % 4 != 0;
    dut->node3_req_ready = random_source() % 4 != 0;

    // HIT PORTS, ANY ORDER
    bool hit_valid[2] = {false, false};
    Hit hit[2] = {};
    for (int j = 0; j < 2 && !in_reset; j++) {
      for (size_t i = 0; i < hit_queue[j].size(); i++) {
        if (hit_queue[j][i].due <= cycle) {
          hit[j] = hit_queue[j][i];
          hit_queue[j].erase(hit_queue[j].begin() + i);
          hit_valid[j] = true;
          break;
        }
      }
    }
    dut->hit0_valid = hit_valid[0];
    dut->hit1_valid = hit_valid[1];
    dut->hit0_slot = hit[0].slot;
    dut->hit1_slot = hit[1].slot;
    dut->hit0_found = hit[0].found;
    dut->hit1_found = hit[1].found;
    dut->hit0_terminate = hit[0].terminate;
    dut->hit1_terminate = hit[1].terminate;
    dut->hit0_distance = hit[0].distance;
    dut->hit1_distance = hit[1].distance;
    dut->hit0_prim = hit[0].prim;
    dut->hit1_prim = hit[1].prim;
    dut->leaf0_req_ready = random_source() % 3 != 0;
    dut->leaf1_req_ready = random_source() % 3 != 0;
    dut->result_ready = random_source() % 2;

    dut->clk = 0;
    dut->eval();

    // PORTS CLOSED IN RESET
    if (in_reset) {
      if (dut->ray_in_ready || dut->result_valid || dut->hit0_ready || dut->hit1_ready || dut->leaf0_req_valid ||
          dut->leaf1_req_valid || dut->node0_req_valid || dut->node1_req_valid || dut->node2_req_valid ||
          dut->node3_req_valid || dut->node0_rsp_ready || dut->node1_rsp_ready || dut->node2_rsp_ready ||
          dut->node3_rsp_ready) {
        fail("a port open in core reset");
      }
    }
    if (reopen_wait >= 0) {
      if (dut->ray_in_ready) {
        reopen_wait = -1;
      } else if (++reopen_wait > 8) {
        fail("ray port closed 8 cycles after the core reset");
        reopen_wait = -1;
      }
    }

    // HANDSHAKES BEFORE THE EDGE
    if (offering && dut->ray_in_ready) {
      offering = false;
      sent++;
    }
    const bool req_valid[4] = {static_cast<bool>(dut->node0_req_valid), static_cast<bool>(dut->node1_req_valid),
                               static_cast<bool>(dut->node2_req_valid), static_cast<bool>(dut->node3_req_valid)};
    const bool req_ready[4] = {static_cast<bool>(dut->node0_req_ready), static_cast<bool>(dut->node1_req_ready),
                               static_cast<bool>(dut->node2_req_ready), static_cast<bool>(dut->node3_req_ready)};
    const uint32_t req_index[4] = {dut->node0_req_index, dut->node1_req_index, dut->node2_req_index,
                                   dut->node3_req_index};
    for (int p = 0; p < 4; p++) {
      if (rsp_valid[p]) node_queue[p].pop_front();
      if (req_valid[p] && req_ready[p]) {
        // SCENE_BASE is 0 from reset, so the nodes of tile k carry k in their numbers.
        uint32_t node = node_for_request(req_index[p]);
        unsigned tile = node < 8 ? node : (node - 100) / 10;
        if (tile / 2 != static_cast<unsigned>(p)) fail("node request on another tile's port");
        node_queue[p].push_back({cycle + 2 + random_source() % 8, req_index[p]});
      }
    }
    const bool leaf_valid[2] = {static_cast<bool>(dut->leaf0_req_valid), static_cast<bool>(dut->leaf1_req_valid)};
    const bool leaf_ready[2] = {static_cast<bool>(dut->leaf0_req_ready), static_cast<bool>(dut->leaf1_req_ready)};
    const uint64_t leaf_data[2] = {dut->leaf0_req_data, dut->leaf1_req_data};
    for (int j = 0; j < 2; j++) {
      if (leaf_valid[j] && leaf_ready[j]) {
        uint32_t leaf = leaf_data[j] & 0xFFFFFF;
        uint16_t leaf_tag = (leaf_data[j] >> 28) & 0xFFFF;
        if (leaf_data[j] >> 44) fail("leaf request top bits not zero");
        if (!in_flight.count(leaf_tag)) fail("leaf request for no ray");
        if (tile_of_leaf(leaf) == 0 && without_tile_0.count(leaf_tag)) fail("tile 0 walked a ray outside its mask");
        Hit h = make_hit((leaf_data[j] >> 24) & 15, leaf_tag);
        h.due = cycle + 1 + random_source() % 20;
        hit_queue[j].push_back(h);
      }
    }
    for (int j = 0; j < 2; j++) {
      if (!hit_valid[j]) continue;
      auto entry = in_flight.find(hit[j].tag);
      if (entry == in_flight.end()) continue;
      if (hit[j].found && !(hit[j].distance >> 31)) {
        entry->second.hits.push_back({hit[j].distance, hit[j].prim});
        hits_merged++;
        if (hit[j].terminate) {
          entry->second.terminated = true;
          terminates++;
        }
      }
    }
    if (dut->result_valid && dut->result_ready) check_result();

    dut->clk = 1;
    if (++reg_phase % 4 == 0) {
      dut->reg_clk = !dut->reg_clk;
      if (dut->reg_clk) {
        dut->eval();
        register_edge(sent >= rays / 2 && !offering);
      }
    }
    dut->eval();
    cycle++;
    if (reset_left > 0 && --reset_left == 0) {
      dut->rst_n = 1;
      reopen_wait = 0;
    }
  }
  if (write_state != WRITE_DONE) fail("mask write not acknowledged");
  if (lost == 0) fail("the core reset never came");
  if (results + lost != rays) fail("rays without a result");
  std::printf("%s top: %d failures, %u rays, %u results, %u lost to the core reset, %llu hits merged, %llu terminates,"
              " %llu cycles\n", failures ? "FAIL" : "PASS", failures, rays, results, lost,
              static_cast<unsigned long long>(hits_merged), static_cast<unsigned long long>(terminates),
              static_cast<unsigned long long>(cycle));
  delete dut;
  return failures ? 1 : 0;
}
