Run top-p2: top placed at SS after the csr_ack change
=====================================================

The top from an empty build folder, with ``csr_ack`` driven from its register alone and the tiles as macros from the abstract of run tile-p2 (placed tile, ideal clocks, one Liberty view per corner, each written with that corner alone loaded).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
   * - synthesis
     - 16,980
     - 2,540
     - -59.7 (estimate)
     - -3,818 (estimate)
   * - placement
     - 33,896 (10,360 taps)
     - 4,339 without the tiles
     - +73.5
     - 0

Slack is at SS with ideal clocks, 35 ps of uncertainty and 5% derates. The worst paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``u_ray_intake.u_recip.divisor_significand[2]`` to ``quotient[0]``, 31 cells
     - +73.5
   * - ``u_ray_intake.ray_data[52]`` into ``u_tile7``
     - +143.0
   * - ``rst_n`` through the reset synchronizer to ``leaf0_req_valid``
     - +118.9
   * - ``u_tile7/restart`` to ``u_csr.increment[14]``
     - +242.5
   * - from the ``csr_ack`` register to its pin
     - +2,824

The ``reg_rst_n`` to ``csr_ack`` path of run top-p1 (-956 ps) is gone. Channels measure 10.8 um, the early sign-off run on the placed DEF passed all five of its checks (SIGNOFF PARTIAL), and the floorplan check passed after rejecting a DEF with four planted faults. The Vt mix is 87% RVT and 13% LVT, with no SLVT. The grid's own drop estimate at the planned 0.63 W/mm2 is worst at ``u_tile2``, 1.05%, which is not the sign-off figure.

Not run in top-p2: the top's scan swap and stitching, clock tree, routing and GDS.
