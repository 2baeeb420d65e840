Top-level testbench
===================

The testbench ``rtu_tb`` holds one ``rtu_top`` as ``dut`` and plays every part of its surroundings: the ray source and result sink of the ray-tracing core, the BVH cache on the four node ports, the two intersection units on the leaf and hit ports, and a register master on ``reg_clk``. It was written from the interface specification (BOULDER-RTU interface), the plan and the case format, and it sees the design only at its ports. It reads a case set from ``tests/cases`` with ``$readmemh``, answers every request from it and checks every result. The tiles are tested where they stand, inside this bench.

``clk`` runs at the period that ``+period_ns`` gives (1.176 ns) and ``reg_clk`` at 5.0 ns. The phase of ``reg_clk`` against ``clk`` is drawn from ``+seed``, and the ratio of the periods is not an integer, so the crossings between the domains are met at many phase differences within one run. Both resets are held low from time 0 past their minimum lengths. The bench uses its own random generator, so a run repeats exactly in every simulator. It overrides no parameter, reaches into no instance and writes no file.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - The run, from the table under Runs
   * - ``+seed=N``
     - 1
     - Random stalls and latencies, and the phase of ``reg_clk``
   * - ``+period_ns=T``
     - 1.176
     - ``clk`` period
   * - ``+cases=DIR``
     - ``tests/cases``
     - Folder that holds the case sets

Surroundings
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Behaviour
     - Checks
   * - Ray source
     - Offers the set's rays in order, with tag equal to the line number. A ray offered again gets a fresh tag above the set's rays. Each accepted ray takes the bench's copy of ``SCENE_BASE`` and ``SCENE_MASK``, which the bench changes only with the ray port idle.
     - No ray is accepted with ``NUM_RAYS`` + 1 rays in flight or after ``CONTROL.INTAKE_EN`` has been cleared. ``ray_in_ready`` stays low while intake is disabled.
   * - Result sink
     - Takes results at once, or at random in the stall runs.
     - See the result rules below. A result waits for every hit return of its ray. ``result_valid`` and its data stay until the transfer.
   * - BVH cache, one per node port
     - Returns nodes from ``nodes.hex`` in request order, 6 cycles after the request transfer, or after 6 to 30 cycles in the stall run.
     - At most 8 requests outstanding. Every index is an internal node of tile 2p or 2p+1 of the scene copy of a ray in flight, for a tile that the ray's mask lets walk. ``nodeP_rsp_ready`` is high in every cycle out of reset.
   * - Intersection unit, one per leaf port
     - Answers each leaf request on the hit port of the same number with the nearest of the ray's hit records on that leaf, after a few cycles (random from 1 to 20 in the stall run). Terminate is set on every found return of an occlusion ray.
     - Bits 47:44 are zero. The tag belongs to a ray in flight that intake did not answer as a miss. The slot is below ``NUM_RAYS``, is the one the ray used before and is not held by another ray in flight. The index is a leaf of a tile that the ray's mask lets walk. ``hitJ_ready`` is high in every cycle out of reset.
   * - Register master
     - Four-phase accesses on ``reg_clk``. An access is dropped when ``reg_rst_n`` is seen low.
     - ``csr_ack`` never rises without a request, never falls while the request is high, and is low during register reset. An access that is neither acknowledged nor released within 400 ``reg_clk`` cycles fails.

The bench learns which tile owns every node and leaf by walking each tile's subtree once from ``SCENE_BASE + k``. Node requests are attributed to tiles this way, and the per-tile figures below come from it. Before a run starts it also checks that every ray's expected result in ``rays.hex`` is the nearest of its own hit records, which catches a misread file.

For the ``SCENE_BASE`` test, the cache also holds a second copy of the scene 0x40000 node indices above the set. It serves that copy with every child base moved by the same amount, and the intersection unit maps the leaf indices back. Each ray is checked against the copy that it was accepted with.

Result rules
------------

Every accepted ray must give exactly one result, except the rays lost to a core reset. A second result, or a result for a tag that is not in flight, fails.

- A ray that intake answers as a miss (NaN fields, infinite origin or direction, t_min greater than t_max) must return ``7F800000`` and ``FFFFFFFF``.
- A ray that no terminate ended must return exactly the nearest of its hit records, ties to the lower primitive index. With a tile masked off, the records on that tile's leaves are left out.
- An occlusion ray whose walk received a found return must return one of the hits that the bench returned to it. With no found return it must return the nearest record, which is a miss only when the ray has no record.

Runs
----

