#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <tuple>
#include <random>
#include <vector>

#include "Vrtu_leaf_arb.h"
#include "verilated.h"

static const int TILES = 8;
static const int SLOTS = 8;

static Vrtu_leaf_arb *dut;
static std::mt19937 random_source;
static int failures;
static uint64_t cycle;

struct Item {
  bool done;
  unsigned slot;
  bool epoch;
  uint32_t index;
};

static bool tile_valid[TILES];
static Item tile_item[TILES];
static uint32_t tile_sequence[TILES];
static std::deque<uint32_t> tile_expected[TILES];   // accepted requests, by index, not yet at a port
static uint16_t tags[SLOTS];
static std::vector<Item> at_intersection;          // taken at a leaf port, not yet returned
// Requests accepted from a tile and not yet returned, by tile, slot and the
// number of done events of that tile and slot accepted before them.
static std::map<std::tuple<unsigned, unsigned, unsigned>, unsigned> pending;
static std::map<uint32_t, unsigned> generation_of;
static unsigned done_in[TILES][SLOTS];
static unsigned done_out[TILES][SLOTS];
static unsigned first_open[TILES][SLOTS];         // generations below it have every request returned
static uint64_t taken_from[TILES];
static uint64_t on_port[2];
static size_t intersection_limit = 3000;          // requests the intersection side takes before it stalls

static void fail(const char *what) {
  if (failures < 20) std::printf("FAIL cycle %llu: %s\n", static_cast<unsigned long long>(cycle), what);
  failures++;
}

static double uniform() { return std::uniform_real_distribution<double>(0, 1)(random_source); }

static void cycle_once(double request_rate, double done_rate, double ready_rate, double return_rate) {
  for (int k = 0; k < TILES; k++) {
    if (!tile_valid[k] && uniform() < request_rate) {
      tile_valid[k] = true;
      Item &item = tile_item[k];
      item.done = uniform() < done_rate;
      item.slot = random_source() % SLOTS;
      item.epoch = random_source() % 2;
      item.index = (static_cast<uint32_t>(k) << 20) | (tile_sequence[k]++ & 0xFFFFF);
    }
  }
  uint32_t valid = 0, done = 0, epoch = 0;
  uint32_t slot = 0;
  for (int k = 0; k < TILES; k++) {
    valid |= tile_valid[k] << k;
    done |= tile_item[k].done << k;
    epoch |= tile_item[k].epoch << k;
    slot |= tile_item[k].slot << (4 * k);
  }
  for (int w = 0; w < 6; w++) dut->tile_leaf_index[w] = 0;
  for (int k = 0; k < TILES; k++) {
    uint64_t value = static_cast<uint64_t>(tile_item[k].index & 0xFFFFFF) << ((24 * k) % 32);
    dut->tile_leaf_index[(24 * k) / 32] |= static_cast<uint32_t>(value);
    if ((24 * k) % 32 + 24 > 32) dut->tile_leaf_index[(24 * k) / 32 + 1] |= static_cast<uint32_t>(value >> 32);
  }
  dut->tile_leaf_valid = valid;
  dut->tile_leaf_done = done;
  dut->tile_leaf_epoch = epoch;
  dut->tile_leaf_slot = slot;
  uint32_t ready = 0;
  for (int j = 0; j < 2; j++) ready |= (uniform() < ready_rate && at_intersection.size() < intersection_limit) << j;
  dut->leaf_req_ready = ready;

  // HIT RETURNS, UP TO TWO A CYCLE IN ANY ORDER
  uint32_t return_valid = 0, return_slot = 0;
  for (int j = 0; j < 2; j++) {
    if (!at_intersection.empty() && uniform() < return_rate) {
      size_t pick = random_source() % at_intersection.size();
      Item item = at_intersection[pick];
      at_intersection.erase(at_intersection.begin() + pick);
      return_valid |= 1u << j;
      return_slot |= item.slot << (4 * j);
      unsigned k = item.index >> 20;
      pending[std::make_tuple(k, item.slot, generation_of[item.index])]--;
      generation_of.erase(item.index);
    }
  }
  dut->return_valid = return_valid;
  dut->return_slot = return_slot;

  dut->clk = 0;
  dut->eval();

  // TILE HANDSHAKES
  for (int k = 0; k < TILES; k++) {
    if (tile_valid[k] && ((dut->tile_leaf_ready >> k) & 1)) {
      tile_valid[k] = false;
      taken_from[k]++;
      unsigned item_slot = tile_item[k].slot;
      if (tile_item[k].done) {
        done_in[k][item_slot]++;
      } else {
        tile_expected[k].push_back(tile_item[k].index);
        generation_of[tile_item[k].index] = done_in[k][item_slot];
        pending[std::make_tuple(k, item_slot, done_in[k][item_slot])]++;
      }
    }
  }

  // LEAF PORTS
  for (int j = 0; j < 2; j++) {
    if (((dut->leaf_req_valid >> j) & 1) && ((ready >> j) & 1)) {
      uint64_t data = (static_cast<uint64_t>(dut->leaf_req_data[(48 * j + 32) / 32]) << 32) |
                      dut->leaf_req_data[(48 * j) / 32];
      data = (data >> ((48 * j) % 32)) & 0xFFFFFFFFFFFFull;
      uint32_t index = data & 0xFFFFFF;
      unsigned item_slot = (data >> 24) & 15;
      unsigned tag = (data >> 28) & 0xFFFF;
      unsigned top = data >> 44;
      unsigned k = index >> 20;
      if (top != 0 || k >= TILES || item_slot >= SLOTS || tag != tags[item_slot]) {
        fail("leaf request fields");
        continue;
      }
      if (tile_expected[k].empty() || tile_expected[k].front() != index) {
        fail("leaf requests of a tile out of order");
      } else {
        tile_expected[k].pop_front();
      }
      if (!((dut->leaf_taken >> j) & 1)) fail("leaf_taken missing");
      at_intersection.push_back({false, item_slot, false, index});
      on_port[j]++;
    }
  }

  dut->clk = 1;
  dut->eval();
  cycle++;

  // DONE EVENTS AND COUNTS
  for (int k = 0; k < TILES; k++) {
    if ((dut->done_valid >> k) & 1) {
      unsigned done_slot = (dut->done_slot >> (4 * k)) & 15;
      done_out[k][done_slot]++;
    }
  }
  // A generation behind a passed done event takes no new requests, so once all
  // of its requests are back it is not looked at again.
  for (int s = 0; s < SLOTS; s++) {
    if ((dut->outstanding_zero >> s) & 1) {
      for (int k = 0; k < TILES; k++) {
        for (unsigned &g = first_open[k][s]; g < done_out[k][s]; g++) {
          auto entry = pending.find(std::make_tuple(k, s, g));
          if (entry != pending.end() && entry->second != 0) {
            fail("count zero with a request ahead of a passed done event outstanding");
            break;
          }
        }
      }
    }
  }
}

