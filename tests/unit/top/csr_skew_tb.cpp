#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "Vcsr_harness.h"
#include "Vcsr_harness___024root.h"
#include "verilated.h"

struct Branch {
  const char *name;
  const char *input;
  const char *pin;                              // reset pin that the input falls with
};

static const uint64_t CLK_PERIOD = 1176;       // ps
static const uint64_t REG_PERIOD = 5000;
static const uint64_t CORE_RESET_MIN = 16 * CLK_PERIOD;
static const uint64_t REG_RESET_MIN = 4 * REG_PERIOD;
static const uint64_t START = 60000;           // both domains out of their power-up reset
static const uint64_t ACK_TIMEOUT = 400000;
static const uint64_t NEVER = ~0ull;

struct Access {
  bool write;
  uint8_t addr;
  uint32_t data;
  bool completed;
  bool cancelled;
  int performs;
  uint64_t last_epoch;
  std::vector<uint32_t> values;                 // register value at each perform
};

struct Scenario {
  const char *name;
  const char *pin;
  std::vector<Access> script;
  size_t target;                                // the reset falls at phases of this access
  uint64_t first_fall;                          // after the target's request is raised
  uint64_t step;
  unsigned phases;
  uint64_t offset_step;                         // reg_clk against clk
  unsigned offsets;
  uint64_t lead_fall = 0;                       // after START, a register reset before the target
};

static VerilatedContext *context;
static Vcsr_harness *dut;

#define CSR(name) dut->rootp->csr_harness__DOT__u_csr__DOT__##name
#include "csr_skew_branches.h"

static uint64_t now;
static int failures;
static std::string first_failure;

static void fail(const char *format, ...) {
  if (failures++ > 0) return;
  char text[200];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  first_failure = text;
}

// CORE REGISTERS AS THE CORE HOLDS THEM
static const uint8_t CORE_ADDR[4] = {0x10, 0x11, 0x12, 0x20};
static const uint32_t CORE_FIELD[4] = {0x1, 0xFFFFFF, 0xFF, 0xFFFFFFFF};
static const uint32_t CORE_RESET_VALUE[4] = {0x1, 0x0, 0xFF, 0x0};
static const uint8_t FIRST_CORE_ADDR = 0x10;
static const uint32_t ID_VALUE = 0x52545530;

struct CoreView {
  bool leaf;
  bool ack;
  bool write;
  uint8_t addr;
  uint32_t data;
  uint32_t value[4];
};

static CoreView core_view() {
  CoreView view;
  view.leaf = dut->probe_top_rst_n;
  view.ack = CSR(ack_level);
  view.write = dut->probe_write;
  view.addr = dut->probe_addr;
  view.data = dut->probe_wdata;
  view.value[0] = dut->rootp->csr_harness__DOT__intake_enable;
  view.value[1] = dut->scene_base;
  view.value[2] = dut->rootp->csr_harness__DOT__scene_mask;
  view.value[3] = dut->probe_ray_count;
  return view;
}

static uint32_t register_value(const CoreView &view, uint8_t addr) {
  for (int r = 0; r < 4; r++) {
    if (CORE_ADDR[r] == addr) return view.value[r];
  }
  return 0;                                     // IN_FLIGHT with no ray, and the unused addresses
}

// CORE EDGE: PERFORMS AND REGISTER CHANGES
static std::vector<Access> accesses;
static uint64_t epoch;
static bool core_in_reset;
static uint32_t expected_value[4];              // as the performed writes leave the core registers

static void perform(const CoreView &before) {
  if (before.addr < FIRST_CORE_ADDR) {
    fail("the core performed %s %02x, an address of the register side", before.write ? "write" : "read",
         before.addr);
    return;
  }
  int found = -1;
  for (size_t i = 0; i < accesses.size(); i++) {
    const Access &a = accesses[i];
    if (a.write == before.write && a.addr == before.addr && (!a.write || a.data == before.data)) found = i;
  }
  if (found < 0) {
    fail("performed %s %02x data %08x, an access never made", before.write ? "write" : "read", before.addr,
         before.data);
    return;
  }
  Access &a = accesses[found];
  if (a.performs > 0 && a.last_epoch == epoch) fail("access %d performed twice", found);
  if (a.completed) fail("access %d performed after its acknowledge", found);
  a.performs++;
  a.last_epoch = epoch;
  a.values.push_back(register_value(before, a.addr));
  for (int r = 0; r < 4; r++) {
    if (a.write && a.addr == CORE_ADDR[r]) expected_value[r] = a.data & CORE_FIELD[r];
  }
}

