from dataclasses import dataclass, field
from fractions import Fraction
from math import ceil, floor

import numpy as np

import fp
import intake
from node import KIND_EMPTY, KIND_INTERNAL, KIND_LEAF, INDEX_MASK, Node, pack_node

NUM_TILES = 8
MAX_LEVELS = 16
LEAF_SIZE = 8
EXPONENT_MIN = 95    # grid step 2^-32
EXPONENT_MAX = 151   # grid step 2^24
COORDINATE_LIMIT = 2.0 ** 32


# PRIMITIVES
@dataclass(frozen=True)
class Box:
    lo: tuple    # FP32-exact floats
    hi: tuple

    def centre(self, axis: int) -> float:
        return (self.lo[axis] + self.hi[axis]) / 2


def fp32(value: float) -> float:
    return fp.float_of(fp.bits_of(value))


def make_box(lo, hi) -> Box:
    lo = tuple(fp32(v) for v in lo)
    hi = tuple(fp32(v) for v in hi)
    if any(l > h for l, h in zip(lo, hi)):
        raise ValueError("box with lo above hi")
    if any(abs(v) >= COORDINATE_LIMIT for v in lo + hi):
        raise ValueError("box outside the coordinate bounds")
    return Box(lo, hi)


def union(boxes) -> Box:
    boxes = list(boxes)
    lo = tuple(min(b.lo[a] for b in boxes) for a in range(3))
    hi = tuple(max(b.hi[a] for b in boxes) for a in range(3))
    return Box(lo, hi)


# RAYS IN EXACT FORM
@dataclass
class ExactRay:
    origin: tuple
    direction: tuple
    t_min: Fraction
    t_max: Fraction | None    # None for +inf


def exact_ray(ray_bits: int) -> ExactRay | None:
    """Exact values of a ray, or None when it can hit nothing (rejected, or t_min of +inf)."""
    fields = intake.ray_fields(ray_bits)
    if intake.is_rejected(fields) or fields[6] == fp.POS_INF:
        return None
    # the unit takes a subnormal origin component as zero
    origin = tuple(fp.fraction_of(fp.flush_subnormal(b)) for b in fields[0:3])
    direction = tuple(fp.fraction_of(b) for b in fields[3:6])
    t_min = fp.fraction_of(intake.clamp_tmin(fields[6]))
    t_max = None if fields[7] == fp.POS_INF else fp.fraction_of(fields[7] & fp.MAGNITUDE)
    return ExactRay(origin, direction, t_min, t_max)


def distance_bits(value: Fraction) -> int:
    """Hit distances round to nearest FP32, saturating at the largest finite value."""
    bits = fp.round_fraction(value, "nearest")
    return fp.MAX_FINITE if bits == fp.POS_INF else bits


def box_hit(box: Box, ray: ExactRay):
    """FP32 distance at which the ray enters the solid box within its interval, or None."""
    near = ray.t_min
    far = ray.t_max
    for a in range(3):
        lo = Fraction(box.lo[a])
        hi = Fraction(box.hi[a])
        o = ray.origin[a]
        d = ray.direction[a]
        if d == 0:
            if o < lo or o > hi:
                return None
            continue
        t_lo = (lo - o) / d
        t_hi = (hi - o) / d
        if t_lo > t_hi:
            t_lo, t_hi = t_hi, t_lo
        near = max(near, t_lo)
        far = t_hi if far is None else min(far, t_hi)
        if far is not None and near > far:
            return None
    return distance_bits(near)


def candidate_mask(boxes_lo, boxes_hi, ray: ExactRay):
    """Boxes that a widened double-precision test cannot rule out."""
    count = boxes_lo.shape[0]
    near = np.full(count, float(ray.t_min))
    far = np.full(count, np.inf if ray.t_max is None else float(ray.t_max))
    margin = 1e-6 * (1.0 + np.maximum(np.abs(boxes_lo), np.abs(boxes_hi)))
    lo = boxes_lo - margin
    hi = boxes_hi + margin
    keep = np.ones(count, dtype=bool)
    for a in range(3):
        o = float(ray.origin[a])
        d = float(ray.direction[a])
        if d == 0.0:
            keep &= (lo[:, a] <= o) & (o <= hi[:, a])
            continue
        t1 = (lo[:, a] - o) / d
        t2 = (hi[:, a] - o) / d
        near = np.maximum(near, np.minimum(t1, t2))
        far = np.minimum(far, np.maximum(t1, t2))
    slack = 1e-6 * (1.0 + np.abs(near))
    keep &= near <= far + slack
    return keep


# BVH BUILD
@dataclass
class BuildNode:
    level: int
    children: list = field(default_factory=list)   # (kind, BuildNode or prim list, Box)


def spatial_split(prims, ids, level):
    """Two median cuts on the longest centroid axis, giving up to four groups."""
    def cut(group):
        if len(group) <= 1:
            return [group]
        spans = []
        for a in range(3):
            centres = [prims[i].centre(a) for i in group]
            spans.append(max(centres) - min(centres))
        axis = spans.index(max(spans))
        ordered = sorted(group, key=lambda i: (prims[i].centre(axis), i))
        half = (len(ordered) + 1) // 2
        return [ordered[:half], ordered[half:]]

    if len(ids) <= LEAF_SIZE:
        return [("leaf", ids)]
    groups = []
    for half in cut(ids):
        groups.extend(cut(half) if len(half) > LEAF_SIZE else [half])
    return [("leaf" if len(g) <= LEAF_SIZE else "internal", g) for g in groups if g]


