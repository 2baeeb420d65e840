import random
import struct
from fractions import Fraction

import pytest

import slab as S

INF = 0x7F800000


def f32(value):
    return struct.unpack("<I", struct.pack("<f", float(value)))[0]


def f24(value):
    return f32(value) >> 8


def make_node(origin, grid, planes, kinds, base=0):
    """origin: three 24-bit fields, grid: three biased exponents, planes[child][axis] = (lo, hi)."""
    node = 0
    for a in range(3):
        node |= (origin[a] & 0xFFFFFF) << (24 * a)
        node |= (grid[a] & 0xFF) << (72 + 8 * a)
    node |= (base & 0xFFFFFF) << 96
    for child in range(4):
        node |= (kinds[child] & 3) << (120 + 2 * child)
        for a in range(3):
            lo, hi = planes[child][a]
            node |= lo << (128 + 8 * (6 * child + 2 * a))
            node |= hi << (128 + 8 * (6 * child + 2 * a + 1))
    return node


def run_case(node, origin_bits, direction_bits, tmin_bits, tmax_bits):
    """Reduced and exact results for one node and ray: list of (kind, hit, entry code, exact interval)."""
    axis = []
    small = []
    for a in range(3):
        value, flag = S.ray_axis(direction_bits[a], tmax_bits)
        axis.append(value)
        small.append(flag)
    tmin16, tmax16 = S.ray_codes(tmin_bits, tmax_bits)
    hits, entries = S.slab(node, tuple(origin_bits), tuple(axis), tuple(small), tmin16, tmax16)

    origin = [S.fp32_value(b) for b in origin_bits]
    direction = [S.fp32_value(b, flush=False) for b in direction_bits]
    tmin = S.fp32_value(tmin_bits)
    tmin = max(tmin, Fraction(0))
    tmax = None if tmax_bits == INF else S.fp32_value(tmax_bits)
    result = []
    for child in range(4):
        kind = S.node_field(node, 120 + 2 * child, 2)
        exact = S.exact_interval(S.child_box(node, child), origin, direction, tmin, tmax)
        result.append((kind, hits[child], entries[child], exact, tmin16))
    return result


def check_conservative(result):
    """Fails on a lost hit or an entry code above the exact entry; returns (exact hits, false accepts)."""
    exact_hits = 0
    false_accepts = 0
    for child, (kind, hit, entry, exact, tmin16) in enumerate(result):
        assert entry >= tmin16, f"child {child}: entry {entry:04x} below t_min {tmin16:04x}"
        if kind not in (S.KIND_INTERNAL, S.KIND_LEAF):
            assert not hit, f"child {child}: empty child hit"
            continue
        if exact is None:
            false_accepts += hit
            continue
        exact_hits += 1
        assert hit, f"child {child}: exact interval {exact} lost"
        bound = S.code_down(exact[0])
        assert entry <= bound, f"child {child}: entry {entry:04x} above exact entry code {bound:04x}"
    return exact_hits, false_accepts


# RANDOM CASES

def random_direction_component(rng, value):
    pick = rng.random()
    if pick < 0.05:
        return 0
    if pick < 0.08:
        return f32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(-60, -32.5))
    if pick < 0.10:
        return rng.randint(1, 0x7FFFFF) | (rng.getrandbits(1) << 31)
    if pick < 0.13:
        return f32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(-32, -20))
    return f32(value) if value != 0 else f32(1.0)