// ONE SLOT WITH EVERY REQUEST HELD AT THE INTERSECTION SIDE
// Tiles offer the slot's requests on every free cycle, and nothing is returned
// until all are taken. Another slot holds requests of its own meanwhile.
static void offer(unsigned tiles, unsigned slot, unsigned &left) {
  for (int k = 0; k < TILES; k++) {
    if (((tiles >> k) & 1) && !tile_valid[k] && left > 0) {
      tile_valid[k] = true;
      tile_item[k] = {false, slot, false, (static_cast<uint32_t>(k) << 20) | (tile_sequence[k]++ & 0xFFFFF)};
      left--;
    }
  }
}

static bool slot_zero(unsigned slot) { return (dut->outstanding_zero >> slot) & 1; }

static void held_requests(unsigned held, unsigned slot, unsigned other) {
  const unsigned other_held = 100;
  const unsigned idle = 0xFF & ~(1u << slot) & ~(1u << other);
  int case_failures = 0;
  auto check = [&](const char *what, bool bad) {
    if (!bad) return;
    if (case_failures++ == 0) {
      std::printf("FAIL held %u requests of slot %u, cycle %llu: %s (%zu at the intersection side)\n", held, slot,
                  static_cast<unsigned long long>(cycle), what, at_intersection.size());
    }
    failures++;
  };
  intersection_limit = SIZE_MAX;

  // OTHER SLOT FIRST, FROM THE LAST TILE
  unsigned left = other_held;
  for (int n = 0; n < 1000 && at_intersection.size() < other_held; n++) {
    offer(1u << (TILES - 1), other, left);
    cycle_once(0.0, 0.0, 1.0, 0.0);
  }
  check("other slot's requests not taken", at_intersection.size() != other_held);
  std::vector<Item> parked = at_intersection;
  at_intersection.clear();

  // EVERY TILE OFFERS, BOTH PORTS TAKE, NOTHING RETURNS
  left = held;
  unsigned both_ports = 0;
  unsigned tiles_taken = 0;
  for (int n = 0; n < static_cast<int>(held) + 100 && at_intersection.size() < held; n++) {
    offer(0xFF, slot, left);
    uint64_t before[2] = {on_port[0], on_port[1]};
    cycle_once(0.0, 0.0, 1.0, 0.0);
    if (on_port[0] > before[0] && on_port[1] > before[1]) both_ports++;
    check("slot count zero while its requests are held", !at_intersection.empty() && slot_zero(slot));
    check("other slot's count zero with its requests held", slot_zero(other));
    check("an idle slot's count moved", (dut->outstanding_zero & idle) != idle);
  }
  for (const Item &item : at_intersection) tiles_taken |= 1u << (item.index >> 20);
  check("requests not all taken", at_intersection.size() != held);
  check("requests of the slot not taken on both ports in one cycle", both_ports < held / 4);
  check("requests of the slot not taken from every tile", tiles_taken != 0xFF);

  // ALL RETURNED, TWO A CYCLE IN RANDOM ORDER
  for (int n = 0; n < static_cast<int>(held) + 100 && !at_intersection.empty(); n++) {
    cycle_once(0.0, 0.0, 1.0, 1.0);
    check("slot count zero before its last return", !at_intersection.empty() && slot_zero(slot));
    check("other slot's count zero with its requests held", slot_zero(other));
    check("an idle slot's count moved", (dut->outstanding_zero & idle) != idle);
  }
  check("slot count not zero after its last return", !slot_zero(slot));

  // OTHER SLOT RETURNED
  at_intersection = parked;
  for (int n = 0; n < 1000 && !at_intersection.empty(); n++) {
    cycle_once(0.0, 0.0, 1.0, 1.0);
    check("other slot's count zero before its last return", !at_intersection.empty() && slot_zero(other));
    check("slot count moved by another slot's returns", !slot_zero(slot));
  }
  cycle_once(0.0, 0.0, 1.0, 0.0);
  check("counts not zero after the case", dut->outstanding_zero != 0xFF);
  intersection_limit = 3000;
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vrtu_leaf_arb;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) std::sscanf(argv[i], "+seed=%u", &seed);
  random_source.seed(seed);

  for (int s = 0; s < SLOTS; s++) {
    tags[s] = random_source() & 0xFFFF;
    dut->slot_tag[s / 2] &= ~(0xFFFFu << (16 * (s % 2)));
    dut->slot_tag[s / 2] |= static_cast<uint32_t>(tags[s]) << (16 * (s % 2));
  }
  dut->rst_n = 0;
  dut->port_enable = 0;
  for (int i = 0; i < 3; i++) {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  }
  if (dut->tile_leaf_ready || dut->leaf_req_valid) fail("open in reset");
  dut->rst_n = 1;
  dut->port_enable = 1;

  // ONE TILE ALONE USES PORT 0
  for (int n = 0; n < 300; n++) {
    for (int k = 1; k < TILES; k++) tile_valid[k] = false;
    cycle_once(0.0, 0.0, 1.0, 0.5);
    if (n % 3 == 0 && !tile_valid[0]) {
      tile_valid[0] = true;
      tile_item[0] = {false, 1, false, tile_sequence[0]++ & 0xFFFFF};
    }
  }
  if (on_port[1] != 0 || on_port[0] < 90) {
    std::printf("FAIL lone tile: %llu on port 0, %llu on port 1\n", static_cast<unsigned long long>(on_port[0]),
                static_cast<unsigned long long>(on_port[1]));
    failures++;
  }

  // EVERY TILE REQUESTING, PORTS ALWAYS READY: EQUAL SHARES AT TWO A CYCLE
  for (int n = 0; n < 100; n++) cycle_once(0.0, 0.0, 1.0, 1.0);
  for (int k = 0; k < TILES; k++) taken_from[k] = 0;
  on_port[0] = on_port[1] = 0;
  for (int n = 0; n < 800; n++) cycle_once(1.0, 0.0, 1.0, 1.0);
  for (int k = 0; k < TILES; k++) {
    if (taken_from[k] < 198 || taken_from[k] > 202) {
      std::printf("FAIL round robin: tile %d took %llu in 800 cycles\n", k,
                  static_cast<unsigned long long>(taken_from[k]));
      failures++;
    }
  }
  if (on_port[0] + on_port[1] < 1590) {
    std::printf("FAIL leaf rate: %llu requests in 800 cycles\n",
                static_cast<unsigned long long>(on_port[0] + on_port[1]));
    failures++;
  }

  // RANDOM TRAFFIC WITH DONE EVENTS, STALLS AND LATE RETURNS
  for (int n = 0; n < 200000; n++) {
    double ready = (n / 4000) % 2 ? 0.3 : 0.9;
    cycle_once(0.6, 0.15, ready, (n / 9000) % 2 ? 0.2 : 0.9);
  }
  for (int n = 0; n < 2000; n++) cycle_once(0.0, 0.0, 1.0, 1.0);
  for (int k = 0; k < TILES; k++) {
    if (!tile_expected[k].empty()) fail("leaf request lost");
  }
  if (dut->outstanding_zero != 0xFF || !at_intersection.empty()) fail("counts not zero after the drain");

  // MANY REQUESTS OF ONE SLOT HELD
  // A slot's count must hold every leaf request of its ray. 4,096 and 8,192
  // are where a 12-bit and a 13-bit count wrap.
  held_requests(4095, 2, 6);
  held_requests(4096, 5, 0);
  held_requests(5000, 7, 3);
  held_requests(8192, 1, 4);

  std::printf("%s leaf_arb: %d failures\n", failures ? "FAIL" : "PASS", failures);
  delete dut;
  return failures ? 1 : 0;
}