The sign-off bench runs each entry once with ``+period_ns=1.176`` appended. A run passes when its last line is ``BENCH PASS``. Every run has a watchdog on its total cycles and fails when no result leaves for 20,000 cycles while rays are in flight.

.. list-table::
   :header-rows: 1

   * - Run
     - Set
     - What it does and checks
   * - ``workload``
     - workload
     - Every ray offered at once, results always taken, node returns at exactly 6 cycles and no stalls. Measures node tests per cycle over the steady state and fails below 3.0. Counter registers against the bench's counts at the end.
   * - ``deep``
     - deep
     - Writes ``SCENE_BASE`` from the set first. Stacks overflow and walks restart. ``RESTART_COUNT`` must be non-zero afterwards.
   * - ``occlusion``
     - occlusion
     - Occlusion rays whose leaves hold several hits, so terminates arrive while other nodes of the ray are in flight.
   * - ``edge``
     - edge
     - Axis-parallel rays, t_max of +inf, negative t_min and t_max, NaN and infinite fields, t_min greater than t_max, equal distances decided by the tie rule, and misses.
   * - ``stalls``
     - workload
     - Back-pressure on every port at once: random ray offering and result taking, node requests accepted at random with return latencies from 6 to 30 cycles, random hit return delays, and both leaf ports held not ready for 12 to 35 cycles at a time.
   * - ``inflight_terminate``
     - occlusion
     - Every other ray is treated as an occlusion ray and gets its terminate one cycle after the leaf request, while node returns are delayed. The closest-hit rays between them must give exact results, and no leaf request may follow a ray's result.
   * - ``reset_core``
     - workload
     - A 16-cycle core reset in mid-traffic, with ``STATUS`` polled until ``CORE_RESET`` reads 1. A second one, after which a ray is offered in the first cycle and a ``SCENE_MASK`` write is started in the first ``reg_clk`` cycle. The ray must complete, and the mask must read back. Outputs must be low during reset, the cache and hit ports ready 9 edges after release, and the core registers and counters back at their reset values.
   * - ``reset_reg``
     - workload
     - Six 4-cycle register resets at different points of a ``RAY_COUNT`` write, with rays in flight. The counter must hold the old or the new value, the first access after the reset (``ID``, then ``CONTROL``) is answered, and no ray is lost.
   * - ``reset_sweep``
     - edge
     - Core reset alone, register reset alone and both, each at every ``clk`` cycle offset across a ``RAY_COUNT`` write followed by a read, under random traffic. After each, a burst of results must be correct and ``RAY_COUNT`` must follow the results taken exactly.
   * - ``registers``
     - workload
     - Reset values, unused bits, read-only writes, unmapped addresses, ``IN_FLIGHT`` up to the slots and the holding register, ``INTAKE_EN`` cleared, counter writes while the count runs, ``SCENE_MASK`` with a tile off and ``SCENE_BASE`` moved while rays are in flight.

In the reset runs the bench keeps ``RAY_COUNT`` still by holding ``result_ready`` low while it writes or reads it, so every value it reads is known. A write or a read that a reset creates or repeats then shows as a count that does not follow the results taken.

Figures
-------

The workload run opens its window when 18 rays have been accepted (twice the slots and the holding register) and closes it when the last ray is accepted, which leaves out the start and the drain. It prints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``node_tests_per_cycle``
     - Node returns at the four ports in the window, per cycle. The specification's goal is 3.0.
   * - ``leaf_requests_per_node_test``
     - Leaf requests taken in the window per node return. The leaf ports allow 0.67.
   * - ``tile_node_test_spread``
     - Largest minus smallest node count of one tile in the window, over the mean per tile.
   * - ``window_start_ns``, ``window_end_ns``
     - The window, for power analysis of the busiest stretch.
   * - ``cycles``
     - Length of the whole run.

What the bench does not check
-----------------------------

- The outcome of a counter write that meets a count in the same cycle. The cycle in which the core performs a write cannot be seen at the ports, so we check only that the value read lies between the written value and that value plus the events since the write started.
- The slab test's conservative rounding on its own. The bench sees it only through results, so a box test that is too wide shows as extra node requests within the right subtree, which are legal, and only a lost hit fails.
- Latency of ``STATUS.CORE_RESET``, for which the specification gives no bound. We only require that it reads 1 at some time during a minimum-length core reset and 0 afterwards.
- The leaf arbiter's round-robin order and the node ports' alternation between their two tiles, which are not visible in the results.
- Scan, which a separate shift simulation covers.
