#!/usr/bin/env python3
import argparse
import math
import random
import statistics
import sys
from dataclasses import dataclass
from fractions import Fraction
from pathlib import Path

import fp
import intake
import scene as scene_model
import slab as slab_model
import traverse
from node import KIND_INTERNAL, KIND_LEAF, unpack_node

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
HIT_DELAY = 1    # walk rounds, one node loop each, from a leaf request to the cull it causes


@dataclass
class SetStats:
    counts: list            # node tests of every accepted ray, per tile
    leaf_requests: int
    restarts: int
    shared_leaves: int      # rays with several hit records in one leaf
    rejected: int

    @property
    def node_tests(self):
        return sum(map(sum, self.counts))


@dataclass
class CaseRay:
    bits: int
    occlusion: bool = False
    pair: bool = False
    cull: tuple = None      # (tile, step, bound code, index still to request) for a lost pop, tile 255 for none
    bound: bool = False     # the cull's bound applies to every tile from its step on, and the walk is listed with it


def f32(value: float) -> int:
    return fp.bits_of(value)


def ray(origin, direction, t_min=0.0, t_max=math.inf, occlusion=False) -> CaseRay:
    def bits(v):
        return v if isinstance(v, int) else f32(v)
    return CaseRay(intake.pack_ray([bits(v) for v in origin], [bits(v) for v in direction],
                                   bits(t_min), bits(t_max)), occlusion)


def normalize(v):
    length = math.sqrt(sum(c * c for c in v))
    return [c / length for c in v]


def morton_order(prims):
    """Primitives in Morton order of their centres, so that i mod 8 gives every tile an even share."""
    lo = [min(p.lo[a] for p in prims) for a in range(3)]
    hi = [max(p.hi[a] for p in prims) for a in range(3)]

    def key(p):
        cells = [min(1023, int(1024 * (p.centre(a) - lo[a]) / max(1e-9, hi[a] - lo[a]))) for a in range(3)]
        code = 0
        for bit in range(10):
            for a in range(3):
                code |= ((cells[a] >> bit) & 1) << (3 * bit + a)
        return code
    return sorted(prims, key=key)


def camera_rays(rng, count, eye, target, width, height, t_min=0.0, t_max=math.inf):
    forward = normalize([t - e for t, e in zip(target, eye)])
    right = normalize([forward[1], -forward[0], 0.0])
    up = [right[1] * forward[2] - right[2] * forward[1],
          right[2] * forward[0] - right[0] * forward[2],
          right[0] * forward[1] - right[1] * forward[0]]
    rays = []
    for _ in range(count):
        u = rng.uniform(-width, width)
        v = rng.uniform(-height, height)
        direction = normalize([forward[a] + u * right[a] + v * up[a] for a in range(3)])
        rays.append(ray(eye, direction, t_min, t_max))
    return rays


# WORKLOAD
def room_walls(width, height, tile):
    """Floor, ceiling and four walls made of square panels."""
    panels = []
    across = int(width / tile)
    up = int(height / tile)
    for i in range(across):
        u = (i * tile, (i + 1) * tile)
        for j in range(across):
            v = (j * tile, (j + 1) * tile)
            panels.append(([u[0], v[0], -0.2], [u[1], v[1], 0.0]))
            panels.append(([u[0], v[0], height], [u[1], v[1], height + 0.2]))
        for k in range(up):
            w = (k * tile, (k + 1) * tile)
            panels.append(([u[0], -0.2, w[0]], [u[1], 0.0, w[1]]))
            panels.append(([u[0], width, w[0]], [u[1], width + 0.2, w[1]]))
            panels.append(([-0.2, u[0], w[0]], [0.0, u[1], w[1]]))
            panels.append(([width, u[0], w[0]], [width + 0.2, u[1], w[1]]))
    return [scene_model.make_box(lo, hi) for lo, hi in panels]


def workload_set():
    """A closed room filled with small boxes, seen by camera rays with an open interval."""
    rng = random.Random(1001)
    width = 64.0
    height = 24.0
    prims = room_walls(width, height, 4.0)
    for _ in range(8000):
        c = [rng.uniform(0, width), rng.uniform(0, width), rng.uniform(0, height)]
        size = [rng.uniform(0.1, 0.3) for _ in range(3)]
        prims.append(scene_model.make_box([c[a] - size[a] for a in range(3)],
                                          [c[a] + size[a] for a in range(3)]))
    prims = morton_order(prims)
    scene = scene_model.build_scene(prims, scene_base=0)
    rays = camera_rays(rng, 900, [width / 2, 2.0, height / 2], [width / 2, width, height / 2], 0.9, 0.5)
    return scene, rays


# DEEP
def deep_set():
    """Random tiny boxes under a comb-shaped hierarchy, so that stacks overflow and walks restart."""
    rng = random.Random(2002)
    prims = []
    for _ in range(2400):
        c = [rng.uniform(0, 32) for _ in range(3)]
        size = [rng.uniform(0.05, 0.25) for _ in range(3)]
        prims.append(scene_model.make_box([c[a] - size[a] for a in range(3)],
                                          [c[a] + size[a] for a in range(3)]))
    scene = scene_model.build_scene(prims, scene_base=0x0003FD, split=scene_model.comb_split())
    rays = []
    for _ in range(60):
        origin = [rng.uniform(-4, 36) for _ in range(3)]
        target = [rng.uniform(4, 28) for _ in range(3)]
        direction = normalize([t - o for t, o in zip(target, origin)])
        rays.append(ray(origin, direction))
    return scene, rays


