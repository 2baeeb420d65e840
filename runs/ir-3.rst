Run ir-3: the band's rail under the notch edge, fed from the elbow alone
=======================================================================

The top's ir check failed (1 of 2 items) in a partial sign-off run on the layout of commit 5a6eac9, at the corrected peak (102.44 mW). In run top-s7 its worst VDD drop, 13.8 mV (1.97%) against the 2.0% limit, had sat at a port buffer beside the notch's south edge at (366.417, 220.59) um.

Cause
-----

The grid's M7 straps end at the rail below the band's second row from the top, 0.78 um short of the blocked notch (a VDD strap at x = 396.9 um runs from y = 0.243 to 222.237 um). The floorplan cut only the band's top row back to the notch's west edge. East of the elbow the rail at y = 222.75 um between the two top rows therefore had no via stack, and its cells drew their current along M1 and M2 from the elbow at x = 288.9 um, up to 160 um away. The node ports' input buffers stand in that row, beside their pins.

Fix
---

The band's second row is cut back to the notch's west edge as well (commit 6b540ff). Every remaining row rail east of the elbow now meets the M7 straps.

Estimate
--------

A scratch copy of the top was placed on the tile's placed views, and the flow's drop analysis (``flow/rtu_top/ir.tcl``) ran on it at 1.25 times peak, with each tile at the 10.719 mW of run tile-s3 and the top's cells at their estimated density scaled to the 16.7 mW that the top's run gave them (the placed top has no hold buffers yet, so the density alone gives about a quarter of that). The figures are estimates, on a placed top, and not the sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure (1.25 times peak)
     - Top row alone cut
     - Two top rows cut
   * - Top cells, worst VDD drop
     - 21.63 mV at (396.9, 222.75) um
     - 8.33 mV at (176.0, 186.57) um
   * - Top cells, worst VSS rise
     - 12.86 mV at (7.3, 173.34) um
     - 12.65 mV at (7.3, 170.10) um
   * - Worst tile instance (top grid)
     - ``u_tile3``, 1.32%
     - ``u_tile3``, 1.31%

The worst point of the top's cells moved to VSS at the band's west end, beside the ray intake and 67 um from the nearest VSS bump column. The sign-off figures of the changed layout come from the whole runs that follow.
