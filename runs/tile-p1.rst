Run tile-p1: tile placed at SS
==============================

The first full-size run of ``rtu_tile``, from a clean build folder at eight threads, on the RTL of commit c2c921f. It took the tile through synthesis, floorplan with the scan swap, grid and placement, then the floorplan check, the equivalence proof and the early sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - synthesis
     - 36,934 (7,674 flops)
     - 5,465
     -
     - -84 (estimate)
     - -6,489 (estimate)
   * - floorplan and scan swap
     - 36,934
     - 6,024
     - 58.0%
     -
     -
   * - placement
     - 40,456
     - 6,378
     - 61.4%
     - +30.8
     - 0

Slack is at the SS corner with ideal clocks, 35 ps of uncertainty and 5% derates. The worst path runs inside the slab's axis unit, from the first stage's bit-length register to the far-plane base, through 29 cells:

::

    Startpoint: u_slab.g_axis[1].u_axis.s1_length[2]$_DFF_P_
    Endpoint: u_slab.g_axis[1].u_axis.far_base[14]$_DFF_P_
                                1098.8   data required time
                                -1069.2   data arrival time
                                  29.6   slack (MET)

The outline came out at 74.25 x 146.34 um for 58% utilization after the scan swap, wider than the 56 um first estimate, because the tile is 37,000 cells rather than 27,000 (see the sizing record). The four scan chains hold 1,918 and 1,919 flops. The Vt mix is about 64% RVT and 36% LVT with no SLVT cells.

Not run in tile-p1: clock tree, hold repair, routing, IR drop and the whole sign-off run. Hold in the func mode read +19.5 ps with ideal clocks, which says little before the tree is built.
