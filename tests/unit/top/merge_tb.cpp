#include <cstdint>
#include <cstdio>
#include <random>

#include "Vrtu_hit_merge.h"
#include "verilated.h"

static const int SLOTS = 8;

struct Best {
  uint32_t distance;                     // 31-bit magnitude
  bool found;
  uint32_t prim;
};

struct Hit {
  bool valid;
  unsigned slot;
  bool found;
  bool terminate;
  uint32_t distance;                     // full FP32 bits
  uint32_t prim;
};

struct Lane {
  bool valid;
  unsigned slot;
  bool epoch;
  bool terminate;
  uint32_t value;
};

// Nearest first, then a found hit before none, then the lower primitive.
static bool nearer(uint32_t distance_a, bool found_a, uint32_t prim_a, const Best &b) {
  if (distance_a != b.distance) return distance_a < b.distance;
  if (found_a != b.found) return found_a;
  return prim_a < b.prim;
}

static uint32_t round_up_code(uint32_t magnitude) {
  return (magnitude >> 15) + ((magnitude & 0x7FFF) != 0);
}

static Vrtu_hit_merge *dut;
static Best model[SLOTS];
static bool allocated[SLOTS];
static Hit registered[2];
static Lane lane_stage[2];
static Lane bound_stage[2];
static unsigned epochs;
static int failures;
static uint64_t cycle;

static void drive(const Hit hit[2]) {
  dut->hit_valid = (hit[0].valid ? 1 : 0) | (hit[1].valid ? 2 : 0);
  dut->hit_slot = hit[0].slot | (hit[1].slot << 4);
  dut->hit_found = (hit[0].found ? 1 : 0) | (hit[1].found ? 2 : 0);
  dut->hit_terminate = (hit[0].terminate ? 1 : 0) | (hit[1].terminate ? 2 : 0);
  dut->hit_distance = static_cast<uint64_t>(hit[0].distance) | (static_cast<uint64_t>(hit[1].distance) << 32);
  dut->hit_prim = static_cast<uint64_t>(hit[0].prim) | (static_cast<uint64_t>(hit[1].prim) << 32);
}

// One clock edge for the model: merge the registered hits, move the lanes on,
// register the hits now at the ports and apply an allocation.
static void step_model(const Hit hit[2], bool alloc, unsigned alloc_slot, uint32_t alloc_t_max) {
  Lane next_lane[2] = {};
  Best before[SLOTS];
  for (int s = 0; s < SLOTS; s++) before[s] = model[s];
  bool merges[2];
  for (int j = 0; j < 2; j++) {
    const Hit &h = registered[j];
    merges[j] = h.valid && h.found && !(h.distance >> 31) && h.slot < SLOTS;
  }
  for (int j = 0; j < 2; j++) {
    const Hit &h = registered[j];
    if (!merges[j]) continue;
    Best &b = model[h.slot];
    uint32_t magnitude = h.distance & 0x7FFFFFFF;
    if (nearer(magnitude, true, h.prim, b)) {
      b.distance = magnitude;
      b.found = true;
      b.prim = h.prim;
    }
  }
  for (int j = 0; j < 2; j++) {
    const Hit &h = registered[j];
    if (!merges[j]) continue;
    uint32_t magnitude = h.distance & 0x7FFFFFFF;
    bool wins = nearer(magnitude, true, h.prim, before[h.slot]);
    if (wins || h.terminate) {
      next_lane[j].valid = true;
      next_lane[j].slot = h.slot;
      next_lane[j].epoch = (epochs >> h.slot) & 1;
      next_lane[j].terminate = h.terminate;
      next_lane[j].value = round_up_code(model[h.slot].distance);
    }
  }
  for (int j = 0; j < 2; j++) {
    bound_stage[j] = lane_stage[j];
    lane_stage[j] = next_lane[j];
    registered[j] = hit[j];
  }
  if (alloc) {
    allocated[alloc_slot] = true;
    model[alloc_slot].distance = alloc_t_max;
    model[alloc_slot].found = false;
    model[alloc_slot].prim = 0xFFFFFFFF;
  }
}

// Packed arrays reach the harness as 32-bit words.
template <typename Wide>
static uint32_t field(const Wide &wide, unsigned lsb, unsigned width) {
  uint64_t pair = wide[lsb / 32];
  if (lsb / 32 + 1 < sizeof(wide) / 4) pair |= static_cast<uint64_t>(wide[lsb / 32 + 1]) << 32;
  return static_cast<uint32_t>((pair >> (lsb % 32)) & ((1ull << width) - 1));
}

