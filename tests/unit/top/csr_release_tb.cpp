#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <random>

#include "Vcsr_harness.h"
#include "verilated.h"

// Clock edges fall on odd picoseconds for clk and on even ones for reg_clk, and
// the pin and csr_req change on odd ones, so no two events of a check meet.
static const uint64_t CLK_PERIOD = 1176;       // ps
static const uint64_t NEVER = UINT64_MAX;
static const uint32_t ID_VALUE = 0x52545530;

static Vcsr_harness *dut;
static std::mt19937 random_source;
static int failures;
static uint64_t now;

static uint64_t reg_period = 5000;
static uint64_t next_clk;
static uint64_t next_reg;
static bool clk_high;
static bool reg_high;
static uint64_t reg_fall = NEVER;
static uint64_t reg_rise = NEVER;
static uint64_t request_rise = NEVER;
static uint64_t request_fall = NEVER;

// Rising edges since reg_rst_n rose (R1 is the first) and the clk rising edges seen
static unsigned reg_edges_after_rise;
static uint64_t last_clk_edge;
static uint64_t clk_edges;
static uint64_t first_perform_edge = NEVER;
static unsigned performs;
static uint64_t last_perform;
static bool early_ack;                         // csr_ack high at an edge from reset edge 1 to R2

static uint64_t random_below(uint64_t limit) {
  return std::uniform_int_distribution<uint64_t>(0, limit - 1)(random_source);
}

static uint64_t odd_after(uint64_t time, uint64_t span) { return (time + 1 + random_below(span)) | 1; }

// TIME
// Moves to the next clock edge, reset pin change or request change. Returns
// true at a rising edge of reg_clk.
static bool step() {
  uint64_t next = std::min(next_clk, next_reg);
  for (uint64_t event : {reg_fall, reg_rise, request_rise, request_fall}) {
    if (event > now) next = std::min(next, event);
  }
  now = next;

  if (now == reg_fall) dut->reg_rst_n = 0;
  if (now == reg_rise) {
    dut->reg_rst_n = 1;
    reg_edges_after_rise = 0;
  }
  if (now == request_rise) dut->csr_req = 1;
  if (now == request_fall) dut->csr_req = 0;
  dut->eval();

  bool reg_edge = false;
  if (now == next_clk) {
    clk_high = !clk_high;
    dut->clk = clk_high;
    dut->eval();
    if (clk_high) {
      last_clk_edge = now;
      clk_edges++;
      if (dut->probe_perform) {
        performs++;
        last_perform = now;
        if (first_perform_edge == NEVER) first_perform_edge = clk_edges;
      }
    }
    next_clk += CLK_PERIOD / 2;
  }
  if (now == next_reg) {
    reg_high = !reg_high;
    dut->reg_clk = reg_high;
    dut->eval();
    reg_edge = reg_high;
    if (reg_high && reg_rise != NEVER && now > reg_rise) reg_edges_after_rise++;
    if (reg_high && reg_fall != NEVER && now > reg_fall + CLK_PERIOD && (now < reg_rise || reg_edges_after_rise < 3)) {
      early_ack = early_ack || dut->csr_ack;
    }
    next_reg += reg_period / 2;
  }
  return reg_edge;
}

static void wait_reg_edge() {
  while (!step()) {
  }
}

static void run_until(uint64_t time) {
  while (now < time) step();
}

// ACCESS RAISED AROUND A REGISTER RESET
// Where the request is raised, counted from the pin's rise
enum Raise { IN_RESET, BEFORE_R1, AFTER_R1, AFTER_R2, AFTER_R3, AFTER_R5, HELD, DROPPED, RAISE_KINDS };
static const char *const RAISE_NAMES[] = {"in the reset", "before R1",       "after R1",
                                          "after R2",     "after R3",        "after R5",
                                          "before the reset and held", "before the reset, dropped and raised again"};
static const unsigned EDGES_BEFORE[] = {0, 0, 1, 2, 3, 5, 0, 0};

static unsigned raise_counts[RAISE_KINDS];
static unsigned raise_edge;                    // reset edges before the raise, or the drop's edge
static bool taken_before;                      // held request taken before the reset
static const int EDGE_BINS = 3;
static unsigned edge_bins[EDGE_BINS];
static unsigned held_counts[2];
static unsigned held_near_fall;
static unsigned drop_bins[EDGE_BINS];
static const int PHASE_BINS = 8;
static unsigned pin_bins[PHASE_BINS];
static unsigned clock_bins[PHASE_BINS];