# EDGE
def edge_set():
    """A grid of unit boxes with duplicates, and rays at the corners of the intake rules."""
    prims = []
    for x in range(8):
        for y in range(8):
            for z in range(5):
                lo = [4.0 * x, 4.0 * y, 4.0 * z]
                prims.append(scene_model.make_box(lo, [v + 1.0 for v in lo]))
    # nine equal boxes beside the grid, in every tile and twice in tile 0
    for _ in range(9):
        prims.append(scene_model.make_box([40.0, 8.0, 8.0], [41.0, 9.0, 9.0]))
    # two boxes sharing the face x = 45
    prims.append(scene_model.make_box([44.0, 0.0, 0.0], [45.0, 1.0, 1.0]))
    prims.append(scene_model.make_box([45.0, 0.0, 0.0], [46.0, 1.0, 1.0]))
    # a long box below the grid, met by a ray along x with zero y and z components
    prims.append(scene_model.make_box([2.0, 0.0, -10.0], [4.0, 10.0, -9.0]))
    scene = scene_model.build_scene(prims, scene_base=0)

    nan = fp.QUIET_NAN
    negative_nan = fp.QUIET_NAN | fp.SIGN
    inf = fp.POS_INF
    negative_inf = fp.NEG_INF
    negative_zero = fp.SIGN
    subnormal = 0x00000400
    tiny = f32(2.0 ** -40)
    below_small = 0x2F7FFFFF
    at_small = 0x2F800000
    x_axis = [1.0, 0.0, 0.0]
    rays = [
        # axis-parallel rays with zero direction components
        ray([-2.0, 0.5, 0.5], x_axis),
        ray([0.5, -2.0, 0.5], [0.0, 1.0, 0.0]),
        ray([0.5, 0.5, 20.0], [0.0, 0.0, -1.0]),
        ray([-2.0, 8.5, 8.5], [1.0, negative_zero, 0.0]),
        ray([-2.0, 1.5, 0.5], x_axis),
        ray([-2.0, 1.0, 1.0], x_axis),
        ray([0.0, 5.0, -9.5], x_axis),
        ray([3.0, 5.0, -9.0], [0.0, 0.0, 1.0]),
        ray([0.5, 0.5, 0.5], [0.0, 0.0, 0.0]),
        ray([2.0, 0.5, 0.5], [0.0, 0.0, 0.0]),
        ray([0x80000001, 0.5, 0.5], [0.0, 0.0, 0.0]),
        ray([0x80000001, 0.5, 0.5], [fp.SIGN, 1.0, 0.0]),
        # small but non-zero components
        ray([-2.0, 0.5, 0.5], [1.0, subnormal, tiny]),
        ray([-2.0, 0.5, 0.5], [1.0, below_small, at_small]),
        ray([-2.0, 0.999, 0.5], [1.0, tiny, 0.0], 0.0, 30.0),
        ray([-2.0, 0.5, 0.5], [1.0, f32(-2.0 ** -33), 0.0], 0.0, 1.0e6),
        # intervals
        ray([-2.0, 0.5, 0.5], x_axis, -5.0, math.inf),
        ray([-2.0, 0.5, 0.5], x_axis, negative_zero, 10.0),
        ray([-2.0, 0.5, 0.5], x_axis, -math.inf, math.inf),
        ray([0.5, 0.5, 0.5], x_axis, -1.0, 0.25),
        ray([-2.0, 0.5, 0.5], x_axis, 2.0, 2.0),
        ray([-2.0, 0.5, 0.5], x_axis, 1.75, 1.75),
        ray([-2.0, 0.5, 0.5], x_axis, 3.0, 2.0),
        ray([-2.0, 0.5, 0.5], x_axis, 0.0, -1.0),
        ray([-2.0, 0.5, 0.5], x_axis, -3.0, -1.0),
        ray([-2.0, 0.5, 0.5], x_axis, 2.5, 6.0),
        ray([-2.0, 0.5, 0.5], x_axis, 0.0, 1.9999999),
        ray([-2.0, 0.5, 0.5], x_axis, inf, inf),
        ray([-2.0, 0.5, 0.5], x_axis, 0.0, 0x00000001),
        # NaN and infinite fields
        ray([nan, 0.5, 0.5], x_axis),
        ray([-2.0, 0.5, 0.5], [1.0, negative_nan, 0.0]),
        ray([-2.0, 0.5, 0.5], x_axis, nan, 10.0),
        ray([-2.0, 0.5, 0.5], x_axis, 0.0, nan),
        ray([inf, 0.5, 0.5], x_axis),
        ray([-2.0, negative_inf, 0.5], x_axis),
        ray([-2.0, 0.5, 0.5], [inf, 0.0, 0.0]),
        ray([-2.0, 0.5, 0.5], [1.0, 0.0, negative_inf]),
        # ties decided by the primitive index
        ray([50.0, 8.5, 8.5], [-1.0, 0.0, 0.0]),
        ray([40.5, 8.5, 30.0], [0.0, 0.0, -1.0]),
        ray([40.5, -3.0, 8.5], [0.0, 1.0, 0.0], 0.0, 11.0),
        ray([40.5, 8.5, 8.5], [0.0, 0.0, 0.0], 0.0, 1.0),
        ray([45.0, 0.5, 0.5], x_axis),
        ray([50.0, 0.5, 0.5], [-1.0, 0.0, 0.0]),
        ray([43.0, 0.5, 0.5], x_axis),
        # misses
        ray([-2.0, 2.5, 2.5], x_axis),
        ray([-2.0, 0.5, 0.5], [-1.0, 0.0, 0.0]),
        ray([100.0, 100.0, 100.0], normalize([1.0, 1.0, 1.0])),
        ray([0.5, 0.5, 0.5], [0.0, 0.0, 0.0], 0.0, 0.0),
        ray([2.5, 2.5, 2.5], [0.0, 0.0, 0.0]),
    ]
    rng = random.Random(3003)
    cells = (8, 8, 5)
    for _ in range(40):
        axis = rng.randrange(3)
        origin = []
        for a in range(3):
            inside = rng.random() < 0.7
            offset = rng.uniform(0.05, 0.95) if inside else rng.uniform(1.05, 3.95)
            origin.append(4.0 * rng.randrange(cells[a]) + offset)
        direction = [0.0, 0.0, 0.0]
        direction[axis] = rng.choice([-1.0, 1.0])
        origin[axis] = -3.0 if direction[axis] > 0 else 4.0 * cells[axis] + 3.0
        rays.append(ray(origin, direction, rng.choice([0.0, -1.0]), rng.choice([math.inf, 9.0])))
    return scene, rays


# OCCLUSION
def occlusion_set():
    """Columns of thin plates crossed by shadow rays, so that one leaf holds several hits."""
    rng = random.Random(4004)
    prims = []
    for _ in range(20):
        corner = [rng.uniform(0, 40), rng.uniform(0, 40)]
        for layer in range(32):
            z = 1.0 + 0.3 * layer
            prims.append(scene_model.make_box([corner[0], corner[1], z],
                                              [corner[0] + 2.0, corner[1] + 2.0, z + 0.1]))
    scene = scene_model.build_scene(prims, scene_base=0)
    rays = []
    for i in range(240):
        column = prims[rng.randrange(len(prims))]
        x = rng.uniform(column.lo[0], column.hi[0])
        y = rng.uniform(column.lo[1], column.hi[1])
        origin = [x, y, 0.0]
        light = [x + rng.uniform(-1, 1), y + rng.uniform(-1, 1), 12.0]
        if i % 5 == 4:
            light = [rng.uniform(0, 40), rng.uniform(0, 40), 12.0]
        offset = [l - o for l, o in zip(light, origin)]
        length = math.sqrt(sum(c * c for c in offset))
        closest = i % 4 == 3
        rays.append(ray(origin, [c / length for c in offset], 0.0,
                        math.inf if closest else length, occlusion=not closest))
    return scene, rays


# EXACT
def ordered_bits(value: int) -> int:
    """FP32 bits mapped to integers that order like the values."""
    return value ^ 0xFFFFFFFF if value & fp.SIGN else value | fp.SIGN


def bits_of_ordered(key: int) -> int:
    return key & fp.MAGNITUDE if key & fp.SIGN else key ^ 0xFFFFFFFF


def child_box_values(scene, index, child):
    node = unpack_node(scene.nodes[index])
    lo = []
    hi = []
    for a in range(3):
        base = fp.origin24_value(node.origin[a])
        step = Fraction(2) ** (node.exponent[a] - 127)
        lo.append(float(base + node.planes[child][a][0] * step))
        hi.append(float(base + node.planes[child][a][1] * step))
    return lo, hi


def root_child_hit(scene, tile, child, case_bits):
    constants = intake.ray_constants(case_bits)
    c = constants
    hits, _ = slab_model.slab(scene.nodes[scene.root(tile)], tuple(c["origin"]), tuple(c["axis"]),
                              tuple(c["small"]), c["tmin16"], c["tmax16"])
    return hits[child]


