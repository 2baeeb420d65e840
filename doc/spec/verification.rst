Top-level testbench
===================

The testbench ``rtu_tb`` holds one ``rtu_top`` as ``dut`` and plays every part of its surroundings: the ray source and result sink of the ray-tracing core, the BVH cache on the four node ports, the two intersection units on the leaf and hit ports, and a register master on ``reg_clk``. It was written from the interface specification (BOULDER-RTU interface), the plan and the case format, and it sees the design only at its ports. It reads a case set from ``tests/cases`` with ``$readmemh``, answers every request from it and checks every result. The tiles are tested where they stand, inside this bench.

``clk`` runs at the period that ``+period_ns`` gives (1.176 ns) and ``reg_clk`` at 5.0 ns. The phase of ``reg_clk`` against ``clk`` is drawn from ``+seed``, and the ratio of the periods is not an integer, so the crossings between the domains are met at many phase differences within one run. Both resets fall at 0.01 ns, before the first clock edge, and are held past their minimum lengths. They start high because a reset that is low from time 0 has no falling edge, and a four-state simulator then leaves the asynchronous synchronizer stages unknown until their first clock edge. The bench uses its own random generator, so a run repeats exactly in every simulator. It overrides no parameter, reaches into no instance and writes no file.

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
     - See the result rules below. A result waits for every hit return of its ray. ``result_valid`` and its data stay until the transfer, as do every node request and leaf request once raised.
   * - BVH cache, one per node port
     - Returns nodes from ``nodes.hex`` in request order, 6 cycles after the request transfer, or after 6 to 30 cycles in the stall run.
     - At most 8 requests outstanding. Every index is an internal node of tile 2p or 2p+1 of the scene copy of a ray in flight, for a tile that the ray's mask lets walk. ``nodeP_rsp_ready`` is high in every cycle out of reset.
   * - Intersection unit, one per leaf port
     - Answers each leaf request on the hit port of the same number with the nearest of the ray's hit records on that leaf, after a few cycles (random from 1 to 20 in the stall run). Terminate is set on every found return of an occlusion ray.
     - Bits 47:44 are zero. The tag belongs to a ray in flight that intake did not answer as a miss. The slot is below ``NUM_RAYS``, is the one the ray used before and is not held by another ray in flight. The index is a leaf of a tile that the ray's mask lets walk, and no leaf is requested twice for one ray, since a replayed node makes no leaf request (tile note, section Restart trail). ``hitJ_ready`` is high in every cycle out of reset.
   * - Register master
     - Four-phase accesses on ``reg_clk``. An access is dropped when ``reg_rst_n`` is seen low.
     - ``csr_ack`` never rises without a request, never falls while the request is high, and is low during register reset. ``csr_rdata`` holds its value while ``csr_ack`` is high. An access that is neither acknowledged nor released within 400 ``reg_clk`` cycles fails.

The bench learns which tile owns every node and leaf by walking each tile's subtree once from ``SCENE_BASE + k``. Node requests are attributed to tiles this way, and the per-tile figures below come from it. Before a run starts it also checks that every ray's expected result in ``rays.hex`` is the nearest of its own hit records, which catches a misread file.

For the ``SCENE_BASE`` test, the cache also holds a second copy of the scene 0x40000 node indices above the set. It serves that copy with every child base moved by the same amount, and the intersection unit maps the leaf indices back. Each ray is checked against the copy that it was accepted with.

Result rules
------------

Every accepted ray must give exactly one result, except the rays lost to a core reset. A second result, or a result for a tag that is not in flight, fails.

- A ray that intake answers as a miss (NaN fields, infinite origin or direction, t_min greater than t_max) must return ``7F800000`` and ``FFFFFFFF``.
- A ray that no terminate ended must return exactly the nearest of its hit records, ties to the lower primitive index. With a tile masked off, the records on that tile's leaves are left out.
- An occlusion ray whose walk received a found return must return one of the hits that the bench returned to it. With no found return it must return the nearest record, which is a miss only when the ray has no record.

Exact walks
-----------

