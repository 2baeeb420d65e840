import math
import random
from fractions import Fraction

import pytest

import fp


def next_up(bits):
    return bits + 1 if not bits & fp.SIGN else (bits - 1 if bits != fp.SIGN else 1)


@pytest.mark.parametrize("mode", ["zero", "down", "up"])
def test_directed_rounding_brackets_value(mode):
    rng = random.Random(11)
    for _ in range(20000):
        value = Fraction(rng.uniform(-1, 1)) * Fraction(2) ** rng.randint(-150, 126)
        bits = fp.round_fraction(value, mode)
        result = fp.fraction_of(bits)
        if mode == "down" or (mode == "zero" and value > 0):
            assert result <= value < fp.fraction_of(next_up(bits)) or result == value
        elif mode == "up" or (mode == "zero" and value < 0):
            below = fp.round_fraction(value, "down")
            assert result >= value and (result == value or fp.fraction_of(below) < value)


def test_nearest_matches_hardware_rounding():
    rng = random.Random(12)
    for _ in range(20000):
        value = rng.uniform(-1, 1) * 2.0 ** rng.randint(-155, 127)
        assert fp.round_fraction(Fraction(value)) == fp.bits_of(value)


def test_overflow_saturates_toward_zero():
    huge = Fraction(2) ** 130
    assert fp.round_fraction(huge, "zero") == fp.MAX_FINITE
    assert fp.round_fraction(huge, "up") == fp.POS_INF
    assert fp.round_fraction(-huge, "up") == fp.SIGN | fp.MAX_FINITE


def test_codes():
    assert fp.code_down(fp.bits_of(1.0)) == 0x7F00
    assert fp.code_up(fp.bits_of(1.0)) == 0x7F00
    one_plus = fp.bits_of(1.0 + 2.0 ** -12)
    assert fp.code_down(one_plus) == 0x7F00
    assert fp.code_up(one_plus) == 0x7F01
    assert fp.code_down(fp.POS_INF) == 0xFF00
    assert fp.code_down(fp.MAX_FINITE) == 0xFEFF
    assert fp.code_up(fp.POS_INF) == fp.CODE_TOP
    assert fp.code_up(fp.MAX_FINITE) == fp.CODE_TOP
    assert fp.code_up(0x7F7F8000) == 0xFEFF
    assert fp.code_up(0) == 0
    with pytest.raises(ValueError):
        fp.code_up(fp.SIGN | 0x3F800000)


def test_exact_codes_bracket_value():
    rng = random.Random(13)
    for _ in range(5000):
        value = Fraction(rng.random()) * Fraction(2) ** rng.randint(-140, 127)
        low = fp.code_value(fp.code_down_exact(value))
        high = fp.code_value(fp.code_up_exact(value))
        assert low <= value
        assert high is None or high >= value


def test_node_origin_rounds_down():
    rng = random.Random(14)
    for _ in range(5000):
        value = Fraction(rng.uniform(-1, 1)) * Fraction(2) ** rng.randint(-30, 31)
        field = fp.origin24_down(value)
        assert 0 <= field < 1 << 24
        assert fp.origin24_value(field) <= value
    assert fp.origin24_down(Fraction(-1, 1 << 140)) == 0x808000
    assert fp.origin24_down(Fraction(1, 1 << 140)) == 0
    assert math.isclose(float(fp.origin24_value(fp.origin24_down(Fraction(-3)))), -3.0)