def comb_split(side_size=9):
    """Three small side children and one chain child, drawn without regard to position.

    Every child box then spans most of the scene, so a ray hits all four children of a node
    and the walk pushes three entries per level.
    """
    def split(prims, ids, level):
        if len(ids) <= LEAF_SIZE:
            return [("leaf", ids)]
        if len(ids) <= 4 * side_size or level + 2 >= MAX_LEVELS:
            return spatial_split(prims, ids, level)
        sides = [ids[i * side_size:(i + 1) * side_size] for i in range(3)]
        chain = ids[3 * side_size:]
        groups = [("internal", chain)] + [("internal", side) for side in sides]
        return groups[level % 4:] + groups[:level % 4]
    return split


def build_subtree(prims, ids, split=spatial_split, level=0) -> BuildNode:
    node = BuildNode(level)
    groups = split(prims, ids, level)
    if len(groups) > 4:
        raise ValueError("split gave more than four children")
    for kind, group in groups:
        box = union(prims[i] for i in group)
        if kind == "leaf":
            if len(group) > LEAF_SIZE:
                raise ValueError("leaf above its size")
            node.children.append((KIND_LEAF, list(group), box))
        else:
            if level + 1 >= MAX_LEVELS:
                raise ValueError("subtree deeper than 16 levels")
            child = build_subtree(prims, group, split, level + 1)
            node.children.append((KIND_INTERNAL, child, box))
    return node


def quantize(children_boxes):
    """Node origin, exponents and outward planes for the children's exact boxes."""
    whole = union(children_boxes)
    origin = []
    exponent = []
    for a in range(3):
        field24 = fp.origin24_down(Fraction(whole.lo[a]))
        base = fp.origin24_value(field24)
        extent = Fraction(whole.hi[a]) - base
        e = EXPONENT_MIN
        while 255 * Fraction(2) ** (e - 127) < extent:
            e += 1
        if e > EXPONENT_MAX:
            raise ValueError("node extent beyond the largest grid step")
        origin.append(field24)
        exponent.append(e)
    planes = []
    for box in children_boxes:
        child = []
        for a in range(3):
            base = fp.origin24_value(origin[a])
            step = Fraction(2) ** (exponent[a] - 127)
            lo = floor((Fraction(box.lo[a]) - base) / step)
            hi = ceil((Fraction(box.hi[a]) - base) / step)
            assert 0 <= lo <= hi <= 255
            child.append((lo, hi))
        planes.append(tuple(child))
    return tuple(origin), tuple(exponent), planes


@dataclass
class Scene:
    prims: list
    scene_base: int
    nodes: dict = field(default_factory=dict)       # index -> 320-bit node
    leaves: dict = field(default_factory=dict)      # leaf index -> prim ids
    prim_leaf: dict = field(default_factory=dict)   # prim id -> leaf index
    levels: dict = field(default_factory=dict)      # node index -> level
    scene_mask: int = 0xFF

    def root(self, tile: int) -> int:
        return (self.scene_base + tile) & INDEX_MASK

    def depth(self) -> int:
        return max(self.levels.values()) + 1

    def node_lines(self) -> int:
        used = list(self.nodes) + list(self.leaves)
        return max(used) + 1

    def arrays(self):
        if not hasattr(self, "_arrays"):
            lo = np.array([p.lo for p in self.prims], dtype=float).reshape(-1, 3)
            hi = np.array([p.hi for p in self.prims], dtype=float).reshape(-1, 3)
            self._arrays = (lo, hi)
        return self._arrays


def build_scene(prims, scene_base=0, split=spatial_split) -> Scene:
    """Interleaved eight-wide root: primitive i goes to tile i mod 8."""
    scene = Scene(list(prims), scene_base)
    next_free = scene_base + NUM_TILES
    for tile in range(NUM_TILES):
        ids = list(range(tile, len(prims), NUM_TILES))
        queue = []
        if ids:
            queue.append((scene.root(tile), build_subtree(prims, ids, split)))
        else:
            empty = Node((0, 0, 0), (127, 127, 127), 0, (KIND_EMPTY,) * 4, (((0, 0),) * 3,) * 4)
            scene.nodes[scene.root(tile)] = pack_node(empty)
            scene.levels[scene.root(tile)] = 0
        while queue:
            index, build = queue.pop(0)
            child_base = next_free
            next_free += len(build.children)
            origin, exponent, planes = quantize([box for _, _, box in build.children])
            kinds = [kind for kind, _, _ in build.children]
            planes += [((0, 0),) * 3] * (4 - len(planes))
            kinds += [KIND_EMPTY] * (4 - len(kinds))
            scene.nodes[index] = pack_node(Node(origin, exponent, child_base & INDEX_MASK,
                                                tuple(kinds), tuple(planes)))
            scene.levels[index] = build.level
            for k, (kind, content, _) in enumerate(build.children):
                child = (child_base + k) & INDEX_MASK
                if kind == KIND_LEAF:
                    scene.leaves[child] = content
                    for prim in content:
                        scene.prim_leaf[prim] = child
                else:
                    queue.append((child, content))
    return scene


# BRUTE FORCE
def hit_records(scene: Scene, ray_bits: int):
    """Every primitive hit within the ray's interval, as (distance bits, prim, leaf), nearest first."""
    ray = exact_ray(ray_bits)
    if ray is None or not scene.prims:
        return []
    lo, hi = scene.arrays()
    records = []
    for prim in np.nonzero(candidate_mask(lo, hi, ray))[0]:
        prim = int(prim)
        distance = box_hit(scene.prims[prim], ray)
        if distance is not None:
            records.append((distance, prim, scene.prim_leaf[prim]))
    records.sort()
    return records


def nearest(records):
    """Nearest record, ties to the lower primitive index, or None."""
    return min(records, key=lambda r: (r[0], r[1])) if records else None