In the ``exact`` run the intersection units answer every leaf request with found clear, so no bound moves and the walk of every tile is fixed by the slab test, the child order, the short stack and the restart trail. ``walks.hex`` of the ``faces``, ``far``, ``pops``, ``trail``, ``stack``, ``bounds``, ``saturation`` and ``exact`` sets gives each tile's node and leaf requests for each ray, and the bench compares every request with it in order. A tile's requests are told apart by index, since each subtree has its own nodes and leaves. When the ray's result arrives, each tile must have made exactly its listed requests and the result must be a miss. ``NODE_COUNT`` and ``RESTART_COUNT`` are read after every eight rays and must equal the node returns taken and the restarts of the listed walks.

- The ``faces`` rays walk first, one at a time. Their pairs on the faces of the root children test the slab's decisions against the bit-exact definition on every tile, child position and axis, and the last twelve rays do the same for a near plane at the top of the window. The next ray is offered once every request of the walk before it has been seen and all its nodes have returned, which saves the wait for the result. That result is still checked, and a later leaf request of the finished walk fails.
- The ``far`` rays follow in the same way. Each has a small direction component on one axis and starts off a root child on that axis, with the exponent y of the small-axis term Z (slab note, section Bases and widening) at -11, where Z must be 1. Half of them start beyond the whole root, so that the difference sets the window position, and half beside the child within the root's grid, so that the grid step does. A term that grew with y would saturate and accept the child. There is one ray for every tile and axis on each path, 48 in all.
- The ``pops`` rays then walk alone, with ``culls.hex`` naming for each ray a tile, a step of its walk, a bound and a node. At that step the node has no child within the bound and the pop select chooses a stack entry. The ray's first leaf request is held, and it is returned found, at a distance whose code is the bound, in the cycle after the node of that step returns. Counting from the node return, the pop select chooses in the fourth and fifth cycles after it and the child sort uses the choice in the sixth, and the return culls at the end of the fifth. The bound culls the chosen entry and keeps another, so the walk must restart from its trail and still request the named node. The walk then leaves its list, so only that request is checked, with the result and ``RESTART_COUNT``, which is read after every ray. None of these rays overflows, so a restart shows that the pop was lost. The set has two such rays for every tile but tile 6, which has one, and a last ray with hit records, walked without a timed return. The run fails unless at least half of the 15 rays had their return timed and restarted. At seeds 1 to 7 and 19, 12 of them do. The other three had no leaf request before that step, and their return leaves when the walk is complete.
- The ``trail`` rays follow in the same way, the second of them above one filler, in slot 1. Their subtrees are 16 levels deep, and each tile restarts from every trail level that an overflow can leave open, so every replay depth of the restart trail is compared with the list.
- The ``stack`` rays follow. Their walks push two entries below a deeper and a shallower stored entry that sit against their walk order, where the four entries fit and nothing may be dropped.
- The ``bounds`` rays follow, each alone in the slot of its number. The ray's first leaf request is held and returned found at the distance of its bound, in the cycle after every tile has made the request of the ray's step. The return culls five cycles later, after the commit of the step before and before any node of that step comes back, so the walks follow the model's bounded walks in ``walks.hex`` request for request, with ``RESTART_COUNT``. The node ports are always ready for these rays, so that the tiles make that request within a cycle or two of each other.
- The ``saturation`` rays follow in the same way, the second of them above one filler and the fifth above two. They lie outside the conservative bounds of the interface note, and the slab saturates their distance codes low and high (cases note, section Sets), so the walks compare the saturated codes with the model in every tile.
- The ``exact`` rays follow, also one at a time. Slots are taken lowest first, so every third ray is preceded by one to seven filler rays, accepted with ``SCENE_MASK`` clear and their results held. The fillers hold the lower slots and the walked ray takes the next one, so the overflows and restarts are seen in all eight slots.
- Node requests are accepted 70% of the time and each leaf port is ready 45% of the time, so contexts wait for the request register and leaves queue at the arbiter.
- The leaf arbiter must serve the tiles round robin. A tile's next leaf is taken to be waiting at the arbiter from 32 cycles after the return of the node that requests it, and 8 cycles after the tile's previous leaf was taken. A tile that the arbiter takes twice, while another tile had been waiting for at least 4 cycles before the first of those takes and has not been taken since, fails. The margins come from the unit itself: on an earlier version of the sets the check failed at seed 1 with 20 cycles and passed with 24, and on the present sets it failed once at seed 19 with 28 cycles and no 4-cycle lead. Both seeds pass with the values above, and so do seeds 1 to 7 with the present sets and bench.
- Lane tests use the eight pair rays of ``exact``, with the leaf ports ready 25% of the time so that a ray's requests soon use both ports. A ray alone has its first leaf request held on one port and its next request on the other port held too. Both are then returned in the same cycle, distance 0 on one port and 9.5 on the other. Two rays are treated the same way, one held return each, both at distance 0. Every stack entry is then above the bound, so no node request may follow more than 16 cycles after the returns, and each result must be the hit at distance 0. Fillers move these rays through all eight slots. The run fails unless at least half of the single rays and of the pairs had their returns in one cycle.
- One lane alone is tested with the rays of ``lanes``, once in every slot on each hit port, with the leaf ports always ready. The first leaf request that a ray makes on the chosen port, which is a floor leaf requested at a root, is returned found at distance 0 in the next cycle, and every other return is found clear. The bound of that lane alone culls every stack entry and every child in every tile, so the same 16-cycle rule applies. In the pair rays of ``exact`` the first leaf request comes near the end of every walk, so a lane alone there changes nothing that the ports show. The run fails unless all 16 returns were made.
- The round robin of a tile's waiting contexts is tested twice with the rays of ``lanes``, with every ray in its own copy of the scene (``SCENE_BASE`` 0x800 apart) so that a node request names its slot. Eight rays take slots 0 to 7 in order, with ``SCENE_MASK`` 0x55 and then 0xAA, so that one tile of every port walks and its eight roots fit the port's eight outstanding requests. The cache returns nothing until all 32 roots have been requested, so each walking tile picks its contexts 0 to 7 in turn. The cache then stops taking requests and returns the roots. The first next nodes go straight to the registers on the way to the cache, in slot order, and the others wait. Once the cache takes requests again, the turn after context 7 wraps to the lowest waiting context, so each walking tile's next eight requests must come in ascending slot order.
- The ``ties`` rays follow the turn tests, each alone in the slot of its number as the ``bounds`` rays are, on the ``bounds`` hierarchy. Their bound is the code of a stored entry (``823F``), which is odd. The entry ties with the bound and must be kept, while a bound one code lower would cull it. The held return is the ray's first leaf request on leaf port 1, so it comes back on hit port 1 and reaches the tiles on bound lane 1 alone. The run fails unless both returns were held and sent in time. ``RESTART_COUNT`` is read before these rays and taken as the new base, because the lane tests restart wherever their cull takes a chosen pop, and no list gives those restarts.
- The ``inside`` rays come last, one at a time without fillers. Each starts, at its t_min, inside a child of every tile's root and past the child's near plane on one axis, so the child's entry is t_min and not the plane's code. Along x the next sibling's entry lies between t_min and the two codes ORed together, so the order of the two children rests on the maximum alone. Along y and z, t_max lies there instead, and the child must still be entered. Every axis starts once in every child position.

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
   * - ``exact``
     - faces, far, pops, trail, stack, bounds, saturation, exact, lanes, ties, inside
     - The walks above, the lost pops, the leaf arbiter's order, the lane tests and the counters. With ``+seed=19`` it takes 95,615 cycles.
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
     - The steady-state window of the figures above.
   * - ``peak_from_ns``, ``peak_to_ns``
     - The peak window, for the peak power. See below.
   * - ``peak_cycles``, ``peak_node_returns_per_cycle``, ``peak_culling_hits``
     - Its length, its node returns per cycle (4.0 by its definition) and the found hit returns in it that lowered their ray's bound
   * - ``cycles``
     - Length of the whole run.

