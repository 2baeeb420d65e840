import random
from fractions import Fraction

import pytest

import fp
import scene as scene_model
from node import KIND_EMPTY, KIND_INTERNAL, KIND_LEAF, child_index, unpack_node
from slab_exact import plane_coordinates


def random_boxes(rng, count, extent=32.0, size=1.0, offset=0.0):
    boxes = []
    for _ in range(count):
        centre = [offset + rng.uniform(0, extent) for _ in range(3)]
        half = [rng.uniform(0.01, size) for _ in range(3)]
        boxes.append(scene_model.make_box([c - h for c, h in zip(centre, half)],
                                          [c + h for c, h in zip(centre, half)]))
    return boxes


def prims_below(scene, index):
    if index in scene.leaves:
        return list(scene.leaves[index])
    node = unpack_node(scene.nodes[index])
    found = []
    for k in range(4):
        if node.kinds[k] != KIND_EMPTY:
            found += prims_below(scene, child_index(node, k))
    return found


def check_scene(scene):
    """Raises AssertionError on the first rule of the builder that the scene breaks."""
    used = set(scene.nodes) | set(scene.leaves)
    assert used == set(range(scene.scene_base, scene.scene_base + len(used))), "indices not dense"
    assert not set(scene.nodes) & set(scene.leaves)
    for tile in range(8):
        root = scene.root(tile)
        assert scene.levels[root] == 0
        assert sorted(prims_below(scene, root)) == list(range(tile, len(scene.prims), 8))
    for index, bits in scene.nodes.items():
        node = unpack_node(bits)
        level = scene.levels[index]
        assert level < scene_model.MAX_LEVELS
        assert all(scene_model.EXPONENT_MIN <= e <= scene_model.EXPONENT_MAX for e in node.exponent)
        assert all(abs(fp.origin24_value(o)) < 2 ** 32 for o in node.origin)
        for k in range(4):
            if node.kinds[k] == KIND_EMPTY:
                continue
            child = child_index(node, k)
            if node.kinds[k] == KIND_LEAF:
                assert child in scene.leaves and 1 <= len(scene.leaves[child]) <= scene_model.LEAF_SIZE
            else:
                assert node.kinds[k] == KIND_INTERNAL and scene.levels[child] == level + 1
            for a in range(3):
                low, high = plane_coordinates(node, k, a)
                lo, hi = node.planes[k][a]
                assert lo <= hi
                for prim in prims_below(scene, child):
                    box = scene.prims[prim]
                    assert low <= Fraction(box.lo[a]) and Fraction(box.hi[a]) <= high, "box outside its planes"


@pytest.mark.parametrize("seed", range(4))
def test_spatial_build(seed):
    rng = random.Random(seed)
    prims = random_boxes(rng, rng.choice([3, 40, 300, 900]), extent=rng.choice([1.0, 40.0, 5000.0]),
                         offset=rng.choice([0.0, -100.0, 1e6]))
    check_scene(scene_model.build_scene(prims, scene_base=rng.choice([0, 5, 0x3FD])))


def test_comb_build_is_deep():
    rng = random.Random(7)
    scene = scene_model.build_scene(random_boxes(rng, 2400, size=0.2), 0x3FD, scene_model.comb_split())
    check_scene(scene)
    assert 8 <= scene.depth() <= scene_model.MAX_LEVELS


def test_tiny_and_negative_boxes():
    rng = random.Random(8)
    prims = random_boxes(rng, 100, extent=1e-6, size=1e-8, offset=-1e-6)
    prims += [scene_model.make_box([-3.0, -3.0, -3.0], [-3.0, -3.0, -3.0])]
    check_scene(scene_model.build_scene(prims))


def test_empty_subtrees():
    prims = random_boxes(random.Random(9), 3)
    scene = scene_model.build_scene(prims)
    check_scene(scene)
    assert unpack_node(scene.nodes[scene.root(7)]).kinds == (KIND_EMPTY,) * 4


def test_check_catches_a_plane_rounded_inward():
    rng = random.Random(10)
    scene = scene_model.build_scene(random_boxes(rng, 200))
    index = scene.root(3)
    node = unpack_node(scene.nodes[index])
    planes = [list(map(list, child)) for child in node.planes]
    planes[0][1][1] -= 1
    from node import Node, pack_node
    broken = Node(node.origin, node.exponent, node.child_base, node.kinds,
                  tuple(tuple(tuple(axis) for axis in child) for child in planes))
    scene.nodes[index] = pack_node(broken)
    with pytest.raises(AssertionError, match="outside its planes"):
        check_scene(scene)


def test_box_hit_distances():
    box = scene_model.make_box([2.0, -1.0, -1.0], [4.0, 1.0, 1.0])
    one = fp.bits_of(1.0)
    import intake
    ray = scene_model.exact_ray(intake.pack_ray([0, 0, 0], [one, 0, 0], 0, fp.POS_INF))
    assert scene_model.box_hit(box, ray) == fp.bits_of(2.0)
    inside = scene_model.exact_ray(intake.pack_ray([fp.bits_of(3.0), 0, 0], [one, 0, 0],
                                                   fp.bits_of(-5.0), fp.POS_INF))
    assert scene_model.box_hit(box, inside) == 0
    short = scene_model.exact_ray(intake.pack_ray([0, 0, 0], [one, 0, 0], 0, fp.bits_of(1.5)))
    assert scene_model.box_hit(box, short) is None
    third = scene_model.exact_ray(intake.pack_ray([0, 0, 0], [fp.bits_of(3.0), 0, 0], 0, fp.POS_INF))
    assert scene_model.box_hit(box, third) == fp.bits_of(2.0 / 3.0)


def test_candidate_filter_keeps_every_hit():
    import intake
    rng = random.Random(11)
    prims = random_boxes(rng, 300, size=2.0)
    prims += [scene_model.make_box([5.0, 5.0, 5.0], [5.0, 6.0, 7.0])]
    scene = scene_model.build_scene(prims)
    lo, hi = scene.arrays()
    hits = 0
    for _ in range(200):
        origin = [fp.bits_of(rng.choice([5.0, rng.uniform(-5, 40)])) for _ in range(3)]
        direction = [fp.bits_of(rng.choice([0.0, 1e-40, rng.uniform(-1, 1)])) for _ in range(3)]
        t_max = fp.bits_of(rng.choice([float("inf"), 3.0, 1e30]))
        ray = scene_model.exact_ray(intake.pack_ray(origin, direction, 0, t_max))
        keep = scene_model.candidate_mask(lo, hi, ray)
        for index, box in enumerate(scene.prims):
            if scene_model.box_hit(box, ray) is not None:
                hits += 1
                assert keep[index]
    assert hits > 50
