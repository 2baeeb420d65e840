Targets measured by the project
===============================

Three of the specification's targets lie outside what the sign-off command judges: the static drop of every tile instance across both levels of the grid, the SLVT share at each level and the tile's utilization. Each has a make target with a short script that first rejects a faulty copy of the layout and then writes its figure under ``TARGETS_BUILD`` (``build/targets`` unless set). A figure that cannot be measured, because a file is missing or a line cannot be read, fails its target.

.. list-table::
   :header-rows: 1

   * - Target
     - Make target
     - Limit
     - Figure
   * - IR drop of every tile instance at 1.25 times peak
     - ``ir-maps``
     - 3% of the supply per rail
     - ``ir_maps/summary.txt``, ``summary.csv``, ``maps/*.png``
   * - SLVT share at each level
     - ``slvt-share``
     - 32% of the counted instances
     - ``slvt_share/share.txt``
   * - Tile utilization
     - ``tile-utilization``
     - 58%, held to 57 to 58% routed and 50 to 58% before
     - ``tile_utilization/utilization.txt``

IR maps of the tile instances
-----------------------------

A tile's cells draw their current through two grids in series: the top's grid from the bumps down to the tile's M6 power pins, and the tile's own grid from those pins to its rails. The sign-off command checks each level alone at peak power against its share (2.0% for the top grid, 0.4% in the tile). The IR maps add the two at 1.25 times peak and judge the sum against the specification's 3% per rail, that is 21.0 mV of the 0.7 V typical supply. VDD drop and VSS rise are judged separately.

``make ir-maps`` runs two drop analyses and adds them:

- The top. ``flow/rtu_top/ir.tcl`` runs on the top's database (``TOP_IR_STAGE``, the placed top until a routed one exists), fed at the bumps' pads on M9 from the bump map. Each tile instance draws the tile's peak power times 1.25 and the top's cells draw the estimated density over their area. The analysis reports one voltage for each instance's supply pin, which stands for all of the pin's shapes.
- The tile. ``flow/rtu_tile/ir.tcl`` runs on the routed tile (``build/rtu_tile/route/final.odb``), fed over its M6 pins at the supply, with the tile's peak power times 1.25 shared among its cells. Taps, fillers and end caps draw nothing. The result is the drop at every cell's supply pin.
- The sum. ``scripts/ir_maps.py combine`` bins the tile's map in 1 um squares, keeping the worst pin of each, mirrors it as the instance is placed (``u_tile0`` to ``u_tile2`` are MX) and adds the top's drop at that instance's pins. It names the worst point of every instance and rail, and the worst instance.

The power is taken from the best source at hand, and the summary says which one was used:

1. the top's whole sign-off run, where ``TOP_POWER_RUN`` names it, whose power report gives each tile copy its own power and the top's cells theirs;
2. the tile's own whole sign-off run (``TILE_POWER_RUN``, ``build/signoff/rtu_tile.whole1``), whose ``power_mw`` figure every copy draws, shared among the cells by the run's instance powers where it lists them;
3. the estimate of the note on the top floorplan and power grid, 0.63 W/mm2 over the tile's outline.

The tile's map is computed once and scaled to each copy's power where the copies differ, since the drop of a grid is linear in its current. The two analyses must report the same scale and supply in their logs, or the sum is refused.

Since the top's analysis gives one voltage for all of a tile's pin shapes, the top's drop is taken as even over each tile. The gradient of the top grid across a tile is therefore not in the maps. The tile's own drop (2.6 mV at most) is the same for every copy, so the ranking of the instances follows the top grid.

Before the real maps, the tile analysis runs on a copy of the routed tile whose VDD pin shapes over the southern half are cut (``scripts/tile_faulty_def.py vdd-pins``). The sum must fail exactly the eight VDD rails and pass every VSS rail.

Results
~~~~~~~

The figures below are for the placed top and the routed tile of run ``tile-r1``. Every tile copy draws 9.12 mW, the power of the tile's whole sign-off run on the sustained workload, shared among its cells by their own powers (11.4 mW at 1.25 times). The top's own cells draw the estimated density, so the whole top draws 97.2 mW at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - VDD top (mV)
     - VDD tile (mV)
     - VDD (%)
     - VSS top (mV)
     - VSS tile (mV)
     - VSS (%)
   * - ``u_tile0``
     - MX
     - 3.61
     - 2.48
     - 0.87
     - 5.43
     - 2.57
     - 1.14
   * - ``u_tile1``
     - MX
     - 3.10
     - 2.48
     - 0.80
     - 3.86
     - 2.57
     - 0.92
   * - ``u_tile2``
     - MX
     - 2.53
     - 2.48
     - 0.72
     - 9.81
     - 2.57
     - 1.77
   * - ``u_tile3``
     - R0
     - 2.58
     - 2.48
     - 0.72
     - 8.75
     - 2.57
     - 1.62
   * - ``u_tile4``
     - R0
     - 3.15
     - 2.48
     - 0.80
     - 3.43
     - 2.57
     - 0.86
   * - ``u_tile5``
     - R0
     - 3.73
     - 2.48
     - 0.89
     - 3.10
     - 2.57
     - 0.81
   * - ``u_tile6``
     - R0
     - 3.59
     - 2.48
     - 0.87
     - 2.74
     - 2.57
     - 0.76
   * - ``u_tile7``
     - R0
     - 8.68
     - 2.48
     - 1.59
     - 2.77
     - 2.57
     - 0.76

The worst instance is ``u_tile2`` on VSS, with 12.38 mV or 1.77%, which leaves 41% of the limit. The top grid gives most of it, as its nearest VSS bump column lies 82 um east of the die's west edge. ``u_tile7`` has the worst VDD drop (1.59%), beside the notch. Inside the tile the hot spots are the clock tree's leaf buffers, and the worst pin is that of ``clkbuf_leaf_24_clk``.

The tile's own drop of 2.57 mV at 1.25 times is 2.06 mV (0.29%) at the run's power, within the tile's share of 0.4%. The sign-off run's own ir check gave 1.81 mV on the same layout. The difference has not been traced, since both lie well under the share. The faulty copy failed as intended, with 55 mV of tile drop on VDD. The figures remain estimates until the top is routed and its own sign-off run gives the power of the top's cells.

On the routed and filled top (layout top-r5), with the top's own cells at the 15.680 mW of its whole sign-off run top-s6 and each tile copy at the tile run's 9.361 mW, as that run counts them, run ir-2 gave 1.82% worst (``u_tile2`` on VSS, 12.71 mV), 1.64% worst on VDD (``u_tile7``), and no rail over 3%. The top grid alone gives up to 20.56 mV on VDD under the top's own cells (2.94%), close to the limit; the maps judge only the tiles' rails.

SLVT share
----------

The share is counted over the standard cells that have a Liberty view, by the threshold flavour of the Liberty file that defines each cell. Taps, fillers, decaps and end caps are left out by their LEF class. A hardened tile is a block at the top and counts only at its own level, so the top's figure covers the top's own cells. ``scripts/slvt_share.py`` reads the routed tile (``build/rtu_tile/route/final.def``) and the top (``final.def`` once routed, the placed DEF until then, ``TOP_SLVT_DEF``).

It must first fail a copy of the routed tile in which every second counted cell is swapped for its SLVT twin (``scripts/tile_faulty_def.py slvt``, 50.0%).

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - ``rtu_tile``
     - routed
     - 42,415
     - 26,592
     - 15,823
     - 0
     - 0.0%
   * - ``rtu_top``
     - placed
     - 34,711
     - 29,407
     - 5,304
     - 0
     - 0.0%

Synthesis and the layout steps are given RVT and LVT views only, so the share stays at 0% until SLVT is allowed.

Tile utilization
----------------

``scripts/tile_utilization.py`` measures the tile with the floorplan check's own code, at the floorplan, after placement and after routing. Utilization is the LEF area of every component (cells, taps and end caps) over the area of the rows. The outline is sized for the routed tile at 57.5%, as the floorplan section of the tile implementation flow note derives, so the routed tile is held to the settings' target within their tolerance of 0.5%, that is 57 to 58%. The floorplan and the placement are held to 50 to 58%, from the settings' floor to the same ceiling. Fillers would count as cells, so the routed tile is read after its ECO and before fill (``route/eco.def``), and the filled tile (``final.def``) is the faulty input, which must read 100% and fail.

.. list-table:: Tile utilization (run route-2)
   :header-rows: 1

   * - Stage
     - Components
     - Core (um2)
     - Utilization
     - Band
     - Verdict
   * - floorplan
     - 38,806
     - 11,398
     - 53.3%
     - 50 to 58%
     - pass
   * - placement
     - 41,621
     - 11,398
     - 55.4%
     - 50 to 58%
     - pass
   * - routing, after the ECO, before fill
     - 42,709
     - 11,398
     - 57.9%
     - 57 to 58%
     - pass

Without the taps and end caps, the cell area grows from 6,024 um2 at the floorplan to 6,544 um2 routed, 1.086 times, against the growth of 1.087 that the outline carries. That growth was measured with the scan chains ordered along the clock leaves (run record ``scan-order-1``), which removed 1,075 of the 1,143 hold buffers on scan connections.

Make variables
--------------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``TARGETS_BUILD``
     - ``build/targets``
     - folder of every figure, map and faulty copy
   * - ``TILE_POWER_RUN``
     - ``build/signoff/rtu_tile.whole1``
     - the tile's whole sign-off run, for its power
   * - ``TOP_POWER_RUN``
     - empty
     - the top's whole sign-off run, for each copy's power
   * - ``TOP_IR_STAGE``
     - ``place``
     - the top's database for the drop analysis
   * - ``TOP_SLVT_DEF``
     - the top's ``final.def``, else ``place.def``
     - the top's layout for the SLVT share