static void check() {
  for (int s = 0; s < SLOTS; s++) {
    if (!allocated[s]) continue;
    bool found = (dut->best_found >> s) & 1;
    uint32_t distance = field(dut->best_distance, 31 * s, 31);
    uint32_t prim = dut->best_prim[s];
    bool mismatch = found != model[s].found || distance != model[s].distance;
    if (model[s].found && prim != model[s].prim) mismatch = true;
    if (mismatch) {
      if (failures < 20) {
        std::printf("FAIL cycle %llu slot %d: found %d distance %08x prim %08x, model %d %08x %08x\n",
                    static_cast<unsigned long long>(cycle), s, found, distance, prim, model[s].found,
                    model[s].distance, model[s].prim);
      }
      failures++;
    }
  }
  for (int j = 0; j < 2; j++) {
    bool valid = (dut->bound_valid >> j) & 1;
    const Lane &lane = bound_stage[j];
    bool mismatch = valid != lane.valid;
    if (valid && lane.valid) {
      mismatch = ((dut->bound_slot >> (4 * j)) & 15) != lane.slot || ((dut->bound_epoch >> j) & 1) != lane.epoch ||
                 ((dut->bound_terminate >> j) & 1) != lane.terminate ||
                 ((dut->bound_value >> (16 * j)) & 0xFFFF) != lane.value;
    }
    if (mismatch) {
      if (failures < 20) {
        std::printf("FAIL cycle %llu lane %d: valid %d slot %u value %04x terminate %u, model %d %u %04x %d\n",
                    static_cast<unsigned long long>(cycle), j, valid, (dut->bound_slot >> (4 * j)) & 15,
                    (dut->bound_value >> (16 * j)) & 0xFFFF, (dut->bound_terminate >> j) & 1, lane.valid,
                    lane.slot, lane.value, lane.terminate);
      }
      failures++;
    }
  }
  for (int s = 0; s < SLOTS; s++) {
    bool busy = false;
    for (int j = 0; j < 2; j++) {
      busy = busy || (registered[j].valid && registered[j].slot == static_cast<unsigned>(s));
      busy = busy || (lane_stage[j].valid && lane_stage[j].slot == static_cast<unsigned>(s));
      busy = busy || (bound_stage[j].valid && bound_stage[j].slot == static_cast<unsigned>(s));
    }
    if (busy != static_cast<bool>((dut->merge_busy >> s) & 1)) {
      if (failures < 20) {
        std::printf("FAIL cycle %llu slot %d merge busy %d model %d\n", static_cast<unsigned long long>(cycle), s,
                    !busy, busy);
      }
      failures++;
    }
  }
}

static void tick(const Hit hit[2], bool alloc = false, unsigned alloc_slot = 0, uint32_t alloc_t_max = 0) {
  drive(hit);
  dut->alloc_valid = alloc;
  dut->alloc_slot = alloc_slot;
  dut->alloc_t_max = alloc_t_max;
  dut->slot_epoch = epochs;
  dut->clk = 0;
  dut->eval();
  dut->clk = 1;
  dut->eval();
  cycle++;
  step_model(hit, alloc, alloc_slot, alloc_t_max);
  check();
}

static const Hit NONE = {false, 0, false, false, 0, 0};

static Hit make_hit(unsigned slot, float distance, uint32_t prim, bool terminate = false) {
  Hit h = {true, slot, true, terminate, 0, prim};
  static_assert(sizeof(float) == 4, "float");
  __builtin_memcpy(&h.distance, &distance, 4);
  return h;
}

static void idle(int count) {
  Hit none[2] = {NONE, NONE};
  for (int i = 0; i < count; i++) tick(none);
}

