import filecmp
import shutil

import pytest

import fp
import gen_cases
import intake
from node import KIND_INTERNAL, KIND_LEAF, child_index, unpack_node

SIZE_LIMIT = 512 * 1024


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    stats = {}
    for name, make in gen_cases.SETS.items():
        scene, rays = make()
        stats[name] = gen_cases.write_set(name, scene, rays, out / name)
    return out, stats


@pytest.mark.parametrize("name", gen_cases.SETS)
def test_committed_set_matches_generator(name, regenerated):
    out, _ = regenerated
    for file_name in gen_cases.FILE_DIGITS:
        committed = gen_cases.CASES / name / file_name
        assert committed.exists(), f"{committed} missing"
        assert filecmp.cmp(committed, out / name / file_name, shallow=False), f"{name}/{file_name} is stale"


@pytest.mark.parametrize("name", gen_cases.SETS)
def test_set_layout(name):
    folder = gen_cases.CASES / name
    for file_name in gen_cases.FILE_DIGITS:
        assert (folder / file_name).stat().st_size < SIZE_LIMIT
    cases = gen_cases.read_set(folder)
    assert cases.scene_mask == 0xFF

    # every child reference lands inside the node lines
    leaves = set()
    for index, word in enumerate(cases.nodes):
        if word == 0:
            continue
        node = unpack_node(word)
        for k in range(4):
            child = child_index(node, k)
            if node.kinds[k] == KIND_LEAF:
                assert cases.nodes[child] == 0
                leaves.add(child)
            elif node.kinds[k] == KIND_INTERNAL:
                assert child < cases.node_lines and cases.nodes[child] != 0
    for tile in range(8):
        assert cases.nodes[cases.scene_base + tile] != 0

    # expected results follow from the records
    for tag, word in enumerate(cases.rays):
        first = word >> 352 & 0xFFFFFFFF
        count = word >> 384 & 0xFFFFFFFF
        records = [(h & 0xFFFFFFFF, h >> 32 & 0xFFFFFFFF, h >> 64 & 0xFFFFFF) for h in cases.hits[first:first + count]]
        assert all(leaf in leaves for _, _, leaf in records)
        assert len({prim for _, prim, _ in records}) == count
        expected = (word >> 272 & 0xFFFFFFFF, word >> 304 & 0xFFFFFFFF)
        nearest = min(((d, p) for d, p, _ in records), default=(fp.POS_INF, 0xFFFFFFFF))
        assert expected == nearest, f"{name} ray {tag}"
        rejected = bool(word >> 337 & 1)
        assert rejected == intake.ray_constants(word & ((1 << 256) - 1))["rejected"]
        if rejected:
            assert count == 0


def ray_features(word):
    fields = intake.ray_fields(word & ((1 << 256) - 1))
    t_min, t_max = fp.float_of(fields[6]), fp.float_of(fields[7])
    found = set()
    if any(d & fp.MAGNITUDE == 0 for d in fields[3:6]) and not any(fp.is_nan(f) for f in fields):
        found.add("zero component")
    if fields[7] == fp.POS_INF:
        found.add("open interval")
    if fields[6] & fp.SIGN:
        found.add("negative t_min")
    if fields[7] & fp.SIGN and fields[7] & fp.MAGNITUDE:
        found.add("negative t_max")
    if any(fp.is_nan(f) for f in fields):
        found.add("nan")
    if any(fp.is_inf(f) for f in fields[:6]):
        found.add("infinite origin or direction")
    if t_min > t_max and t_max >= 0:
        found.add("t_min above t_max")
    if t_min == t_max:
        found.add("t_min equal to t_max")
    return found


def test_edge_set_covers_the_intake_rules():
    cases = gen_cases.read_set(gen_cases.CASES / "edge")
    features = set()
    ties = 0
    misses = 0
    for word in cases.rays:
        features |= ray_features(word)
        first = word >> 352 & 0xFFFFFFFF
        count = word >> 384 & 0xFFFFFFFF
        distances = sorted(h & 0xFFFFFFFF for h in cases.hits[first:first + count])
        ties += len(distances) > 1 and distances[0] == distances[1]
        misses += word >> 304 & 0xFFFFFFFF == 0xFFFFFFFF and not word >> 337 & 1
    assert features >= {"zero component", "open interval", "negative t_min", "negative t_max", "nan",
                        "infinite origin or direction", "t_min above t_max", "t_min equal to t_max"}
    assert ties >= 3
    assert misses >= 3


def test_occlusion_set_has_leaves_with_several_hits():
    cases = gen_cases.read_set(gen_cases.CASES / "occlusion")
    shared = 0
    closest = 0
    for word in cases.rays:
        first = word >> 352 & 0xFFFFFFFF
        count = word >> 384 & 0xFFFFFFFF
        leaves = [h >> 64 & 0xFFFFFF for h in cases.hits[first:first + count]]
        if word >> 336 & 1:
            shared += len(leaves) != len(set(leaves))
        else:
            closest += 1
    assert shared >= 20
    assert closest >= 20


def test_workload_and_deep_figures(regenerated):
    _, stats = regenerated
    workload = stats["workload"]
    assert 20000 <= workload.node_tests / 3.0 <= 40000
    assert 0.2 <= workload.leaf_requests / workload.node_tests < 0.67
    deep = stats["deep"]
    assert deep.restarts > 0
    assert gen_cases.read_set(gen_cases.CASES / "deep").scene_base != 0


def test_reader_rejects_a_damaged_copy(tmp_path):
    copy = tmp_path / "edge"
    shutil.copytree(gen_cases.CASES / "edge", copy)
    gen_cases.read_set(copy)
    lines = (copy / "rays.hex").read_text().splitlines()
    word = int(lines[3], 16) ^ (1 << 256)
    lines[3] = f"{word:0128x}"
    (copy / "rays.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError, match="tag"):
        gen_cases.read_set(copy)


@pytest.mark.parametrize("name", gen_cases.SETS)
def test_every_record_is_reachable(name):
    import slab
    cases = gen_cases.read_set(gen_cases.CASES / name)
    parent = {}
    for index, word in enumerate(cases.nodes):
        if word == 0:
            continue
        node = unpack_node(word)
        for k in range(4):
            if node.kinds[k] in (KIND_INTERNAL, KIND_LEAF):
                parent[child_index(node, k)] = (index, k)
    roots = {cases.scene_base + tile for tile in range(8)}
    checked = 0
    for word in cases.rays:
        constants = intake.ray_constants(word & ((1 << 256) - 1))
        first = word >> 352 & 0xFFFFFFFF
        count = word >> 384 & 0xFFFFFFFF
        for record in cases.hits[first:first + count]:
            bound = fp.code_up(record & 0xFFFFFFFF)
            index = record >> 64 & 0xFFFFFF
            while index not in roots:
                node_index, k = parent[index]
                hits, entries = slab.slab(cases.nodes[node_index], tuple(constants["origin"]),
                                          tuple(constants["axis"]), tuple(constants["small"]),
                                          constants["tmin16"], constants["tmax16"])
                assert hits[k] and entries[k] <= bound, f"{name}: record {record:024x} not reachable"
                index = node_index
                checked += 1
    assert checked > 0
