#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>

#include "Vrtu_node_port.h"
#include "verilated.h"

static Vrtu_node_port *dut;
static std::mt19937 random_source;
static int failures;
static uint64_t cycle;

struct InFlight {
  uint32_t index;
  uint64_t due;
};

static std::deque<uint32_t> tile_sent[2];      // accepted from the tile, not yet returned to it
static std::deque<InFlight> cache_queue;       // accepted by the cache
static bool tile_valid[2];
static uint32_t tile_index[2];
static uint32_t next_index[2];
static int last_granted = -1;
static uint64_t grants[2];

static void fail(const char *what) {
  if (failures < 20) std::printf("FAIL cycle %llu: %s\n", static_cast<unsigned long long>(cycle), what);
  failures++;
}

// One cycle: drive, settle, sample the handshakes, then clock.
static void cycle_once(double tile_rate[2], double ready_rate, unsigned min_latency, unsigned max_latency) {
  for (int t = 0; t < 2; t++) {
    if (!tile_valid[t] && std::uniform_real_distribution<double>(0, 1)(random_source) < tile_rate[t]) {
      tile_valid[t] = true;
      tile_index[t] = (static_cast<uint32_t>(t) << 23) | (next_index[t]++ & 0x7FFFFF);
    }
  }
  dut->tile_req_valid = (tile_valid[0] ? 1 : 0) | (tile_valid[1] ? 2 : 0);
  dut->tile_req_index = static_cast<uint64_t>(tile_index[0]) | (static_cast<uint64_t>(tile_index[1]) << 24);
  dut->node_req_ready = std::uniform_real_distribution<double>(0, 1)(random_source) < ready_rate;

  bool returning = !cache_queue.empty() && cache_queue.front().due <= cycle;
  dut->node_rsp_valid = returning;
  for (int w = 0; w < 10; w++) dut->node_rsp_data[w] = 0;
  if (returning) dut->node_rsp_data[0] = cache_queue.front().index;
  dut->clk = 0;
  dut->eval();

  if (!dut->node_rsp_ready) fail("rsp_ready low out of reset");
  bool grant[2];
  for (int t = 0; t < 2; t++) grant[t] = tile_valid[t] && ((dut->tile_req_ready >> t) & 1);
  if (grant[0] && grant[1]) fail("both tiles granted");
  if (tile_valid[0] && tile_valid[1] && (grant[0] || grant[1])) {
    // Contending tiles are taken in turn: the one served last waits.
    int winner = grant[0] ? 0 : 1;
    if (winner == last_granted) fail("no alternation between contending tiles");
  }
  if (grant[0] || grant[1]) last_granted = grant[0] ? 0 : 1;
  for (int t = 0; t < 2; t++) {
    if (grant[t]) {
      tile_sent[t].push_back(tile_index[t]);
      tile_valid[t] = false;
      grants[t]++;
    }
  }
  if (tile_sent[0].size() + tile_sent[1].size() > 8) fail("more than 8 requests held");
  if (dut->node_req_valid && dut->node_req_ready) {
    unsigned latency = min_latency + random_source() % (max_latency - min_latency + 1);
    cache_queue.push_back({static_cast<uint32_t>(dut->node_req_index), cycle + latency});
  }
  if (returning) cache_queue.pop_front();
  if (cache_queue.size() > 8) fail("more than 8 requests at the cache");

  dut->clk = 1;
  dut->eval();
  cycle++;

  // RETURN REGISTER, ONE CYCLE AFTER THE PORT
  for (int t = 0; t < 2; t++) {
    if ((dut->tile_rsp_valid >> t) & 1) {
      uint32_t index = dut->tile_rsp_data[0];
      if (tile_sent[t].empty() || tile_sent[t].front() != index) {
        fail("return steered to the wrong tile or out of order");
      } else {
        tile_sent[t].pop_front();
      }
    }
  }
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vrtu_node_port;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) std::sscanf(argv[i], "+seed=%u", &seed);
  random_source.seed(seed);

  dut->rst_n = 0;
  dut->port_enable = 0;
  dut->tile_req_valid = 0;
  dut->node_rsp_valid = 0;
  for (int i = 0; i < 3; i++) {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  }
  if (dut->node_rsp_ready || dut->tile_req_ready || dut->node_req_valid) fail("port open in reset");
  dut->rst_n = 1;
  dut->port_enable = 1;

  // A LONE REQUESTER IS SERVED EVERY CYCLE
  double lone[2] = {1.0, 0.0};
  for (int n = 0; n < 200; n++) cycle_once(lone, 1.0, 1, 6);
  if (grants[0] < 198) {
    std::printf("FAIL lone requester: %llu grants in 200 cycles\n", static_cast<unsigned long long>(grants[0]));
    failures++;
  }
  for (int n = 0; n < 20; n++) {
    double none[2] = {0.0, 0.0};
    cycle_once(none, 1.0, 1, 6);
  }

  // BOTH REQUESTING, CACHE ALWAYS READY: STRICT TURNS AT FULL RATE
  grants[0] = grants[1] = 0;
  double both[2] = {1.0, 1.0};
  for (int n = 0; n < 400; n++) cycle_once(both, 1.0, 1, 6);
  if (grants[0] + grants[1] < 396 || grants[0] != grants[1]) {
    std::printf("FAIL two requesters: %llu and %llu grants in 400 cycles\n",
                static_cast<unsigned long long>(grants[0]), static_cast<unsigned long long>(grants[1]));
    failures++;
  }

  // RANDOM TRAFFIC, STALLS AND LATENCIES UP TO THE CREDIT LIMIT AND BEYOND
  for (int n = 0; n < 200000; n++) {
    double rate[2] = {0.3 + 0.7 * ((n / 5000) % 2), 0.5};
    cycle_once(rate, (n / 7000) % 2 ? 0.4 : 0.95, 1, (n / 3000) % 2 ? 4 : 30);
  }
  for (int n = 0; n < 100; n++) {
    double none[2] = {0.0, 0.0};
    cycle_once(none, 1.0, 1, 1);
  }
  if (!tile_sent[0].empty() || !tile_sent[1].empty()) fail("requests never returned");

  std::printf("%s node_port: %d failures\n", failures ? "FAIL" : "PASS", failures);
  delete dut;
  return failures ? 1 : 0;
}
