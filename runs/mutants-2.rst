Run mutants-2: mutants after the exact-walk run
===============================================

The bench of run mutants-1 gained handshake stability checks on ``csr_rdata`` and an eleventh run, ``+test=exact``: rays walk one at a time with every leaf answered as not found, so no bound changes and each tile's sequence of node and leaf requests is fixed by the bit-exact slab, the child order, the stack and the restart trail. The bench compares every tile's sequence with the reference model's. Command: ``signoff run signoff/rtu_top.toml --only mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - Bench
     - General (26 needed)
     - Control (14 needed)
   * - mutants-1
     - 20 of 30
     - 15 of 20
   * - with the exact run
     - 25 of 30
     - 17 of 20

Newly caught: the early-stopping reciprocal, three slab faults, a short-stack last bit and two leaf-arbiter faults. The exact run also showed that the model, not the RTL, was wrong about restarts: the tile's specification pushes nothing above the target level during a replay and keeps the incomplete mark, and the model pushed siblings and cleared the mark. The model now follows the specification and matches the RTL on all 1,297 restarts of the set.

Still surviving, each with its reason in the testbench note: a slab widening term, three stack-order faults that no exact walk distinguishes, the restart decision after a lost pop (it needs a hit in one exact cycle), the bound lowering with two lanes (the lane test always uses hit port 1 for the far hit, a gap of the test), the scheduler's pick and the node port's request register. The general draw stays one short of the bar, and ``rtu_top:mutants:all`` stays in ``signoff/pending``. The tile's draw, rerun with the new bench in a clean-clone CI run (``--only lock,design,bench,mutants -j 3``), now catches 27 of 30 and 18 of 20 (90% each), so its pending row is removed.
