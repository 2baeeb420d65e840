#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <random>

#include "Vcsr_harness.h"
#include "verilated.h"

static const uint64_t CLK_PERIOD = 1176;       // ps
static const uint64_t REG_PERIOD = 5000;
static const uint64_t NEVER = UINT64_MAX;
// STATUS may lag the core by 4 reg_clk cycles, and the core leaves reset up to
// 8 clk cycles after rst_n rises. Reads closer to a core reset edge are not judged.
static const uint64_t STATUS_LAG = 8 * CLK_PERIOD + 4 * REG_PERIOD;

static Vcsr_harness *dut;
static std::mt19937 random_source;
static int failures;
static uint64_t now;

static uint64_t next_clk;
static uint64_t next_reg;
static bool clk_high;
static bool reg_high;
static uint64_t core_fall = NEVER;
static uint64_t core_rise = NEVER;
static uint64_t reg_fall = NEVER;
static uint64_t reg_rise = NEVER;

static void fail(const char *what) {
  if (failures < 20) std::printf("FAIL %llu ps: %s\n", static_cast<unsigned long long>(now), what);
  failures++;
}

static void fail_read(const char *what, uint32_t value) {
  if (failures < 20) {
    std::printf("FAIL %llu ps: %s, STATUS %08x\n", static_cast<unsigned long long>(now), what, value);
  }
  failures++;
}

static uint64_t random_below(uint64_t limit) {
  return std::uniform_int_distribution<uint64_t>(0, limit - 1)(random_source);
}

// TIME
// Moves to the next clock edge or reset pin change. Returns true at a rising
// edge of reg_clk.
static bool step() {
  uint64_t next = std::min(next_clk, next_reg);
  for (uint64_t pin : {core_fall, core_rise, reg_fall, reg_rise}) {
    if (pin > now) next = std::min(next, pin);
  }
  now = next;

  if (now == core_fall) dut->rst_n = 0;
  if (now == core_rise) dut->rst_n = 1;
  if (now == reg_fall) dut->reg_rst_n = 0;
  if (now == reg_rise) dut->reg_rst_n = 1;
  dut->eval();

  bool reg_edge = false;
  if (now == next_clk) {
    clk_high = !clk_high;
    dut->clk = clk_high;
    dut->eval();
    next_clk += CLK_PERIOD / 2;
  }
  if (now == next_reg) {
    reg_high = !reg_high;
    dut->reg_clk = reg_high;
    dut->eval();
    reg_edge = reg_high;
    next_reg += REG_PERIOD / 2;
  }
  return reg_edge;
}

static void run_for(uint64_t length) {
  uint64_t end = now + length;
  while (now < end) step();
}

static void wait_reg_edge() {
  while (!step()) {
  }
}

// STATUS READ
// Raised just after a reg_clk edge. Returns csr_rdata at csr_ack, or 0xFFFFFFFF
// when no acknowledge comes.
static uint32_t read_status() {
  dut->csr_req = 1;
  dut->csr_write = 0;
  dut->csr_addr = 0x01;
  dut->csr_wdata = 0;
  dut->eval();

  uint32_t value = 0xFFFFFFFF;
  for (int edges = 0; edges < 40; edges++) {
    wait_reg_edge();
    if (dut->csr_ack) {
      value = dut->csr_rdata;
      break;
    }
  }
  if (value == 0xFFFFFFFF) fail("STATUS read never acknowledged");
  dut->csr_req = 0;
  dut->eval();
  for (int edges = 0; edges < 40 && dut->csr_ack; edges++) wait_reg_edge();
  return value;
}

