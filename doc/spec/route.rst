Tile clock tree and routing
===========================

The placed tile is taken through its clock tree, timing repair, routing and fill to a GDS in three stages. They start from a copy of the placed database and write only into their own build folder (``build/rtu_tile_route``).

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Result
   * - ``tile-cts``
     - ``flow/rtu_tile/cts.tcl``
     - clock tree, port budgets behind the tree, setup and hold repair
   * - ``tile-route``
     - ``flow/rtu_tile/route.tcl``
     - global route, repair, detailed route, hold repair on extracted wires, ``route.spef``
   * - ``tile-final``
     - ``flow/rtu_tile/final.tcl``, ``flow/rtu_tile/gds.py``
     - fillers, supply connections, ``final.def``, ``final.v`` and ``final.gds``

Each stage saves a database and a DEF, and runs again only when the content of its inputs changes. Both repair stages time two corners in one session: slow (the SS libraries) and fast (the FF libraries), each with the RVT and LVT cells. As at placement, ``scan_en`` and ``test_mode`` are left free, so that the shift paths are timed and get hold repair.

Clock tree
----------

The tile has one clock, ``clk``, which enters at the north edge about 13 um east of the middle. It drives 7,674 scan flops, 110 of them behind the integrated clock gates of ``rtu_clock_gate``.

- A root buffer under the pin feeds a buffer at the core's centre, which drives a spine of eight branch buffers on the core's vertical centre line, one at the middle of each eighth of the height. Fed from the centre, the far branches lag the near ones by about 15 ps at SS.
- Each branch drives the registers and clock gates of its band, and the tree builder fills in the leaves below it from ``BUFx12_ASAP7_75t_L``, with skew bounded at 40 ps. Without a bound the builder spends skew on data paths, and sign-off allows the port registers only 5% of the period (58.8 ps) from the mean arrival. The tool settings name the builder's option for the bound (``CTS_SKEW_OPTION``), and the stage stops if they give none.
- Bands without clock gates come out of the builder a level shallower. A delay buffer goes in front of each branch whose latest register is more than 25 ps ahead of the tile's latest (three in the present layout).
- Every clock gate is ICGx8DC, since the RTL's ICGx1 needs about 280 ps at SS to drive 40 registers. A gate of more than 32 registers is split in two along the longer side of its group (92 of the 110), and each gate stands at the centre of its registers.
- Clock wires are estimated with the resistance of M5 and routed on M4 to M6.

The routed tree reaches the registers at 166.0 to 226.3 ps at SS and 101.6 to 142.1 ps at FF (run clock-1). The tile's timing model carries 199 ps of insertion at SS.

Once the tree is built, the constraints are read again with ``clock_tree_built`` set. Each port budget then counts from the register whose arrival lies nearest the mean, as in the tile implementation flow, section Port budgets. The repair that follows works against those budgets.

Repair
------

Every hold repair aims at a margin of 10 ps at the fast corner, on top of the 8 ps of hold uncertainty. Flat timing at the top reads hold inside a block some 4 to 6 ps worse than the block alone, so the margin leaves room for it. Setup repair aims at zero slack with the repair's own allowance for the wires to come. No repair buffers against crosstalk, which no limit asks for.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Repairs
   * - clock tree
     - placement estimates
     - electrical limits, setup, hold
   * - global route
     - global route estimates
     - electrical limits, setup, hold, in an incremental route session
   * - detailed route
     - extraction
     - hold only, then the changed nets are routed again

By default the hold repair also pads ends that meet the margin narrowly. The tool settings can pass the router's own hold options to all three repairs through ``HOLD_REPAIR_ARGS``, and the results below are with the repair limited to the ends that miss the margin.

Routing
-------

Signals route on M2 to M6, and M1 is used only inside the cell pins and for the rails. Nothing is routed above M6, which the top owns. The global router keeps 25% of every layer's tracks in reserve. A global route that still has overflow after its congestion iterations stops the stage before detailed routing. After detailed routing, the router's checker counts the markers on the final wires, and any marker stops the flow once the database is saved.

Fill uses ``FILLER`` and ``FILLERxp5`` of both flavours, so that every gap down to one site is closed. No decap cells are placed after routing. The GDS is merged with KLayout from the final DEF, the technology LEF for the vias, the cell LEFs for the cell sizes and the kit's cell GDS files, with the DEF layer map of the kit's technology file.

Results
-------

