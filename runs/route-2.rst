Run route-2: the tile outline at 57.5% routed and the top's overflow on the wider die
======================================================================================

The tile's outline is now sized for its routed cells, and the top follows it. Each layout below was built with ``make tile-final top-final`` (eight threads) and measured with ``make tile-utilization`` and ``make routing-overflow``. Overflow is counted in gcell edges over the router's adjusted capacity (a quarter of each layer's tracks held back for detailed routing), in the first global route and as detailed routing starts. No run had an edge over the real capacity, and every run ended with 0 router violations.

Tile outline
------------

The tile was 58.4% utilized at the floorplan and 63.7% routed (run tile-s2), because its width followed the synthesized cells at 58%. The floorplan now multiplies the cell area after the scan swap by the growth to the routed layout (1.087, from the tile with the chains ordered by clock leaf) and sizes the core for 57.5%. The die is rounded to whole steps of 8 sites (0.432 um), and the channels are 200 sites, so every tile pitch keeps the tiles' M3 and M5 pins on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tile-s2)
     - After (commit 7019cb6)
   * - Outline
     - 74.25 x 146.34 um (10,866 um2)
     - 81.216 x 146.34 um (11,885 um2)
   * - Utilization at floorplan, placed, routed
     - 58.4, 60.8, 63.7%
     - 53.3, 55.4, 57.9%
   * - Cells, routed
     - 44,019
     - 42,708
   * - Setup at SS, hold at FF (route stage)
     - +21.1, +10.1 ps
     - +16.8, +10.1 ps

The top's die grows with the tile to 449.28 x 369.36 um (165,946 um2, under the 166,500 um2 ceiling), with 63 bumps on 9 columns. The notch runs from (290.088, 223.02) um to the corner, 35.4% of the width and 39.6% of the height.

Top overflow
------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - First route (tracks)
     - Detailed routing starts (tracks, edges)
   * - top-r5
     - layout of runs top-s6 and top-s7
     - 145
     - 684, 577
   * - top-r6
     - wider tile, 200-site channels
     - 110
     - 121, 84
   * - top-r7
     - south strip of 24 rows (6.48 um)
     - 117
     - 261, 241
   * - top-r8
     - tile's node pins at the east end of its edge
     - 83
     - 262, 245
   * - top-r9
     - scan chains by clock leaf and the designed clock trees merged in
     - 56
     - 1,544, 940
   * - top-r10
     - a whole global route after repair
     - 70
     - 334, 249

In top-r6, 50 of the 121 tracks lay in the 4.32 um strip under the southern tiles, where the 244 intersection wires run from their pins to the channel between ``u_tile5`` and ``u_tile6``. With 24 rows that cluster is gone. The node ports enter the band from the notch, east of every tile but the two beneath it, so the tile's node groups moved from the west to the east end of its edge, which cut the first route's overflow to 83 tracks.

With the merged clock trees, repair on the global routes changed several thousand nets along the tiles' edges, and routed again only where they changed, the band came out 1,544 tracks over. A whole global route of the same repaired layout leaves 334. They lie along the band's tile edges between x = 150 and 260 um, where the node ports' logic sits with its hold buffers: 2,524 of the top's 2,553 hold buffers are on input port paths (``node*_rsp_data`` and ``ray_in_data``, whose minimum input delay is 0 at the mean clock arrival while their registers are clocked 30 to 40 ps later at FF). The map is ``runs/rtu_top-congestion.png``.

Not done
--------

- Detailed routing still starts with overflow at the top, so the row ``overflow`` stays in ``signoff/pending``. A pin-access margin along the tiles' band edges and a lower hold demand on the input ports were not tried.
- The tile's single edge (1 track, reported by the router with usage under capacity) was not traced.
