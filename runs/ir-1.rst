Run ir-1: IR maps of the eight tile instances at 1.25 times peak
================================================================

``make ir-maps`` on the placed top of commit 8c961d6 (before the top's clock tree) and the routed tile of run tile-r1, with each tile copy drawing 1.25 times the 9.116 mW of the tile's own sign-off run (tile-s1), spread over its cells by that run's instance report, and the top's cells the estimated density. Every bump is a source over its pad on M9. The top grid's drop at each instance's supply pins is added to the routed tile's own map, placed by the instance's orientation.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst instance
     - Top grid (mV)
     - Tile (mV)
     - Total
   * - VSS
     - ``u_tile2``
     - 9.81
     - 2.57
     - 12.38 mV, 1.77% of 0.7 V
   * - VDD
     - ``u_tile7``
     - not split
     - not split
     - 1.59%

All 16 rails pass the specification's 3%. The faulty copy, a tile with its VDD pins cut over its southern half, failed exactly the eight VDD rails. The top analysis gives one voltage per tile supply pin, so any spread of the top grid's drop across a tile is not in the maps. At 1.0 times, this tile map reads 2.06 mV where the sign-off ir check reads 1.81 mV on the same layout, and the cause was not traced. Not run: the maps on the routed top with each copy's power from the top's own sign-off run.