static void core_edge(const CoreView &before, const CoreView &after) {
  if (now < START) return;
  if (!before.leaf) {
    if (!core_in_reset) {
      epoch++;
      for (int r = 0; r < 4; r++) expected_value[r] = CORE_RESET_VALUE[r];
    }
    core_in_reset = true;
    if (after.ack && !before.ack) fail("performed in core reset");
    return;
  }
  core_in_reset = false;
  if (after.ack && !before.ack) perform(before);
  for (int r = 0; r < 4; r++) {
    if (after.value[r] == before.value[r]) continue;
    bool made = false;
    for (const Access &a : accesses) {
      if (a.write && a.addr == CORE_ADDR[r] && (a.data & CORE_FIELD[r]) == after.value[r]) made = true;
    }
    if (!made) fail("register %02x changed from %08x to %08x by no write made", CORE_ADDR[r], before.value[r],
                    after.value[r]);
  }
}

// HOST ON REG_CLK
enum HostState { HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_DROP };
static HostState host_state;
static size_t next_access;
static uint64_t raised_at;
static uint64_t fall_at;
static unsigned edges_in_reset;
static unsigned ack_edges;                      // reg_clk edges in reset that csr_ack may stay high

static void host_edge(const Scenario &scenario, uint64_t phase, bool released) {
  if (!dut->reg_rst_n) {
    if (edges_in_reset > ack_edges && dut->csr_ack) {
      fail("csr_ack high at edge %u of the register reset", edges_in_reset);
    }
    if (host_state == HOST_WAIT_ACK) accesses.back().cancelled = true;
    dut->csr_req = 0;
    host_state = HOST_IDLE;
    return;
  }
  switch (host_state) {
    case HOST_IDLE:
      if (scenario.lead_fall && next_access == scenario.target && !released) break;
      if (now >= START && next_access < scenario.script.size() && !dut->csr_ack) {
        if (next_access == scenario.target) fall_at = now + phase;
        accesses.push_back(scenario.script[next_access++]);
        const Access &a = accesses.back();
        dut->csr_req = 1;
        dut->csr_write = a.write;
        dut->csr_addr = a.addr;
        dut->csr_wdata = a.data;
        raised_at = now;
        host_state = HOST_WAIT_ACK;
      }
      break;
    case HOST_WAIT_ACK:
      if (dut->csr_ack) {
        Access &a = accesses.back();
        a.completed = true;
        if (a.addr < FIRST_CORE_ADDR) {
          uint32_t expected = a.addr == 0x00 ? ID_VALUE : 0;
          uint32_t checked = a.addr == 0x01 ? 0xFFFFFFFE : 0xFFFFFFFF;   // STATUS.CORE_RESET is live
          if (!a.write && (dut->csr_rdata & checked) != expected) {
            fail("read of %02x answered %08x, not %08x", a.addr, dut->csr_rdata, expected);
          }
        } else if (a.performs == 0) {
          fail("access %zu acknowledged without being performed", accesses.size() - 1);
        } else if (!a.write) {
          bool held = false;
          for (uint32_t value : a.values) held = held || value == dut->csr_rdata;
          if (!held) fail("read of %02x answered %08x, the register held %08x at its perform", a.addr,
                          dut->csr_rdata, a.values.back());
        }
        dut->csr_req = 0;
        host_state = HOST_WAIT_DROP;
      } else if (now - raised_at > ACK_TIMEOUT) {
        fail("access %zu never acknowledged", accesses.size() - 1);
        dut->csr_req = 0;
        host_state = HOST_WAIT_DROP;
      }
      break;
    case HOST_WAIT_DROP:
      if (!dut->csr_ack) host_state = HOST_IDLE;
      break;
  }
}