def random_case(rng):
    scale = rng.randint(-12, 20)
    grid = [max(95, min(151, 127 + scale - 8 + rng.randint(-3, 2))) for _ in range(3)]
    span = 2.0 ** (scale + 2)
    node_origin = [f24(rng.uniform(-span, span)) if rng.random() > 0.05 else 0 for _ in range(3)]
    planes = []
    for _ in range(4):
        child = []
        for _ in range(3):
            lo = rng.randint(0, 255)
            hi = rng.randint(lo, 255) if rng.random() > 0.05 else lo
            child.append((lo, hi))
        planes.append(child)
    kinds = [rng.choice((0, 1, 2, 2, 1, 3)) for _ in range(4)]
    node = make_node(node_origin, grid, planes, kinds, rng.getrandbits(24))

    boxes = [S.child_box(node, k) for k in range(4)]
    pick = rng.random()
    if pick < 0.5:
        origin = [float(boxes[0][a][0]) + rng.uniform(-4, 4) * span for a in range(3)]
    elif pick < 0.7:
        origin = [float(boxes[rng.randint(0, 3)][a][rng.randint(0, 1)]) for a in range(3)]
        a = rng.randint(0, 2)
        origin[a] += rng.uniform(-span, span)
    elif pick < 0.85:
        origin = [rng.uniform(-span, span) * 2.0 ** rng.randint(0, 10) for _ in range(3)]
    else:
        origin = [float(S.fp32_value(node_origin[a] << 8)) for a in range(3)]
    origin = [max(-2.0 ** 31, min(2.0 ** 31, v)) for v in origin]
    origin_bits = [f32(v) for v in origin]

    target_box = boxes[rng.randint(0, 3)]
    target = [float(lo + (hi - lo) * Fraction(rng.randint(0, 64), 64)) for lo, hi in target_box]
    aim = [target[a] - float(S.fp32_value(origin_bits[a])) for a in range(3)]
    if rng.random() < 0.3 or max(abs(v) for v in aim) == 0:
        aim = [rng.gauss(0, 1) for _ in range(3)]
    stretch = 2.0 ** rng.uniform(-20, 20)
    direction_bits = [random_direction_component(rng, v * stretch) for v in aim]
    if all((b & 0x7FFFFFFF) == 0 for b in direction_bits):
        direction_bits[rng.randint(0, 2)] = f32(1.0)

    pick = rng.random()
    if pick < 0.6:
        tmin_bits = 0
    elif pick < 0.7:
        tmin_bits = f32(-rng.uniform(0, 10))
    else:
        tmin_bits = f32(2.0 ** rng.uniform(-30, 30))
    if rng.random() < 0.5:
        tmax_bits = INF
    else:
        tmin_value = max(S.fp32_value(tmin_bits), Fraction(0))
        tmax_bits = f32(float(tmin_value) * rng.uniform(1, 4) + 2.0 ** rng.uniform(-30, 40))
    return node, origin_bits, direction_bits, tmin_bits, tmax_bits


def test_random_conservative():
    rng = random.Random(7)
    exact_hits = 0
    false_accepts = 0
    cases = 3000
    for _ in range(cases):
        found, extra = check_conservative(run_case(*random_case(rng)))
        exact_hits += found
        false_accepts += extra
    print(f"\nFIGURE slab_exact_hits {exact_hits} slab_false_accepts {false_accepts} over {4 * cases} children")
    assert exact_hits > cases // 5


def test_false_accept_rate_near_misses():
    """Rays aimed just past a face of a child box: the share of exact misses that the widening accepts."""
    rng = random.Random(11)
    shares = {}
    for offset in (0.25, 1, 4, 16):
        misses = 0
        accepted = 0
        for _ in range(400):
            planes = [[(rng.randint(20, 100), rng.randint(150, 235)) for _ in range(3)] for _ in range(4)]
            node = make_node([f24(-1.0)] * 3, [120] * 3, planes, [1, 2, 1, 2])
            box = S.child_box(node, 0)
            step = Fraction(1, 128)
            axis = rng.randint(0, 2)
            target = [float((lo + hi) / 2) for lo, hi in box]
            target[axis] = float(box[axis][1] + offset * step)
            origin = [target[a] + rng.uniform(-4, 4) for a in range(3)]
            origin[axis] = target[axis] + rng.uniform(-4, 4) * 1e-3
            origin_bits = [f32(v) for v in origin]
            direction_bits = [f32(target[a] - float(S.fp32_value(origin_bits[a]))) for a in range(3)]
            kind, hit, entry, exact, tmin16 = run_case(node, origin_bits, direction_bits, 0, INF)[0]
            if exact is None:
                misses += 1
                accepted += hit
        shares[offset] = accepted / max(misses, 1)
    text = ", ".join(f"{offset} steps: {share:.3f}" for offset, share in shares.items())
    print(f"\nFIGURE slab_false_accept_share by distance past the face ({text})")
    assert shares[16] < 0.05


# EDGE CASES

def flat_planes(child_planes):
    return [child_planes] + [[(0, 0)] * 3] * 3