The specification's peak load is the sustained workload's busiest window, in which every node port returns a node each cycle while hits keep culling. The workload run therefore looks, in every cycle from its first ray to its end, for stretches of cycles in which all four node ports return a node. A stretch counts only when it holds at least one culling hit return, that is a found return whose distance is nearer than every earlier found return of its ray. Such a return lowers the ray's bound in every tile, which then drops the stack entries beyond it. A return with found clear, or one behind a nearer hit, moves no bound. The peak window is the longest such stretch, the first one on a tie, from the clock edge before its first cycle to the edge of its last. The run fails when it is shorter than 100 cycles, so that the power check never reads a window below full rate without notice.

At ``+period_ns=1.176`` the window is 366.912 ns to 486.864 ns, cycles 313 to 414 of the run: 102 cycles, 408 node returns (4.0 per cycle) and one culling hit return. It lies in the start of the run, when the first nine rays walk together, before the steady-state window opens. No stretch of the steady state is as long. There the longest is 92 cycles, with three culling hit returns, and eleven others last 63 to 74 cycles. The run is exact in every simulator, so a rerun gives the same window.

Peak activity
-------------

The hand-off view of that window is the switching activity of ``rtu_top`` in it, written by ``make peak-activity`` (``tests/activity/activity.mk``) to ``build/handoff/rtu_top_peak.vcd``. The bench writes no file, so a small harness (``tests/activity/peak_trace.sv``) holds the bench and dumps ``dut`` only from ``+trace_from_ns`` to ``+trace_to_ns``. The target runs the workload in the four-state simulator twice. The first run gives the window, and the second dumps it, arrays included. ``tests/activity/peak_window.py`` reads the window from the run's output and fails when a figure is missing, the run did not pass or the two runs disagree. It also fails when the window is below 4.0 node returns per cycle or holds no culling hit return. It then cuts the dump at the window's end, checks that it starts at the window's first edge, and writes the window's times, length, node returns per cycle and culling hit returns as a comment at the head of the dump and as a one-line summary beside it (``rtu_top_peak.txt``). Before that, the target checks that the reader rejects ``tests/activity/no_window.log``, the output of a workload run without the window figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Window
     - 366.912 ns to 486.864 ns (102 cycles)
   * - Signals
     - 29,068 (295,777 bits)
   * - File
     - 7.2 MB
   * - Run time
     - 24 s for both runs

