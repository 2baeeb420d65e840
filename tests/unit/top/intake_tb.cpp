#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <random>

#include "Vrtu_ray_intake.h"
#include "verilated.h"

static Vrtu_ray_intake *dut;
static std::mt19937 random_source;
static int failures;
static uint64_t cycle;

static void fail(const char *what) {
  if (failures < 20) std::printf("FAIL cycle %llu: %s\n", static_cast<unsigned long long>(cycle), what);
  failures++;
}

static float as_float(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, 4);
  return value;
}

static uint32_t as_bits(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, 4);
  return bits;
}

// REFERENCE
static uint32_t truncated_reciprocal(uint32_t divisor) {
  double magnitude = std::fabs(static_cast<double>(as_float(divisor)));
  uint32_t candidate = as_bits(static_cast<float>(1.0 / magnitude));
  while (static_cast<double>(as_float(candidate)) * magnitude > 1.0) candidate -= 1;
  while (static_cast<double>(as_float(candidate + 1)) * magnitude <= 1.0) candidate += 1;
  return candidate | (divisor & 0x80000000u);
}

static bool is_nan(uint32_t bits) { return (bits & 0x7FFFFFFF) > 0x7F800000; }
static bool is_infinite(uint32_t bits) { return (bits & 0x7FFFFFFF) == 0x7F800000; }

struct Ray {
  uint32_t field[8];                            // origin x y z, direction x y z, t_min, t_max
  uint16_t tag;
  uint32_t base;
  uint32_t mask;
};

struct Expected {
  bool reject;
  uint64_t beat[4];
};

static Expected reference(const Ray &ray) {
  Expected e = {};
  uint32_t t_min = ray.field[6];
  uint32_t t_max = ray.field[7];
  bool nan = false, infinite = false;
  for (int i = 0; i < 8; i++) nan = nan || is_nan(ray.field[i]);
  for (int i = 0; i < 6; i++) infinite = infinite || is_infinite(ray.field[i]);
  uint32_t clamped = (t_min >> 31) ? 0 : t_min;
  e.reject = nan || infinite || (!nan && as_float(clamped) > as_float(t_max));
  uint32_t axis[3];
  unsigned small = 0;
  for (int a = 0; a < 3; a++) {
    uint32_t d = ray.field[3 + a];
    unsigned exponent = (d >> 23) & 0xFF;
    if (exponent < 95) {
      small |= 1u << a;
      uint32_t magnitude = t_max & 0x7FFFFFFF;
      if ((d & 0x7FFFFFFF) == 0) {
        axis[a] = 0;
      } else if (is_infinite(t_max)) {
        axis[a] = 0x7F800000;
      } else if (magnitude == 0) {
        axis[a] = 0;
      } else {
        double value = std::ldexp(static_cast<double>(as_float(magnitude)), static_cast<int>(exponent) - 126);
        axis[a] = (value < std::ldexp(1.0, -126)) ? 0x00800000 : as_bits(static_cast<float>(value));
      }
    } else {
      axis[a] = truncated_reciprocal(d);
    }
  }
  uint32_t t_min_code = (clamped & 0x7FFFFFFF) >> 15;
  uint32_t t_max_code;
  if (is_infinite(t_max)) {
    t_max_code = 0xFFFF;
  } else {
    uint32_t magnitude = t_max & 0x7FFFFFFF;
    t_max_code = (magnitude >> 15) + ((magnitude & 0x7FFF) != 0);
  }
  e.beat[0] = ray.field[0] | (static_cast<uint64_t>(ray.field[1]) << 32);
  e.beat[1] = ray.field[2] | (static_cast<uint64_t>(axis[0]) << 32);
  e.beat[2] = axis[1] | (static_cast<uint64_t>(axis[2]) << 32);
  e.beat[3] = t_min_code | (t_max_code << 16) | (static_cast<uint64_t>(ray.base) << 32) |
              (static_cast<uint64_t>(small) << 56);
  return e;
}

// STIMULUS
static uint32_t random_float_bits() {
  static const uint32_t special[] = {0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001,
                                     0x807FFFFF, 0x3F800000, 0xBF800000, 0x2F800000, 0x2F7FFFFF, 0x2F800001,
                                     0x7F7FFFFF, 0x00800000, 0x7E800000, 0x7F000000};
  switch (random_source() % 4) {
    case 0:
      return special[random_source() % (sizeof special / 4)];
    case 1:
      return random_source();
    default: {
      uint32_t exponent = 60 + random_source() % 140;
      return ((random_source() & 1u) << 31) | (exponent << 23) | (random_source() & 0x7FFFFF);
    }
  }
}

static Ray random_ray() {
  Ray ray;
  for (int i = 0; i < 8; i++) ray.field[i] = random_float_bits();
  if (random_source() % 3) ray.field[6] &= 0x3FFFFFFF;  // mostly small non-negative t_min
  if (random_source() % 3) ray.field[7] = 0x7F800000;   // often an unbounded t_max
  if (random_source() % 2) {
    for (int i = 0; i < 6; i++) {
      if (is_nan(ray.field[i]) || is_infinite(ray.field[i])) ray.field[i] = 0x3F000000 + (random_source() & 0xFFFFF);
    }
  }
  ray.tag = random_source() & 0xFFFF;
  ray.base = random_source() & 0xFFFFFF;
  ray.mask = random_source() & 0xFF;
  return ray;
}

