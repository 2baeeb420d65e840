from fractions import Fraction

import fp

SMALL_LIMIT = 0x2F800000   # 2^-32, magnitudes below it are small


def ray_fields(ray_bits: int) -> list[int]:
    """Origin x y z, direction x y z, t_min, t_max as FP32 bits."""
    return [(ray_bits >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


def pack_ray(origin, direction, t_min, t_max) -> int:
    fields = list(origin) + list(direction) + [t_min, t_max]
    ray_bits = 0
    for i, bits in enumerate(fields):
        ray_bits |= (bits & 0xFFFFFFFF) << (32 * i)
    return ray_bits


def clamp_tmin(t_min: int) -> int:
    return 0 if fp.is_negative(t_min) else t_min


def is_rejected(fields: list[int]) -> bool:
    if any(fp.is_nan(bits) for bits in fields):
        return True
    if any(fp.is_inf(bits) for bits in fields[:6]):
        return True
    t_min = clamp_tmin(fields[6])
    return fp.float_of(t_min) > fp.float_of(fields[7])


def is_small(direction: int) -> bool:
    return (direction & fp.MAGNITUDE) < SMALL_LIMIT


def reciprocal(direction: int) -> int:
    return fp.round_fraction(1 / fp.fraction_of(direction), "zero")


def widening(direction: int, t_max: int) -> int:
    """Upper bound of the travel along a small axis within [0, t_max]."""
    magnitude = direction & fp.MAGNITUDE
    if magnitude == 0:
        return 0
    if t_max == fp.POS_INF:
        return fp.POS_INF
    log2 = fp.exponent_field(magnitude) - 127 if magnitude >= 0x00800000 else -127
    travel = Fraction(2) ** (log2 + 1) * fp.fraction_of(t_max & fp.MAGNITUDE)
    if 0 < travel < Fraction(2) ** -126:
        return 0x00800000
    return fp.round_fraction(travel, "up")


def ray_constants(ray_bits: int) -> dict:
    fields = ray_fields(ray_bits)
    origin = fields[0:3]
    if is_rejected(fields):
        return {"rejected": True, "origin": origin, "axis": [0, 0, 0],
                "small": [False, False, False], "tmin16": 0, "tmax16": 0}

    # t_max of -0 passes the compare with a clamped t_min of +0 and is coded as zero
    t_min = clamp_tmin(fields[6])
    t_max = fields[7] & fp.MAGNITUDE
    small = [is_small(d) for d in fields[3:6]]
    axis = [widening(d, t_max) if s else reciprocal(d) for d, s in zip(fields[3:6], small)]
    return {"rejected": False, "origin": origin, "axis": axis, "small": small,
            "tmin16": fp.code_down(t_min), "tmax16": fp.code_up(t_max)}