def boundary_pair(scene, tile, child, axis, side, direction, travel, t_max):
    """The last missing and first hitting origin on one axis of a root child's box, or None."""
    lo, hi = child_box_values(scene, scene.root(tile), child)
    origin = [(l + h) / 2 for l, h in zip(lo, hi)]
    origin[travel] = lo[travel] - 2.0 if direction[travel] > 0 else hi[travel] + 2.0
    inside = origin[axis]
    outside = lo[axis] - (hi[axis] - lo[axis] + 1.0) if side == 0 else hi[axis] + (hi[axis] - lo[axis] + 1.0)

    def make(value_bits):
        bits = [f32(v) for v in origin]
        bits[axis] = value_bits
        return ray(bits, direction, 0.0, t_max)

    hit_key = ordered_bits(f32(inside))
    miss_key = ordered_bits(f32(outside))
    if not root_child_hit(scene, tile, child, make(f32(inside)).bits):
        return None
    if root_child_hit(scene, tile, child, make(f32(outside)).bits):
        return None
    while abs(hit_key - miss_key) > 1:
        middle = (hit_key + miss_key) // 2
        if root_child_hit(scene, tile, child, make(bits_of_ordered(middle)).bits):
            hit_key = middle
        else:
            miss_key = middle
    return make(bits_of_ordered(miss_key)), make(bits_of_ordered(hit_key))


def exact_set():
    """A comb hierarchy walked without hits, with rays on the boundaries of the root children's boxes."""
    rng = random.Random(5005)
    prims = []
    for _ in range(1280):
        c = [rng.uniform(0, 24) for _ in range(3)]
        size = [rng.uniform(0.05, 0.3) for _ in range(3)]
        prims.append(scene_model.make_box([c[a] - size[a] for a in range(3)],
                                          [c[a] + size[a] for a in range(3)]))
    scene = scene_model.build_scene(prims, scene_base=0x000020, split=scene_model.comb_split())

    # random rays, most of which overflow the stacks
    rays = []
    for _ in range(24):
        origin = [rng.uniform(-4, 28) for _ in range(3)]
        target = [rng.uniform(4, 20) for _ in range(3)]
        rays.append(ray(origin, normalize([t - o for t, o in zip(target, origin)])))

    # Boundary pairs: one ray just misses a root child's box and the next just hits it. The small
    # components span the widening's range from the threshold down to zero.
    small_components = [0x2F7FFFFF, 0x2F800000, 0x2F800001, f32(2.0 ** -36), f32(-(2.0 ** -41)),
                        f32(2.0 ** -50), f32(-(2.0 ** -64)), f32(2.0 ** -90), f32(2.0 ** -120),
                        0x00000400, fp.SIGN | 0x00012345, 0]
    limits = [24.0, 4096.0, 1.5e7, 40.0, 2.0 ** 30, 100.0]
    lanes = [(tile, child, axis) for tile in range(8) for child in range(4) for axis in range(3)]
    rng.shuffle(lanes)
    pairs = 0
    small_count = 0
    for number, (tile, child, axis) in enumerate(lanes):
        if pairs == 30:
            break
        direction = [0.0, 0.0, 0.0]
        travel = (axis + 1 + rng.randrange(2)) % 3
        third = 3 - axis - travel
        direction[travel] = rng.choice([1.0, -1.0])
        direction[third] = rng.uniform(-0.3, 0.3)
        if number % 3 == 2:
            direction[axis] = rng.uniform(-0.2, 0.2)
        else:
            direction[axis] = small_components[small_count % len(small_components)]
            small_count += 1
        found = boundary_pair(scene, tile, child, axis, number % 2, direction, travel,
                              limits[number % len(limits)])
        if found:
            rays.extend(found)
            pairs += 1

    # rays without overflow, walked two at a time with one found return each
    pair_rays = []
    while len(pair_rays) < 8:
        origin = [rng.uniform(-4, 28), rng.uniform(-4, 28), -6.0]
        target = [rng.uniform(4, 20), rng.uniform(4, 20), 12.0]
        candidate = ray(origin, normalize([t - o for t, o in zip(target, origin)]), 0.0, 10.0)
        walk = traverse.walk_ray(scene, candidate.bits, [])
        if walk.rejected or any(c.overflows for c in walk.tiles) or min(c.node_tests for c in walk.tiles) < 6:
            continue
        candidate.pair = True
        pair_rays.append(candidate)
    return scene, rays + pair_rays


# FACES
def widening_power(scene, tile, axis, case_bits):
    """Shift of the small-axis widening term in the root node's slab, as the bit-exact slab forms it."""
    constants = intake.ray_constants(case_bits)
    node = scene.nodes[scene.root(tile)]
    terms = slab_model.AxisTerms(node, axis, constants["origin"][axis], constants["axis"][axis], True)
    grid = slab_model.node_field(node, 72 + 8 * axis, 8)
    top = grid + 31 - terms.scale_top
    return ((constants["axis"][axis] >> 23) & 0xFF) - top - terms.top_bit + 43


def faces_set():
    """A shallow scene whose root children are met by rays on their faces, one pair per case."""
    rng = random.Random(6006)
    prims = []
    for _ in range(256):
        c = [rng.uniform(0, 16) for _ in range(3)]
        size = [rng.uniform(0.1, 0.6) for _ in range(3)]
        prims.append(scene_model.make_box([c[a] - size[a] for a in range(3)],
                                          [c[a] + size[a] for a in range(3)]))
    scene = scene_model.build_scene(prims, scene_base=0)
    rays = []

    # Small components on every axis of every tile, with the widening term from saturated to its minimum.
    # The term's shift grows by one for each doubling of the component.
    targets = [-30, -18, -8, -1, 6, 16]
    for tile in range(8):
        for axis in range(3):
            travel = (axis + 1) % 3
            for number, target in enumerate(targets):
                child = (number + axis) % 4
                direction = [0.0, 0.0, 0.0]
                direction[travel] = 1.0 if number % 2 else -1.0
                direction[3 - axis - travel] = rng.uniform(-0.2, 0.2)
                exponent = -40
                t_max = 64.0
                for _ in range(3):
                    direction[axis] = f32((-1.0) ** number * 2.0 ** exponent)
                    probe = ray([8.0, 8.0, 8.0], direction, 0.0, t_max)
                    exponent += target - widening_power(scene, tile, axis, probe.bits)
                    if exponent > -33:
                        t_max *= 2.0 ** (exponent + 33)
                    exponent = max(-149, min(-33, exponent))
                direction[axis] = f32((-1.0) ** number * 2.0 ** exponent)
                found = boundary_pair(scene, tile, child, axis, number % 2, direction, travel, t_max)
                if found:
                    rays.extend(found)

    # ordinary directions on every child of every tile
    for tile in range(8):
        for child in range(4):
            axis = rng.randrange(3)
            travel = (axis + 1 + rng.randrange(2)) % 3
            direction = [0.0, 0.0, 0.0]
            direction[travel] = rng.choice([1.0, -1.0])
            direction[axis] = rng.uniform(-0.4, 0.4)
            direction[3 - axis - travel] = rng.uniform(-0.4, 0.4)
            found = boundary_pair(scene, tile, child, axis, rng.randrange(2), direction, travel, 64.0)
            if found:
                rays.extend(found)

    # t_max below 1, whose code has bit 14 set, entering a root child of every tile within it
    for tile in range(8):
        for child in range(4):
            lo, hi = child_box_values(scene, scene.root(tile), child)
            travel = rng.randrange(3)
            origin = [(l + h) / 2 for l, h in zip(lo, hi)]
            origin[travel] = lo[travel] - rng.uniform(0.1, 0.4)
            direction = [0.0, 0.0, 0.0]
            direction[travel] = 1.0
            rays.append(ray(origin, direction, 0.0, rng.choice([0.75, 0.5, 0.9, 0.6])))
    return scene, rays + window_top_rays(scene)