static void fail_case(const char *what, uint8_t address, Raise raise) {
  if (failures < 20) {
    std::printf("FAIL %llu ps: %s, address %02x raised %s", static_cast<unsigned long long>(now), what, address,
                RAISE_NAMES[raise]);
    if (raise == IN_RESET) std::printf(" after its edge %u", raise_edge);
    if (raise == DROPPED) std::printf(" at its edge %u", raise_edge);
    if (raise == HELD && taken_before) std::printf(", taken before it");
    std::printf(", reg_clk %llu ps\n", static_cast<unsigned long long>(reg_period));
  }
  failures++;
}

static void release_case(uint8_t address, Raise raise) {
  bool core = address >= 0x10;
  uint32_t expected = address == 0x00 ? ID_VALUE : address == 0x12 ? 0xFF : address == 0x10 ? 1 : 0;
  raise_counts[raise]++;
  unsigned expected_performs = core ? 1 : 0;
  performs = 0;
  first_perform_edge = NEVER;
  early_ack = false;
  dut->csr_write = 0;
  dut->csr_addr = address;
  dut->csr_wdata = 0;
  dut->eval();

  // REGISTER RESET ALONE, 4 TO 7 CYCLES
  // The period, 2.4 to 12 ns, changes while csr_req is low and the block is idle.
  reg_period = 4 * (600 + random_below(2400));
  for (int i = 0; i < 3; i++) wait_reg_edge();

  // Half the requests held through the reset are taken one edge before it
  taken_before = raise == HELD && random_below(2);
  if (taken_before) {
    request_rise = odd_after(now, reg_period - 2);
    wait_reg_edge();
  }
  uint64_t idle_edge = now;
  reg_fall = odd_after(now, reg_period);
  reg_rise = odd_after(reg_fall + 4 * reg_period, 3 * reg_period);
  // Keep the rise 3 ps clear of a rising reg_clk edge, so a request fits between them.
  while ((reg_rise - idle_edge) % reg_period < 3 || (reg_rise - idle_edge) % reg_period > reg_period - 3) reg_rise += 2;

  // Edges of the reset are counted from the first reg_clk edge at least one
  // clk period after the fall, as the interface counts them. An edge closer
  // to the fall may take the pin as high or low.
  uint64_t first_reset_edge = idle_edge + reg_period * ((reg_fall + CLK_PERIOD - idle_edge) / reg_period + 1);
  unsigned reset_edges = (reg_rise - first_reset_edge) / reg_period + 1;
  auto reset_edge = [&](unsigned k) { return first_reset_edge + (k - 1) * reg_period; };
  auto raise_after = [&](unsigned k) {
    return odd_after(reset_edge(k), std::min(reg_period, reg_rise - reset_edge(k)) - 2);
  };

  // REQUEST IN THE RESET
  // Raised after its first edge, its second, or a later one
  if (raise == IN_RESET) {
    raise_edge = 1 + random_below(reset_edges);
    edge_bins[std::min<unsigned>(raise_edge, EDGE_BINS) - 1]++;
    request_rise = raise_after(raise_edge);
  }

  // REQUEST RAISED BEFORE THE RESET
  // Raised before the first reg_clk edge after the fall, so high at every edge
  // of the reset whichever edge takes the pin as low. A dropped one is low at
  // its edge 2 or a later one and raised again after it.
  if ((raise == HELD && !taken_before) || raise == DROPPED) {
    uint64_t edge_after_fall = idle_edge + reg_period * ((reg_fall - idle_edge) / reg_period + 1);
    request_rise = odd_after(edge_after_fall - reg_period, reg_period - 2);
    if (raise == HELD && edge_after_fall < first_reset_edge) held_near_fall++;
  }
  if (raise == HELD) {
    held_counts[taken_before]++;
    run_until(reg_fall);
    if (taken_before && !core && !dut->csr_ack) fail_case("not answered before the reset", address, raise);
  }
  if (raise == DROPPED) {
    run_until(request_rise);
    raise_edge = 2 + random_below(reset_edges - 1);
    drop_bins[std::min<unsigned>(raise_edge, EDGE_BINS) - 1]++;
    request_fall = odd_after(reset_edge(raise_edge - 1), reg_period - 2);
    request_rise = raise_after(raise_edge);
  }
  run_until(reg_rise);
  uint64_t r1_wait = next_reg;
  if (reg_high) r1_wait += reg_period / 2;
  pin_bins[(r1_wait - reg_rise) * PHASE_BINS / reg_period]++;
  clock_bins[((r1_wait - last_clk_edge) % CLK_PERIOD) * PHASE_BINS / CLK_PERIOD]++;

  // REQUEST AFTER THE RISE
  unsigned after_edge = EDGES_BEFORE[raise];
  if (raise >= BEFORE_R1 && raise <= AFTER_R5) {
    while (reg_edges_after_rise < after_edge) wait_reg_edge();
    uint64_t next_rising = reg_high ? next_reg + reg_period / 2 : next_reg;
    request_rise = odd_after(now, next_rising - now - 2);
  }
  run_until(request_rise);

  // HELD THROUGH THE RESET
  // Not answered from R3 to R6 while still high, then answered once it has
  // been seen low at 1 to 3 edges and raised again. A core access taken before
  // the reset may have been performed once.
  if (raise == HELD) {
    unsigned performs_in_reset = performs;
    if (performs_in_reset > (taken_before ? 1u : 0u)) {
      fail_case("core performed the request held through the reset in it", address, raise);
    }
    unsigned held_edges = 3 + random_below(4);
    bool answered = false;
    while (reg_edges_after_rise < held_edges) {
      wait_reg_edge();
      answered = answered || dut->csr_ack;
    }
    request_fall = odd_after(now, reg_period - 2);
    unsigned low_edges = 1 + random_below(3);
    for (unsigned i = 0; i < low_edges; i++) {
      wait_reg_edge();
      answered = answered || dut->csr_ack;
    }
    if (answered) fail_case("answered after the reset before csr_req was seen low", address, raise);
    if (performs != performs_in_reset) fail_case("core performed the request held through the reset", address, raise);
    expected_performs = core ? performs_in_reset + 1 : 0;

    request_rise = odd_after(now, reg_period - 2);
    run_until(request_rise);
    uint64_t level_edge = (reg_high ? next_reg + reg_period / 2 : next_reg) + reg_period;
    unsigned answer_edges = core ? 40 : 1;
    for (unsigned edges = 0; edges < answer_edges && !dut->csr_ack; edges++) wait_reg_edge();
    if (!dut->csr_ack) {
      fail_case(core ? "not answered within 40 reg_clk edges after it was raised again"
                     : "not answered at the first reg_clk edge after it was raised again",
                address, raise);
    } else if (dut->csr_rdata != expected) {
      char what[64];
      std::snprintf(what, sizeof what, "csr_rdata %08x, expected %08x", dut->csr_rdata, expected);
      fail_case(what, address, raise);
    }
    if (core && dut->csr_ack && last_perform < level_edge) {
      fail_case("core performed the access before its request level could rise", address, raise);
    }
  }

  // A register address is answered at the first edge after the request that
  // finds the port out of reset, R3 at the earliest.
  if (!core && raise != HELD) {
    unsigned answer_edge = std::max(3u, after_edge + 1);
    for (int edges = 0; edges < 12; edges++) {
      wait_reg_edge();
      if (dut->csr_ack) break;
    }
    if (!dut->csr_ack) {
      fail_case("never acknowledged", address, raise);
    } else if (reg_edges_after_rise != answer_edge) {
      char what[64];
      std::snprintf(what, sizeof what, "csr_ack at R%u, expected R%u", reg_edges_after_rise, answer_edge);
      fail_case(what, address, raise);
    } else if (dut->csr_rdata != expected) {
      char what[64];
      std::snprintf(what, sizeof what, "csr_rdata %08x, expected %08x", dut->csr_rdata, expected);
      fail_case(what, address, raise);
    }
  }

  // A core address raised in the reset is taken at R3 and its request level
  // rises at R4. After the core's synchronizer, perform is high from the second
  // clk edge after R4 and the acknowledge rises at the third. It crosses back
  // in two reg_clk edges and gives csr_ack at the edge after.
  if (core && raise != HELD) {
    while (reg_edges_after_rise < 4) wait_reg_edge();
    uint64_t level_edge = clk_edges;
    while (first_perform_edge == NEVER && clk_edges < level_edge + 40) step();
    if (first_perform_edge != level_edge + 2) {
      char what[80];
      if (first_perform_edge == NEVER) {
        std::snprintf(what, sizeof what, "not performed within 40 clk edges after R4");
      } else {
        std::snprintf(what, sizeof what, "perform from clk edge %lld after R4, expected 2",
                      static_cast<long long>(first_perform_edge - level_edge));
      }
      fail_case(what, address, raise);
    }
    if (first_perform_edge != NEVER) {
      while (clk_edges < first_perform_edge + 1) step();
      for (int edges = 0; edges < 3; edges++) {
        wait_reg_edge();
        if (dut->csr_ack != (edges == 2)) {
          fail_case("csr_ack not at the third reg_clk edge after the core's acknowledge", address, raise);
          break;
        }
      }
    }
    for (int edges = 0; edges < 12 && !dut->csr_ack; edges++) wait_reg_edge();
    if (!dut->csr_ack) {
      fail_case("never acknowledged", address, raise);
    } else if (dut->csr_rdata != expected) {
      char what[64];
      std::snprintf(what, sizeof what, "csr_rdata %08x, expected %08x", dut->csr_rdata, expected);
      fail_case(what, address, raise);
    }
  }

  if (early_ack) fail_case("csr_ack high at an edge of the reset, at R1 or at R2", address, raise);

  // DROP
  run_until(odd_after(now, reg_period / 2 - 2));
  dut->csr_req = 0;
  dut->eval();
  for (int edges = 0; edges < 40 && dut->csr_ack; edges++) step();
  if (dut->csr_ack) fail_case("csr_ack stays high after csr_req falls", address, raise);
  for (int edges = 0; edges < 4; edges++) wait_reg_edge();
  if (performs != expected_performs) fail_case("core access not performed exactly once", address, raise);
  reg_fall = reg_rise = request_rise = request_fall = NEVER;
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
  next_clk = CLK_PERIOD / 2 + 1;
  next_reg = 2 * (50 + random_below(reg_period / 2));
  reg_rise = odd_after(next_reg + 4 * reg_period, reg_period);
  run_until(20 * CLK_PERIOD);
  dut->rst_n = 1;
  run_until(200000);
  reg_rise = NEVER;

  // CASES
  const uint8_t ADDRESSES[] = {0x00, 0x01, 0x10, 0x12};
  const Raise CORE_RAISES[] = {IN_RESET, HELD, DROPPED};
  const int CASES = 4000;
  for (int n = 0; n < CASES; n++) {
    uint8_t address = ADDRESSES[random_below(4)];
    Raise raise = address >= 0x10 ? CORE_RAISES[random_below(3)] : static_cast<Raise>(random_below(RAISE_KINDS));
    release_case(address, raise);
  }
  for (int b = 0; b < PHASE_BINS; b++) {
    if (pin_bins[b] == 0 || clock_bins[b] == 0) {
      if (failures < 20) std::printf("FAIL phase sweep left bin %d empty\n", b);
      failures++;
    }
  }
  for (int b = 0; b < EDGE_BINS; b++) {
    if (edge_bins[b] == 0) {
      if (failures < 20) std::printf("FAIL no request raised after reset edge %d\n", b + 1);
      failures++;
    }
  }
  if (held_counts[0] == 0 || held_counts[1] == 0 || held_near_fall == 0 || raise_counts[DROPPED] == 0) {
    if (failures < 20) std::printf("FAIL no request held through the reset or dropped in it, for one of its kinds\n");
    failures++;
  }

  std::printf("%s csr_release: %d failures, %d register resets, requests raised in the reset %u (after its edge 1 %u, "
              "2 %u, 3 or later %u), before R1 %u, after R1 %u, after R2 %u, after R3 %u, after R5 %u\n",
              failures ? "FAIL" : "PASS", failures, CASES, raise_counts[IN_RESET], edge_bins[0], edge_bins[1],
              edge_bins[2], raise_counts[BEFORE_R1], raise_counts[AFTER_R1], raise_counts[AFTER_R2],
              raise_counts[AFTER_R3], raise_counts[AFTER_R5]);
  std::printf("%s csr_release: requests raised before the reset and held through it %u (taken before it %u, raised "
              "after a reg_clk edge within one clk period of the fall %u), dropped at reset edge 2 %u, 3 or later %u\n",
              failures ? "FAIL" : "PASS", raise_counts[HELD], held_counts[1], held_near_fall, drop_bins[1],
              drop_bins[2]);
  delete dut;
  return failures ? 1 : 0;
}
