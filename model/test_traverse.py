import math
import random

import pytest

import fp
import intake
import scene as scene_model
import slab
import slab_exact
import traverse
from node import KIND_EMPTY, unpack_node
from test_scene import random_boxes

SLABS = {"reduced": slab.slab, "exact": slab_exact.slab}


def random_ray(rng, extent=32.0, t_max=None):
    origin = [rng.uniform(-4, extent + 4) for _ in range(3)]
    target = [rng.uniform(0, extent) for _ in range(3)]
    direction = [t - o for t, o in zip(target, origin)]
    if rng.random() < 0.2:
        direction[rng.randrange(3)] = 0.0
    if not any(direction):
        direction[0] = 1.0
    t_min = rng.choice([0.0, -1.0, 0.5])
    t_max = t_max if t_max is not None else rng.choice([math.inf, 1.0, 5.0])
    return intake.pack_ray([fp.bits_of(v) for v in origin], [fp.bits_of(v) for v in direction],
                           fp.bits_of(t_min), fp.bits_of(t_max))


def mismatches(scene, rays, slab_function=slab.slab):
    wrong = []
    for ray in rays:
        records = scene_model.hit_records(scene, ray)
        found = traverse.walk_ray(scene, ray, records, slab=slab_function)
        if (found.distance, found.prim) != traverse.brute_force(scene, ray, records):
            wrong.append(ray)
    return wrong


@pytest.mark.parametrize("slab_name", SLABS)
@pytest.mark.parametrize("seed", range(3))
def test_walk_finds_nearest_hit(slab_name, seed):
    rng = random.Random(seed)
    scene = scene_model.build_scene(random_boxes(rng, 1200, size=0.6), scene_base=rng.choice([0, 0x3FD]))
    rays = [random_ray(rng) for _ in range(60)]
    assert not mismatches(scene, rays, SLABS[slab_name])


@pytest.mark.parametrize("slab_name", SLABS)
def test_deep_walk_restarts_and_finds_nearest_hit(slab_name):
    rng = random.Random(21)
    scene = scene_model.build_scene(random_boxes(rng, 2000, size=0.15), 0x3FD, scene_model.comb_split())
    assert scene.depth() >= 8
    restarts = 0
    for _ in range(12):
        ray = random_ray(rng)
        records = scene_model.hit_records(scene, ray)
        found = traverse.walk_ray(scene, ray, records, slab=SLABS[slab_name])
        assert (found.distance, found.prim) == traverse.brute_force(scene, ray, records)
        restarts += sum(c.restarts for c in found.tiles)
    assert restarts > 0


def leaves_of_walk(scene, ray, tile, stack_depth, walk_class=traverse.TileWalk):
    """Leaf requests of one tile with no hit returns, so that nothing is culled."""
    walk = walk_class(scene, tile, intake.ray_constants(ray), slab.slab, stack_depth)
    requested = []
    steps = 0
    while walk.active:
        requested += walk.step(0xFFFF)
        steps += 1
        assert steps < 100000
    return requested, walk.counts


def test_restart_trail_visits_what_a_full_stack_visits():
    rng = random.Random(22)
    scene = scene_model.build_scene(random_boxes(rng, 2000, size=0.15), 0x3FD, scene_model.comb_split())
    restarts = 0
    for _ in range(6):
        ray = random_ray(rng, t_max=math.inf)
        for tile in range(8):
            short, counts = leaves_of_walk(scene, ray, tile, traverse.STACK_DEPTH)
            full, full_counts = leaves_of_walk(scene, ray, tile, 1000)
            assert full_counts.restarts == 0
            assert len(short) == len(set(short)), "leaf requested twice"
            assert sorted(short) == sorted(full)
            restarts += counts.restarts
    assert restarts > 0


class DropDeepest(traverse.TileWalk):
    def push(self, entry):
        self.stack.append(entry)
        if len(self.stack) > self.stack_depth:
            victim = max(self.stack, key=lambda e: (e.level, e.position))
            self.stack.remove(victim)
            self.incomplete = True


