import argparse
import sys
from dataclasses import dataclass

NUM_TILES = 8
NUM_PORTS = 4
LOOP_CYCLES = 13          # one node request of a context to its next
START_CYCLES = 6          # slot allocation to the first node request: four beats and the table write
DRAIN_CYCLES = 12         # last child sort to a free slot: leaf request, hit return, merge, retire, result
INTAKE_CYCLES = 24        # the shared reciprocal prepares one ray in this time


@dataclass
class Estimate:
    num_rays: int
    cycles: int
    node_tests: int
    window_rate: float
    busy_contexts: float


def simulate(workload, num_rays, loop=LOOP_CYCLES, start=START_CYCLES, drain=DRAIN_CYCLES,
             intake=INTAKE_CYCLES) -> Estimate:
    """Cycle estimate of the node loop; workload holds eight node test counts per ray."""
    remaining = [[0] * NUM_TILES for _ in range(num_rays)]
    ready_at = [[0] * NUM_TILES for _ in range(num_rays)]
    slot_ray = [None] * num_rays
    slot_free_at = [0] * num_rays
    last_done = [0] * num_rays
    partner_turn = [0] * NUM_PORTS
    next_ray = 0
    holding_ready = intake
    issue_cycles = []
    busy_sum = 0
    cycle = 0
    total = sum(sum(counts) for counts in workload)

    while len(issue_cycles) < total or any(r is not None for r in slot_ray):
        # slot allocation from the holding register
        for slot in range(num_rays):
            if slot_ray[slot] is None and cycle >= slot_free_at[slot] and next_ray < len(workload) \
                    and cycle >= holding_ready:
                slot_ray[slot] = next_ray
                remaining[slot] = list(workload[next_ray])
                ready_at[slot] = [cycle + start] * NUM_TILES
                last_done[slot] = cycle + start
                next_ray += 1
                holding_ready = cycle + intake

        # one ready context per tile, one request per port
        candidates = []
        for tile in range(NUM_TILES):
            best = None
            for slot in range(num_rays):
                if slot_ray[slot] is None or remaining[slot][tile] == 0 or ready_at[slot][tile] > cycle:
                    continue
                if best is None or ready_at[slot][tile] < ready_at[best][tile]:
                    best = slot
            candidates.append(best)
            busy_sum += sum(1 for s in range(num_rays) if slot_ray[s] is not None and remaining[s][tile])
        for port in range(NUM_PORTS):
            pair = [2 * port, 2 * port + 1]
            wanting = [t for t in pair if candidates[t] is not None]
            if not wanting:
                continue
            tile = wanting[0] if len(wanting) == 1 else pair[partner_turn[port]]
            partner_turn[port] = 1 - (tile - 2 * port)
            slot = candidates[tile]
            remaining[slot][tile] -= 1
            ready_at[slot][tile] = cycle + loop
            last_done[slot] = max(last_done[slot], cycle + loop)
            issue_cycles.append(cycle)

        # retire
        for slot in range(num_rays):
            if slot_ray[slot] is not None and not any(remaining[slot]):
                slot_ray[slot] = None
                slot_free_at[slot] = last_done[slot] + drain
        cycle += 1

    low = issue_cycles[len(issue_cycles) // 20]
    high = issue_cycles[len(issue_cycles) * 19 // 20]
    window_tests = len(issue_cycles) * 19 // 20 - len(issue_cycles) // 20
    rate = window_tests / max(1, high - low)
    return Estimate(num_rays, cycle, total, rate, busy_sum / max(1, cycle) / NUM_PORTS)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Node tests per cycle against NUM_RAYS.")
    parser.add_argument("--set", default="workload", help="case set whose rays are walked")
    parser.add_argument("--rays", type=int, default=0, help="walk only the first N rays")
    args = parser.parse_args(argv)

    import gen_cases
    counts = gen_cases.tile_counts(args.set, args.rays)
    print(f"{len(counts)} rays of set {args.set}, "
          f"{sum(map(sum, counts)) / len(counts) / NUM_TILES:.2f} node tests per ray per tile")
    print(f"loop {LOOP_CYCLES}, start {START_CYCLES}, drain {DRAIN_CYCLES}, intake {INTAKE_CYCLES} cycles")
    print("NUM_RAYS  node tests per cycle  busy contexts per port")
    for num_rays in range(6, 11):
        estimate = simulate(counts, num_rays)
        print(f"{num_rays:8d}  {estimate.window_rate:20.3f}  {estimate.busy_contexts:22.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
