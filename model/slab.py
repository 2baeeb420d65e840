from fractions import Fraction

# REDUCED FORMAT
PRECISION = 12              # significand bits of the reduced difference and reciprocal
WINDOW_BITS = 20            # the window unit is 2^(K - 20)
DROP_BITS = 6               # columns below 2^6 units are not summed
MARGIN = 2048               # widening in window units, before the cancellation term
WIDEN_LIMIT = 1 << 21       # small-axis widening saturates here

# DISTANCE CODES
DIST_TOP = 0xFFFF
DIST_MAX_FINITE = 0xFEFF
DIST_MIN_NORMAL = 0x0100

KIND_INTERNAL = 1
KIND_LEAF = 2


def _unpack(bits):
    exponent = (bits >> 23) & 0xFF
    significand = ((1 << 23) | (bits & 0x7FFFFF)) if exponent else 0
    return (bits >> 31) & 1, exponent, significand


def _shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def node_field(node, lsb, width):
    return (node >> lsb) & ((1 << width) - 1)


def plane_byte(node, child, axis, hi):
    return node_field(node, 128 + 8 * (6 * child + 2 * axis + hi), 8)


class AxisTerms:
    """Per-axis values shared by the four children of a node."""

    def __init__(self, node, axis, origin_bits, axis_bits, small):
        node_origin = node_field(node, 24 * axis, 24) << 8
        grid = node_field(node, 72 + 8 * axis, 8)

        # difference on the grid of the larger exponent
        n_sign, n_exp, n_sig = _unpack(node_origin)
        o_sign, o_exp, o_sig = _unpack(origin_bits)
        top = max(n_exp, o_exp)
        n_aligned = n_sig >> (top - n_exp)
        o_aligned = o_sig >> (top - o_exp)
        diff = (-n_aligned if n_sign else n_aligned) - (-o_aligned if o_sign else o_aligned)
        self.lost = (o_exp != 0 and o_exp < top) or (n_exp != 0 and n_exp + 8 < top)
        magnitude = abs(diff)

        # window position
        self.scale_top = grid - top + 31
        if magnitude == 0:
            self.top_bit = self.scale_top
        else:
            self.top_bit = max(magnitude.bit_length(), self.scale_top)
        top_bit = self.top_bit
        reduced = _shift(magnitude, PRECISION - top_bit)

        # reduced reciprocal, or 1 on a small axis
        self.small = bool(small)
        if small:
            self.negative = False
            r_exp = 127
            r_mant = 1 << (PRECISION - 1)
        else:
            r_sign, r_exp, r_sig = _unpack(axis_bits)
            self.negative = bool(r_sign)
            r_mant = r_sig >> (24 - PRECISION)
        self.step = r_mant >> (top_bit - self.scale_top)
        product = reduced * r_mant

        # widening
        widen = MARGIN
        if self.lost:
            widen += (1 << (21 - top_bit)) if top_bit <= 21 else 1
        if small:
            w_exp = (axis_bits >> 23) & 0xFF
            power = w_exp - top - top_bit + 43
            if w_exp == 0 or power <= 0:
                widen += 1
            else:
                widen += WIDEN_LIMIT if power >= 21 else 1 << power

        # bases in coarse units of 2^DROP_BITS
        if (diff < 0) != self.negative:
            product = -product
        middle = product - (16 * 255 * self.step if self.negative else 0)
        self.near_base = (middle - 16 * widen) >> 10
        self.far_base = (middle + 16 * widen) >> 10

        # code exponent of coarse unit bit n is exponent_base + n
        self.exponent_base = top + r_exp + top_bit - 163

    def plane(self, base, q):
        total = base
        for k in range(4):
            digit = (q >> (2 * k)) & 3
            total += ((digit * self.step) << (2 * k)) >> DROP_BITS
        return total


def _convert(value, exponent_base, up):
    if value == 0:
        return 0
    n = value.bit_length() - 1
    exponent = exponent_base + n
    if n >= 8:
        mantissa = (value >> (n - 8)) & 0xFF
        sticky = (value & ((1 << (n - 8)) - 1)) != 0
    else:
        mantissa = (value << (8 - n)) & 0xFF
        sticky = False
    if up:
        if exponent >= 255:
            return DIST_TOP
        if exponent <= 0:
            return DIST_MIN_NORMAL
        code = ((exponent << 8) | mantissa) + sticky
        return DIST_TOP if code >= 0xFF00 else code
    if exponent >= 255:
        return DIST_MAX_FINITE
    if exponent <= 0:
        return 0
    return (exponent << 8) | mantissa


def near_code(value, exponent_base):
    return 0 if value < 0 else _convert(value, exponent_base, False)


def far_code(value, exponent_base):
    return _convert(value, exponent_base, True)


