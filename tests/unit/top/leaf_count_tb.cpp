#include <cstdint>
#include <cstdio>
#include <random>

#include "Vrtu_leaf_arb.h"
#include "Vrtu_leaf_arb___024root.h"
#include "verilated.h"

static const int TILES = 8;
static const int SLOTS = 8;
// A subtree has nodes on levels 0 to 15 and a node on level 15 can have four
// leaf children, so a ray can have 8 x 4^16 leaf requests in flight.
static const uint64_t RAY_LEAVES = 8ull << 32;

static Vrtu_leaf_arb *dut;
static std::mt19937 random_source;
static int failures;
static uint64_t cycle;
static unsigned count_width;

static void fail(const char *what, uint64_t expected) {
  if (failures < 20) {
    std::printf("FAIL cycle %llu: %s, %llu requests in flight\n", static_cast<unsigned long long>(cycle), what,
                static_cast<unsigned long long>(expected));
  }
  failures++;
}

// PUBLIC COUNT ACCESS
// Slot s's count lies at bits s x count_width of the packed array.
static uint64_t read_count(unsigned slot) {
  auto &words = dut->rootp->rtu_leaf_arb__DOT__outstanding;
  uint64_t value = 0;
  for (unsigned b = 0; b < count_width; b++) {
    unsigned bit = slot * count_width + b;
    value |= static_cast<uint64_t>((words[bit / 32] >> (bit % 32)) & 1) << b;
  }
  return value;
}

static void write_count(unsigned slot, uint64_t value) {
  auto &words = dut->rootp->rtu_leaf_arb__DOT__outstanding;
  for (unsigned b = 0; b < count_width; b++) {
    unsigned bit = slot * count_width + b;
    words[bit / 32] &= ~(1u << (bit % 32));
    words[bit / 32] |= static_cast<uint32_t>((value >> b) & 1) << (bit % 32);
  }
  dut->eval();
}

// The width is found from outstanding_zero: the lowest bit of the array that
// does not make slot 0 nonzero is the first of slot 1.
static unsigned find_count_width() {
  auto &words = dut->rootp->rtu_leaf_arb__DOT__outstanding;
  for (unsigned bit = 0; bit < 64; bit++) {
    for (unsigned w = 0; w < words.Words; w++) words[w] = 0;
    words[bit / 32] = 1u << (bit % 32);
    dut->eval();
    bool slot0_zero = dut->outstanding_zero & 1;
    words[bit / 32] = 0;
    dut->eval();
    if (slot0_zero) return bit;
  }
  return 64;
}

// ONE CYCLE
// Tiles in `tiles` offer a request of `slot` while `left` is above zero, both
// leaf ports are ready, and `returns` hit returns of `slot` come back.
static unsigned taken_at_ports;

static void cycle_once(unsigned tiles, unsigned slot, unsigned &left, unsigned returns) {
  static bool tile_valid[TILES];
  for (int k = 0; k < TILES; k++) {
    if (((tiles >> k) & 1) && !tile_valid[k] && left > 0) {
      tile_valid[k] = true;
      left--;
    }
  }
  uint32_t valid = 0, slots = 0;
  for (int k = 0; k < TILES; k++) {
    valid |= tile_valid[k] << k;
    slots |= slot << (4 * k);
  }
  dut->tile_leaf_valid = valid;
  dut->tile_leaf_done = 0;
  dut->tile_leaf_epoch = 0;
  dut->tile_leaf_slot = slots;
  dut->leaf_req_ready = 3;
  dut->return_valid = (1u << returns) - 1;
  dut->return_slot = slot | (slot << 4);

  dut->clk = 0;
  dut->eval();
  for (int k = 0; k < TILES; k++) {
    if (tile_valid[k] && ((dut->tile_leaf_ready >> k) & 1)) tile_valid[k] = false;
  }
  for (int j = 0; j < 2; j++) {
    if ((dut->leaf_req_valid >> j) & 1) taken_at_ports++;
  }
  dut->clk = 1;
  dut->eval();
  cycle++;
}

static bool slot_zero(unsigned slot) { return (dut->outstanding_zero >> slot) & 1; }

static const unsigned IDLE_CYCLES = 8;

