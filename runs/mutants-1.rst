Run mutants-1: first mutant and coverage check
==============================================

The first sign-off run of the mutant and coverage checks on both levels, once all ten bench runs passed (commit 8b00fc1, the top's ``csr_ack`` change aside). Command: ``signoff run signoff/LEVEL.toml --only coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught, all
     - Mutants caught, control
     - Time
   * - rtu_top
     - 98.7%
     - 96.5%
     - 20 of 30 (66.7%, at least 85% needed)
     - 15 of 20 (75%)
     - 184 s and 654 s
   * - rtu_tile
     - passed
     - passed
     - 24 of 30 (80%)
     - 17 of 20 (85%)
     - 159 s and 261 s

Coverage passes at both levels. The general mutant draw fails at both.

The survivors fall in three groups:

- Slab arithmetic (``rtu_slab_axis.sv``, ``rtu_slab_plane.sv``, ``rtu_slab_length.sv``, ``rtu_slab.sv``) and the reciprocal's end of iteration (``rtu_recip.sv``). A changed bit moves a box edge or a reciprocal slightly. The bench checks only the nearest hit, which survives as long as the box still holds it, so most such faults cost only false visits.
- Stack order, rank, last bit and trail order (``rtu_short_stack.sv``), and the restart decision (``rtu_child_sort.sv``). A wrong order still visits every leaf, only in another order.
- Control: bound lowering with two lanes (``rtu_ray_table.sv``), the leaf arbiter's output register and rotation (``rtu_leaf_arb.sv``), the node port's request register loading while it holds a request (``rtu_node_port.sv``), and the scheduler's pick (``rtu_tile_sched.sv``).

Diagnosis: the bench compares results and protocol counts, not the order of the walk or the stability of a held request. The fix is better tests, not changes to the design: handshake stability on every output port, and a run in which one ray at a time is walked with no hits, so that each tile's sequence of node and leaf requests is fully determined by the bit-exact slab, the child order, the stack and the trail, and is compared with the reference model's sequence. The rows ``rtu_top:mutants:all`` and ``rtu_tile:mutants:all`` stand in ``signoff/pending`` until a later run catches enough.
