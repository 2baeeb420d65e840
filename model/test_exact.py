import filecmp
import shutil

import pytest

import fp
import gen_cases
import intake
import traverse
from node import KIND_INTERNAL, KIND_LEAF, child_index, unpack_node

FOLDER = gen_cases.CASES / "exact"
FACES = gen_cases.CASES / "faces"


@pytest.fixture(scope="module")
def cases():
    return gen_cases.read_set(FOLDER)


@pytest.fixture(scope="module")
def walks(cases):
    return gen_cases.read_walks(FOLDER, len(cases.rays))


def owners(cases):
    """Tile and kind of every index reached from the roots."""
    found = {}
    for tile in range(8):
        pending = [cases.scene_base + tile]
        found[pending[0]] = (tile, KIND_INTERNAL)
        while pending:
            node = unpack_node(cases.nodes[pending.pop()])
            for k in range(4):
                if node.kinds[k] in (KIND_INTERNAL, KIND_LEAF):
                    found[child_index(node, k)] = (tile, node.kinds[k])
                    if node.kinds[k] == KIND_INTERNAL:
                        pending.append(child_index(node, k))
    return found


@pytest.mark.parametrize("name", sorted(gen_cases.WALK_SETS))
def test_committed_walks_match_generator(tmp_path, name):
    scene, rays = gen_cases.SETS[name]()
    gen_cases.write_set(name, scene, rays, tmp_path / name)
    for file_name in list(gen_cases.FILE_DIGITS) + ["walks.hex"]:
        committed = gen_cases.CASES / name / file_name
        assert filecmp.cmp(committed, tmp_path / name / file_name, shallow=False), f"{name}/{file_name} is stale"


def test_walks_name_the_tiles_own_indices(cases, walks):
    found = owners(cases)
    for number, (_, tiles) in enumerate(walks):
        for tile, walk in enumerate(tiles):
            assert walk.nodes and walk.nodes[0] == cases.scene_base + tile, f"ray {number} tile {tile}"
            assert all(found.get(index) == (tile, KIND_INTERNAL) for index in walk.nodes)
            assert all(found.get(index) == (tile, KIND_LEAF) for index in walk.leaves)
            assert len(set(walk.leaves)) == len(walk.leaves), f"ray {number} tile {tile}: a leaf twice"
            assert walk.nodes.count(cases.scene_base + tile) == walk.restarts + 1


def test_walks_restart_and_pairs_do_not(walks):
    restarting = sum(1 for flags, tiles in walks if not flags & 1 and any(w.restarts for w in tiles))
    pairs = [tiles for flags, tiles in walks if flags & 1]
    assert restarting >= 20
    assert len(pairs) == 8
    assert all(w.restarts == 0 for tiles in pairs for w in tiles)


def test_walks_cover_small_components(cases):
    components = set()
    for word in cases.rays:
        for d in intake.ray_fields(word & ((1 << 256) - 1))[3:6]:
            magnitude = d & fp.MAGNITUDE
            if magnitude == 0:
                components.add("zero")
            elif magnitude == intake.SMALL_LIMIT:
                components.add("at threshold")
            elif magnitude == intake.SMALL_LIMIT - 1:
                components.add("just below threshold")
            elif magnitude < 0x00800000:
                components.add("subnormal")
            elif magnitude < intake.SMALL_LIMIT:
                components.add("small")
    assert components == {"zero", "at threshold", "just below threshold", "subnormal", "small"}


def test_boundary_pairs_reach_every_tile_child_and_axis(cases):
    """Neighbouring rays that differ in one origin component and flip a root child's slab hit."""
    scene, _ = gen_cases.exact_set()
    covered = set()
    for first, second in zip(cases.rays, cases.rays[1:]):
        a = intake.ray_fields(first & ((1 << 256) - 1))
        b = intake.ray_fields(second & ((1 << 256) - 1))
        differ = [i for i in range(8) if a[i] != b[i]]
        if len(differ) != 1 or differ[0] >= 3:
            continue
        for tile in range(8):
            for child in range(4):
                if (gen_cases.root_child_hit(scene, tile, child, first & ((1 << 256) - 1)) !=
                        gen_cases.root_child_hit(scene, tile, child, second & ((1 << 256) - 1))):
                    covered.add((tile, child, differ[0]))
    assert {t for t, _, _ in covered} == set(range(8))
    assert {c for _, c, _ in covered} == set(range(4))
    assert {a for _, _, a in covered} == set(range(3))
    assert len(covered) >= 24


def test_walk_trace_follows_its_counts():
    scene, rays = gen_cases.exact_set()
    result = traverse.walk_ray(scene, rays[0].bits, [])
    for counts, (nodes, leaves) in zip(result.tiles, result.traces):
        assert counts.node_tests == len(nodes)
        assert counts.leaf_requests == len(leaves)


def test_reader_rejects_damaged_walks(tmp_path, cases):
    copy = tmp_path / "exact"
    shutil.copytree(FOLDER, copy)
    gen_cases.read_walks(copy, len(cases.rays))
    lines = (copy / "walks.hex").read_text().splitlines()
    lines.pop(5)
    (copy / "walks.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError):
        gen_cases.read_walks(copy, len(cases.rays))


def flipped_lanes(scene, rays):
    """(tile, child, axis, first ray) for neighbouring rays that differ in one origin component and flip a hit."""
    found = []
    for first, second in zip(rays, rays[1:]):
        a = intake.ray_fields(first & ((1 << 256) - 1))
        b = intake.ray_fields(second & ((1 << 256) - 1))
        differ = [i for i in range(8) if a[i] != b[i]]
        if len(differ) != 1 or differ[0] >= 3:
            continue
        for tile in range(8):
            for child in range(4):
                if (gen_cases.root_child_hit(scene, tile, child, first & ((1 << 256) - 1)) !=
                        gen_cases.root_child_hit(scene, tile, child, second & ((1 << 256) - 1))):
                    found.append((tile, child, differ[0], first & ((1 << 256) - 1)))
    return found


def test_faces_span_the_widening_on_every_tile_and_axis():
    scene, _ = gen_cases.faces_set()
    cases = gen_cases.read_set(FACES)
    regimes = {}
    for tile, _, axis, bits in flipped_lanes(scene, cases.rays):
        direction = intake.ray_fields(bits)[3 + axis]
        if not intake.is_small(direction) or direction & fp.MAGNITUDE == 0:
            continue
        power = gen_cases.widening_power(scene, tile, axis, bits)
        regime = "minimum" if power <= -11 else "short" if power <= 0 else "shifted"
        regimes.setdefault((tile, axis), set()).add(regime)
    assert len(regimes) == 24
    assert all(found >= {"minimum", "short", "shifted"} for found in regimes.values())


def test_faces_have_short_intervals():
    cases = gen_cases.read_set(FACES)
    short = [word for word in cases.rays if fp.float_of(intake.ray_fields(word & ((1 << 256) - 1))[7]) < 1.0]
    assert len(short) >= 8
