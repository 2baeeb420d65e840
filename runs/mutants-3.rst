Run mutants-3: mutants after the far and pops sets
==================================================

The bench of run mutants-2 gained two case sets and a check, all written from the specification:

- ``far``: rays that start off a root child on an axis with a small direction component, where that axis's widening term is at its lower limit.
- ``pops``: a found hit returned in the exact cycle after a node comes back, so that the stack entry the tile has just chosen to pop is culled before it is used. The tile must restart and still request a named node. ``RESTART_COUNT`` showed the timing landed for 12 of 15 rays at seeds 1 to 7 and 19.
- No leaf is requested twice for one ray, across restarts too, as the tile note requires.

Command: ``signoff run signoff/rtu_top.toml --only lock,design,bench,mutants -j 3`` and the same for ``signoff/rtu_tile.toml``, on the RTL of commit 6e22b72 (the same draw as mutants-2, with the scan wiring of the top).

.. list-table::
   :header-rows: 1

   * - Level
     - General (26 needed)
     - Control (14 needed)
   * - rtu_top, mutants-2
     - 25 of 30
     - 17 of 20
   * - rtu_top, with far and pops
     - 27 of 30
     - 18 of 20
   * - rtu_tile, with far and pops
     - 27 of 30
     - 18 of 20

Newly caught: ``rtu_slab_axis.sv:199`` (the widening term, by ``far``), ``rtu_child_sort.sv:193`` (the restart after a lost pop, by ``pops``) and ``rtu_tile_sched.sv:168`` (by the no-repeated-leaf check). Coverage on the same bench: top 98.75% of lines and 96.70% of branches, tile 98.55% and 95.93%.

Survivors at the top, each with its reason in the testbench note: three short-stack faults (one cannot be reached because entries of one level are written in rank order, two need stack arrangements that no exact walk gives), the two-lane bound lowering (both lanes of a slot carry the same merged distance, so the other lane masks it), and the node port's request register (it changes ``node2_req_index`` only while its valid is low). The tile's five survivors were not analysed, since the tile meets both bars.

The eleven runs take 42 s together, above the 40 s that the sign-off asks benches to keep to. Both resets now start high and fall at 0.01 ns, which the simulator and the gate-level runs needed (see run tile-s1).
