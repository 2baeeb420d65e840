Sizing of NUM_RAYS
==================

``NUM_RAYS`` is the value nearest the planned size among those that reach 3.0 node tests per cycle on the sustained workload. The tile was synthesized at the SS corner with the project's synthesis script at 7 and 8 rays, and the bench ran its sustained workload (``+test=workload``) on the RTL at both sizes. Figures for 6, 9 and 10 rays come from the reference model's throughput estimate alone, which reads about 8% above the RTL at 8 rays.

.. list-table::
   :header-rows: 1

   * - NUM_RAYS
     - Tile cells (synthesis)
     - Tile registers
     - Node tests per cycle
     - Source of the rate
   * - 6
     - not run
     - not run
     - 2.83
     - model estimate
   * - 7
     - 35,966
     - 7,131
     - 2.937
     - bench, workload run (fails the goal)
   * - 8
     - 36,934
     - 7,674
     - 3.203
     - bench, workload run
   * - 9
     - not run
     - not run
     - 3.66
     - model estimate
   * - 10
     - not run
     - not run
     - 3.76
     - model estimate

Every size that reaches 3.0 is above the planned 27,000 instances per tile, so the smallest of them, 8, is the nearest and stays. The top's own logic is 16,982 cells at 8 rays (run top-p1), near its planned 17,000.

The tile is about 37,000 cells, not 27,000, because the slab test alone takes about 21,000. Its size comes from the precision of the reduced arithmetic rather than from timing: at a relaxed 2 ns clock the slab is still 18,000 cells. Only 1,000 cells per slot scale with ``NUM_RAYS``. The planned tile size is therefore corrected to about 37,000 synthesized cells (40,500 placed), and the top's die grows with it (run top-p1). Nothing was padded or cut.

The bench figure at 8 rays was 3.203 for this record. Later changes to the top's RTL raised it to 3.241.
