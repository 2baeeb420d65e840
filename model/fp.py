import struct
from fractions import Fraction
from functools import lru_cache

# FP32 CONSTANTS
SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
MAX_FINITE = 0x7F7FFFFF
QUIET_NAN = 0x7FC00000

# DISTANCE CODES
CODE_SHIFT = 15
CODE_TOP = 0xFFFF
CODE_INF = POS_INF >> 15
CODE_MAX_FINITE = MAX_FINITE >> CODE_SHIFT


def bits_of(value: float) -> int:
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_of(bits: int) -> float:
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def is_nan(bits: int) -> bool:
    return (bits & MAGNITUDE) > POS_INF


def is_inf(bits: int) -> bool:
    return (bits & MAGNITUDE) == POS_INF


def is_negative(bits: int) -> bool:
    return bool(bits & SIGN)


def is_subnormal(bits: int) -> bool:
    return (bits & 0x7F800000) == 0 and (bits & 0x007FFFFF) != 0


def exponent_field(bits: int) -> int:
    return (bits >> 23) & 0xFF


@lru_cache(maxsize=1 << 16)
def fraction_of(bits: int) -> Fraction:
    if (bits & MAGNITUDE) >= POS_INF:
        raise ValueError(f"no finite value for FP32 {bits:08x}")
    exponent = exponent_field(bits)
    mantissa = bits & 0x007FFFFF
    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << 149)
    else:
        magnitude = Fraction(mantissa | 0x00800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits & SIGN else magnitude


def round_fraction(value: Fraction, mode: str = "nearest") -> int:
    """FP32 bits of an exact value. Modes: nearest (ties to even), zero, down, up."""
    if value == 0:
        return 0
    sign = SIGN if value < 0 else 0
    magnitude = -value if value < 0 else value

    # magnitude rounding direction for this sign
    if mode == "nearest":
        direction = "nearest"
    elif mode == "zero":
        direction = "in"
    elif mode == "down":
        direction = "out" if sign else "in"
    elif mode == "up":
        direction = "in" if sign else "out"
    else:
        raise ValueError(mode)

    # scale so that the mantissa has 24 bits, or fewer below the normal range
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -126)
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest:
        if direction == "out":
            whole += 1
        elif direction == "nearest":
            if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
                whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1

    # overflow
    if exponent > 127:
        if direction == "in":
            return sign | MAX_FINITE
        return sign | POS_INF

    if whole < (1 << 23):
        return sign | whole
    return sign | ((exponent + 127) << 23) | (whole & 0x007FFFFF)


def flush_subnormal(bits: int) -> int:
    return bits & SIGN if is_subnormal(bits) else bits


# 16-BIT DISTANCE CODES
def code_down(bits: int) -> int:
    """Code of a non-negative FP32 value rounded down."""
    if bits & SIGN:
        raise ValueError(f"negative distance {bits:08x}")
    return bits >> CODE_SHIFT


def code_up(bits: int) -> int:
    """Code of a non-negative FP32 value rounded up; +inf and values that round to it give the top code."""
    if bits & SIGN:
        raise ValueError(f"negative distance {bits:08x}")
    code = bits >> CODE_SHIFT
    if bits & ((1 << CODE_SHIFT) - 1):
        code += 1
    return CODE_TOP if code >= CODE_INF else code


def code_down_exact(value: Fraction) -> int:
    if value <= 0:
        return 0
    return round_fraction(value, "down") >> CODE_SHIFT


def code_up_exact(value: Fraction) -> int:
    if value <= 0:
        return 0
    bits = round_fraction(value, "up")
    return code_up(bits)


def code_value(code: int):
    """Lowest FP32 value that a code stands for, or None for the infinite codes."""
    bits = code << CODE_SHIFT
    if bits >= POS_INF:
        return None
    return fraction_of(bits)


# NODE ORIGIN, FP32 BITS 31:8
def origin24_down(value: Fraction) -> int:
    bits = round_fraction(value, "down")
    if is_inf(bits):
        raise ValueError("node origin out of range")
    if bits & 0xFF:
        bits &= ~0xFF
        if bits & SIGN:
            bits += 0x100
    if is_subnormal(bits):
        bits = 0x80800000 if bits & SIGN else 0
    if bits == SIGN:
        bits = 0
    return bits >> 8


def origin24_value(field: int) -> Fraction:
    return fraction_of(flush_subnormal(field << 8))