// Waits for the first reg_clk edge after reg_rst_n rises.
static uint64_t wait_reset_end() {
  while (now <= reg_rise) wait_reg_edge();
  return now;
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vcsr_harness;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) std::sscanf(argv[i], "+seed=%u", &seed);
  random_source.seed(seed);

  // POWER-UP, BOTH RESETS
  dut->slot_busy = 0;
  dut->intake_pending = 0;
  dut->ray_taken = 0;
  dut->csr_req = 0;
  dut->rst_n = 1;
  dut->reg_rst_n = 1;
  dut->clk = 0;
  dut->reg_clk = 0;
  dut->eval();
  dut->rst_n = 0;
  dut->reg_rst_n = 0;
  dut->eval();
  next_clk = CLK_PERIOD / 2;
  next_reg = 100 + random_below(REG_PERIOD);
  core_rise = 16 * CLK_PERIOD + random_below(CLK_PERIOD);
  reg_rise = next_reg + 4 * REG_PERIOD + REG_PERIOD / 4;
  run_for(200000);
  uint32_t value = read_status();
  if (value != 0) fail_read("core running after power-up", value);

  // REGISTER RESET ALONE, 4 TO 6 CYCLES, READ AT THE FIRST EDGE AFTER IT
  // reg_clk drifts against clk (5000 and 1176 ps), so random gaps sweep the
  // phase of both clocks and of the reset pin.
  const int ALONE_TRIES = 400;
  const int PHASE_BINS = 8;
  unsigned pin_bins[PHASE_BINS] = {};
  unsigned clock_bins[PHASE_BINS] = {};
  int alone_ones = 0;
  for (int n = 0; n < ALONE_TRIES; n++) {
    reg_fall = now + 1 + random_below(6 * REG_PERIOD);
    reg_rise = reg_fall + 4 * REG_PERIOD + random_below(2 * REG_PERIOD + 1);
    uint64_t edge = wait_reset_end();
    pin_bins[(edge - reg_rise - 1) * PHASE_BINS / REG_PERIOD]++;
    clock_bins[((edge + CLK_PERIOD / 2) % CLK_PERIOD) * PHASE_BINS / CLK_PERIOD]++;
    value = read_status();
    if (value != 0) {
      alone_ones++;
      fail_read("first read after a register reset alone", value);
    }
    run_for(random_below(3 * REG_PERIOD));
    wait_reg_edge();
    value = read_status();
    if (value != 0) fail_read("later read after a register reset alone", value);
  }
  for (int b = 0; b < PHASE_BINS; b++) {
    if (pin_bins[b] == 0 || clock_bins[b] == 0) fail("phase sweep left a bin empty");
  }

  // CORE RESET ENDING INSIDE A REGISTER RESET
  // Register reset of 4 to 12 cycles. The first read after both is judged
  // when the core has been out of reset long enough for STATUS to follow.
  const int ENDING_TRIES = 400;
  int ending_judged = 0;
  int ending_ones = 0;
  for (int n = 0; n < ENDING_TRIES; n++) {
    reg_fall = now + 32 * CLK_PERIOD + 1 + random_below(6 * REG_PERIOD);
    reg_rise = reg_fall + 4 * REG_PERIOD + random_below(8 * REG_PERIOD + 1);
    core_rise = reg_fall + 1 + random_below(reg_rise - reg_fall - 1);
    core_fall = core_rise - 16 * CLK_PERIOD - random_below(16 * CLK_PERIOD);
    uint64_t edge = wait_reset_end();
    value = read_status();
    if (edge > core_rise + STATUS_LAG) {
      ending_judged++;
      if (value != 0) {
        ending_ones++;
        fail_read("first read after a core reset that ended inside a register reset", value);
      }
    }
    run_for(STATUS_LAG);
    wait_reg_edge();
    value = read_status();
    if (value != 0) fail_read("read long after both resets", value);
  }
  if (ending_judged < ENDING_TRIES / 5) fail("too few reads judged after a core reset");

  // CORE RESET LASTING BEYOND A REGISTER RESET
  // The core reset starts up to 30 ns before the register reset or 10 ns into
  // it and ends well after the first read, which must show CORE_RESET.
  const int LASTING_TRIES = 200;
  int lasting_judged = 0;
  for (int n = 0; n < LASTING_TRIES; n++) {
    core_fall = now + 10001 + random_below(6 * REG_PERIOD);
    reg_fall = core_fall + 30000 - random_below(40000);
    reg_rise = reg_fall + 4 * REG_PERIOD + random_below(2 * REG_PERIOD + 1);
    core_rise = reg_rise + 100000;
    uint64_t edge = wait_reset_end();
    value = read_status();
    if (edge > core_fall + STATUS_LAG) {
      lasting_judged++;
      if (value != 1) fail_read("first read after a register reset, core still in reset", value);
    }
    run_for(core_rise - now + STATUS_LAG);
    wait_reg_edge();
    value = read_status();
    if (value != 0) fail_read("read long after the core reset", value);
  }
  if (lasting_judged < LASTING_TRIES / 2) fail("too few reads judged in a core reset");

  std::printf("%s csr_status: %d failures, first reads of 1 after %d of %d register resets alone, "
              "after %d of %d judged core resets ending inside one, %d reads judged in a core reset\n",
              failures ? "FAIL" : "PASS", failures, alone_ones, ALONE_TRIES, ending_ones, ending_judged,
              lasting_judged);
  delete dut;
  return failures ? 1 : 0;
}