def near_plane(node, constants, child, axis):
    """A child's near plane on one axis in coarse units, and its code, as the bit-exact slab forms them."""
    terms = slab_model.AxisTerms(node, axis, constants["origin"][axis], constants["axis"][axis],
                                 constants["small"][axis])
    lo = slab_model.plane_byte(node, child, axis, 0)
    hi = slab_model.plane_byte(node, child, axis, 1)
    value = terms.plane(terms.near_base, (~hi & 0xFF) if terms.negative else lo)
    return value, slab_model.near_code(value, terms.exponent_base)


def child_hit(node, constants, child, entry):
    """Hit bit of a child for a given entry code, with its exit and misses as the bit-exact slab forms them."""
    exit_code = slab_model.DIST_TOP
    for axis in range(3):
        terms = slab_model.AxisTerms(node, axis, constants["origin"][axis], constants["axis"][axis],
                                     constants["small"][axis])
        lo = slab_model.plane_byte(node, child, axis, 0)
        hi = slab_model.plane_byte(node, child, axis, 1)
        near = terms.plane(terms.near_base, (~hi & 0xFF) if terms.negative else lo)
        far = terms.plane(terms.far_base, (~lo & 0xFF) if terms.negative else hi)
        if far < 0 or (terms.small and near > 0):
            return False
        if not terms.small:
            exit_code = min(exit_code, slab_model.far_code(max(far, 0), terms.exponent_base))
    kind = slab_model.node_field(node, 120 + 2 * child, 2)
    return kind in (KIND_INTERNAL, KIND_LEAF) and entry <= exit_code and entry <= constants["tmax16"]


def window_top_rays(scene):
    """For every child position and axis, a ray whose hit on a root child is decided by that near plane,
    with the plane's coarse distance at the top of the window (bit length 15) and the two bits below
    its leading one clear.

    The ray enters the node from up to twice its extent before it, so that the grid step and the
    difference both fill the window, with an axis component just above a power of two, whose
    reciprocal has a full mantissa."""
    rng = random.Random(6106)
    rays = []
    for child in range(4):
        for axis in range(3):
            for _ in range(40000):
                tile = rng.randrange(8)
                root = scene.root(tile)
                node = scene.nodes[root]
                boxes = [child_box_values(scene, root, k) for k in range(4)]
                lo, hi = boxes[child]
                first = min(b[0][axis] for b in boxes)
                last = max(b[1][axis] for b in boxes)
                sign = rng.choice([1, -1])
                aim = [rng.uniform(l - 0.2, h + 0.2) for l, h in zip(lo, hi)]
                aim[axis] = lo[axis] if sign > 0 else hi[axis]
                direction = [rng.uniform(-0.3, 0.3) for _ in range(3)]
                direction[axis] = sign * 2.0 ** rng.randrange(-1, 2) * (1.0 + rng.uniform(0, 0.0004))
                before = (last - first) * rng.uniform(0.0, 2.0)
                start = first - before if sign > 0 else last + before
                travel = (aim[axis] - start) / direction[axis]
                case = ray([aim[a] - travel * direction[a] for a in range(3)], direction)
                constants = intake.ray_constants(case.bits)
                value, code = near_plane(node, constants, child, axis)
                if value.bit_length() != 15 or value >> 12 != 0b100:
                    continue
                hits, entries = slab_model.slab(node, tuple(constants["origin"]), tuple(constants["axis"]),
                                                tuple(constants["small"]), constants["tmin16"], constants["tmax16"])
                if entries[child] != code:
                    continue
                others = [near_plane(node, constants, child, a)[1] for a in range(3)
                          if a != axis and not constants["small"][a]]
                if child_hit(node, constants, child, max([constants["tmin16"]] + others)) == hits[child]:
                    continue
                rays.append(case)
                break
            else:
                raise RuntimeError(f"no window-top ray for child {child}, axis {axis}")
    return rays


# FAR
def far_set():
    """Rays whose origin lies off a root child on a small axis, with the widening term at its lower limit."""
    rng = random.Random(7007)
    prims = []
    for _ in range(256):
        c = [rng.uniform(0, 16) for _ in range(3)]
        size = [rng.uniform(0.1, 0.6) for _ in range(3)]
        prims.append(scene_model.make_box([c[a] - size[a] for a in range(3)],
                                          [c[a] + size[a] for a in range(3)]))
    scene = scene_model.build_scene(prims, scene_base=0)
    rays = []

    # Where the term's shift is -11, a term that grew with it would saturate and accept the child. The
    # origin lies beyond the whole root on the axis, so that the difference sets the window, or beside
    # the child within the root's grid, so that the grid step does.
    targets = [-11]
    for tile in range(8):
        root = scene.root(tile)
        boxes = [child_box_values(scene, root, child) for child in range(4)]
        for axis in range(3):
            travel = (axis + 1) % 3
            third = 3 - axis - travel
            span = max(hi[axis] for _, hi in boxes) - min(lo[axis] for lo, _ in boxes)
            for far in (True, False):
                for number, target in enumerate(targets):
                    child = (number + axis + int(far)) % 4
                    lo, hi = boxes[child]
                    origin = [(l + h) / 2 for l, h in zip(lo, hi)]
                    origin[travel] = lo[travel] - 2.0
                    if far:
                        origin[axis] = max(h[axis] for _, h in boxes) + 4.0 * span + 8.0
                    else:
                        origin[axis] = lo[axis] - rng.uniform(0.2, 0.8)
                    direction = [0.0, 0.0, 0.0]
                    direction[travel] = 1.0
                    direction[third] = rng.uniform(-0.05, 0.05)
                    sign = (-1.0) ** (tile + axis)
                    exponent = -40
                    t_max = 64.0
                    for _ in range(4):
                        direction[axis] = f32(sign * 2.0 ** exponent)
                        probe = ray(origin, direction, 0.0, t_max)
                        exponent += target - widening_power(scene, tile, axis, probe.bits)
                        if exponent > -33:
                            t_max *= 2.0 ** (exponent + 33)
                        exponent = max(-149, min(-33, exponent))
                    direction[axis] = f32(sign * 2.0 ** exponent)
                    case = ray(origin, direction, 0.0, t_max)
                    constants = intake.ray_constants(case.bits)
                    terms = slab_model.AxisTerms(scene.nodes[root], axis, constants["origin"][axis],
                                                 constants["axis"][axis], True)
                    if widening_power(scene, tile, axis, case.bits) != target:
                        continue
                    if (terms.top_bit > terms.scale_top) != far:
                        continue
                    rays.append(case)
    return scene, rays


# POPS
def lost_pop(scene, constants, tile):
    """The first step of a walk without hits at which a cull can take away the entry to be popped.

    The node has no internal child in the bound and no entry has been dropped yet. Of the stored
    entries, the one to pop lies above another, so a bound between the two culls the first and keeps
    the second, which the walk must still request.
    """
    walk = traverse.TileWalk(scene, tile, constants, slab_model.slab)
    bound = constants["tmax16"]
    step = 0
    while walk.active:
        node, entries, ordered = walk.order(scene.nodes[walk.node])
        survivors = [k for k in ordered if node.kinds[k] == KIND_INTERNAL and entries[k] <= bound]
        if walk.restart is None and not walk.incomplete and not survivors and len(walk.stack) >= 2:
            deepest = max(e.level for e in walk.stack)
            pop = min((e for e in walk.stack if e.level == deepest), key=lambda e: e.position)
            lower = [e for e in walk.stack if e is not pop and e.entry < pop.entry]
            if lower:
                keep = max(lower, key=lambda e: e.entry)
                return step, keep.entry, keep.index
        walk.step(bound)
        step += 1
    return None


