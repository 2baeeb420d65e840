from fractions import Fraction

import fp
from node import KIND_EMPTY, unpack_node

# The reciprocal is 1/d truncated to 24 bits, so the true 1/d lies within this factor of it.
RECIPROCAL_SPAN = 1 / (1 - Fraction(1, 1 << 23))


def plane_coordinates(node, child: int, axis: int):
    origin = fp.origin24_value(node.origin[axis])
    step = Fraction(2) ** (node.exponent[axis] - 127)
    lo, hi = node.planes[child][axis]
    return origin + lo * step, origin + hi * step


def axis_interval(low: Fraction, high: Fraction, ray_origin: Fraction, inverse: Fraction):
    """Plane distances through the truncated reciprocal, widened to hold the exact ones."""
    ends = []
    for plane in (low, high):
        distance = (plane - ray_origin) * inverse
        ends.append(distance)
        ends.append(distance * RECIPROCAL_SPAN)
    near = min(min(ends[0], ends[1]), min(ends[2], ends[3]))
    far = max(max(ends[0], ends[1]), max(ends[2], ends[3]))
    return near, far


def child_interval(node, child: int, origin, axis, small):
    """Exact conservative (near, far) of one child box, or None when a small axis rejects it."""
    near = None
    far = None
    for a in range(3):
        low, high = plane_coordinates(node, child, a)
        ray_origin = fp.fraction_of(fp.flush_subnormal(origin[a]))
        if small[a]:
            if axis[a] == fp.POS_INF:
                continue
            travel = fp.fraction_of(axis[a])
            if ray_origin < low - travel or ray_origin > high + travel:
                return None
            continue
        axis_near, axis_far = axis_interval(low, high, ray_origin, fp.fraction_of(axis[a]))
        near = axis_near if near is None else max(near, axis_near)
        far = axis_far if far is None else min(far, axis_far)
    return near, far


def slab(node, origin, axis, small, tmin16, tmax16):
    """Conservative slab test of the four children in exact arithmetic."""
    decoded = unpack_node(node)
    hits = []
    entries = []
    for child in range(4):
        if decoded.kinds[child] == KIND_EMPTY:
            hits.append(False)
            entries.append(tmin16)
            continue
        interval = child_interval(decoded, child, origin, axis, small)
        if interval is None:
            hits.append(False)
            entries.append(tmin16)
            continue
        near, far = interval
        entry = tmin16 if near is None else max(tmin16, fp.code_down_exact(near))
        if far is None:
            exit_code = fp.CODE_TOP
        elif far < 0:
            hits.append(False)
            entries.append(entry)
            continue
        else:
            exit_code = fp.code_up_exact(far)
        hits.append(entry <= exit_code and entry <= tmax16)
        entries.append(entry)
    return hits, entries
