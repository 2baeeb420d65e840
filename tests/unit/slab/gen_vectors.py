import argparse
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import slab  # noqa: E402

INF = 0x7F800000


def f32(value):
    return struct.unpack("<I", struct.pack("<f", float(value)))[0]


def pack_node(origin, grid, planes, kinds, base):
    node = 0
    for a in range(3):
        node |= (origin[a] & 0xFFFFFF) << (24 * a)
        node |= (grid[a] & 0xFF) << (72 + 8 * a)
    node |= (base & 0xFFFFFF) << 96
    for child in range(4):
        node |= (kinds[child] & 3) << (120 + 2 * child)
        for a in range(3):
            node |= planes[child][a][0] << (128 + 8 * (6 * child + 2 * a))
            node |= planes[child][a][1] << (128 + 8 * (6 * child + 2 * a + 1))
    return node


def ray(rng, direction, tmin_bits, tmax_bits):
    axis = []
    small = []
    for bits in direction:
        value, flag = slab.ray_axis(bits, tmax_bits)
        axis.append(value)
        small.append(flag)
    tmin16, tmax16 = slab.ray_codes(tmin_bits, tmax_bits)
    return axis, small, tmin16, tmax16


def scene_case(rng):
    """A node and a ray inside the interface's bounds, often aimed at a child."""
    scale = rng.randint(-12, 20)
    grid = [max(95, min(151, 127 + scale - 8 + rng.randint(-3, 2))) for _ in range(3)]
    span = 2.0 ** (scale + 2)
    node_origin = [f32(rng.uniform(-span, span)) >> 8 for _ in range(3)]
    planes = []
    for _ in range(4):
        child = []
        for _ in range(3):
            lo = rng.randint(0, 255)
            child.append((lo, rng.randint(lo, 255)))
        planes.append(child)
    kinds = [rng.choice((0, 1, 2, 1, 2, 3)) for _ in range(4)]
    node = pack_node(node_origin, grid, planes, kinds, rng.getrandbits(24))
    box = slab.child_box(node, rng.randint(0, 3))
    origin = [max(-2.0 ** 31, min(2.0 ** 31, float(box[a][0]) + rng.uniform(-4, 4) * span)) for a in range(3)]
    origin_bits = [f32(v) for v in origin]
    target = [float(lo + (hi - lo) * rng.random()) for lo, hi in box]
    aim = [target[a] - float(slab.fp32_value(origin_bits[a])) for a in range(3)]
    direction = []
    for v in aim:
        pick = rng.random()
        if pick < 0.06:
            direction.append(0)
        elif pick < 0.1:
            direction.append(f32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(-60, -32.5)))
        else:
            direction.append(f32(v if v != 0 else 1.0))
    tmin_bits = 0 if rng.random() < 0.6 else f32(2.0 ** rng.uniform(-20, 20))
    tmax_bits = INF if rng.random() < 0.5 else f32(2.0 ** rng.uniform(-10, 40))
    axis, small, tmin16, tmax16 = ray(rng, direction, tmin_bits, tmax_bits)
    return node, origin_bits, axis, small, tmin16, tmax16


def raw_case(rng):
    """Random bit patterns, which reach every saturation path."""
    node = rng.getrandbits(320)
    origin = [rng.getrandbits(32) for _ in range(3)]
    axis = [rng.getrandbits(32) for _ in range(3)]
    for a in range(3):
        if rng.random() < 0.5:
            origin[a] = (origin[a] & 0x807FFFFF) | (rng.randint(100, 160) << 23)
        if rng.random() < 0.5:
            axis[a] = (axis[a] & 0x807FFFFF) | (rng.randint(90, 165) << 23)
    for a in range(3):
        if rng.random() < 0.3:
            # origin next to the node origin: same sign, exponent within one, often a few units apart
            field = (node >> (24 * a)) & 0xFFFFFF
            node_bits = field << 8
            if rng.random() < 0.5:
                origin[a] = (node_bits + rng.randint(-300, 300)) & 0xFFFFFFFF
            else:
                exponent = ((node_bits >> 23) & 0xFF) + rng.randint(-1, 1)
                origin[a] = (node_bits & 0x80000000) | ((exponent & 0xFF) << 23) | rng.getrandbits(23)
    small = [rng.random() < 0.2 for _ in range(3)]
    tmin16 = rng.getrandbits(16)
    tmax16 = rng.choice((0xFFFF, rng.getrandbits(16)))
    return node, origin, axis, small, tmin16, tmax16


def edge_cases():
    flat = [[(0, 0)] * 3] * 3
    unit = [127] * 3
    yield (pack_node([0, 0, 0], unit, [[(2, 4), (0, 10), (0, 1)]] + flat, [1, 0, 0, 0], 5),
           [0, f32(5), 0], *ray(None, [f32(1), 0, 0], 0, INF))
    value = f32(1.0 + 2.0 ** -12)
    yield (pack_node([f32(0.96875) >> 8, f32(-1.0) >> 8, f32(-1.0) >> 8], [115, 127, 127],
                     [[(0, 132), (0, 2), (0, 2)]] + flat, [2, 0, 0, 0], 6),
           [0, 0, 0], *ray(None, [f32(1), 0, 0], value, value))
    yield (pack_node([0, 0, 0], unit, [[(1, 2), (0, 1), (0, 1)]] + flat, [1, 1, 1, 1], 7),
           [0, 0, 0], *ray(None, [f32(1), f32(1), 0], 0, INF))
    yield (pack_node([0, 0, 0], unit, [[(0, 0)] * 3] * 4, [0, 1, 2, 3], 8),
           [0, 0, 0], *ray(None, [f32(-1), f32(-1), f32(-1)], f32(-1.0), f32(2.0)))
    yield (pack_node([f32(96.0) >> 8, f32(16.0) >> 8, f32(-1.0) >> 8], [125] * 3,
                     [[(16, 176), (16, 96), (0, 8)]] + flat, [2, 0, 0, 0], 9),
           [0, 0, 0], *ray(None, [f32(2.0 ** -31), f32(2.0 ** -33), 0], 0, f32(2.0 ** 40)))


def encode(side, node, origin, axis, small, tmin16, tmax16):
    hits, entries = slab.slab(node, tuple(origin), tuple(axis), tuple(small), tmin16, tmax16)
    word = side & 0xFF
    word |= node << 8
    for a in range(3):
        word |= origin[a] << (328 + 32 * a)
        word |= axis[a] << (424 + 32 * a)
        word |= int(small[a]) << (520 + a)
    word |= tmin16 << 524
    word |= tmax16 << 540
    for k in range(4):
        word |= int(hits[k]) << (556 + k)
        word |= entries[k] << (560 + 16 * k)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = list(edge_cases())
    while len(cases) < args.count:
        cases.append(scene_case(rng) if rng.random() < 0.7 else raw_case(rng))
    words = [encode(i, *case) for i, case in enumerate(cases)]
    if args.corrupt:
        words[len(words) // 3] ^= 1 << 560
    hits = sum(bin((w >> 556) & 0xF).count("1") for w in words)
    with open(args.out, "w") as handle:
        for word in words:
            handle.write(f"{word:0156x}\n")
    print(f"{len(words)} vectors, {hits} child hits")


if __name__ == "__main__":
    main()
