Run top-r1: top through scan, clock tree, routing and GDS
==========================================================

The top from an empty build folder on the views of the routed tile (run tile-r1, each corner written in a session of its own), with the tiles' chains wired into the test buses in the RTL and the top's own chains stitched after global placement. Commit 8c961d6, eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (own)
     - Area (um2, with tiles)
     - WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Router
   * - placement
     - 34,927
     - 91,700
     - +73.2 / 0 (ideal clocks)
     -
     -
   * - clock tree and repair
     - 44,295
     - 91,525
     - +20.3 / 0
     - +10.0
     -
   * - global route and repair
     - 57,277
     - 92,595
     - +8.6 / 0
     - +10.2
     - 771 tracks of overflow on 0.5% of edges
   * - detailed route, extracted
     - 57,322
     - 92,595
     - +9.0 / 0
     - +10.2
     - 0 violations

Three faults had to be mended before the top reached GDS.

- The router found no access point on 2,313 tile pins (``DRT-0073``): with 200-site channels the tile pitch was 85.05 um, which puts the tiles' M3 and M5 pins off the top's tracks. The channel is now 201 sites, so the pitch (85.104 um) is a multiple of 0.432 um, and every tile pin lies on a track.
- 2,801 end-of-line and short faults remained at the node pins on the notch edges (``Lef58SpacingEndOfLine`` between ``node1_req_valid`` and the notch blockage on M4, and the same on M5 for ports 2 and 3), 17 at intersection pins beside the rails' via stacks on the south edge, and two at the rail ends on M2. The notch blockage now stands 0.2 um off its west edge on M2 and M4 and off its south edge on M5, and the south pins keep 0.3 um clear of every M7 strap's via stack.
- At global route ``scan_in[12]`` to ``u_tile6`` missed by 105.5 ps and ``u_tile7``'s ``scan_out[14]`` by 55 ps: with the ray ports' 530 ps outside share, a test bus that crosses the die from the west edge cannot meet the functional clock. The chains carry nothing in that mode, so their ports now take no outside share in the functional constraints. The test modes keep the tester's budget.

The clock tree reaches the tiles' clock pins at 202 to 260 ps and the top's registers at 438 to 524 ps at SS, because each tile pin carries the tile's own insertion (about 230 ps, from its timing model). The top's insertion delay is therefore about 0.5 ns, well above the 300 ps that the stage budget assumes. Detailed routing cleared the 771 tracks of global overflow, which lie in the band, but the rule to start detailed routing only without overflow was not kept. Of the routed cells, 3,471 are hold buffers, and a chain of nine of them delays ``scan_en`` to every tile, because the flow times the enable against the clock edge with no outside share.

Not run in this record: the whole sign-off (see run top-s1), flat timing and the IR maps on the routed top.