def pops_set():
    """Rays of the exact set that never overflow, two for every tile, each with one step whose pop a
    cull can take away. A ray may serve several tiles. A step after the third leaves time for a leaf
    request to be held."""
    scene, exact_rays = exact_set()
    candidates = []
    for case in exact_rays:
        constants = intake.ray_constants(case.bits)
        if constants["rejected"]:
            continue
        if any(c.overflows for c in traverse.walk_ray(scene, case.bits, []).tiles):
            continue
        candidates.append((case, constants))
    rays = []
    for tile in range(8):
        chosen = 0
        for case, constants in candidates:
            found = lost_pop(scene, constants, tile)
            if found and found[0] >= 3 and chosen < 2:
                rays.append(CaseRay(case.bits, cull=(tile,) + found))
                chosen += 1

    # the shortest walk of a ray with hit records, walked without a timed return
    with_records = [case for case in exact_rays if scene_model.hit_records(scene, case.bits)]
    rays.append(CaseRay(min(with_records, key=lambda case: sum(
        c.node_tests for c in traverse.walk_ray(scene, case.bits, []).tiles)).bits))
    return scene, rays


# TRAIL
def restart_levels(scene, constants, tile):
    """Trail levels from which a walk without hits restarts, with the node tests that it takes."""
    walk = traverse.TileWalk(scene, tile, constants, slab_model.slab)
    levels = set()
    while walk.active:
        restarts = walk.counts.restarts
        walk.step(constants["tmax16"])
        if walk.counts.restarts > restarts:
            levels.add(walk.restart[1] + 1)
    return levels, walk.counts.node_tests


def trail_set():
    """A comb hierarchy at the full depth of 16 levels, with the fewest rays whose walks restart from
    every trail level that an overflow can leave open (1 to 14) in every tile."""
    rng = random.Random(8008)
    prims = []
    for _ in range(3400):
        c = [rng.uniform(0, 32) for _ in range(3)]
        size = [rng.uniform(0.05, 0.25) for _ in range(3)]
        prims.append(scene_model.make_box([c[a] - size[a] for a in range(3)],
                                          [c[a] + size[a] for a in range(3)]))
    scene = scene_model.build_scene(prims, scene_base=0, split=scene_model.comb_split())

    candidates = []
    for _ in range(40):
        origin = [rng.uniform(-4, 36) for _ in range(3)]
        target = [rng.uniform(4, 28) for _ in range(3)]
        case = ray(origin, normalize([t - o for t, o in zip(target, origin)]))
        constants = intake.ray_constants(case.bits)
        covered = set()
        longest = 0
        for tile in range(8):
            levels, node_tests = restart_levels(scene, constants, tile)
            covered |= {(tile, level) for level in levels}
            longest = max(longest, node_tests)
        candidates.append((case, covered, longest))

    # Greedy cover, each ray weighed by its longest tile walk, which sets its time in the bench.
    needed = {(tile, level) for tile in range(8) for level in range(1, scene_model.MAX_LEVELS - 1)}
    rays = []
    while needed:
        case, covered, longest = max(candidates, key=lambda c: len(c[1] & needed) / c[2])
        if not covered & needed:
            raise RuntimeError(f"trail levels never restarted from: {sorted(needed)}")
        rays.append(case)
        needed -= covered
    return scene, rays


# LANES
def floor_first_split(floor_height):
    """At the root, a leaf of the boxes below the floor height and three internal children above it."""
    def split(prims, ids, level):
        if level > 0:
            return scene_model.spatial_split(prims, ids, level)
        floor = [i for i in ids if prims[i].hi[2] < floor_height]
        rest = sorted((i for i in ids if prims[i].hi[2] >= floor_height), key=lambda i: (prims[i].centre(0), i))
        third = (len(rest) + 2) // 3
        return [("leaf", floor)] + [("internal", rest[k:k + third]) for k in range(0, len(rest), third)]
    return split


def lanes_set():
    """Every tile's root holds a leaf under the scene, so a ray from below makes its first leaf request
    at the root, while each tile still has its subtree above to walk."""
    rng = random.Random(9009)
    prims = []
    for _ in range(4000):
        c = [rng.uniform(0, 16) for _ in range(3)]
        size = [rng.uniform(0.05, 0.2) for _ in range(3)]
        prims.append(scene_model.make_box([c[a] - size[a] for a in range(3)],
                                          [c[a] + size[a] for a in range(3)]))
    # two floor boards per tile, primitive i going to tile i mod 8
    boards = [scene_model.make_box([0.0, 8.0 * half, -1.2], [16.0, 8.0 * half + 8.0, -1.0])
              for half in range(2) for _ in range(8)]
    scene = scene_model.build_scene(boards + prims, scene_base=0x000010, split=floor_first_split(-0.5))

    rays = []
    while len(rays) < 8:
        origin = [rng.uniform(2, 14), rng.uniform(2, 14), -6.0]
        target = [rng.uniform(4, 12), rng.uniform(4, 12), 12.0]
        candidate = ray(origin, normalize([t - o for t, o in zip(target, origin)]), 0.0, 24.0)
        walk = traverse.walk_ray(scene, candidate.bits, [])
        if walk.rejected or any(c.overflows for c in walk.tiles) or min(c.node_tests for c in walk.tiles) < 6:
            continue
        if any(not leaves or leaves[0] != unpack_node(scene.nodes[scene.root(tile)]).child_base
               for tile, (_, leaves) in enumerate(walk.traces)):
            continue
        candidate.pair = True
        rays.append(candidate)
    return scene, rays


# STACK
def path_split(paths):
    """Groups by each primitive's path from the root, whose last name is its leaf."""
    def split(prims, ids, level):
        groups = {}
        for i in ids:
            groups.setdefault(paths[i][level], []).append(i)
        return [("leaf" if len(paths[members[0]]) == level + 1 else "internal", members)
                for _, members in sorted(groups.items())]
    return split


def stack_set():
    """One hierarchy in every tile, built so that a push of two takes the two lowest positions while the
    entry above them is deeper in walk order than the one below it.

    Walking along x, the root pushes B, C and D into positions 0 to 2 and enters A. Popping B and C frees
    positions 0 and 1, and C pushes C1, C2 and C3 into positions 0, 1 and 3. Popping C1 and C2 frees
    positions 0 and 1 again, so C2's two pushes land below D (level 1) and C3 (level 2), and the four
    entries fit without an overflow."""
    spans = {
        ("A", "a"): (0.0, 1.0), ("B", "b"): (2.0, 3.0), ("D", "d"): (13.0, 14.0),
        ("C", "0", "c"): (4.0, 5.0), ("C", "1", "c"): (5.5, 6.5), ("C", "3", "c"): (11.0, 12.0),
        ("C", "2", "0", "e"): (7.0, 7.8), ("C", "2", "1", "e"): (8.2, 9.0), ("C", "2", "2", "e"): (9.4, 10.2),
    }
    prims = []
    paths = []
    for path, (x_lo, x_hi) in spans.items():
        for tile in range(8):
            prims.append(scene_model.make_box([x_lo, 0.0, 0.0], [x_hi, 4.0, 4.0]))
            paths.append(path)
    scene = scene_model.build_scene(prims, scene_base=0, split=path_split(paths))
    rays = [ray([-2.0, 1.9, 2.1], normalize([1.0, 0.01, -0.013]), 0.0, 64.0),
            ray([-2.0, 2.2, 1.7], normalize([1.0, -0.02, 0.004]))]
    return scene, rays