def test_trail_check_catches_a_wrong_overflow_rule():
    rng = random.Random(22)
    scene = scene_model.build_scene(random_boxes(rng, 2000, size=0.15), 0x3FD, scene_model.comb_split())
    ray = random_ray(rng, t_max=math.inf)
    differing = 0
    for tile in range(8):
        short, _ = leaves_of_walk(scene, ray, tile, traverse.STACK_DEPTH, DropDeepest)
        full, _ = leaves_of_walk(scene, ray, tile, 1000)
        differing += sorted(short) != sorted(full)
    assert differing


def test_nearest_hit_check_catches_a_lossy_slab():
    def lossy(node, origin, axis, small, tmin16, tmax16):
        hits, entries = slab.slab(node, origin, axis, small, tmin16, tmax16)
        return [hits[0], False, hits[2], hits[3]], entries

    rng = random.Random(23)
    scene = scene_model.build_scene(random_boxes(rng, 1200, size=0.6))
    rays = [random_ray(rng) for _ in range(40)]
    assert mismatches(scene, rays, lossy)


def tie_scene():
    prims = random_boxes(random.Random(24), 64, extent=8.0, size=0.3)
    for _ in range(10):
        prims.append(scene_model.make_box([20.0, 0.0, 0.0], [21.0, 1.0, 1.0]))
    return scene_model.build_scene(prims)


def test_ties_go_to_the_lower_primitive():
    scene = tie_scene()
    ray = intake.pack_ray([fp.bits_of(30.0), fp.bits_of(0.5), fp.bits_of(0.5)],
                          [fp.bits_of(-1.0), 0, 0], 0, fp.POS_INF)
    found = traverse.walk_ray(scene, ray)
    assert (found.distance, found.prim) == (fp.bits_of(9.0), 64)


def test_masked_tiles_give_the_nearest_of_the_others():
    scene = tie_scene()
    ray = intake.pack_ray([fp.bits_of(30.0), fp.bits_of(0.5), fp.bits_of(0.5)],
                          [fp.bits_of(-1.0), 0, 0], 0, fp.POS_INF)
    found = traverse.walk_ray(scene, ray, scene_mask=0xFE)
    assert (found.distance, found.prim) == (fp.bits_of(9.0), 65)
    assert found.tiles[0] is None


def test_occlusion_result_is_a_hit_record():
    rng = random.Random(25)
    scene = scene_model.build_scene(random_boxes(rng, 1200, size=0.6))
    for _ in range(40):
        ray = random_ray(rng)
        records = scene_model.hit_records(scene, ray)
        found = traverse.walk_ray(scene, ray, records, occlusion=True)
        if records:
            assert (found.distance, found.prim) in [(r[0], r[1]) for r in records]
        else:
            assert (found.distance, found.prim) == traverse.MISS


def test_rejected_ray_walks_nothing():
    scene = tie_scene()
    ray = intake.pack_ray([fp.QUIET_NAN, 0, 0], [fp.bits_of(1.0), 0, 0], 0, fp.POS_INF)
    found = traverse.walk_ray(scene, ray)
    assert found.rejected and (found.distance, found.prim) == traverse.MISS


def test_entry_equal_to_the_bound_is_kept():
    rng = random.Random(26)
    scene = scene_model.build_scene(random_boxes(rng, 2000, size=0.15), 0, scene_model.comb_split())
    code = 0x4100

    def flat(node, origin, axis, small, tmin16, tmax16):
        kinds = unpack_node(node).kinds
        return [kind != KIND_EMPTY for kind in kinds], [code] * 4

    walk = traverse.TileWalk(scene, 0, intake.ray_constants(random_ray(rng)), flat)
    walk.step(code)
    assert walk.active and walk.level == 1 and len(walk.stack) == 3
    walk.cull(code)
    assert len(walk.stack) == 3
    walk.cull(code - 1)
    assert not walk.stack


@pytest.mark.parametrize("hit_delay", [1, 3])
def test_late_hits_still_give_the_nearest(hit_delay):
    rng = random.Random(27)
    scene = scene_model.build_scene(random_boxes(rng, 1200, size=0.6))
    for _ in range(30):
        ray = random_ray(rng)
        records = scene_model.hit_records(scene, ray)
        found = traverse.walk_ray(scene, ray, records, hit_delay=hit_delay)
        assert (found.distance, found.prim) == traverse.brute_force(scene, ray, records)