// Adds `requests` of `slot` from every tile over both ports to `in_flight`
// requests already counted.
static uint64_t add_requests(unsigned slot, uint64_t in_flight, unsigned requests) {
  unsigned left = requests;
  taken_at_ports = 0;
  for (unsigned n = 0; n < 4 * requests + IDLE_CYCLES && (left > 0 || taken_at_ports < requests); n++) {
    cycle_once(0xFF, slot, left, 0);
    if (in_flight > 0 && slot_zero(slot)) fail("count zero while requests are taken", in_flight);
  }
  for (unsigned n = 0; n < IDLE_CYCLES; n++) cycle_once(0, slot, left, 0);
  in_flight += requests;
  if (taken_at_ports != requests) fail("requests not all taken at the leaf ports", in_flight);
  if (slot_zero(slot)) fail("count zero after the requests are taken", in_flight);
  if (read_count(slot) != in_flight) {
    char what[96];
    std::snprintf(what, sizeof what, "count reads %llu", static_cast<unsigned long long>(read_count(slot)));
    fail(what, in_flight);
  }
  return in_flight;
}

// Returns `requests` of `slot`, two a cycle, and checks the slot after each.
static uint64_t return_requests(unsigned slot, uint64_t in_flight, unsigned requests) {
  unsigned none = 0;
  for (unsigned left = requests; left > 0;) {
    unsigned returns = left >= 2 ? 2 : 1;
    cycle_once(0, slot, none, returns);
    left -= returns;
    in_flight -= returns;
    if (slot_zero(slot) != (in_flight == 0)) {
      fail(in_flight ? "count zero before the last return" : "count not zero after the last return", in_flight);
    }
  }
  cycle_once(0, slot, none, 0);
  if (read_count(slot) != in_flight) {
    char what[96];
    std::snprintf(what, sizeof what, "count reads %llu", static_cast<unsigned long long>(read_count(slot)));
    fail(what, in_flight);
  }
  return in_flight;
}

static void check_idle(unsigned busy_slot) {
  for (unsigned s = 0; s < SLOTS; s++) {
    if (s != busy_slot && (!slot_zero(s) || read_count(s) != 0)) fail("an idle slot's count moved", 0);
  }
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vrtu_leaf_arb;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) std::sscanf(argv[i], "+seed=%u", &seed);
  random_source.seed(seed);

  // RESET
  dut->rst_n = 0;
  dut->port_enable = 0;
  for (int i = 0; i < 3; i++) {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  }
  dut->rst_n = 1;
  dut->port_enable = 1;
  dut->eval();
  count_width = find_count_width();

  // COUNT STARTED JUST BELOW 2^35, FILLED TO IT, THEN PARTLY RETURNED
  // The count is written as it would stand after 2^35 - k requests, wrapped to
  // its width, and the last k come through the ports from every tile.
  const unsigned TOP_CASES = 6;
  for (unsigned n = 0; n < TOP_CASES; n++) {
    unsigned slot = random_source() % SLOTS;
    unsigned last = 1 + random_source() % 40;
    uint64_t in_flight = RAY_LEAVES - last;
    write_count(slot, in_flight);
    in_flight = add_requests(slot, in_flight, last);
    check_idle(slot);
    unsigned back = 1 + random_source() % 40;
    in_flight = return_requests(slot, in_flight, back);
    check_idle(slot);

    // Cleared, then three requests taken and returned bring it back to zero.
    write_count(slot, 0);
    in_flight = add_requests(slot, 0, 3);
    return_requests(slot, in_flight, 3);
  }

  // RETURNS DOWN TO MULTIPLES OF 2^32, 2^33 AND 2^34
  // A slot with more requests in flight than its count holds wraps to zero at
  // one of these, with requests still out.
  const uint64_t BOUNDARIES[] = {1ull << 32, 1ull << 33, 1ull << 34, 3ull << 33, 7ull << 32};
  for (uint64_t boundary : BOUNDARIES) {
    unsigned slot = random_source() % SLOTS;
    unsigned above = 1 + random_source() % 20;
    uint64_t in_flight = boundary + above;
    write_count(slot, in_flight);
    in_flight = return_requests(slot, in_flight, above);
    check_idle(slot);
    write_count(slot, 0);
  }

  std::printf("%s leaf_count: %d failures, count %u bits, %u slots filled to %llu requests\n",
              failures ? "FAIL" : "PASS", failures, count_width, TOP_CASES,
              static_cast<unsigned long long>(RAY_LEAVES));
  delete dut;
  return failures ? 1 : 0;
}
