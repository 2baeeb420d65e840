#include <cstdint>
#include <cstdio>
#include <random>
#include <vector>

#include "Vcsr_harness.h"
#include "verilated.h"

// Shorter resets can be built in to see what the minimum lengths prevent.
#ifndef CORE_RESET_CYCLES
#define CORE_RESET_CYCLES 16
#endif
#ifndef REG_RESET_CYCLES
#define REG_RESET_CYCLES 4
#endif

static const uint64_t CLK_PERIOD = 1176;       // ps
static const uint64_t REG_PERIOD = 5000;
static const uint64_t CORE_RESET_MIN = CORE_RESET_CYCLES * CLK_PERIOD;
static const uint64_t REG_RESET_MIN = REG_RESET_CYCLES * REG_PERIOD;

static Vcsr_harness *dut;
static std::mt19937 random_source;
static int failures;
static uint64_t now;

static void fail(const char *what, unsigned id = 0) {
  if (failures < 20) std::printf("FAIL %llu ps access %u: %s\n", static_cast<unsigned long long>(now), id, what);
  failures++;
}

struct Access {
  bool write;
  uint8_t addr;
  bool completed;
  bool cancelled;
  int performs;
  uint64_t last_epoch;                          // core reset epoch of the last perform
  uint32_t expected;                            // read value at the perform
  uint64_t raised_at;
};

static std::vector<Access> accesses;
static uint64_t core_epoch = 1;
static bool core_in_reset;
static uint32_t model_scene_base;
static uint32_t model_scene_mask = 0xFF;
static uint32_t model_ray_count;
static uint32_t in_flight;

// HOST ON REG_CLK
enum HostState { HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_DROP };
static HostState host_state;
static unsigned host_gap;
static unsigned current;
static bool host_was_reset;

static const uint8_t ADDRESSES[] = {0x00, 0x01, 0x10, 0x11, 0x11, 0x11, 0x12, 0x13, 0x20, 0x20, 0x30, 0x05};

static void host_start() {
  Access a = {};
  a.addr = ADDRESSES[random_source() % sizeof ADDRESSES];
  a.write = random_source() % 2;
  if (a.addr == 0x10) a.write = false;         // keep the ray port setting as it is
  a.raised_at = now;
  accesses.push_back(a);
  current = accesses.size() - 1;
  dut->csr_req = 1;
  dut->csr_write = a.write;
  dut->csr_addr = a.addr;
  dut->csr_wdata = current;                     // every access carries its own number
  host_state = HOST_WAIT_ACK;
}

static void host_edge(bool reg_reset) {
  if (reg_reset) {
    if (host_state == HOST_WAIT_ACK) accesses[current].cancelled = true;
    dut->csr_req = 0;
    host_state = HOST_IDLE;
    host_gap = 0;
    host_was_reset = true;
    return;
  }
  switch (host_state) {
    case HOST_IDLE:
      if (host_gap == 0) {
        host_start();
      } else {
        host_gap--;
      }
      break;
    case HOST_WAIT_ACK:
      if (dut->csr_ack) {
        Access &a = accesses[current];
        a.completed = true;
        bool core = a.addr >= 0x10;
        if (core && a.performs == 0) fail("acknowledged without being performed", current);
        if (!a.write) {
          uint32_t value = dut->csr_rdata;
          uint32_t expected = a.expected;
          if (a.addr == 0x00) expected = 0x52545530;
          if (a.addr == 0x13) expected = in_flight;
          if (a.addr == 0x01) expected = value & 1;
          if (a.addr == 0x05 || a.addr == 0x30) expected = 0;
          if (value != expected) {
            if (failures < 20) std::printf("  addr %02x value %08x expected %08x\n", a.addr, value, expected);
            fail("read value", current);
          }
        }
        dut->csr_req = 0;
        host_state = HOST_WAIT_DROP;
      } else if (now - accesses[current].raised_at > 4000000) {
        fail("access never acknowledged", current);
        dut->csr_req = 0;
        host_state = HOST_WAIT_DROP;
      }
      break;
    case HOST_WAIT_DROP:
      if (!dut->csr_ack) {
        host_state = HOST_IDLE;
        host_gap = random_source() % 3;         // often the first cycle after ack falls
      }
      break;
  }
}

// CORE EDGE: PERFORMED ACCESSES, RESET EPOCHS AND THE COUNTER
// Until the first core reset has reached the tree leaf, the core side holds its
// power-up state, which the leaf clears before any access is made.
static bool core_reset_reached;