// HARNESS STATE
static std::deque<Ray> accepted;
static unsigned busy;
static unsigned epochs;
static unsigned tag_of[8];
static int beats_left;
static unsigned bus_slot;
static Expected bus_expected;
static Ray bus_ray;
static uint64_t accepted_at;
static uint64_t worst_latency;

static void tick() {
  dut->clk = 0;
  dut->eval();
  dut->clk = 1;
  dut->eval();
  cycle++;
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vrtu_ray_intake;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) std::sscanf(argv[i], "+seed=%u", &seed);
  random_source.seed(seed);

  dut->rst_n = 0;
  dut->port_enable = 0;
  dut->scan_en = 0;
  dut->intake_enable = 1;
  dut->slot_busy = 0;
  dut->ray_in_valid = 0;
  for (int i = 0; i < 3; i++) tick();
  if (dut->ray_in_ready) fail("ready in reset");
  dut->rst_n = 1;
  dut->port_enable = 1;

  Ray offered = random_ray();
  bool offering = false;
  unsigned rays = 0, rejects = 0;
  for (int n = 0; n < 400000; n++) {
    // DRIVE
    if (!offering && random_source() % 4 == 0) {
      offered = random_ray();
      offering = true;
    }
    dut->ray_in_valid = offering;
    for (int i = 0; i < 8; i++) dut->ray_in_data[i] = offered.field[i];
    dut->ray_in_tag = offered.tag;
    dut->scene_base = offered.base;
    dut->scene_mask = offered.mask;
    // Slots free up at random, more slowly than rays arrive.
    if (busy && random_source() % 30 == 0) {
      unsigned slot = random_source() % 8;
      busy &= ~(1u << slot);
    }
    dut->slot_busy = busy;
    dut->clk = 0;
    dut->eval();

    bool accept = offering && dut->ray_in_ready;
    unsigned expected_slot = 8;
    for (int s = 7; s >= 0; s--) {
      if (!((busy >> s) & 1)) expected_slot = s;
    }
    tick();
    if (accept) {
      accepted.push_back(offered);
      accepted_at = cycle;
      offering = false;
      if (accepted.size() > 1) fail("a second ray accepted while one is held");
    }

    // ALLOCATION
    if (dut->alloc_valid) {
      if (accepted.empty()) {
        fail("allocation without a ray");
        continue;
      }
      Ray ray = accepted.front();
      accepted.pop_front();
      Expected e = reference(ray);
      unsigned slot = dut->alloc_slot;
      if (slot >= 8 || ((busy >> slot) & 1)) fail("allocated a busy slot");
      if (slot != expected_slot && expected_slot != 8) fail("not the lowest free slot");
      if (static_cast<bool>(dut->alloc_reject) != e.reject) fail("reject decision");
      if (dut->alloc_t_max != (ray.field[7] & 0x7FFFFFFF)) fail("t_max at allocation");
      epochs ^= 1u << slot;
      if (dut->slot_epoch != epochs) fail("slot epochs");
      tag_of[slot] = ray.tag;
      uint64_t latency = cycle - accepted_at;
      if (latency > worst_latency && busy == 0) worst_latency = latency;
      busy |= 1u << slot;
      rays++;
      if (e.reject) {
        rejects++;
      } else {
        beats_left = 4;
        bus_slot = slot;
        bus_expected = e;
        bus_ray = ray;
      }
    }
    for (int s = 0; s < 8; s++) {
      if (((busy >> s) & 1) && ((dut->slot_tag[s / 2] >> (16 * (s % 2))) & 0xFFFF) != tag_of[s]) fail("slot tag");
    }

    // RAY BUS
    if (dut->ray_valid) {
      if (beats_left == 0) {
        fail("beat without a ray");
        continue;
      }
      unsigned beat = 4 - beats_left;
      uint64_t data = dut->ray_data;
      if (dut->ray_beat != beat || dut->ray_slot != bus_slot || dut->ray_epoch != ((epochs >> bus_slot) & 1)) {
        fail("beat header");
      }
      if (data != bus_expected.beat[beat]) {
        if (failures < 20) {
          std::printf("  beat %u got %016llx expected %016llx, ray", beat, static_cast<unsigned long long>(data),
                      static_cast<unsigned long long>(bus_expected.beat[beat]));
          for (int i = 0; i < 8; i++) std::printf(" %08x", bus_ray.field[i]);
          std::printf("\n");
        }
        fail("beat data");
      }
      if (beat == 3 && dut->ray_walk != bus_ray.mask) fail("walk mask");
      beats_left--;
    } else if (beats_left != 0 && beats_left != 4) {
      fail("beats not in consecutive cycles");
    }
  }

  std::printf("%s intake: %d failures, %u rays (%u rejected), ray to allocation at most %llu cycles\n",
              failures ? "FAIL" : "PASS", failures, rays, rejects, static_cast<unsigned long long>(worst_latency));
  delete dut;
  return failures ? 1 : 0;
}