// ONE CASE: A BRANCH MASK, A CLOCK OFFSET AND A PHASE OF THE RESET
static bool run_case(const Scenario &scenario, uint32_t mask, uint64_t offset, uint64_t phase) {
  dut = new Vcsr_harness{context};
  CSR(branch_late) = mask;
  now = 0;
  failures = 0;
  accesses.clear();
  epoch = 1;
  core_in_reset = false;
  host_state = HOST_IDLE;
  next_access = 0;
  fall_at = NEVER;
  edges_in_reset = 0;
  for (int r = 0; r < 4; r++) expected_value[r] = CORE_RESET_VALUE[r];

  // A late branch stands for a fall inside the setup window of the first edge.
  // csr_ack may then stay high at that edge only where its own branch is late.
  ack_edges = 0;
  for (int b = 0; b < NUM_BRANCHES; b++) {
    if ((mask >> b & 1) && std::string(BRANCHES[b].name) == "ack_out") ack_edges = 1;
  }

  // Both pins fall just after time 0 and rise after their minimum length.
  dut->rst_n = 1;
  dut->reg_rst_n = 1;
  dut->clk = 0;
  dut->reg_clk = 0;
  dut->csr_req = 0;
  dut->ray_taken = 0;
  dut->intake_pending = 0;
  dut->slot_busy = 0;
  dut->eval();
  dut->rst_n = 0;
  dut->reg_rst_n = 0;
  dut->eval();
  hold_after_clk();
  hold_after_reg_clk();
  dut->eval();
  uint64_t core_rise = CORE_RESET_MIN + 300;
  uint64_t reg_rise = REG_RESET_MIN + 300;
  uint64_t lead_at = scenario.lead_fall ? START + scenario.lead_fall : NEVER;
  bool lead_done = false;
  bool core_pin = std::string(scenario.pin) == "rst_n";

  uint64_t next_clk = CLK_PERIOD / 2;
  uint64_t next_reg = offset;
  uint64_t quiet_since = NEVER;
  while (now < 2000000) {
    uint64_t next = std::min(next_clk, next_reg);
    for (uint64_t event : {core_rise, reg_rise, fall_at, lead_at}) {
      if (event > now) next = std::min(next, event);
    }
    now = next;

    // RESET PINS
    if (now == lead_at) {
      dut->reg_rst_n = 0;
      reg_rise = now + REG_RESET_MIN;
      edges_in_reset = 0;
      lead_done = true;
    }
    if (now == fall_at) {
      if (core_pin) {
        dut->rst_n = 0;
        core_rise = now + CORE_RESET_MIN;
      } else {
        dut->reg_rst_n = 0;
        reg_rise = now + REG_RESET_MIN;
        edges_in_reset = 0;
      }
    }
    if (now == core_rise) dut->rst_n = 1;
    if (now == reg_rise) dut->reg_rst_n = 1;
    dut->eval();

    if (now == next_clk) {
      if (!dut->clk) {
        CoreView before = core_view();
        dut->clk = 1;
        dut->eval();
        hold_after_clk();
        dut->eval();
        core_edge(before, core_view());
      } else {
        dut->clk = 0;
        dut->eval();
      }
      next_clk += CLK_PERIOD / 2;
    }
    if (now == next_reg) {
      bool synchronized_before = CSR(reg_rst_n);
      dut->reg_clk = !dut->reg_clk;
      dut->eval();
      if (dut->reg_clk) {
        hold_after_reg_clk();
        dut->eval();
        if (!dut->reg_rst_n) edges_in_reset++;
        bool released = lead_done && !synchronized_before && CSR(reg_rst_n);
        host_edge(scenario, phase, released);
        dut->eval();
      }
      next_reg += REG_PERIOD / 2;
    }

    // The case ends some cycles after the last access, so that a late perform is still seen.
    bool done = next_access == scenario.script.size() && host_state == HOST_IDLE && dut->rst_n && dut->reg_rst_n;
    if (!done) {
      quiet_since = NEVER;
    } else if (quiet_since == NEVER) {
      quiet_since = now;
    } else if (now - quiet_since > 10 * REG_PERIOD) {
      break;
    }
  }
  if (quiet_since == NEVER) fail("the accesses did not finish");
  for (size_t i = 0; i < accesses.size(); i++) {
    if (!accesses[i].completed && !accesses[i].cancelled) fail("access %zu neither completed nor cancelled", i);
  }

  // FINAL CORE REGISTERS
  CoreView last = core_view();
  for (int r = 0; r < 4; r++) {
    bool made = last.value[r] == CORE_RESET_VALUE[r];
    for (const Access &a : accesses) {
      if (a.write && a.addr == CORE_ADDR[r] && (a.data & CORE_FIELD[r]) == last.value[r]) made = true;
    }
    if (!made) {
      fail("register %02x ends at %08x, neither its reset value nor a value written", CORE_ADDR[r], last.value[r]);
    } else if (last.value[r] != expected_value[r]) {
      fail("register %02x ends at %08x, where the performed accesses leave %08x", CORE_ADDR[r], last.value[r],
           expected_value[r]);
    }
  }
  delete dut;
  return failures == 0;
}

static std::string late_names(uint32_t mask) {
  std::string names;
  for (int b = 0; b < NUM_BRANCHES; b++) {
    if (mask >> b & 1) names += std::string(names.empty() ? "" : " ") + BRANCHES[b].name;
  }
  return names.empty() ? "none" : names;
}

