import pytest

import throughput


def long_walks(rays, nodes):
    return [[nodes] * throughput.NUM_TILES for _ in range(rays)]


def test_ports_saturate_with_enough_contexts():
    estimate = throughput.simulate(long_walks(24, 200), 8)
    assert estimate.window_rate == pytest.approx(4.0, abs=0.05)


def test_loop_limits_a_port_with_few_contexts():
    estimate = throughput.simulate(long_walks(24, 200), 6)
    assert estimate.window_rate == pytest.approx(4 * 12 / 13, abs=0.05)


def test_single_tile_walks_are_served_every_cycle():
    workload = [[200, 0, 200, 0, 200, 0, 200, 0] for _ in range(24)]
    estimate = throughput.simulate(workload, 8)
    assert estimate.window_rate == pytest.approx(4 * 8 / 13, abs=0.05)


def test_intake_limits_short_walks():
    estimate = throughput.simulate(long_walks(400, 1), 8, intake=24)
    assert estimate.window_rate == pytest.approx(8 / 24, abs=0.02)


def test_every_node_test_is_issued():
    workload = [[3, 1, 4, 1, 5, 9, 2, 6] for _ in range(50)]
    estimate = throughput.simulate(workload, 7)
    assert estimate.node_tests == 50 * 31