def test_axis_parallel_ray():
    """Origin (0, 5, 0), direction (1, 0, 0), child box x 2..4, y 0..10, node origin y = 0."""
    node = make_node([0, 0, 0], [127] * 3, flat_planes([(2, 4), (0, 10), (0, 1)]), [1, 0, 0, 0])
    result = run_case(node, [0, f32(5), 0], [f32(1), 0, 0], 0, INF)
    check_conservative(result)
    kind, hit, entry, exact, _ = result[0]
    assert hit
    assert exact == (2, 4)
    assert S.code_down(Fraction(1)) <= entry <= S.code_down(Fraction(2))


def test_axis_parallel_miss():
    node = make_node([0, 0, 0], [127] * 3, flat_planes([(2, 4), (0, 10), (0, 1)]), [1, 0, 0, 0])
    result = run_case(node, [0, f32(13), 0], [f32(1), 0, 0], 0, INF)
    assert not result[0][1]


def test_unbounded_ray():
    node = make_node([f24(100.0)] * 3, [127] * 3, flat_planes([(0, 255)] * 3), [2, 0, 0, 0])
    result = run_case(node, [0, 0, 0], [f32(1), f32(1), f32(1)], 0, INF)
    check_conservative(result)
    assert S.ray_codes(0, INF) == (0, S.DIST_TOP)
    assert result[0][1]


def test_negative_tmin_clamped():
    """A box around the origin hits with entry 0; a box behind the origin misses."""
    planes = [[(0, 20)] * 3, [(0, 5)] * 3, [(0, 0)] * 3, [(0, 0)] * 3]
    node = make_node([f24(-10.0)] * 3, [127] * 3, planes, [1, 1, 0, 0])
    result = run_case(node, [0, 0, 0], [f32(1), f32(1), f32(1)], f32(-1.0), f32(100.0))
    check_conservative(result)
    assert result[0][1] and result[0][2] == 0
    assert not result[1][1]


def test_tmin_rounds_down():
    """t_min = t_max = 1 + 2^-12 against a box whose exact exit is 1.0010."""
    value = f32(1.0 + 2.0 ** -12)
    node = make_node([f24(0.96875), f24(-1.0), f24(-1.0)], [115, 127, 127],
                     flat_planes([(0, 132), (0, 2), (0, 2)]), [2, 0, 0, 0])
    result = run_case(node, [0, 0, 0], [f32(1), 0, 0], value, value)
    check_conservative(result)
    box_x = S.child_box(node, 0)[0]
    assert box_x[1] == Fraction(4100, 4096)
    assert result[0][3] is not None
    assert result[0][1]


def test_touching_corner():
    """The ray meets the box in one point."""
    node = make_node([0, 0, 0], [127] * 3, flat_planes([(1, 2), (0, 1), (0, 1)]), [1, 0, 0, 0])
    result = run_case(node, [0, 0, 0], [f32(1), f32(1), 0], 0, INF)
    check_conservative(result)
    assert result[0][3] == (1, 1)
    assert result[0][1]


def test_touching_face_parallel():
    """A ray running in the plane of a face."""
    node = make_node([0, 0, 0], [127] * 3, flat_planes([(1, 2), (3, 4), (0, 1)]), [1, 0, 0, 0])
    result = run_case(node, [0, f32(4), f32(1)], [f32(1), 0, 0], 0, INF)
    check_conservative(result)
    assert result[0][1]


def test_empty_children():
    planes = [[(0, 255)] * 3] * 4
    node = make_node([f24(-1.0)] * 3, [120] * 3, planes, [0, 3, 1, 2])
    result = run_case(node, [0, 0, 0], [f32(1), f32(0.5), f32(0.25)], 0, INF)
    check_conservative(result)
    assert [r[1] for r in result] == [False, False, True, True]


def test_bounds_extremes():
    rng = random.Random(3)
    big = 2.0 ** 32 - 2.0 ** 8
    for _ in range(300):
        grid = [rng.choice((95, 151, 127, 140)) for _ in range(3)]
        sign = [rng.choice((-1, 1)) for _ in range(3)]
        node_origin = [f24(sign[a] * rng.choice((big, 2.0 ** 31, 1.0, 0.0)) * 0.5) for a in range(3)]
        planes = [[(rng.randint(0, 128), rng.randint(128, 255)) for _ in range(3)] for _ in range(4)]
        node = make_node(node_origin, grid, planes, [1, 2, 1, 2])
        origin_bits = [f32(rng.choice((-big, big, 0.0, 2.0 ** -126, rng.uniform(-big, big)))) for _ in range(3)]
        direction_bits = [f32(rng.choice((-1, 1)) * rng.choice((2.0 ** 32 - 2.0 ** 8, 2.0 ** -32, 1.0, 2.0 ** -33)))
                          for _ in range(3)]
        check_conservative(run_case(node, origin_bits, direction_bits, 0, INF))


