from dataclasses import dataclass
from functools import lru_cache

KIND_EMPTY = 0
KIND_INTERNAL = 1
KIND_LEAF = 2

INDEX_MASK = 0xFFFFFF


@dataclass(frozen=True)
class Node:
    origin: tuple        # 24-bit fields, FP32 bits 31:8
    exponent: tuple      # biased grid step exponents
    child_base: int
    kinds: tuple         # four 2-bit kinds, 3 read as empty
    planes: tuple        # per child, per axis: (lo, hi)


def pack_node(node: Node) -> int:
    bits = 0
    for axis in range(3):
        bits |= (node.origin[axis] & 0xFFFFFF) << (24 * axis)
        bits |= (node.exponent[axis] & 0xFF) << (72 + 8 * axis)
    bits |= (node.child_base & INDEX_MASK) << 96
    for child in range(4):
        bits |= (node.kinds[child] & 3) << (120 + 2 * child)
        for axis in range(3):
            lo, hi = node.planes[child][axis]
            bits |= (lo & 0xFF) << (128 + 8 * (6 * child + 2 * axis))
            bits |= (hi & 0xFF) << (128 + 8 * (6 * child + 2 * axis + 1))
    return bits


@lru_cache(maxsize=1 << 16)
def unpack_node(bits: int) -> Node:
    origin = tuple((bits >> (24 * axis)) & 0xFFFFFF for axis in range(3))
    exponent = tuple((bits >> (72 + 8 * axis)) & 0xFF for axis in range(3))
    child_base = (bits >> 96) & INDEX_MASK
    kinds = []
    planes = []
    for child in range(4):
        kind = (bits >> (120 + 2 * child)) & 3
        kinds.append(KIND_EMPTY if kind == 3 else kind)
        child_planes = []
        for axis in range(3):
            lsb = 128 + 8 * (6 * child + 2 * axis)
            child_planes.append(((bits >> lsb) & 0xFF, (bits >> (lsb + 8)) & 0xFF))
        planes.append(tuple(child_planes))
    return Node(origin, exponent, child_base, tuple(kinds), tuple(planes))


def child_index(node: Node, child: int) -> int:
    return (node.child_base + child) & INDEX_MASK