Mutants
-------

The sign-off mutant check draws 30 general mutants and 20 in control logic at each level. At the top a mutant lies in one instance, so a fault of a tile sits in one tile and often in one slot. The tile's draw mutates the tile's module, which every tile instance of this bench then carries. The draws stayed the same from the bench's first mutant run up to release 1.5, and were run with each version of the bench in the table.

.. list-table::
   :header-rows: 1

   * - Bench
     - Top, general (needs 26)
     - Top, control (needs 14)
     - Tile, general
     - Tile, control
   * - Ten runs, before the ``exact`` run
     - 20 of 30
     - 15 of 20
     - 24 of 30
     - 17 of 20
   * - With the ``exact`` run and ``exact`` set, before the ``faces`` set
     - 24 of 30
     - 17 of 20
     -
     -
   * - With the ``exact`` run on both sets
     - 25 of 30
     - 17 of 20
     - 27 of 30
     - 18 of 20
   * - With the ``far`` and ``pops`` sets and no leaf requested twice
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - With the ``trail``, ``stack``, ``bounds`` and ``lanes`` sets, the window-top ``faces`` rays and the turn test, as committed
     - 28 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20
   * - With the ``ties`` and ``inside`` sets, on the release 1.5 RTL and its draw
     - 28 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20

One general mutant of the top's draw is proved equivalent in every run from the second on. The last runs gave 98.7% of the top's lines and 96.9% of its branches covered, and 98.5% and 95.9% of the tile's, as before the new tests. The sign-off's bench time (``rtl_simulation_s``) was 23.0 s at the top and 26.7 s at the tile, against 23.2 s and 21.1 s for the same check before the new tests, on one machine under a changing load. The ``exact`` run went from 74,442 to 91,742 cycles, 23% more, and its time from 10.6 s to 9.5 s at the top and from 7.5 s to 11.6 s at the tile, so the load moves these figures by more than the new tests do.

Each of the last tests was written for a survivor of the draw and caught it:

- ``rtu_short_stack.sv:298`` (tile), the replay through child level 14 taking rank 0 instead of the trail's rank. Only a restart from level 14 or deeper reaches it, which needs subtrees 16 levels deep. The ``trail`` walks restart there in every tile and now differ from their lists.
- ``rtu_ray_table.sv:162`` (top, tile 5, slot 5), lane 0 never lowering the slot's bound register. The lane still culls the stack, so the stale bound shows only in a node that is tested after the return. On the pair rays of ``exact`` the first leaf request comes near the end of every walk, which is why a lone return there showed nothing. The ``lanes`` rays request a leaf at the root, and the walk of tile 5 goes on past the 16 cycles.
- ``rtu_short_stack.sv:147`` (top, tile 4), one step of the overflow victim's rank with bit 0 stuck at 1. It drops the entry in position 2 when a push of two takes positions 0 and 1 and the entry in position 3 is deeper than it, even though the four entries fit. The ``stack`` hierarchy builds exactly that arrangement, and the walk restarts where it must not.
- ``rtu_slab_length.sv:19`` (tile), bit 14 dropped from one group of the leading-one count of child 2's near plane on x. A plane distance of bit length 15 with bits 13 and 12 clear then gets a far lower code. No set placed a plane there, and the last twelve ``faces`` rays do, one of them on that plane, where the child's hit turns on it.
- ``rtu_short_stack.sv:308`` (tile), the trail search taking level 5 although it lies below the current depth. A stale entry that is not last needs a bound that culls the rest of its level while a shallower entry survives. The first ``bounds`` ray does that, and its walk then restarts once more than its list.
- ``rtu_tile_sched.sv:137`` (tile), bit 1 of the scheduler's last picked context stuck at 0. The turn after context 6 or 7 then starts too low. The turn test stalls the cache after every context has been picked in order, and the waiting contexts come out of order.

Release 1.5 put the tile's pipeline and lane registers behind clock gates. On that RTL the draw held one more survivor at each level, and the bench as it stood caught 27 of 30 and 19 of 20 mutants at the top and 29 of 30 and 19 of 20 at the tile. The ``ties`` and ``inside`` rays were written for the two new survivors and catch them (run mutants-5):

- ``rtu_tile.sv:125`` (tile), bit 0 of bound lane 1's value register stuck at 0. Every tile then takes an odd bound from hit port 1 one code too low, and culls an entry that ties with it. The ``bounds`` rays return on whichever port made the first leaf request, and none of them has an entry at its bound. The ``ties`` walks lose P1 and leave their lists at node request 7 in every tile.
- ``rtu_slab.sv:257`` (top, tile 1), child 3's entry maximum letting the x plane win when t_min lies above it, so that the entry takes the two codes ORed together. Of the earlier sets only four ``edge`` rays have a t_min above 0, and a copy of the model's slab with this fault walks every earlier ray as the design does. In the ``inside`` ray that starts in child 3 along -x, tile 1 then finds D's entry past its exit and walks C, B and A without it.

In that run the sign-off's bench time was 17.6 s at the top and 17.7 s at the tile, against 16.3 s at the top before them, and the ``exact`` run at the top took 7.3 s against 7.0 s for 2% more cycles. Coverage after them was 98.59% of the top's lines and 96.11% of its branches, and 98.26% and 94.50% of the tile's, as in release 1.5.

These survive, with the reason:

- ``rtu_short_stack.sv:102`` (top, tile 5), the walk order of two entries of one level decided by position instead of rank, in the compare of the entries in positions 0 and 2 that counts toward the eviction rank of position 2. Entries of one level are the children of one node, written in one commit in push order, which is rank order, into free positions taken in order. A restart's replay pushes into an empty stack. Their positions therefore always follow their ranks, and no walk can tell the two rules apart. The formal proof below shows this for the stack under two conditions on its pushes, one of them proved as well.
- ``rtu_short_stack.sv:255`` (top, tile 4, slot 1), bit 1 of the rank written to trail level 15 stuck at 1. Level 15 is read only when a walk restarts from it, and its entries are the deepest, so no overflow ever drops one and only a bound can leave it open. The restart writes the advanced rank through the same fault, so from rank 1 and 2 it enters the same child as the design, and from rank 0 it enters child 3 where the design enters child 1. Both lie beyond the bound that culled child 1, so the walk prunes either way. The ``bounds`` rays restart from level 15 at ranks 1 and 2 and pass with this mutant, as they must. The argument holds only because the cache returns the same node for the same index, a subtree is at most 16 levels deep and a ray's bound never rises. It has not been proved.
- ``rtu_node_port.sv:80`` (top, node port 2), the request index register loading while nothing is pushed. It changes ``node2_req_index`` only while ``node2_req_valid`` is low, when the interface gives the index no meaning, so no test from the interface can see it.
- ``rtu_slab.sv:30`` (tile), the slab's valid pipeline without its reset. The pipeline is fed only from the tile's node input valid, which is reset, so four edges of any reset fill it with zeros, and its output register is reset as well. A core reset of the minimum length holds the tile in reset for 16 cycles or more, four times what the pipeline needs, so the slab's ``out_valid`` never differs, as the proof below shows. The payload does differ, so the earlier reason (no output can differ, even in reset) was wrong. A reset that meets a node in the slab's first stages stops that node after one edge in the design, while the mutant clocks it on through the later stages for three more edges. During and after the reset the child sort turns the slab's payload into the scheduler's candidate index, which ``node_req_index`` takes whenever ``node_req_valid`` is low. The mutant therefore changes ``node_req_index`` only while ``node_req_valid`` is low, and, as for the node port mutant, no test from the interface can see it. At the top the difference stops at the node ports, which load an index only with a push.

Proofs
~~~~~~

Each proof takes the mutant as ``scripts/mutate.py`` makes it from the frozen RTL, in a copy under ``build/mutants``, and ``make mutant-proofs`` runs them all. It fails unless every one is proved. A failed, undecided or timed-out proof fails the goal. Given the observable mutants of ``tests/cases/mutants_observable`` in their place (``MUTANT_LIST``), both mutant proofs fail (run mutants-6).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Claim
     - Assumed
     - Tool
     - Time
     - Result
   * - ``rtu_slab.sv:30`` (tile, control draw 97)
     - The slab's ``out_valid`` is the same for the mutant and the design in every cycle after the first reset.
     - The slab behind the tile's node valid register, reset by the same reset (``tests/mutants/slab_feed.sv``). Every reset lasts at least 16 cycles, however short the pulse. ``scan_en`` low. Payload not compared.
     - Equivalence checker, one-way from reset, with the mutant synthesized and its netlist first proved equal to the mutated RTL
     - 2 s and 3 s
     - Proved. With resets stretched to 3 cycles the checker finds a difference, and with 4 it proves the claim.
   * - ``rtu_short_stack.sv:102`` (top, draw 23), with the condition on line 101 stuck at 0 in all twelve compares of the eviction rank
     - The stack and its mutant, given the same inputs and the same power-up state, keep the same outputs and state in every cycle. In every state reached, valid entries of one level of a slot lie in rank order by position.
     - A reset before the first edge. ``scan_en`` low. The kit's clock gate read as a latch and an AND (``tests/mutants/clock_gate_cell.sv``). A push commit carries ranks that rise in push order. A push goes to a level that holds no valid entry of its slot.
     - Formal tool (k-induction, ``tests/mutants/stack_walk_order.sby``)
     - 155 s, 262 s on one core
     - Proved under the two conditions on pushes.
   * - None, the condition on ranks above
     - The child sort's commit registers hold pushes whose ranks rise in push order, for any inputs.
     - Nothing beyond the first edge.
     - Formal tool (k-induction, ``tests/mutants/push_ranks.sby``)
     - 2 s
     - Proved.

The stack proof covers the drawn mutant, which changes one of the twelve compares. The proof shows that entries of one level lie in rank order in every state of the design that is reached, and in such a state no compare can change its result.

The condition that a push goes to a level with no valid entry of its slot is not proved. It rests on the walk: a node pushes one level below itself, every valid entry of the slot lies at most at the node's own level, and the tile has one node of a slot in flight at a time. A proof of it needs the whole tile with its scheduler and pop select.