def test_cancellation():
    """Origin and node origin nearly equal, far from zero."""
    rng = random.Random(5)
    for _ in range(500):
        base = 2.0 ** rng.randint(-20, 30)
        origin_value = base * rng.uniform(1, 2)
        node_value = float(S.fp32_value(f24(origin_value) << 8))
        grid = max(95, min(151, 127 + rng.randint(-40, 0) + int(base).bit_length()))
        planes = [[(rng.randint(0, 128), rng.randint(128, 255)) for _ in range(3)] for _ in range(4)]
        node = make_node([f24(node_value)] * 3, [grid] * 3, planes, [1, 2, 1, 2])
        origin_bits = [f32(origin_value + rng.choice((0.0, base * 2.0 ** -20, -base * 2.0 ** -22))) for _ in range(3)]
        direction_bits = [f32(rng.gauss(0, 1)) for _ in range(3)]
        check_conservative(run_case(node, origin_bits, direction_bits, 0, INF))


def test_dropped_origin_bit():
    """Node origin 1.0 and ray origin 1 - 2^-24: aligning the origin to the grid of 1.0 drops its last bit,
    which doubles the difference, and only the cancellation term covers that."""
    node = make_node([f24(1.0), f24(-1.0), f24(-1.0)], [95, 127, 127],
                     flat_planes([(0, 255), (0, 2), (0, 2)]), [1, 0, 0, 0])
    for direction in (f32(1.0), f32(3.0), f32(0.7)):
        result = run_case(node, [0x3F7FFFFF, 0, 0], [direction, 0, 0], 0, INF)
        check_conservative(result)
        assert result[0][1]


def test_small_axis_travel():
    """A small y component (2^-33) that still carries the ray 20 to 40 units along y before it
    reaches the box, because t_max is 2^40: the small-axis widening must keep the child."""
    node = make_node([f24(96.0), f24(16.0), f24(-1.0)], [125, 125, 125],
                     flat_planes([(16, 176), (16, 96), (0, 8)]), [2, 0, 0, 0])
    for sign in (1, -1):
        direction = [f32(2.0 ** -31), f32(sign * 2.0 ** -33), 0]
        origin = [0, 0 if sign > 0 else f32(60.0), 0]
        result = run_case(node, origin, direction, 0, f32(2.0 ** 40))
        check_conservative(result)
        assert result[0][3] is not None
        assert result[0][1]


def test_codes_round_the_right_way():
    assert S.ray_codes(f32(1.0 + 2.0 ** -12), f32(1.0 + 2.0 ** -12)) == (0x7F00, 0x7F01)
    assert S.code_down(Fraction(3, 2)) == 0x7F80
    assert S.code_up(Fraction(3, 2) + Fraction(1, 1 << 20)) == 0x7F81
    assert S.far_code(1 << 16, 127 - 16) == 0x7F00
    assert S.far_code((1 << 16) + 1, 127 - 16) == 0x7F01
    assert S.near_code((1 << 16) + 255, 127 - 16) == 0x7F00
    assert S.near_code(-1, 100) == 0
    assert S.near_code(1, 400) == S.DIST_MAX_FINITE
    assert S.far_code(1, 400) == S.DIST_TOP


@pytest.mark.parametrize("seed", range(4))
def test_random_small_axes(seed):
    rng = random.Random(100 + seed)
    for _ in range(300):
        node, origin_bits, direction_bits, tmin_bits, tmax_bits = random_case(rng)
        axis = rng.randint(0, 2)
        direction_bits[axis] = rng.choice((0, 0x80000000, 1, f32(2.0 ** -40), f32(-(2.0 ** -33))))
        if all((b & 0x7FFFFFFF) == 0 for b in direction_bits):
            direction_bits[(axis + 1) % 3] = f32(-1.0)
        check_conservative(run_case(node, origin_bits, direction_bits, tmin_bits, tmax_bits))