# BOUNDS
class TrailWalk(traverse.TileWalk):
    """A tile walk that also keeps every trail entry as the tile stores it, stale ones included, and notes
    each restart and each search that meets a stale entry that is not last."""

    def __init__(self, *args):
        super().__init__(*args)
        self.stored = {}
        self.restart_ranks = []
        self.stale_open = []

    def enter(self, node, entries, survivors, level, push=True):
        super().enter(node, entries, survivors, level, push)
        self.stored[level + 1] = (survivors[0][0], len(survivors) == 1)

    def next_from_stack(self):
        if self.stack:
            deepest = max(e.level for e in self.stack)
            entry = min((e for e in self.stack if e.level == deepest), key=lambda e: e.position)
            super().next_from_stack()
            self.stored[entry.level] = (entry.position, entry.last)
            return
        if self.incomplete:
            self.stale_open += [level for level, (_, last) in self.stored.items() if level > self.level and not last]
        restarts = self.counts.restarts
        super().next_from_stack()
        if self.counts.restarts > restarts:
            _, target, taken = self.restart
            self.stored[target + 1] = (taken + 1, True)
            self.restart_ranks.append((target + 1, taken))


def bounds_set():
    """One hierarchy in every tile for walks that a bound cuts short, as a found return whose leaf was
    requested at the root.

    Seen along x from y = 2, the root's child A meets a search from depth 4 while level 5 holds a stale
    entry that is not last: T's children P and Q are pushed, P's child P1 is culled, and Q, popped from
    level 4, ends the walk. From y = 12 the root's child B runs down a chain to level 15, where X's
    children V0 to V3 lie one after the other. The bound culls the rest of them after V1 or V2 is
    popped, so the walk restarts from trail level 15 at rank 1 or 2, which only a bound can leave open."""
    spans = {
        ("F", "f"): (0.0, 0.2, 0.0, 14.0),
        ("Z", "z"): (30.0, 30.2, 0.0, 14.0),
        ("A", "S0", "T", "P", "P0", "p"): (1.0, 1.2, 0.0, 4.0),
        ("A", "S0", "T", "P", "P1", "p"): (8.0, 8.2, 0.0, 4.0),
        ("A", "S0", "T", "Q", "q"): (1.5, 1.7, 0.0, 4.0),
        ("A", "S1", "s"): (12.0, 12.2, 0.0, 4.0),
        ("A", "S2", "s"): (13.0, 13.2, 0.0, 4.0),
        ("A", "S3", "s"): (14.0, 14.2, 0.0, 4.0),
    }
    chain = ("B",) + tuple(f"L{level:02d}" for level in range(2, 13)) + ("W",)
    spans[chain + ("Y1", "y")] = (10.0, 10.2, 10.0, 14.0)
    spans[chain + ("Y2", "y")] = (11.0, 11.2, 10.0, 14.0)
    for rank in range(4):
        x_lo = 2.0 + 0.5 * rank
        spans[chain + ("X", f"V{rank}", "v")] = (x_lo, x_lo + 0.2, 10.0, 14.0)
    prims = []
    paths = []
    for path, (x_lo, x_hi, y_lo, y_hi) in spans.items():
        for tile in range(8):
            prims.append(scene_model.make_box([x_lo, y_lo, 0.0], [x_hi, y_hi, 4.0]))
            paths.append(path)
    scene = scene_model.build_scene(prims, scene_base=0x000030, split=path_split(paths))

    def cut(case, rank_wanted, stale_wanted):
        """The first step and the lowest bound, an entry code of the stack, that give the wanted walk."""
        constants = intake.ray_constants(case.bits)
        base = TrailWalk(scene, 0, constants, slab_model.slab)
        states = []
        while base.active:
            states.append(sorted({e.entry for e in base.stack}))
            base.step(constants["tmax16"])
        for step, codes in enumerate(states):
            for code in codes:
                walk = TrailWalk(scene, 0, constants, slab_model.slab)
                for _ in range(step):
                    walk.step(constants["tmax16"])
                if not walk.leaf_trace:
                    break
                walk.cull(code - 1)
                while walk.active:
                    walk.step(code - 1)
                if rank_wanted is not None and (15, rank_wanted) in walk.restart_ranks:
                    return step, code - 1
                if stale_wanted is not None and stale_wanted in walk.stale_open:
                    return step, code - 1
        raise RuntimeError("no step and bound give the wanted walk")

    def bounded(origin, rank_wanted=None, stale_wanted=None):
        case = ray(origin, normalize([1.0, 0.01, -0.013]))
        step, code = cut(case, rank_wanted, stale_wanted)
        return CaseRay(case.bits, cull=(0, step, code, 0), bound=True)

    stale = bounded([-2.0, 2.0, 2.1], stale_wanted=5)
    rank_1 = bounded([-2.0, 12.0, 2.1], rank_wanted=1)
    rank_2 = bounded([-2.0, 12.0, 2.1], rank_wanted=2)
    return scene, [stale, rank_1, rank_2]


# SATURATION
def saturation_set():
    """A tiny scene met by rays outside the interface bounds, whose distance codes saturate in the slab."""
    rng = random.Random(10010)
    unit = 2.0 ** -27
    corner = 2.0 ** -16
    prims = []
    for _ in range(64):
        c = [corner + rng.uniform(1.0, 32.0) * unit for _ in range(3)]
        size = [rng.uniform(0.2, 1.0) * unit for _ in range(3)]
        prims.append(scene_model.make_box([c[a] - size[a] for a in range(3)],
                                          [c[a] + size[a] for a in range(3)]))
    scene = scene_model.build_scene(prims, scene_base=0)

    # Every node origin lies just above 2^-16 and every grid step is 2^-30. The rays run along x through
    # the centre of primitive 0, which tile 0 holds. Those that start before the scene start just below
    # 2^-16, so the last bit of their origin falls off the grid of the node origin.
    y = f32(prims[0].centre(1))
    z = f32(prims[0].centre(2))
    before = f32(corner - 4.0 * unit)
    beyond = f32(corner + 40.0 * unit)
    least_direction = fp.SIGN | intake.SMALL_LIMIT
    # The intervals put a saturated code against the interval's own code, so that a wrong saturated
    # value changes the hit: t_min codes 0100 and FF00, t_max codes 0 and FEFF.
    lowest_normal = 0x00800000
    highest_entry = 0x7F7F8000
    return scene, [
        # code exponents below the range: subnormal reciprocals, one and two places down, and an exponent of 17
        ray([before, y, z], [f32(2.0 ** 127), 0.0, 0.0], lowest_normal),
        ray([beyond, y, z], [f32(-1.5 * 2.0 ** 127), 0.0, 0.0]),
        ray([before, y, z], [f32(2.0 ** 110), 0.0, 0.0], 0.0, 0.0),
        # above the range, from far out on x with the least component that is not small
        ray([f32(2.0 ** 120), y, z], [least_direction, 0.0, 0.0], fp.POS_INF),
        ray([f32(2.0 ** 100), y, z], [least_direction, 0.0, 0.0], 0.0, highest_entry),
        # a small component with a t_max of zero, whose widening is zero
        ray([f32(prims[0].centre(0)), y, z], [1.0, f32(2.0 ** -40), 0.0], 0.0, 0.0),
    ]


