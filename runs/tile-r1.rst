Run tile-r1: tile routed at SS and FF
=====================================

The placed tile of run tile-p2 taken through clock tree, repair, global and detailed routing, a hold repair on the extracted wires, fill and GDS, at six threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Router DRC
   * - placement (tile-p2)
     - 41,620
     - 6,318
     - 60.8%
     - +29.6 / 0 (ideal clocks)
     -
     -
   * - clock tree and repair
     - 44,107
     - 6,632
     - 63.8%
     - +20.6 / 0
     - +10.0
     -
   * - global route
     - 43,937
     - 6,617
     - 63.7%
     - +13.3 / 0
     - +10.0
     - overflow 0
   * - detailed route, extracted
     - 44,019
     - 6,623
     - 63.7%
     - +21.1 / 0
     - +10.1
     - 0

The sign-off checks slack, clocks, electrical, placement, grid, routing, drc and lvs passed on the routed files: setup +28.4 ps, hold +8.3 ps, skew 18 ps, mean clock arrival 228 ps at SS, clock slew 26 ps against 60. The drc check sampled 36 of 120 windows and noted 15,236 markers in 12 rules that stock blocks of the kit also break. lvs traces metal only, as ASAP7 has no LVS deck.

Cause and fix of the one decision in this run: with no repair after routing, hold fell from +10.2 ps on global routes to +7.1 ps routed. The worst ends were scan connections between flops on different clock leaves, and 1,543 of the 2,359 hold buffers drove a scan input. A larger margin on global routes (15 ps) gave only +9.5 ps for 1,419 more buffers. A hold repair on the extracted wires, limited to the ends that miss the margin, restored +10 ps with 1,878 buffers and better setup (+21.1 against +19.6 ps). Ordering the chains along the clock leaves should remove most of these buffers.

Not run: equivalence of the routed netlist, the abstract from the routed tile, power, IR and the whole sign-off run.
