Run mutants-5: tests for the survivors of release 1.5
=====================================================

Release 1.5 put the tile's pipeline and lane registers behind clock gates, and on that RTL each level's draw held one survivor more than in run mutants-4. Both new survivors are draw number 11 of their level. Each was judged from the RTL and got a case set that the ``exact`` run walks at its end, compared with the model's walks request for request. The design and the draw were not changed.

Command, before the new tests (commit 781ba32) and after them (commit 5e691fc), on cores 2 to 4 of one machine:

::

   taskset -c 2-4 signoff run signoff/rtu_tile.toml --only design,bench,mutants -j 3 --out build/signoff/mut-tile
   taskset -c 2-4 signoff run signoff/rtu_top.toml --only design,bench,mutants -j 3 --out build/signoff/mut-top

Coverage after them, into ``build/signoff/cov-tile`` and ``cov-top``:

::

   taskset -c 2-4 signoff run signoff/rtu_tile.toml --only design,coverage -j 3 --out build/signoff/cov-tile
   taskset -c 2-4 signoff run signoff/rtu_top.toml --only design,coverage -j 3 --out build/signoff/cov-top

Lines of the mutant reports before the new tests:

::

   rtu_tile  PASS  mutants      2 of 2 items passed, 380 s
             note: survivor 11 (all): rtl/rtu_tile.sv:125: g_lane[1].row_value[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 16)
             note: survivor 97 (control): rtl/rtu_slab.sv:30: u_child_sort.rst_n stuck at 1 ...
   rtu_top   PASS  mutants      2 of 2 items passed, 1416 s
             note: survivor 11 (all): rtl/rtu_slab.sv:257: bit 0 of a constant inverted in 'near_wins[k][i] = 1'b0;', in the logic of u_tile1.u_slab.near_wins
             note: survivor 23 (all): rtl/rtu_short_stack.sv:102: 'order_a != order_b' stuck at 0 ...
             note: survivor 27 (all): rtl/rtu_short_stack.sv:255: u_tile4.u_child_sort.commit_trail_order[1] stuck at 1 ...
             note: survivor 107 (control): rtl/rtu_node_port.sv:80: u_node_port2.push stuck at 1 ...

And after them:

::

   rtu_tile  PASS  mutants      2 of 2 items passed, 428 s
             note: survivor 97 (control): rtl/rtu_slab.sv:30: u_child_sort.rst_n stuck at 1 ...
   rtu_top   PASS  mutants      2 of 2 items passed, 1071 s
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
     - 19 of 20
     - 19 of 20
   * - Tile, general mutants caught
     - 29 of 30
     - 30 of 30
   * - Tile, control mutants caught
     - 19 of 20
     - 19 of 20
   * - Top coverage, lines and branches
     - 98.59%, 96.11% (release-1.5)
     - 98.59%, 96.11%
   * - Tile coverage, lines and branches
     - 98.26%, 94.50% (release-1.5)
     - 98.26%, 94.50%
   * - Bench time, top (``rtl_simulation_s``)
     - 16.3 s
     - 17.6 s
   * - Bench time, tile (``rtl_simulation_s``)
     - not kept
     - 17.7 s
   * - ``exact`` run at seed 19
     - 91,742 cycles
     - 93,693 cycles

Both bench times stay below the 40 s that the sign-off asks for. The machine's load changed between the runs, and the ``exact`` run at the top took 7.0 s before and 7.3 s after.

Newly caught, each by the test written for it:

- ``rtu_tile.sv:125`` (tile), bit 0 of bound lane 1's value register stuck at 0, so that every tile takes an odd bound from hit port 1 one code too low. The ``ties`` rays hold their first leaf request on leaf port 1 and return it at a bound equal to the odd entry code of P1 (``823F``), which must survive. With the mutant the walks leave their lists at node request 7 in every tile:

  ::

     ERROR cycle 91838: exact ray 0 tile 0: node request 7 is 00000049, expected 0000004c

- ``rtu_slab.sv:257`` (top, tile 1). The mutated constant is the one of ``j = 3``, ``i = 0`` and child 3 (traced through the mutated netlist to the compare of t_min with the x plane and to bits 63 to 48 of the entry bus). Child 3's x plane then also wins the maximum when t_min lies above it, and the entry takes the two codes ORed together. Of the earlier sets only four ``edge`` rays have a t_min above 0, and a copy of the model's slab with this fault walked every earlier ray as the design does. The ``inside`` ray that starts in child 3 along -x loses that child in tile 1:

  ::

     ERROR cycle 92741: exact ray 3 tile 1: node request 1 is 00000012, expected 00000013

The first bench with these sets failed without any mutant, on ``RESTART_COUNT`` read after the ``ties`` rays (1,689 against 1,685 listed). The four restarts came from the lane tests before them, whose cull takes chosen pops and which no list gives. The count had never been compared after them. The bench now takes the count afresh before the ``ties`` rays.

With no mutant the ``exact`` run passes at seeds 1 to 7 and 19 in Verilator, and at seed 19 in the four-state simulator, in 93,693 cycles as in Verilator.

Survivors left, as argued in the testbench note: ``rtu_short_stack.sv:102``, ``rtu_short_stack.sv:255`` and ``rtu_node_port.sv:80`` at the top, and ``rtu_slab.sv:30`` at the tile (line 29 before release 1.5).

Not run: the gate-level bench runs, the flow and every other sign-off check, since no RTL or constraint changed. The model's and scripts' tests (``python3 -m pytest model scripts``, 162 passed) were run on commit 5e691fc. ``make ci`` as a whole and the unit tests were not.