static bool run_scenario(const Scenario &scenario) {
  std::vector<int> skewed;
  for (int b = 0; b < NUM_BRANCHES; b++) {
    if (std::string(BRANCHES[b].pin) == scenario.pin) skewed.push_back(b);
  }
  unsigned cases = 0, failing = 0, failing_masks = 0, shown = 0, cancelled = 0, performed = 0, cancelled_performed = 0;
  unsigned repeated = 0;
  for (uint32_t choice = 0; choice < (1u << skewed.size()); choice++) {
    uint32_t mask = 0;
    for (size_t i = 0; i < skewed.size(); i++) {
      if (choice >> i & 1) mask |= 1u << skewed[i];
    }
    bool mask_failed = false;
    for (unsigned o = 0; o < scenario.offsets; o++) {
      uint64_t offset = 100 + o * scenario.offset_step;
      for (unsigned p = 0; p < scenario.phases; p++) {
        uint64_t phase = scenario.first_fall + p * scenario.step;
        cases++;
        bool passed = run_case(scenario, mask, offset, phase);
        if (accesses.size() > scenario.target) {
          const Access &target = accesses[scenario.target];
          if (target.cancelled) cancelled++;
          if (target.performs > 0) performed++;
          if (target.cancelled && target.performs > 0) cancelled_performed++;
          if (target.performs > 1) repeated++;
        }
        if (passed) continue;
        failing++;
        mask_failed = true;
        if (shown++ < 6) {
          std::printf("  %s, late: %s, reg_clk at %llu ps, %s falls %llu ps after csr_req: %s\n", scenario.name,
                      late_names(mask).c_str(), static_cast<unsigned long long>(offset), scenario.pin,
                      static_cast<unsigned long long>(phase), first_failure.c_str());
        }
      }
    }
    if (mask_failed) failing_masks++;
  }
  std::printf("%s csr_skew %s: %u cases, %u failed, %u of %zu masks of %zu branches; the access was cancelled in %u, "
              "performed in %u (both in %u) and performed again after a core reset in %u\n", failing ? "FAIL" : "PASS",
              scenario.name, cases, failing, failing_masks, static_cast<size_t>(1) << skewed.size(), skewed.size(),
              cancelled, performed, cancelled_performed, repeated);
  return failing == 0;
}

int main(int argc, char **argv) {
  context = new VerilatedContext;
  context->commandArgs(argc, argv);

  // REGISTER RESET AT THE HAND-OFF OF A WRITE
  // Each fall lies in another reg_clk cycle of the write, so that one of them
  // comes just before the edge that hands it to the core.
  Scenario register_write = {"register reset at a write's hand-off", "reg_rst_n", {{true, 0x12, 0x0F}, {false, 0x12, 0},
                             {false, 0x10, 0}}, 0, REG_PERIOD / 2, REG_PERIOD, 8, CLK_PERIOD / 4, 4};

  // CORE RESET AT THE PERFORM OF A READ
  // The read of CONTROL leaves 1 in the core's read data before SCENE_BASE is read.
  // Each fall lies in another clk cycle of the access, and the reg_clk offsets move
  // the acknowledge's synchronizer across the clk cycle.
  Scenario core_read = {"core reset at a read's perform", "rst_n", {{true, 0x11, 0x00ABCDEF}, {false, 0x10, 0},
                        {false, 0x11, 0}, {false, 0x11, 0}, {false, 0x10, 0}}, 2, 300, CLK_PERIOD, 26,
                        CLK_PERIOD / 8, 8};

  // REGISTER RESET IN THE CYCLE AFTER A RELEASE
  // A register reset of minimum length ends while the core runs, and the access
  // is raised right after the edge at which the synchronizer output rises. The
  // reset register is still low in that cycle, so a second fall reaches the port
  // state and the request level directly, as it reaches csr_ack's register, and
  // each bit takes it through its own branch. The falls sweep the cycle from
  // 20 ps after that edge to 20 ps before the next. The read of ID and the write
  // of STATUS take the port's answering path, the write of SCENE_MASK its path
  // to the core.
  std::vector<Scenario> after_release;
  const uint64_t lead_fall = 2500;
  after_release.push_back({"register reset in the cycle after a release", "reg_rst_n", {{true, 0x12, 0x0F},
                           {false, 0x12, 0}, {false, 0x10, 0}}, 0, 20, 310, 17, CLK_PERIOD / 3, 3, lead_fall});
  after_release.push_back({"register reset in the cycle after a release, read of ID", "reg_rst_n", {{false, 0x00, 0},
                           {false, 0x12, 0}, {false, 0x00, 0}}, 0, 20, 310, 17, CLK_PERIOD / 3, 3, lead_fall});
  after_release.push_back({"register reset in the cycle after a release, write of STATUS", "reg_rst_n",
                           {{true, 0x01, 0x0F}, {false, 0x12, 0}, {false, 0x01, 0}}, 0, 20, 310, 17, CLK_PERIOD / 3,
                           3, lead_fall});

  bool passed = run_scenario(register_write);
  passed = run_scenario(core_read) && passed;
  for (const Scenario &scenario : after_release) passed = run_scenario(scenario) && passed;
  delete context;
  return passed ? 0 : 1;
}