# TIES
def ties_set():
    """Rays of the bounds hierarchy whose bound equals the odd code of a stored entry, P's child P1 at
    step 6. The entry ties with the bound and must be kept, while a bound one code lower culls it, so
    the two walks differ in every tile. The first leaf request is made at step 1, so a return held from
    it on either hit port is ready well before step 6."""
    scene, _ = bounds_set()
    rays = []
    for origin in ([-2.0, 2.0, 2.1], [-2.0, 3.0, 1.0]):
        case = ray(origin, normalize([1.0, 0.01, -0.013]))
        constants = intake.ray_constants(case.bits)
        step = 6
        walk = traverse.TileWalk(scene, 0, constants, slab_model.slab)
        for _ in range(step):
            walk.step(constants["tmax16"])
        odd = [e.entry for e in walk.stack if e.entry & 1]
        if len(walk.leaf_trace) == 0 or len(odd) != 1:
            raise RuntimeError(f"ties ray from {origin}: no single odd entry code at step {step}")
        code = odd[0]
        for tile in range(scene_model.NUM_TILES):
            kept = bounded_walk(scene, tile, constants, step, code)
            culled = bounded_walk(scene, tile, constants, step, code - 1)
            if kept.node_trace == culled.node_trace:
                raise RuntimeError(f"ties ray from {origin}: the tie changes nothing in tile {tile}")
        rays.append(CaseRay(case.bits, cull=(0, step, code, 0), bound=True))
    return scene, rays


# INSIDE
def inside_set():
    """Rays whose t_min lies inside one child of the tile root, past its near plane on one axis, so that
    the child's entry is t_min and not the plane's. The two codes share few bits, so an entry built from
    both would lie far above t_min.

    The children A to D lie along x, 1.5 wide with gaps of 0.5, and span 0 to 4 on y and z. Each ray
    starts 3.0 before the near face of its child and has t_min 4.0, so the plane's code (3.0) and
    t_min's code differ in exponent. Along x, the next sibling has its entry at 5.0 and must come
    second. D is last along x, so its ray runs along -x towards C. Along y and z, t_max is 5.0 and the
    child must be entered. Each axis starts once in every child position."""
    spans = {"A": (0.0, 1.5), "B": (2.0, 3.5), "C": (4.0, 5.5), "D": (6.0, 7.5)}
    prims = []
    paths = []
    for name, (x_lo, x_hi) in spans.items():
        for tile in range(8):
            prims.append(scene_model.make_box([x_lo, 0.0, 0.0], [x_hi, 4.0, 4.0]))
            paths.append((name, name.lower()))
    scene = scene_model.build_scene(prims, scene_base=0, split=path_split(paths))

    rays = []
    wanted = []
    for position, (x_lo, x_hi) in enumerate(spans.values()):
        if position == 3:
            rays.append(ray([x_hi + 3.0, 1.9, 2.1], normalize([-1.0, 0.01, -0.013]), 4.0))
            wanted.append([position, 2])
        else:
            rays.append(ray([x_lo - 3.0, 1.9, 2.1], normalize([1.0, 0.01, -0.013]), 4.0))
            wanted.append([position, position + 1])
    for axis in (1, 2):
        for position, (x_lo, x_hi) in enumerate(spans.values()):
            origin = [(x_lo + x_hi) / 2, 1.9, 2.1]
            origin[axis] = -3.0
            direction = [0.01, 0.013, -0.011]
            direction[axis] = 1.0
            rays.append(ray(origin, normalize(direction), 4.0, 5.0))
            wanted.append([position])

    for case, children in zip(rays, wanted):
        walk = traverse.walk_ray(scene, case.bits, [])
        for tile, (node_trace, _) in enumerate(walk.traces):
            base = unpack_node(scene.nodes[scene.root(tile)]).child_base
            if node_trace[1:1 + len(children)] != [base + child for child in children]:
                raise RuntimeError(f"inside ray {rays.index(case)}: tile {tile} walks {node_trace}")
    return scene, rays

SETS = {
    "workload": workload_set,
    "deep": deep_set,
    "edge": edge_set,
    "occlusion": occlusion_set,
    "exact": exact_set,
    "faces": faces_set,
    "far": far_set,
    "pops": pops_set,
    "trail": trail_set,
    "lanes": lanes_set,
    "stack": stack_set,
    "bounds": bounds_set,
    "saturation": saturation_set,
    "ties": ties_set,
    "inside": inside_set,
}
WALK_SETS = {"exact", "faces", "far", "pops", "trail", "lanes", "stack", "bounds", "saturation", "ties", "inside"}


# FILES
def hex_word(value: int, digits: int) -> str:
    return f"{value:0{digits}x}"


def bounded_walk(scene, tile, constants, step, bound):
    """A tile's walk without hits whose stack is culled by a bound after its first step nodes, and whose
    later nodes are tested with that bound."""
    walk = traverse.TileWalk(scene, tile, constants, slab_model.slab)
    for _ in range(step):
        walk.step(constants["tmax16"])
    walk.cull(bound)
    while walk.active:
        walk.step(bound)
    return walk


def walk_words(scene, rays):
    """Each ray's flags, then per tile its counts and its node and leaf requests, walked with no hit, or
    with the bound of its cull where the ray has one."""
    words = []
    for case in rays:
        words.append(int(case.pair))
        result = traverse.walk_ray(scene, case.bits, [])
        if case.bound:
            constants = intake.ray_constants(case.bits)
            walks = [bounded_walk(scene, tile, constants, case.cull[1], case.cull[2])
                     for tile in range(scene_model.NUM_TILES)]
            result.tiles = [walk.counts for walk in walks]
            result.traces = [(walk.node_trace, walk.leaf_trace) for walk in walks]
        for tile in range(scene_model.NUM_TILES):
            if result.rejected:
                words.extend([0, 0])
                continue
            counts = result.tiles[tile]
            node_trace, leaf_trace = result.traces[tile]
            if counts.restarts > 0xFFFF or len(node_trace) > 0xFFFF:
                raise RuntimeError("walk too long for the walks file")
            words.append(len(node_trace) | counts.restarts << 16)
            words.append(len(leaf_trace))
            words.extend(node_trace)
            words.extend(leaf_trace)
    return [len(words) + 1] + words


def write_set(name, scene, rays, out_dir: Path):
    """Writes the files of one set and returns what the walks of its rays did."""
    out_dir.mkdir(parents=True, exist_ok=True)
    ray_lines = []
    hit_lines = []
    counts = []
    leaf_requests = 0
    restarts = 0
    shared_leaves = 0
    for tag, case in enumerate(rays):
        records = scene_model.hit_records(scene, case.bits)
        leaves = [leaf for _, _, leaf in records]
        shared_leaves += len(leaves) != len(set(leaves))
        expected = traverse.brute_force(scene, case.bits, records)
        result = traverse.walk_ray(scene, case.bits, records, occlusion=case.occlusion, hit_delay=HIT_DELAY)
        found = (result.distance, result.prim)
        if case.occlusion:
            agrees = found in [(r[0], r[1]) for r in records] or (found == traverse.MISS and not records)
        else:
            agrees = found == expected
        if not agrees:
            raise RuntimeError(f"{name} ray {tag}: the walk gives {found}, the primitives {expected}")
        if not result.rejected:
            counts.append([c.node_tests if c else 0 for c in result.tiles])
            leaf_requests += sum(c.leaf_requests for c in result.tiles if c)
            restarts += sum(c.restarts for c in result.tiles if c)
        word = case.bits
        word |= tag << 256
        word |= expected[0] << 272
        word |= expected[1] << 304
        word |= int(case.occlusion) << 336
        word |= int(result.rejected) << 337
        word |= len(hit_lines) << 352
        word |= len(records) << 384
        ray_lines.append(hex_word(word, 128))
        for distance, prim, leaf in records:
            hit_lines.append(hex_word(distance | prim << 32 | leaf << 64, 24))

    node_lines = scene.node_lines()
    nodes = [hex_word(scene.nodes.get(i, 0), 80) for i in range(node_lines)]
    meta = [hex_word(v, 8) for v in (node_lines, len(rays), len(hit_lines), scene.scene_base, scene.scene_mask)]
    for file_name, lines in (("meta.hex", meta), ("nodes.hex", nodes), ("rays.hex", ray_lines),
                             ("hits.hex", hit_lines)):
        (out_dir / file_name).write_text("".join(line + "\n" for line in lines))
    if name in WALK_SETS:
        words = walk_words(scene, rays)
        (out_dir / "walks.hex").write_text("".join(hex_word(w, 8) + "\n" for w in words))
    if any(case.cull for case in rays):
        words = [1 + 3 * len(rays)]
        for case in rays:
            tile, step, code, index = case.cull or (0xFF, 0, 0, 0)
            words.extend([tile | step << 8, code << 15, index])
        (out_dir / "culls.hex").write_text("".join(hex_word(w, 8) + "\n" for w in words))

    stats = SetStats(counts, leaf_requests, restarts, shared_leaves,
                     sum(1 for line in ray_lines if int(line, 16) >> 337 & 1))
    print(f"{name}: {len(rays)} rays, {len(scene.nodes)} nodes in {node_lines} lines, "
          f"{len(hit_lines)} hit records, depth {scene.depth()}, scene base {scene.scene_base:06x}")
    report(stats)
    return stats