static uint32_t float_bits(float value) {
  uint32_t bits;
  __builtin_memcpy(&bits, &value, 4);
  return bits;
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vrtu_hit_merge;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) std::sscanf(argv[i], "+seed=%u", &seed);
  std::mt19937 random(seed);

  // RESET
  Hit none[2] = {NONE, NONE};
  dut->rst_n = 0;
  dut->port_enable = 0;
  drive(none);
  for (int i = 0; i < 3; i++) {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  }
  dut->rst_n = 1;
  dut->port_enable = 1;
  for (int s = 0; s < SLOTS; s++) {
    model[s] = {0, false, 0xFFFFFFFF};
    tick(none, true, s, float_bits(100.0f));
  }
  idle(4);

  // TWO HITS ON ONE SLOT IN ONE CYCLE
  Hit pair[2] = {make_hit(2, 5.0f, 9), make_hit(2, 3.0f, 7)};
  tick(pair);
  idle(4);
  if (model[2].distance != float_bits(3.0f) || dut->best_prim[2] != 7) {
    std::printf("FAIL same-slot pair: prim %u\n", dut->best_prim[2]);
    failures++;
  }

  // EQUAL DISTANCES: THE LOWER PRIMITIVE WINS, ON EITHER PORT
  Hit tie[2] = {make_hit(3, 4.0f, 8), make_hit(3, 4.0f, 2)};
  tick(tie);
  idle(4);
  if (dut->best_prim[3] != 2) {
    std::printf("FAIL tie between ports: prim %u\n", dut->best_prim[3]);
    failures++;
  }
  Hit tie_held[2] = {make_hit(3, 4.0f, 1), make_hit(3, 4.0f, 5)};
  tick(tie_held);
  idle(4);
  if (dut->best_prim[3] != 1) {
    std::printf("FAIL tie with the held hit: prim %u\n", dut->best_prim[3]);
    failures++;
  }

  // TERMINATE WITH A NEARER HIT IN THE SAME CYCLE
  Hit terminate[2] = {make_hit(4, 3.0f, 11), make_hit(4, 5.0f, 12, true)};
  tick(terminate);
  tick(none);
  tick(none);
  if (!((dut->bound_valid >> 1) & 1) || !((dut->bound_terminate >> 1) & 1) ||
      ((dut->bound_value >> 16) & 0xFFFF) != (float_bits(3.0f) >> 15)) {
    std::printf("FAIL terminate lane: valid %x terminate %x value %08x\n", dut->bound_valid, dut->bound_terminate,
                dut->bound_value);
    failures++;
  }
  idle(3);
  if (dut->best_prim[4] != 11) {
    std::printf("FAIL terminate kept the farther hit: prim %u\n", dut->best_prim[4]);
    failures++;
  }

  // A HIT AT EXACTLY T_MAX IS TAKEN; SIGN SET AND NOT FOUND ARE IGNORED
  Hit at_t_max[2] = {make_hit(5, 100.0f, 0xFFFFFFFF), NONE};
  tick(at_t_max);
  Hit ignored[2] = {make_hit(6, -1.0f, 3), make_hit(6, 1.0f, 4)};
  ignored[1].found = false;
  tick(ignored);
  idle(4);
  if (!((dut->best_found >> 5) & 1) || ((dut->best_found >> 6) & 1)) {
    std::printf("FAIL t_max or ignored hit: found %02x\n", dut->best_found);
    failures++;
  }

  // RANDOM TRAFFIC, FEW DISTANCES AND PRIMITIVES SO THAT TIES ARE COMMON
  const float distances[] = {0.0f, 0.5f, 1.0f, 1.0000001f, 2.0f, 3.5f, 100.0f, 1e30f};
  for (int n = 0; n < 200000; n++) {
    Hit hit[2];
    for (int j = 0; j < 2; j++) {
      hit[j] = NONE;
      if (random() % 3 != 0) {
        hit[j] = make_hit(random() % 9, distances[random() % 8], random() % 6, random() % 8 == 0);
        hit[j].found = random() % 6 != 0;
        if (random() % 16 == 0) hit[j].distance |= 0x80000000u;
      }
    }
    bool alloc = random() % 40 == 0;
    unsigned slot = random() % SLOTS;
    if (alloc) {
      for (int j = 0; j < 2; j++) {
        if (hit[j].slot == slot) hit[j].valid = false;
        if (registered[j].valid && registered[j].slot == slot) alloc = false;
      }
    }
    if (alloc) epochs ^= 1u << slot;
    uint32_t t_max = float_bits(distances[random() % 8]);
    tick(hit, alloc, slot, t_max);
  }

  std::printf("%s merge: %d failures\n", failures ? "FAIL" : "PASS", failures);
  delete dut;
  return failures ? 1 : 0;
}
