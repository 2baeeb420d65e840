import pytest

import gen_cases
import intake
import slab
import traverse

SATURATION = gen_cases.CASES / "saturation"
FAR = gen_cases.CASES / "far"

# Arms of the slab's RTL that the set must reach in tile 0
ARMS = {
    "under_to 0", "under_to from the exponent", "under_to 31",
    "over_from 0", "over_from from the exponent", "over_from 31",
    "near code low", "far code low", "near code high", "far code high",
    "step cleared", "cancellation term shifted",
}

# Arms of the intake's reciprocal and widening that only rays outside the bounds reach
INTAKE_ARMS = {"reciprocal one place down", "reciprocal two places down", "widening zero at a t_max of zero"}


def limit_arm(name, value):
    if value < 0:
        return f"{name} 0"
    return f"{name} 31" if value > 31 else f"{name} from the exponent"


def reached_arms(folder, tile=0):
    """Arms that the listed walks of one tile reach, decided as the slab's RTL decides them."""
    cases = gen_cases.read_set(folder)
    walks = gen_cases.read_walks(folder, len(cases.rays))
    reached = set()
    for word, (_, tiles) in zip(cases.rays, walks):
        constants = intake.ray_constants(word & ((1 << 256) - 1))
        for index in tiles[tile].nodes:
            node = cases.nodes[index]
            for axis in range(3):
                terms = slab.AxisTerms(node, axis, constants["origin"][axis], constants["axis"][axis],
                                       constants["small"][axis])
                # code exponent of a distance of bit length 0
                exponent = terms.exponent_base - 1
                under_value = -exponent
                over_value = 255 - exponent
                reached.add(limit_arm("under_to", under_value))
                reached.add(limit_arm("over_from", over_value))
                under_to = min(max(under_value, 0), 31)
                over_from = min(max(over_value, 0), 31)
                if terms.top_bit > terms.scale_top and terms.top_bit - terms.scale_top > 11:
                    reached.add("step cleared")
                if terms.lost and terms.top_bit <= 21:
                    reached.add("cancellation term shifted")

                # every plane is converted, also on a small axis and for an empty child
                for child in range(4):
                    lo = slab.plane_byte(node, child, axis, 0)
                    hi = slab.plane_byte(node, child, axis, 1)
                    near_q = (~hi & 0xFF) if terms.negative else lo
                    far_q = (~lo & 0xFF) if terms.negative else hi
                    for side, base, q in (("near", terms.near_base, near_q), ("far", terms.far_base, far_q)):
                        distance = terms.plane(base, q)
                        if distance <= 0:
                            continue
                        if distance.bit_length() >= over_from:
                            reached.add(f"{side} code high")
                        elif distance.bit_length() <= under_to:
                            reached.add(f"{side} code low")
    return reached


def intake_arms(folder):
    """Arms that the rays reach, decided from the direction fields as the intake's RTL decides them."""
    cases = gen_cases.read_set(folder)
    reached = set()
    for word in cases.rays:
        fields = intake.ray_fields(word & ((1 << 256) - 1))
        if intake.is_rejected(fields):
            continue
        for direction in fields[3:6]:
            exponent = (direction >> 23) & 0xFF
            if intake.is_small(direction):
                if direction & 0x7FFFFFFF and fields[7] & 0x7FFFFFFF == 0:
                    reached.add("widening zero at a t_max of zero")
                continue
            power = direction & 0x7FFFFF == 0
            result_exponent = (254 if power else 253) - exponent
            if result_exponent == 0:
                reached.add("reciprocal one place down")
            elif result_exponent < 0:
                reached.add("reciprocal two places down")
    return reached


def test_saturation_walks_reach_every_arm_in_tile_0():
    missing = ARMS - reached_arms(SATURATION)
    assert not missing, f"not reached: {sorted(missing)}"


def test_arms_are_missed_by_a_set_within_the_bounds():
    missing = ARMS - reached_arms(FAR)
    assert "under_to 31" in missing and "far code low" in missing and "near code high" in missing


def test_saturation_rays_reach_the_intake_arms():
    missing = INTAKE_ARMS - intake_arms(SATURATION)
    assert not missing, f"not reached: {sorted(missing)}"
    assert not INTAKE_ARMS & intake_arms(FAR)


def altered_convert(case):
    """The slab's code conversion with one saturated code replaced by the other side's."""
    convert = slab._convert

    side, _, level = case.split()

    def altered(value, exponent_base, up):
        exponent = exponent_base + value.bit_length() - 1
        if value > 0 and up == (side == "far"):
            if level == "low" and exponent <= 0:
                return 0 if up else slab.DIST_MIN_NORMAL
            if level == "high" and exponent >= 255:
                return slab.DIST_MAX_FINITE if up else slab.DIST_TOP
        return convert(value, exponent_base, up)
    return altered


@pytest.mark.parametrize("case", ["near code low", "far code low", "near code high", "far code high"])
def test_a_wrong_saturated_code_changes_a_walk(monkeypatch, case):
    scene, rays = gen_cases.saturation_set()
    walks = [traverse.walk_ray(scene, ray.bits, []).traces for ray in rays]
    monkeypatch.setattr(slab, "_convert", altered_convert(case))
    altered = [traverse.walk_ray(scene, ray.bits, []).traces for ray in rays]
    assert altered != walks