def report(stats: SetStats):
    counts = stats.counts
    if not counts:
        return
    per_tile = [c for ray_counts in counts for c in ray_counts]
    tile_means = [statistics.mean(c[t] for c in counts) for t in range(8)]
    print(f"  node tests per ray per tile: mean {statistics.mean(per_tile):.2f}, "
          f"std {statistics.pstdev(per_tile):.2f}, tile means {min(tile_means):.2f} to {max(tile_means):.2f}")
    print(f"  leaf requests per node test {stats.leaf_requests / max(1, stats.node_tests):.3f}, "
          f"restarts per ray {stats.restarts / len(counts):.2f}, node tests {stats.node_tests}")
    print(f"  rays with several hits in one leaf {stats.shared_leaves}, answered by intake {stats.rejected}")


# READING A SET BACK
FILE_DIGITS = {"meta.hex": 8, "nodes.hex": 80, "rays.hex": 128, "hits.hex": 24}


@dataclass
class CaseSet:
    node_lines: int
    scene_base: int
    scene_mask: int
    nodes: list
    rays: list       # 512-bit words
    hits: list       # 96-bit words


def read_set(folder: Path) -> CaseSet:
    """Reads one set and checks its layout; raises ValueError on the first fault."""
    words = {}
    for file_name, digits in FILE_DIGITS.items():
        lines = (folder / file_name).read_text().split("\n")
        if lines[-1] != "":
            raise ValueError(f"{file_name}: last line not terminated")
        lines = lines[:-1]
        for number, line in enumerate(lines):
            if len(line) != digits or any(c not in "0123456789abcdef" for c in line):
                raise ValueError(f"{file_name} line {number}: not {digits} hex digits")
        words[file_name] = [int(line, 16) for line in lines]
    meta = words["meta.hex"]
    if len(meta) != 5:
        raise ValueError("meta.hex: not five words")
    node_lines, ray_count, hit_count, scene_base, scene_mask = meta
    if len(words["nodes.hex"]) != node_lines:
        raise ValueError("nodes.hex: line count differs from meta.hex")
    if len(words["rays.hex"]) != ray_count:
        raise ValueError("rays.hex: line count differs from meta.hex")
    if len(words["hits.hex"]) != hit_count:
        raise ValueError("hits.hex: line count differs from meta.hex")

    next_record = 0
    for tag, word in enumerate(words["rays.hex"]):
        if word >> 256 & 0xFFFF != tag:
            raise ValueError(f"rays.hex line {tag}: tag is not the line number")
        if word >> 338 & 0x3FFF or word >> 416:
            raise ValueError(f"rays.hex line {tag}: reserved bits set")
        first = word >> 352 & 0xFFFFFFFF
        count = word >> 384 & 0xFFFFFFFF
        if first != next_record:
            raise ValueError(f"rays.hex line {tag}: hit records not in ray order")
        next_record += count
    if next_record != hit_count:
        raise ValueError("hits.hex: records not all claimed by rays")
    for number, word in enumerate(words["hits.hex"]):
        leaf = word >> 64 & 0xFFFFFF
        if word >> 88:
            raise ValueError(f"hits.hex line {number}: bits 95:88 not zero")
        if leaf >= node_lines or words["nodes.hex"][leaf] != 0:
            raise ValueError(f"hits.hex line {number}: leaf {leaf:06x} is not a free index")
    return CaseSet(node_lines, scene_base, scene_mask, words["nodes.hex"], words["rays.hex"], words["hits.hex"])


@dataclass
class TileWalkWords:
    nodes: list
    leaves: list
    restarts: int


def read_walks(folder: Path, ray_count: int):
    """Reads walks.hex of a set; returns per ray its flags and per tile its walk. Raises ValueError."""
    lines = (folder / "walks.hex").read_text().split("\n")
    if lines[-1] != "":
        raise ValueError("walks.hex: last line not terminated")
    lines = lines[:-1]
    for number, line in enumerate(lines):
        if len(line) != 8 or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"walks.hex line {number}: not 8 hex digits")
    words = [int(line, 16) for line in lines]
    if not words or words[0] != len(words):
        raise ValueError("walks.hex: first word is not the line count")
    at = 1
    rays = []
    for _ in range(ray_count):
        if at >= len(words):
            raise ValueError("walks.hex: ends before its rays")
        flags = words[at]
        if flags >> 1:
            raise ValueError(f"walks.hex line {at}: reserved flag bits set")
        at += 1
        tiles = []
        for _ in range(scene_model.NUM_TILES):
            if at + 1 >= len(words):
                raise ValueError("walks.hex: ends inside a walk")
            node_count = words[at] & 0xFFFF
            restarts = words[at] >> 16
            leaf_count = words[at + 1]
            nodes = words[at + 2:at + 2 + node_count]
            leaves = words[at + 2 + node_count:at + 2 + node_count + leaf_count]
            if len(nodes) != node_count or len(leaves) != leaf_count:
                raise ValueError("walks.hex: ends inside a walk")
            if any(w >> 24 for w in nodes + leaves):
                raise ValueError(f"walks.hex near line {at}: index above 24 bits")
            tiles.append(TileWalkWords(nodes, leaves, restarts))
            at += 2 + node_count + leaf_count
        rays.append((flags, tiles))
    if at != len(words):
        raise ValueError("walks.hex: words left after the last ray")
    return rays


def tile_counts(name, limit=0):
    scene, rays = SETS[name]()
    if limit:
        rays = rays[:limit]
    counts = []
    for case in rays:
        result = traverse.walk_ray(scene, case.bits, occlusion=case.occlusion, hit_delay=HIT_DELAY)
        counts.append([c.node_tests if c else 0 for c in result.tiles])
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the case sets.")
    parser.add_argument("sets", nargs="*", default=list(SETS), help="sets to write")
    parser.add_argument("--out", type=Path, default=CASES, help="folder that receives one folder per set")
    args = parser.parse_args(argv)
    for name in args.sets:
        scene, rays = SETS[name]()
        write_set(name, scene, rays, args.out / name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
