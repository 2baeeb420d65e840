from fractions import Fraction

import pytest

import fp
import intake

ONE = fp.bits_of(1.0)
HALF = fp.bits_of(0.5)
TEN = fp.bits_of(10.0)


def ray(origin=(0, 0, 0), direction=(ONE, ONE, ONE), t_min=0, t_max=fp.POS_INF):
    return intake.pack_ray(origin, direction, t_min, t_max)


def test_fields_round_trip():
    fields = [fp.bits_of(v) for v in (1.0, -2.0, 3.0, 0.5, -0.25, 8.0, 0.0, 100.0)]
    assert intake.ray_fields(intake.pack_ray(fields[0:3], fields[3:6], fields[6], fields[7])) == fields


@pytest.mark.parametrize("t_min", [fp.SIGN, fp.bits_of(-3.0), fp.NEG_INF])
def test_negative_tmin_clamped(t_min):
    constants = intake.ray_constants(ray(t_min=t_min, t_max=TEN))
    assert not constants["rejected"]
    assert constants["tmin16"] == 0


@pytest.mark.parametrize("field, value", [
    (0, fp.QUIET_NAN), (4, fp.QUIET_NAN | fp.SIGN), (6, fp.QUIET_NAN), (7, 0x7F800001),
    (1, fp.POS_INF), (2, fp.NEG_INF), (3, fp.POS_INF), (5, fp.NEG_INF),
])
def test_nan_and_infinity_rejected(field, value):
    fields = intake.ray_fields(ray(t_max=TEN))
    fields[field] = value
    assert intake.ray_constants(intake.pack_ray(fields[0:3], fields[3:6], fields[6], fields[7]))["rejected"]


def test_interval_rules():
    assert intake.ray_constants(ray(t_min=fp.bits_of(3.0), t_max=fp.bits_of(2.0)))["rejected"]
    assert intake.ray_constants(ray(t_min=0, t_max=fp.bits_of(-1.0)))["rejected"]
    assert intake.ray_constants(ray(t_min=fp.bits_of(-3.0), t_max=fp.bits_of(-1.0)))["rejected"]
    assert not intake.ray_constants(ray(t_min=TEN, t_max=TEN))["rejected"]
    assert not intake.ray_constants(ray(t_min=fp.POS_INF, t_max=fp.POS_INF))["rejected"]
    unbounded = intake.ray_constants(ray(t_max=fp.POS_INF))
    assert unbounded["tmax16"] == 0xFFFF


def test_interval_codes_round_outward():
    t = fp.bits_of(1.0 + 2.0 ** -12)
    constants = intake.ray_constants(ray(t_min=t, t_max=t))
    assert constants["tmin16"] == 0x7F00
    assert constants["tmax16"] == 0x7F01


def test_reciprocal_truncates_toward_zero():
    for value in (3.0, -3.0, 7.0, 0.1, -1e-9, 2.0 ** -32, 3.999e9):
        direction = fp.bits_of(value)
        constants = intake.ray_constants(ray(direction=(direction, ONE, ONE), t_max=TEN))
        inverse = constants["axis"][0]
        exact = 1 / fp.fraction_of(direction)
        assert abs(fp.fraction_of(inverse)) <= abs(exact)
        assert abs(fp.fraction_of(inverse + 1)) > abs(exact)
        assert (inverse >> 31) == (direction >> 31)
    assert intake.reciprocal(fp.bits_of(2.0)) == fp.bits_of(0.5)


def test_small_threshold():
    assert intake.is_small(0)
    assert intake.is_small(fp.SIGN)
    assert intake.is_small(1)
    assert intake.is_small(0x2F7FFFFF)
    assert intake.is_small(0xAF7FFFFF)
    assert not intake.is_small(0x2F800000)
    assert not intake.is_small(0xAF800000)


def test_widening():
    assert intake.widening(0, TEN) == 0
    assert intake.widening(fp.SIGN, TEN) == 0
    assert intake.widening(1, fp.POS_INF) == fp.POS_INF
    assert intake.widening(fp.bits_of(2.0 ** -40), TEN) == fp.bits_of(2.0 ** -39 * 10.0)
    assert intake.widening(fp.bits_of(-1.5 * 2.0 ** -40), TEN) == fp.bits_of(2.0 ** -39 * 10.0)
    assert intake.widening(0x00000400, fp.bits_of(2.0 ** 20)) == fp.bits_of(2.0 ** -106)
    assert intake.widening(0x2F7FFFFF, ONE) == fp.bits_of(2.0 ** -32)
    # below the normal range the product rounds up, so it stays an upper bound
    tiny = intake.widening(0x00000001, fp.bits_of(2.0 ** -30))
    assert fp.fraction_of(tiny) >= Fraction(2) ** -156


def test_widening_bounds_the_travel():
    for direction in (0x00000001, 0x007FFFFF, 0x00800000, 0x2F7FFFFF, fp.bits_of(3e-12)):
        for t_max in (ONE, TEN, fp.bits_of(1e30), fp.bits_of(7e-20)):
            travel = abs(fp.fraction_of(direction)) * fp.fraction_of(t_max)
            assert fp.fraction_of(intake.widening(direction, t_max)) >= travel


def test_small_axes_carry_the_widening():
    constants = intake.ray_constants(ray(direction=(0, fp.bits_of(2.0 ** -40), ONE), t_max=TEN))
    assert constants["small"] == [True, True, False]
    assert constants["axis"][0] == 0
    assert constants["axis"][1] == fp.bits_of(2.0 ** -39 * 10.0)
    assert constants["axis"][2] == ONE


def test_negative_zero_tmax_is_zero_interval():
    constants = intake.ray_constants(ray(t_min=0, t_max=fp.SIGN))
    assert not constants["rejected"]
    assert constants["tmax16"] == 0