def slab(node, origin, axis, small, tmin16, tmax16):
    terms = [AxisTerms(node, a, origin[a], axis[a], small[a]) for a in range(3)]
    hits = []
    entries = []
    for child in range(4):
        kind = node_field(node, 120 + 2 * child, 2)
        entry = tmin16
        exit_code = DIST_TOP
        miss = False
        for a, t in enumerate(terms):
            lo = plane_byte(node, child, a, 0)
            hi = plane_byte(node, child, a, 1)
            near_q = (~hi & 0xFF) if t.negative else lo
            far_q = (~lo & 0xFF) if t.negative else hi
            near = t.plane(t.near_base, near_q)
            far = t.plane(t.far_base, far_q)
            if far < 0:
                miss = True
            if t.small:
                if near > 0:
                    miss = True
            else:
                entry = max(entry, near_code(near, t.exponent_base))
                exit_code = min(exit_code, far_code(max(far, 0), t.exponent_base))
        hit = kind in (KIND_INTERNAL, KIND_LEAF) and not miss and entry <= exit_code and entry <= tmax16
        hits.append(hit)
        entries.append(entry)
    return hits, entries


# EXACT REFERENCE AND RAY-SIDE HELPERS

def fp32_value(bits, flush=True):
    """Exact value of an FP32 pattern, None for inf or NaN, subnormals as zero unless flush is off."""
    sign, exponent, significand = _unpack(bits)
    if exponent == 255:
        return None
    if exponent == 0 and not flush:
        significand = bits & 0x7FFFFF
        exponent = 1
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def code_value(code):
    if code >= 0xFF00:
        return None
    exponent = code >> 8
    mantissa = code & 0xFF
    if exponent == 0:
        return Fraction(mantissa) * Fraction(2) ** (-134)
    return Fraction(256 + mantissa) * Fraction(2) ** (exponent - 135)


def code_down(value):
    """Largest finite code not above a non-negative value."""
    if value is None:
        return DIST_MAX_FINITE
    low, high = 0, DIST_MAX_FINITE
    while low < high:
        middle = (low + high + 1) // 2
        if code_value(middle) <= value:
            low = middle
        else:
            high = middle - 1
    return low


def code_up(value):
    """Smallest code not below a non-negative value, the top code for +inf."""
    if value is None:
        return DIST_TOP
    low, high = 0, DIST_MAX_FINITE + 1
    while low < high:
        middle = (low + high) // 2
        if code_value(middle) >= value:
            high = middle
        else:
            low = middle + 1
    return DIST_TOP if low > DIST_MAX_FINITE else low


def fp32_round(value, up):
    """FP32 pattern of a non-negative value rounded down or up, +inf past the range."""
    if value == 0:
        return 0
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    exponent = max(exponent, -126)
    unit = Fraction(2) ** (exponent - 23)
    steps = value / unit
    significand = -(-steps.numerator // steps.denominator) if up else steps.numerator // steps.denominator
    if significand >= 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent > 127:
        return 0x7F800000 if up else 0x7F7FFFFF
    if significand < (1 << 23):
        return significand
    return ((exponent + 127) << 23) | (significand & 0x7FFFFF)


SMALL_LIMIT = Fraction(1, 1 << 32)


def ray_axis(direction_bits, tmax_bits):
    """Axis value and small flag of one direction component, as the ray bus carries them."""
    d_exp = (direction_bits >> 23) & 0xFF
    magnitude = fp32_value(direction_bits & 0x7FFFFFFF, flush=False)
    if magnitude < SMALL_LIMIT:
        if (direction_bits & 0x7FFFFFFF) == 0:
            return 0, True
        if tmax_bits == 0x7F800000:
            return 0x7F800000, True
        power = -127 if d_exp == 0 else d_exp - 127
        widening = Fraction(2) ** (power + 1) * fp32_value(tmax_bits)
        if 0 < widening < Fraction(2) ** -126:
            return 0x00800000, True
        return fp32_round(widening, True), True
    reciprocal = fp32_round(1 / magnitude, False)
    return reciprocal | (direction_bits & 0x80000000), False


def ray_codes(tmin_bits, tmax_bits):
    """16-bit codes of a ray interval, t_min clamped at +0 and rounded down, t_max rounded up."""
    if tmin_bits & 0x80000000:
        tmin_bits = 0
    tmin16 = (tmin_bits >> 15) & 0xFFFF
    if tmax_bits == 0x7F800000:
        return tmin16, DIST_TOP
    tmax16 = (tmax_bits >> 15) & 0xFFFF
    if tmax_bits & 0x7FFF:
        tmax16 += 1
    return tmin16, (DIST_TOP if tmax16 >= 0xFF00 else tmax16)


def child_box(node, child):
    """Exact box of a child, as (lo, hi) per axis."""
    box = []
    for a in range(3):
        origin = fp32_value(node_field(node, 24 * a, 24) << 8)
        step = Fraction(2) ** (node_field(node, 72 + 8 * a, 8) - 127)
        box.append((origin + plane_byte(node, child, a, 0) * step,
                    origin + plane_byte(node, child, a, 1) * step))
    return box


def exact_interval(box, origin, direction, tmin, tmax):
    """Exact [entry, exit] of a ray segment in a box, or None when they do not meet.

    origin and direction are exact values, tmax is None for +inf.
    """
    entry = tmin
    exit_value = tmax
    for a in range(3):
        lo, hi = box[a]
        if direction[a] == 0:
            if origin[a] < lo or origin[a] > hi:
                return None
            continue
        near = (lo - origin[a]) / direction[a]
        far = (hi - origin[a]) / direction[a]
        if near > far:
            near, far = far, near
        entry = max(entry, near)
        exit_value = far if exit_value is None else min(exit_value, far)
    if exit_value is not None and entry > exit_value:
        return None
    return entry, exit_value
