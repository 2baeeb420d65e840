Runs
====

One row per run that decided something. Slack is setup at SS unless noted, hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing
     - tile
     - c2c921f
     - synthesis at 7 and 8 rays
     - -75, -84 (estimates)
     -
     -
     -
     -
     - 5,216, 5,465
   * - tile-p1
     - tile
     - c2c921f
     - placement
     - +30.8
     - 0
     -
     -
     -
     - 6,378
   * - top-p1
     - top
     - 8b00fc1
     - placement
     - -956
     - -956
     -
     -
     -
     - 2,533 (synthesis)
   * - mutants-1
     - both
     - 8b00fc1
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - tile-p2
     - tile
     - 6ab3875
     - placement
     - +29.6
     - 0
     -
     -
     -
     - 6,318
   * - top-p2
     - top
     - 6ab3875
     - placement
     - +73.5
     - 0
     -
     -
     -
     - 4,339 without tiles
   * - tile-r1
     - tile
     - 6ab3875
     - detailed route, GDS
     - +21.1
     - 0
     - +10.1
     - 0
     - 0
     - 6,623
   * - mutants-2
     - both
     - 83b8a68
     - mutants
     -
     -
     -
     -
     -
     -

Pictures: ``rtu_top-place.png`` (run top-p2) and ``rtu_tile-place.png`` (run tile-p2).
