#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <random>
#include <vector>

#include "Vrtu_recip.h"
#include "verilated.h"

static float bits_to_float(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

static uint32_t float_to_bits(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

// Products of two FP32 values are exact in double, so the candidate from a
// double division can be moved to the largest r with r x |d| <= 1.
static uint32_t truncated_reciprocal(uint32_t divisor) {
  double magnitude = std::fabs(static_cast<double>(bits_to_float(divisor)));
  uint32_t candidate = float_to_bits(static_cast<float>(1.0 / magnitude));
  while (static_cast<double>(bits_to_float(candidate)) * magnitude > 1.0) {
    candidate -= 1;
  }
  while (static_cast<double>(bits_to_float(candidate + 1)) * magnitude <= 1.0) {
    candidate += 1;
  }
  return candidate | (divisor & 0x80000000u);
}

static Vrtu_recip *dut;
static uint64_t cycles;

static void tick() {
  dut->clk = 0;
  dut->eval();
  dut->clk = 1;
  dut->eval();
  cycles++;
}

static int failures;

static void run_case(const uint32_t operand[3], unsigned enable) {
  for (int a = 0; a < 3; a++) {
    dut->divisor[a] = operand[a];
  }
  dut->axis_enable = enable;
  dut->start = 1;
  tick();
  dut->start = 0;
  unsigned axes = __builtin_popcount(enable);
  unsigned waited = 0;
  while (!dut->done) {
    tick();
    waited++;
    if (waited > 40) {
      std::printf("FAIL no done for enable %u\n", enable);
      failures++;
      return;
    }
  }
  unsigned limit = (axes == 0) ? 0 : 8 * axes;
  if (waited != limit) {
    std::printf("FAIL %u axes took %u cycles after start, expected %u\n", axes, waited, limit);
    failures++;
  }
  for (int a = 0; a < 3; a++) {
    if (!(enable & (1u << a))) {
      continue;
    }
    uint32_t expected = truncated_reciprocal(operand[a]);
    uint32_t got = dut->quotient[a];
    if (got != expected) {
      if (failures < 20) {
        std::printf("FAIL axis %d divisor %08x got %08x expected %08x\n", a, operand[a], got, expected);
      }
      failures++;
    }
  }
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vrtu_recip;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) {
    if (std::sscanf(argv[i], "+seed=%u", &seed) == 1) {
      continue;
    }
  }
  std::mt19937 random(seed);

  dut->rst_n = 0;
  dut->start = 0;
  tick();
  tick();
  dut->rst_n = 1;
  tick();

  // EDGE DIVISORS
  std::vector<uint32_t> edges;
  const uint32_t exponents[] = {95, 96, 126, 127, 128, 200, 252, 253, 254};
  const uint32_t fractions[] = {0, 1, 2, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x3FFFFF, 0x555555, 0x2AAAAA, 0x000F00};
  for (uint32_t e : exponents) {
    for (uint32_t f : fractions) {
      edges.push_back((e << 23) | f);
      edges.push_back(0x80000000u | (e << 23) | f);
    }
  }
  for (size_t i = 0; i < edges.size(); i += 3) {
    uint32_t operand[3];
    for (int a = 0; a < 3; a++) {
      operand[a] = edges[(i + a) % edges.size()];
    }
    run_case(operand, 7);
  }

  // RANDOM DIVISORS AND AXIS SETS
  for (int n = 0; n < 20000; n++) {
    uint32_t operand[3];
    for (int a = 0; a < 3; a++) {
      uint32_t exponent = 95 + random() % 160;
      operand[a] = ((random() & 1u) << 31) | (exponent << 23) | (random() & 0x7FFFFF);
    }
    run_case(operand, random() % 8);
  }

  std::printf("%s recip: %d failures, %llu cycles\n", failures ? "FAIL" : "PASS", failures,
              static_cast<unsigned long long>(cycles));
  delete dut;
  return failures ? 1 : 0;
}