static void core_edge() {
  if (!dut->probe_top_rst_n) core_reset_reached = true;
  if (!core_reset_reached) return;
  if (!dut->probe_top_rst_n) {
    if (!core_in_reset) core_epoch++;
    core_in_reset = true;
    model_scene_base = 0;
    model_scene_mask = 0xFF;
    model_ray_count = 0;
    if (dut->probe_perform) fail("performed in reset");
    return;
  }
  core_in_reset = false;
  bool counter_written = false;
  if (dut->probe_perform) {
    uint32_t id = dut->probe_wdata;
    if (id >= accesses.size()) {
      fail("performed an access that was never made", id);
      return;
    }
    Access &a = accesses[id];
    if (a.write != static_cast<bool>(dut->probe_write) || a.addr != dut->probe_addr) {
      fail("performed with fields of no access", id);
    }
    if (a.performs > 0 && a.last_epoch == core_epoch) fail("performed twice", id);
    if (a.completed) fail("performed again after its acknowledge", id);
    a.performs++;
    a.last_epoch = core_epoch;
    if (a.addr == 0x11) {
      if (a.write) {
        model_scene_base = id & 0xFFFFFF;
      } else {
        a.expected = model_scene_base;
      }
    }
    if (a.addr == 0x12) {
      if (a.write) {
        model_scene_mask = id & 0xFF;
      } else {
        a.expected = model_scene_mask;
      }
    }
    if (a.addr == 0x10 && !a.write) a.expected = 1;
    if (a.addr == 0x20) {
      if (a.write) {
        counter_written = true;
      } else {
        a.expected = model_ray_count;
      }
    }
  }
  if (counter_written) {
    model_ray_count = dut->probe_wdata;
  } else {
    model_ray_count += dut->probe_ray_event;
  }
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vcsr_harness;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) std::sscanf(argv[i], "+seed=%u", &seed);
  random_source.seed(seed);

  unsigned busy = random_source() & 0xFF;
  unsigned pending = random_source() & 1;
  in_flight = __builtin_popcount(busy) + pending;
  dut->slot_busy = busy;
  dut->intake_pending = pending;

  uint64_t reg_offset = 100 + random_source() % REG_PERIOD;
  uint64_t next_clk = CLK_PERIOD / 2;
  uint64_t next_reg = reg_offset;
  bool clk_high = false;
  bool reg_high = false;

  // Both resets at their minimum length from a random start state.
  uint64_t core_reset_end = CORE_RESET_MIN + random_source() % CLK_PERIOD;
  uint64_t reg_reset_end = REG_RESET_MIN + reg_offset;
  uint64_t core_reset_start = 0;
  uint64_t reg_reset_start = 0;
  // The pins fall just after time 0, so the synchronizers see an asserting edge.
  dut->rst_n = 1;
  dut->reg_rst_n = 1;
  dut->clk = 0;
  dut->reg_clk = 0;
  dut->csr_req = 0;
  dut->eval();
  dut->rst_n = 0;
  dut->reg_rst_n = 0;
  dut->eval();

  const uint64_t run_length = 400000000;        // 400 us
  uint64_t next_reset_plan = 30000;
  unsigned resets[3] = {0, 0, 0};
  uint64_t reg_edges_in_reset = 0;
  // csr_ack comes from a register, so it falls at the first reg_clk edge of a reset.
  bool reg_edge_in_this_reset = false;

  while (now < run_length) {
    uint64_t next = std::min(next_clk, next_reg);
    next = std::min(next, next_reset_plan);
    if (core_reset_start > now) next = std::min(next, core_reset_start);
    if (reg_reset_start > now) next = std::min(next, reg_reset_start);
    if (core_reset_end > now) next = std::min(next, core_reset_end);
    if (reg_reset_end > now) next = std::min(next, reg_reset_end);
    now = next;

    // RESET PINS, ASYNCHRONOUS TO BOTH CLOCKS
    if (now == core_reset_start) dut->rst_n = 0;
    if (now == core_reset_end) dut->rst_n = 1;
    if (now == reg_reset_start) {
      dut->reg_rst_n = 0;
      reg_edge_in_this_reset = false;
    }
    if (now == reg_reset_end) dut->reg_rst_n = 1;
    if (now == next_reset_plan) {
      // Each plan lands at a random point of the access then in progress.
      unsigned kind = random_source() % 4;
      uint64_t start = now + 1 + random_source() % 40000;
      if (kind == 0 || kind == 2) {
        core_reset_start = start;
        core_reset_end = start + CORE_RESET_MIN + (random_source() % 4 == 0 ? random_source() % 20000 : 0);
        resets[0]++;
      }
      if (kind == 1 || kind == 2) {
        uint64_t reg_start = (kind == 2) ? start + random_source() % 20000 : start;
        reg_reset_start = reg_start;
        reg_reset_end = reg_start + REG_RESET_MIN + (random_source() % 4 == 0 ? random_source() % 20000 : 0);
        resets[kind]++;
      }
      next_reset_plan = now + 60000 + random_source() % 120000;
    }
    dut->eval();
    if (!dut->reg_rst_n && reg_edge_in_this_reset && dut->csr_ack) fail("csr_ack high in register reset");

    if (now == next_clk) {
      clk_high = !clk_high;
      if (clk_high) {
        dut->ray_taken = random_source() % 2;
        dut->eval();
        core_edge();
      }
      dut->clk = clk_high;
      dut->eval();
      next_clk += CLK_PERIOD / 2;
    }
    if (now == next_reg) {
      reg_high = !reg_high;
      bool in_reset = !dut->reg_rst_n;
      dut->reg_clk = reg_high;
      dut->eval();
      if (reg_high) {
        if (in_reset) {
          reg_edges_in_reset++;
          reg_edge_in_this_reset = true;
        }
        host_edge(in_reset);
        dut->eval();
      }
      next_reg += REG_PERIOD / 2;
    }
  }

  unsigned completed = 0, cancelled = 0, lost = 0;
  for (size_t i = 0; i + 1 < accesses.size(); i++) {
    const Access &a = accesses[i];
    if (a.completed) completed++;
    if (a.cancelled) cancelled++;
    if (!a.completed && !a.cancelled) lost++;
  }
  if (lost) fail("accesses neither completed nor cancelled");
  std::printf("%s csr: %d failures, %u accesses completed, %u cancelled, resets %u core %u register %u both\n",
              failures ? "FAIL" : "PASS", failures, completed, cancelled, resets[0] - resets[2], resets[1],
              resets[2]);
  delete dut;
  return failures ? 1 : 0;
}