These figures are from one run with 6 threads, on a copy of the placed tile that stood in the tile's build folder. That placement is newer than run ``tile-p1`` and has 1,164 cells more. Setup is at SS and hold at FF, both with 5% derates. Cells include the taps and exclude fillers. Utilization counts cells and taps over the core.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Time (s)
   * - placement (input)
     - 41,620
     - 6,318
     - 60.8%
     - +29.6 (ideal clock)
     - 0
     -
     -
     -
     -
   * - clock tree
     - 44,107
     - 6,632
     - 63.8%
     - +20.6
     - 0
     - +10.0
     -
     -
     - 12
   * - global route
     - 43,937
     - 6,617
     - 63.7%
     - +13.3
     - 0
     - +10.0
     - 0
     -
     - 8
   * - detailed route, extracted
     - 44,019
     - 6,623
     - 63.7%
     - +21.1
     - 0
     - +10.1
     -
     - 0
     - 7

The global router's first routes overflowed on 274 gcell edges by 341 tracks in all, and its congestion iterations cleared them. The busiest layers are M3 and M5, at 38% and 37% of the tracks left after the reserve. The routed tile has 233 mm of signal and clock wire and 430,770 vias. The final stage placed 135,000 fillers and took under 10 s with the GDS merge.

Hold after routing
------------------

Without the last hold repair, hold at FF fell from +10.0 ps on global routes to +7.1 ps after detailed routing, and sign-off read +7.3 ps. The worst ends were direct scan connections from ``QN`` to the next flop's ``SI``, with no cell in between:

.. code-block:: text

   u_ray_table.g_row[6].row_origin_xy[34]$_DFF_P_/CLK   127.8 (launch clock)
   u_ray_table.g_row[6].row_origin_xy[34]$_DFF_P_/QN     34.7  162.5
   u_ray_table.g_row[3].row_origin_xy[34]$_DFF_P_/SI      0.1  162.6
   capture clock 153.9, uncertainty 8.0, CRPR -12.0, hold 5.5   155.4
   slack                                                          7.1

The two flops hang on different leaves, and the routed clock wires moved their arrivals apart by a few ps more than the estimates did. A higher hold margin on global routes (15 ps) only brought +9.5 ps, for 1,419 more buffers. The flow therefore repairs hold once more on the extracted wires and route the touched nets again.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Hold buffers
     - Cells
     - Area (um2)
     - WNS (ps)
     - Hold, flow (ps)
     - Hold, sign-off (ps)
   * - 10 ps margin, none after routing
     - 2,359
     - 45,266
     - 6,735
     - +19.6
     - +7.1
     - +7.3
   * - 15 ps margin on global routes
     - 3,778
     - 46,685
     - 6,852
     - +18.9
     - +9.5
     - not run
   * - 10 ps margin, repair after routing, padding near ends
     - 2,923
     - 45,830
     - 6,776
     - +19.6
     - +10.6
     - not run
   * - 10 ps margin, repair after routing, missed ends only
     - 1,878
     - 44,019
     - 6,623
     - +21.1
     - +10.1
     - +8.3

Of the 2,359 hold buffers of the first row, 1,543 drive a scan input and 406 a data input, and 393 drive another hold buffer. With the chains ordered along the clock leaves after the tree (run record ``scan-order-1``), the routed tile holds 695 hold buffers, of which 68 are on scan connections.

Sign-off checks
---------------

The ``slack``, ``clocks`` and ``electrical`` checks of sign-off were run on the final DEF, with the locked limits, in all three modes at SS, TT and FF. All passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS
     - +28.4 ps
     - 0
   * - hold slack, func, FF
     - +8.3 ps
     - 0
   * - hold slack, func, TT
     - +18.7 ps
     - 0
   * - mean clock arrival at SS, TT, FF
     - 228, 172, 139 ps
     -
   * - clock skew
     - 18.1 ps
     -
   * - port register skew from the mean, SS
     - 8.8 ps
     - 58.8 ps
   * - clock slew at the registers, TT
     - 26.4 ps
     - 60 ps
   * - data slew, SS
     - 183 ps
     - 320 ps

The worst setup path runs inside the slab test (``s1_scale_shift`` to ``far_base``), and the worst hold end is a scan input.

The ``placement``, ``grid`` and ``routing`` checks also passed on the final DEF. The routing check found no marker, open or short, and 233 mm of wire. It notes that the nets with the non-default rule were held to the LEF's spacing rather than to that rule's.

The ``drc`` check passed on ``final.gds``. Every wire, via, pin and cell of the database is in the GDS. The deck ran on 36 of the die's 120 windows, and the 15,236 markers that it found lie in 12 rules that stock blocks of the kit break too, which are not judged. The ``lvs`` check passed as well. The kit has no LVS deck, so the check traced the metal and vias of the GDS to the cell pins and extracted no devices.

Not run yet
-----------

- Power and static drop. ASAP7 has no antenna rules.
- Equivalence of the routed netlist with the RTL.
- The abstract and timing models from the routed tile. Until they are written, the top times the tile without its clock insertion delay.
