Run mutants-4: tests for the survivors at both levels
=====================================================

Run mutants-3 left five survivors of the top's draw, and the tile's draw left five that had not been analysed, since both met their bars. Each was judged from the tile, slab and interface notes. Seven could be told apart at the ports under legal stimulus and got a test, written as a case set or a run step of the bench. The other three at the top and one at the tile cannot change an output, and the testbench note gives the reasons.

Command, before the new tests (commit 6b540ff) and after them (commit 9ad8edd), on cores 3 to 6 of one machine:

::

   make bench-rtu_tile BENCH_CORES=3-6 BENCH_THREADS=4
   make bench-rtu_top BENCH_CORES=3-6 BENCH_THREADS=4

Each runs ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4`` into ``build/signoff/ci-LEVEL``. Lines of the last reports:

::

   rtu_tile  PASS  mutants      2 of 2 items passed, 2228 s
             note: survivor 97 (control): rtl/rtu_slab.sv:29: u_child_sort.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_slab.valid_pipe
   rtu_top   PASS  mutants      2 of 2 items passed, 2992 s
             note: survivor 23 (all): rtl/rtu_short_stack.sv:102: 'order_a != order_b' stuck at 0 ...
             note: survivor 27 (all): rtl/rtu_short_stack.sv:255: u_tile4.u_child_sort.commit_trail_order[1] stuck at 1 ...
             note: survivor 107 (control): rtl/rtu_node_port.sv:80: u_node_port2.push stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top, general mutants caught (needs 26)
     - 27 of 30 (one proved equivalent)
     - 28 of 30 (one proved equivalent)
   * - Top, control mutants caught (needs 14)
     - 18 of 20
     - 19 of 20
   * - Tile, general mutants caught
     - 27 of 30
     - 30 of 30
   * - Tile, control mutants caught
     - 18 of 20
     - 19 of 20
   * - Top coverage, lines and branches
     - 98.75%, 96.88%
     - 98.75%, 96.88%
   * - Tile coverage, lines and branches
     - 98.55%, 95.93%
     - 98.55%, 95.93%
   * - Bench time, top (``rtl_simulation_s``)
     - 23.2 s
     - 23.0 s
   * - Bench time, tile (``rtl_simulation_s``)
     - 21.1 s
     - 26.7 s
   * - ``exact`` run at seed 19
     - 74,442 cycles
     - 91,742 cycles

Both bench times stay below the 40 s that the sign-off asks for. They were taken on a machine whose load changed between the runs: the ``exact`` run took 10.6 s before and 9.5 s after at the top, and 7.5 s before and 11.6 s after at the tile, while its cycles grew by 23%. The earlier records' 38 to 42 s came from a more loaded machine and cannot be compared with these.

Newly caught, each by the test written for it:

- ``rtu_short_stack.sv:298`` (tile), a replay through child level 14 taking rank 0. The ``trail`` set's subtrees are 16 levels deep, and its three rays restart from every trail level 1 to 14 in every tile.
- ``rtu_ray_table.sv:162`` (top, tile 5, slot 5), lane 0 never lowering the bound register. A return at distance 0 on one lane alone, in every slot on both ports, with the ``lanes`` rays, whose first leaf request is made at the root. The same test on the pair rays of ``exact`` passed with the mutant, because their first leaf request comes when the walks are nearly done.
- ``rtu_short_stack.sv:147`` (top, tile 4), one step of the overflow victim's rank. The ``stack`` hierarchy makes a push of two land in positions 0 and 1 below a shallower entry in position 2 and a deeper one in position 3. The mutant drops the entry in position 2, and the walk restarts.
- ``rtu_slab_length.sv:19`` (tile), the leading-one count of child 2's near plane on x. Twelve ``faces`` rays put a near plane at the top of the window, with bit length 15 and the two bits below the leading one clear, on every child position and axis.
- ``rtu_short_stack.sv:308`` (tile), the trail search taking a stale level 5. The first ``bounds`` ray meets a search from depth 4 with a stale level-5 entry that is not last, after one found return culls between two steps.
- ``rtu_tile_sched.sv:137`` (tile), the scheduler's last picked context. The turn test leaves contexts waiting after context 7 was picked last, and the mutant issues them out of order.

A first version of the ``bounds`` set restarted from trail level 15 at ranks 1 and 2 in all eight slots, 17 rays in all, to catch ``rtu_short_stack.sv:255``. It passed with the mutant, and working through the restart showed why: the advanced rank is written through the same fault, so the walk enters the design's child or one that the bound has already culled. The set was cut to one ray per rank, which keeps restarts from level 15 under test at a small cost.

Survivors left:

- ``rtu_short_stack.sv:102`` (top): entries of one level always sit in rank order, so position and rank give the same order.
- ``rtu_short_stack.sv:255`` (top): trail level 15 is read only by a restart from it, which writes the advanced rank through the fault, and the child that it then enters differs from the design's only when both lie beyond the bound.
- ``rtu_node_port.sv:80`` (top): ``node2_req_index`` changes only while ``node2_req_valid`` is low.
- ``rtu_slab.sv:29`` (tile): the slab's valid pipeline is filled with zeros by any reset, since its input is reset, and its output register is reset.

Not run: the gate-level bench runs, the flow and every other sign-off check, since no RTL or constraint changed. The model's and scripts' tests (``python3 -m pytest model scripts``, 146 passed) were run on commit 9ad8edd, but ``make ci`` as a whole and the unit tests were not.
