from dataclasses import dataclass, field

import fp
import intake
import scene as scene_model
from node import KIND_INTERNAL, KIND_LEAF, child_index, unpack_node
from slab import slab as default_slab

STACK_DEPTH = 4
MISS = (fp.POS_INF, 0xFFFFFFFF)


@dataclass
class Entry:
    index: int
    entry: int       # 16-bit entry code
    level: int
    position: int    # in its node's order
    last: bool


@dataclass
class TileCounts:
    node_tests: int = 0
    leaf_requests: int = 0
    restarts: int = 0
    overflows: int = 0


class TileWalk:
    """One tile's context for one ray."""

    def __init__(self, scene, tile, constants, slab, stack_depth=STACK_DEPTH):
        self.scene = scene
        self.stack_depth = stack_depth
        self.constants = constants
        self.slab = slab
        self.root = scene.root(tile)
        self.node = self.root
        self.level = 0
        self.stack = []
        self.trail = []            # (position, last) for every level above the current node
        self.incomplete = False
        self.restart = None        # (path positions, target level, position taken there)
        self.active = True
        self.counts = TileCounts()
        self.node_trace = []       # node indices in request order
        self.leaf_trace = []       # leaf indices in request order

    # CHILD ORDER
    def order(self, node_bits):
        c = self.constants
        hits, entries = self.slab(node_bits, tuple(c["origin"]), tuple(c["axis"]),
                                  tuple(c["small"]), c["tmin16"], c["tmax16"])
        node = unpack_node(node_bits)
        hit_children = [k for k in range(4) if hits[k]]
        ordered = sorted(hit_children, key=lambda k: (node.kinds[k] != KIND_LEAF,
                                                      0 if node.kinds[k] == KIND_LEAF else entries[k], k))
        return node, entries, ordered

    # STACK
    def push(self, entry: Entry):
        self.stack.append(entry)
        if len(self.stack) > self.stack_depth:
            victim = min(self.stack, key=lambda e: (e.level, -e.position))
            self.stack.remove(victim)
            self.incomplete = True
            self.counts.overflows += 1

    def cull(self, bound: int):
        self.stack = [e for e in self.stack if e.entry <= bound]

    def stop(self):
        self.stack = []
        self.active = False

    def enter(self, node, entries, survivors, level, push=True):
        """Enter the first survivor and push the others, unless the node is replayed above its target."""
        position, k = survivors[0]
        self.trail.append((position, len(survivors) == 1))
        if push:
            for rank, (other_position, other) in enumerate(survivors[1:]):
                self.push(Entry(child_index(node, other), entries[other], level + 1, other_position,
                                rank == len(survivors) - 2))
        self.node = child_index(node, k)
        self.level = level + 1

    def next_from_stack(self):
        if self.stack:
            deepest = max(e.level for e in self.stack)
            entry = min((e for e in self.stack if e.level == deepest), key=lambda e: e.position)
            self.stack.remove(entry)
            self.trail = self.trail[:entry.level - 1] + [(entry.position, entry.last)]
            self.node = entry.index
            self.level = entry.level
            return
        if self.incomplete:
            open_levels = [l for l, (_, last) in enumerate(self.trail) if not last]
            if open_levels:
                target = open_levels[-1]
                path = [position for position, _ in self.trail[:target]]
                self.restart = (path, target, self.trail[target][0])
                self.trail = []
                self.node = self.root
                self.level = 0
                self.counts.restarts += 1
                return
        self.active = False

    # ONE NODE TEST
    def step(self, bound: int) -> list[int]:
        """Test the current node and choose the next; returns the leaf requests made."""
        node_bits = self.scene.nodes[self.node]
        self.counts.node_tests += 1
        self.node_trace.append(self.node)
        node, entries, ordered = self.order(node_bits)
        level = self.level
        internal = [(p, k) for p, k in enumerate(ordered) if node.kinds[k] == KIND_INTERNAL]
        survivors = [(p, k) for p, k in internal if entries[k] <= bound]

        # restart descent along the trail
        if self.restart is not None:
            path, target, taken = self.restart
            if level < target:
                position = path[level]
                assert any(p == position for p, _ in internal), "trail leads to a missing child"
                onward = [(p, k) for p, k in survivors if p >= position]
                if onward and onward[0][0] == position:
                    self.enter(node, entries, onward, level, push=False)
                    return []
            else:
                onward = [(p, k) for p, k in survivors if p > taken]
                if onward:
                    self.restart = None
                    self.enter(node, entries, onward, level)
                    return []
            self.restart = None
            self.next_from_stack()
            return []

        # leaves, next child, pushes
        leaves = [child_index(node, k) for k in ordered
                  if node.kinds[k] == KIND_LEAF and entries[k] <= bound]
        self.counts.leaf_requests += len(leaves)
        self.leaf_trace.extend(leaves)
        if survivors:
            self.enter(node, entries, survivors, level)
        else:
            self.next_from_stack()
        return leaves


# ONE RAY OVER ALL TILES
@dataclass
class RayResult:
    distance: int
    prim: int
    rejected: bool
    tiles: list = field(default_factory=list)    # TileCounts per tile, None where masked
    traces: list = field(default_factory=list)   # (node indices, leaf indices) per tile, None where masked


def leaf_answers(records):
    """Nearest hit per leaf, ties to the lower primitive index."""
    answers = {}
    for distance, prim, leaf in records:
        if leaf not in answers or (distance, prim) < answers[leaf]:
            answers[leaf] = (distance, prim)
    return answers


def walk_ray(scene, ray_bits, records=None, occlusion=False, slab=default_slab,
             scene_mask=None, hit_delay=0) -> RayResult:
    """All eight tiles in lock step, one node each per round, sharing the merged bound.

    A found return merges at once, or hit_delay rounds after its leaf request.
    """
    constants = intake.ray_constants(ray_bits)
    if constants["rejected"]:
        return RayResult(*MISS, True, [None] * scene_model.NUM_TILES)
    if records is None:
        records = scene_model.hit_records(scene, ray_bits)
    answers = leaf_answers(records)
    mask = scene.scene_mask if scene_mask is None else scene_mask

    walks = [TileWalk(scene, t, constants, slab) if mask >> t & 1 else None
             for t in range(scene_model.NUM_TILES)]
    best = None
    bound = constants["tmax16"]
    pending = []
    round_number = 0

    def merge(answer):
        nonlocal best, bound
        if best is None or answer < best:
            best = answer
        bound = min(bound, fp.code_up(best[0]))
        for other in walks:
            if other is None:
                continue
            if occlusion:
                other.stop()
            else:
                other.cull(bound)

    while any(w is not None and w.active for w in walks):
        for due, answer in [p for p in pending if p[0] <= round_number]:
            pending.remove((due, answer))
            merge(answer)
        for walk in walks:
            if walk is None or not walk.active:
                continue
            for leaf in walk.step(bound):
                answer = answers.get(leaf)
                if answer is None:
                    continue
                if hit_delay:
                    pending.append((round_number + hit_delay, answer))
                else:
                    merge(answer)
        round_number += 1
    for _, answer in pending:
        merge(answer)
    distance, prim = best if best is not None else MISS
    return RayResult(distance, prim, False, [w.counts if w else None for w in walks],
                     [(w.node_trace, w.leaf_trace) if w else None for w in walks])


def brute_force(scene, ray_bits, records=None):
    """Nearest hit over every primitive, ignoring the hierarchy."""
    if records is None:
        records = scene_model.hit_records(scene, ray_bits)
    best = scene_model.nearest(records)
    return (best[0], best[1]) if best else MISS