The run times are from run mutants-6, ``make mutant-proofs MUTANT_RUN_ON="taskset -c 5-6" MUTANT_THREADS=2 -j 2`` on two cores of a shared machine, and again with ``-j 1`` on one core. The slab job on the slab's whole output, payload included, found the difference described above in 34 s. With the payload compared only while ``out_valid`` is high, the checker found no relation between the registers in 1,123 s and gave no answer, so that claim rests on the argument alone.

Coverage
--------

The sign-off's coverage check counts the lines and branches that the eleven runs reach, in ``rtu_tb.dut.u_tile0`` for the tile and over every instance for the top. Release 1.5 lost the saturation branches of the slab's code limits (``under_to`` in ``rtu_slab_axis`` and the low code in ``rtu_slab_plane``), which the bench had reached only while the slab worked on its registers' start values. Rays and scenes within the conservative bounds of the interface note do not saturate by the derivation of the slab note, which no run or proof confirms. Rays and scenes beyond those bounds are still legal at the ports, and the ``saturation`` set walks some of them in the ``exact`` run. It reaches every arm of both limits and every saturated code, on the near and the far side, and in the model a wrong saturated code changes one of its walks. It also reaches a step of zero, where the difference places the window more than 11 bits above the grid step, the shifted cancellation term and the intake's subnormal reciprocals, which no other set did.

We ran ``signoff run signoff/rtu_tile.toml --only design,bench,coverage -j 2`` and the same for ``rtu_top`` on commit 781ba32 (release 1.5) and on commit 65b9dd9 (run coverage-1):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.4
     - Release 1.5
     - With the ``saturation`` set
   * - Tile, lines
     - 98.55%
     - 98.26% (677 of 689)
     - 98.84% (681 of 689)
   * - Tile, branches
     - 95.93%
     - 94.50% (275 of 291)
     - 98.97% (288 of 291)
   * - Top, lines
     - 98.75%
     - 98.59% (1,260 of 1,278)
     - 99.37% (1,268 of 1,276)
   * - Top, branches
     - 96.88%
     - 96.11% (519 of 540)
     - 99.07% (534 of 539)

The top's last figures leave out the intake's case default (``rtu_ray_intake.sv:253``). The intake's state register holds one of its five named states from reset on, for every input, so the default is never taken. ``make formal`` proves this by k-induction on the intake alone with every input free (``tests/formal/intake_state.sby``), and fails unless the proof passes and the same harness with a property that the design breaks ends in a counterexample. With the default counted, the top has 99.22% of its lines and 98.89% of its branches.

These points are not reached:

- A parked leaf or node request of a walk that a terminate stops while the tile's output to the port is stalled (``rtu_leaf_queue.sv:222``, ``rtu_tile_sched.sv:133`` and ``203``). The ports can cause it, but no run stops a ray while a tile holds a second request of it behind a stalled one.
- At the top, the register port waiting for the last acknowledge to fall (``rtu_csr.sv:151``), which needs a new access to a core register before the acknowledge of the previous one has crossed back.
- At the top, the configuration registers holding while their clock gate is open without a write (``rtu_csr.sv:268``). Only the scan enable opens the gate that way, and the bench holds it low.

What the bench does not check
-----------------------------

- The outcome of a counter write that meets a count in the same cycle. The cycle in which the core performs a write cannot be seen at the ports, so the bench checks only that the value read lies between the written value and that value plus the events since the write started.
- The slab test's rounding outside the ``exact`` run. There the walks are compared with the bit-exact slab of the model, so a box accepted or rejected differently shows as a request that differs from the list. In the other runs a box test that is too wide shows only as extra node requests within the right subtree, which are legal, and only a lost hit fails.
- Latency of ``STATUS.CORE_RESET`` against the interface's 4 ``reg_clk`` cycles. The bench only requires that it reads 1 at some time during a minimum-length core reset and 0 afterwards. The ``csr_status`` unit harness reads it at the first access after a register reset, during a long core reset and after one.
- The node ports' alternation between their two tiles. The leaf arbiter's order is checked only in the ``exact`` run, where the bench knows which tiles have a leaf waiting.
- A pop whose entry a cull removes between choice and use, outside the ``pops`` rays. Its timing there follows from the tile pipeline of the tile note, and ``RESTART_COUNT`` shows that it was met.
- Scan, which a separate shift simulation covers.
