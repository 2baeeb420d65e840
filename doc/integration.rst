BOULDER-RTU integration notes
=============================

BOULDER-RTU (``rtu_top``) is placed on the GPU as a hard block, 48 times. It is L-shaped around the BVH cache, which fills the notch in its north-east corner, and the cache's four node ports meet the unit on the two notch edges. These notes are for the owner of the cache and for the integrator of the GPU core. They give what each side needs to place, connect, time, power and test the unit, and what has not been checked.

Every view named here is built by ``make handoff`` into ``build/handoff`` from the routed levels, with a list of checksums (``views.sha256``). The views are not committed, since the layouts will change, and a figure below names the run that made it. Runs are recorded in ``runs/``. The figures are those of release 1.9 (commit 1935ed1): its sign-off runs tile-s14 and top-s17, the project's own checks in the same run (release-1.9), and the hand-off views built from its layouts. A figure that names an earlier run is kept from that run. Release 1.9 changes only the top's register block, so only the top was laid out again, on release 1.6's die, notch, pins and bumps, as in releases 1.7 and 1.8. The tile's layout and figures equal those of release 1.6 (run tile-s11) and are cited from run tile-s14. Release 1.6 kept release 1.5's die, notch, node pins and bumps. It moved the intersection pins to the foot of the channel between tiles 4 and 5, and added spare cells to both levels. Release 1.5 had made the tile one width step wider and the channels one step narrower, so the die and the notch moved 0.432 um east of where release 1.4 and run route-2 had them.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff``
   * - Layout
     - ``rtu_tile/rtu_tile.gds``, and ``rtu_top/rtu_top.gds`` with the eight tiles merged in
   * - Abstract
     - ``rtu_top/rtu_top.lef`` and ``rtu_tile/rtu_tile.lef``
   * - Timing models
     - ``rtu_top_SS.lib``, ``rtu_top_TT.lib``, ``rtu_top_FF.lib``, and the same for the tile
   * - Netlists and parasitics
     - ``rtu_top.v``, ``rtu_top.spef``, ``rtu_tile.v``, ``rtu_tile.spef``
   * - Constraints
     - ``sdc/LEVEL.func.sdc``, ``.shift.sdc`` and ``.capture.sdc`` for each level
   * - Power grid
     - ``grid/``: the grid DEF of each level, a note of each layer's rails, straps and vias, the bump table (``bumps.csv``) and picture (``bumps.png``), and the feed points
   * - Peak activity
     - ``rtu_top_peak.vcd`` over the workload's peak window (366.912 to 486.864 ns, 102 core cycles, 4.0 node returns per cycle, 1 culling hit), with those figures in ``rtu_top_peak.txt`` beside it
   * - IR maps
     - ``ir_maps/``: one map per tile instance, the whole unit, the summary and the top grid's node voltages
   * - Scan
     - ``scan/``: the description for the tester, the lines, and the order of every chain

``scripts/check_views.py`` runs at the end of ``make handoff``. It checks that the LEF, the netlist and the Liberty files of each level carry the same ports, bus bits expanded, that each of SS, TT and FF is present, and that the clock tree delays fall from SS to FF. The release 1.9 hand-off passed it for 514 ports of the tile and 2,105 of the unit (``views: PASS, 0 of 2 levels disagree``). In run handoff-1 it had first rejected a copy of the unit's LEF without the pin of ``result_ready``.

The LEF gives the unit's bounding box (449.712 x 369.360 um) as its size, because the kit's technology file defines no overlap layer for an L-shaped outline. Every layer from M1 to M9 is obstructed over the whole box, the notch included, and only the pins are open. The notch's extent and the pins on its edges are given in the pin list below.

The timing models were written one corner a session from the routed top with the tiles' own models and the extracted wires. The models leave out the path exceptions that name ``-to`` (the bounds between ``clk`` and ``reg_clk`` and their hold exclusions), so they can be tighter than the unit on those arcs. The constraints source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the mean clock arrival against which the port budgets are set. Elsewhere the budgets below apply.

For the cache owner
-------------------

Notch and node pins
~~~~~~~~~~~~~~~~~~~

The notch spans from (290.520, 223.020) um to the die's north-east corner at (449.712, 369.360) um, 159.192 um wide and 146.340 um high. The unit places nothing in it and draws none of its bumps.

The node port pins stand on the notch's two edges in the cache's bank order: ports 0 and 1 down the west edge from its north end, ports 2 and 3 along the south edge from the elbow east. Within a port the pins follow the order ``req_valid``, ``req_ready``, ``req_index``, ``rsp_valid``, ``rsp_ready``, ``rsp_data``, each bus from bit 0, rising along the edge. Every pin is 0.024 um wide, 0.300 um deep, and ends on the edge.

The full list, with every pin's direction, layer, edge and position, is ``doc/notch_pins.csv``. It is written from the placed top by ``scripts/notch_pins.py`` (``make top-notch-pins``), and CI compares it with every placed top (``top-notch-check``). In summary, for release 1.9, which keeps the pins of release 1.5 (release 1.4 and run route-2 had every pin 0.432 um further west, and the west edge at x = 290.088):

.. list-table:: Node pins on the notch edges (release 1.9)
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - Pins (in, out)
     - Span (um)
     - Pitch (um)
   * - ``node0``
     - west (x = 290.520)
     - M4
     - 348 (322, 26)
     - y 296.748 to 363.372
     - 0.192, every fourth M4 track
   * - ``node1``
     - west (x = 290.520)
     - M4
     - 348 (322, 26)
     - y 223.548 to 290.172
     - 0.192
   * - ``node2``
     - south (y = 223.020)
     - M5
     - 348 (322, 26)
     - x 291.036 to 341.004
     - 0.144, every third M5 track
   * - ``node3``
     - south (y = 223.020)
     - M5
     - 348 (322, 26)
     - x 370.668 to 420.636
     - 0.144

Obstruction and standoffs
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit's layout holds a blockage over the notch on every metal layer. It meets the notch edges on every layer except three, where it stands back into the notch by 0.2 um, more than a line end's spacing:

- M4, 0.2 um east of the west edge, which holds the M4 pins;
- M5, 0.2 um north of the south edge, which holds the M5 pins;
- M2, 0.2 um east of the west edge, where the band's rails are cut back to the edge.

The cache must keep its own shapes out of the unit's outline. On M2, M4 and M5 it should keep 0.2 um from the edges, except where its wires land on the pins.

Layers across the edge
~~~~~~~~~~~~~~~~~~~~~~

Signals cross the notch edges only at the node pins, on M4 across the west edge and on M5 across the south edge. No other layer carries a signal or a supply of the unit across either edge. The unit routes its signals on M2 to M7, and M8 and M9 carry power only. Its grid stops at the notch, and the nine bump sites over the notch feed the cache (see the bump map below).

Timing at the node pins
~~~~~~~~~~~~~~~~~~~~~~~

The node ports run on ``clk`` at 850 MHz (1,176 ps). Each side of the edge gets 410 ps of the cycle. The budget is counted from the clock edge at the mean clock arrival over the unit's own registers, with the setup uncertainty of 35 ps and the hold uncertainty of 8 ps on top:

.. list-table:: Node port budgets (``constraints/rtu_top.func.sdc``)
   :header-rows: 1

   * - Direction
     - Pins
     - Cache's share
     - Unit's share
   * - cache to unit
     - ``nodeP_req_ready``, ``nodeP_rsp_valid``, ``nodeP_rsp_data``
     - valid by 410 ps after the edge, held until the edge (0 ps)
     - 766 ps to the register, less the uncertainty
   * - unit to cache
     - ``nodeP_req_valid``, ``nodeP_req_index``, ``nodeP_rsp_ready``
     - 410 ps from the pin to the cache's register
     - 766 ps from the edge, less the uncertainty

The unit was timed with a ``BUFx2_ASAP7_75t_R`` driving each input pin and a 5 fF load on each output pin. A cache output that is weaker, or a cache input that is heavier, eats into the cache's 410 ps.

The clock at the node pins is the mean arrival at the unit's own registers, 381.1 ps after the clock pin at SS and 240.2 ps at FF (runs top-s17 and release-1.9). The cache's registers should see ``clk`` at the same time, or the difference comes out of one side's share. The mean over all registers, the tiles' included, is 6.0 ps later at SS (387.1 ps). Timed flat against that mean, the node inputs meet hold at SS with 22.8 ps to spare and at FF with 18.6 ps (release-1.9), so a cache clocked earlier than the unit's own registers by more than that breaks the unit's hold.

The unit's worst drop at peak is 7.23 mV (1.03%) on VSS, at the pins of ``u_tile2``, and 6.02 mV (0.86%) on VDD, at (272.754, 272.43) um between ``u_tile0`` and the notch's west edge (run top-s17). Along the notch's south edge the band's two top rows stop at the elbow, so no cell of the unit stands in the last 0.54 um below that edge. The cache's own grid, fed by the notch's bumps, does not share this drop.

For the GPU core's integrator
-----------------------------

Ports and budgets
~~~~~~~~~~~~~~~~~

The ports, their handshakes and the register map are specified in the interface note ("BOULDER-RTU interface", ``doc/interface.rst``), which is the reference for verification. The budgets are the outside share of each port's cycle, counted from the mean clock arrival at the unit's registers. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with 5 fF.

.. list-table:: Ports and budgets by interface
   :header-rows: 1

   * - Interface
     - Ports
     - Edge of the unit
     - Clock
     - Outside share
   * - Rays and results
     - ``ray_in_*``, ``result_*``
     - west
     - ``clk``
     - 530 ps
   * - Node ports 0 to 3
     - ``node0_*`` to ``node3_*``
     - notch (above)
     - ``clk``
     - 410 ps
   * - Leaf requests and hit returns
     - ``leaf0_*``, ``leaf1_*``, ``hit0_*``, ``hit1_*``
     - south, at the foot of the channel between tiles 4 and 5
     - ``clk``
     - 590 ps
   * - Register port
     - ``csr_*``
     - west
     - ``reg_clk``
     - 2.0 ns
   * - Test buses
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - ``clk``
     - 100 ps in functional use, the tester's budget in the test modes
   * - Clocks, resets, test controls
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``
     - west
     -
     - resets bounded to one core period

Clocks
~~~~~~

``clk`` runs at 850 MHz and ``reg_clk`` at 200 MHz, asynchronous to each other. Every crossing between them goes through a two-stage synchronizer or is held stable by the register port's handshake.

The insertion delay from each clock pin to the unit's registers, the tiles' own trees included, is carried by the timing models as clock tree paths. At an ideal input edge it reads:

.. list-table:: Clock tree paths of the unit's timing models (release 1.9 hand-off)
   :header-rows: 1

   * - Clock
     - Corner
     - Shortest (ps)
     - Longest (ps)
     - Spread (ps)
   * - ``clk``
     - SS
     - 330.0
     - 407.7
     - 77.7
   * - ``clk``
     - TT
     - 258.4
     - 316.6
     - 58.1
   * - ``clk``
     - FF
     - 213.5
     - 269.4
     - 55.8
   * - ``reg_clk``
     - SS
     - 65.0
     - 70.3
     - 5.3
   * - ``reg_clk``
     - TT
     - 47.8
     - 51.9
     - 4.2
   * - ``reg_clk``
     - FF
     - 38.0
     - 41.5
     - 3.5

Over all 66,172 registers in a flat analysis the latest ``clk`` arrival is 413.2 ps at SS, 321.3 ps at TT and 272.6 ps at FF, and the mean arrival at the top's registers differs from each tile's by at most 18.3 ps at SS, 19.3 ps at TT and 23.4 ps at FF (release-1.9). The stage budget holds the insertion delay at SS to 450 ps ("BOULDER-RTU specification", Timing budgets). The chip's clock tree must balance the unit's ``clk`` pin against its other sinks by this delay.

Resets
~~~~~~

Both resets are active low, asserted asynchronously and released through a reset synchronizer on their own clock. Both clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Out of reset
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - the unit acts from the fifth ``clk`` edge after ``rst_n`` rises (at most 8 cycles)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles
     - two ``reg_clk`` edges after ``reg_rst_n`` rises

The two resets are independent and may overlap in any way, so no sequence between them is required. While the core is in reset every port that takes a transfer holds its ready low and every valid is low. ``STATUS.CORE_RESET`` follows the core reset within 4 ``reg_clk`` cycles, so software can tell when the core is out of reset. The interface note gives what a reset of one side does to an access in progress. In test mode (``test_mode`` high) the synchronizers are bypassed and the tester drives both resets directly.

Power, bumps and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

Peak power is read over the workload's peak window, the longest stretch in which every node port returns a node each cycle while found hits cull: 102 core cycles from 366.912 to 486.864 ns, 4.0 node returns per cycle, 1 culling hit (run peak-1). That stretch is the workload's start-up burst. Its longest stretch at the same rate later on lasts 92 cycles, short of the 100 that the window needs. The peak-activity file in the hand-off covers the window.

.. list-table::
   :header-rows: 1

   * - Figure
     - At peak
     - At 1.25 times peak
     - Run
   * - Unit
     - 88.60 mW (88.43 mW in release 1.8, 88.58 mW in release 1.7, 87.96 mW in release 1.6, 87.98 mW in release 1.5, 99.43 mW in release 1.4)
     - 110.75 mW
     - top-s17
   * - Top's own cells
     - 13.99 mW
     - 17.49 mW
     - top-s17
   * - One tile
     - 9.33 mW
     - 11.66 mW
     - tile-s14

The unit has 63 bumps (34 VDD, 29 VSS, release-1.9) on a 50 um pitch with 16 um pads on M9, in columns that alternate VDD and VSS from the west. Nine more sites of the same lattice lie over the notch and belong to the cache, marked as such in ``grid/bumps.png``. ``grid/bumps.csv`` lists every site with its net and owner.

The 3% static drop per rail at 1.25 times peak is shared between the two levels of the grid, whose drops add. At peak the top's grid holds 2.0% and the tile's own grid 0.4%:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - Measured at peak
     - Run
   * - Top grid
     - 2.0%
     - VDD 0.86% (6.02 mV), VSS 1.03% (7.23 mV)
     - top-s17
   * - Tile grid
     - 0.4%
     - 0.29% (2.02 mV)
     - tile-s14
   * - Both, each tile instance, at 1.25 times peak
     - 3%
     - 1.53% worst (``u_tile2``, VSS, 10.70 mV)
     - release-1.9

At 1.25 times peak the top grid gives the top's own cells 8.89 mV (1.27%) on VDD and 8.02 mV (1.15%) on VSS (release-1.9), which the maps judge against the same 3%. Each tile instance draws its own power from its toggles in the peak window, and the busiest, ``u_tile5``, draws 9.335 mW (release-1.9).

Test access
~~~~~~~~~~~

The unit has full scan with mux-D scan flops, and ``scan_en`` is also the test enable of every clock gate. Its 16 ``scan_in`` and 16 ``scan_out`` pins form four test buses of four lines, sized as the test access note ("Test access", ``doc/spec/test_access.rst``) derives. Each bus carries a pair of tiles, and bus 2 (lines 8 to 11) also carries the top's own chains. All lines shift at once at 100 MHz.

The longest line holds 5,025 flops, so 2,000 patterns take 10,057,025 cycles (100.6 ms). Line 11 passes ``clk`` to ``reg_clk`` and back behind two lockup latches, and it is the only line that delivers its data inverted at ``scan_out``. The four flops of the reset synchronizers are not on any chain, and neither are the spare flops (one in each spare set: 8 in each tile and 52 in the top's own logic in release 1.9), whose data, scan input and scan enable are tied low. Their outputs load nothing, so no fault of the logic depends on them, but stuck-at faults on their own pins go untested, and a later metal-only change that uses a spare flop leaves that flop off the chains as well. The hand-off's ``scan/scan.txt`` gives the buses, every line's parts and length, the latches with their neighbours, and the shift and capture protocol (release 1.9 hand-off).

Area and instances
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Unit outline
     - 449.712 x 369.360 um (166,106 um2), less the notch of 159.192 x 146.340 um (23,296 um2), leaving 142,809 um2
     - release-1.9
   * - Tile outline
     - 81.648 x 146.340 um (11,948 um2), eight copies
     - release-1.9
   * - Top's own cells
     - 18,166 synthesized, 29,686 placed with the clock tree, repair, port buffers and 52 spare sets (4,074 um2)
     - top-s17
   * - Tile cells
     - 36,551 synthesized, 41,092 placed with 8 spare sets (6,548 um2)
     - tile-s14
   * - Whole unit
     - 358,422 placed cells, the eight tiles included
     - top-s17, tile-s14

What was not checked
--------------------

- DRC was judged only on the 333 windows that the sign-off draws, a fifth of the die's 1,665 (run top-s17), and on 36 of the tile's 135 (run tile-s14). The rest has not been checked for DRC.
- The top starts detailed routing 28 tracks over the router's capacity less its 0.25 adjustment, on 25 edges (release-1.9). Twelve of them lie in the band above ``u_tile4`` and at the head of the intersection channel, two in the band just south of ``u_tile1``, and eleven in the band south-west of the notch corner, below the south-east corner of ``u_tile0`` (36 tracks in release 1.4, 221 in release 1.5, 41 in release 1.6, 28 on 27 edges in release 1.7, 28 on 25 edges in release 1.8). No edge is over its real capacity and the router leaves no violation (release-1.9), which is what the route stage is held to.
- Three register groups of the slab hold up to 15 ps more logic than the stage budget's 912.5 ps, and meet timing because sign-off removes the derate on the clock path that their registers share (release-1.9).
- The tile's gated registers hold an unknown value after reset until their first load. Every reader qualifies them by their valid, and the reset check finds the tile's control outputs known, but a bench that read one unqualified would see it.
- The spare cells are not exercised by any test, and the reset of a spare flop reaches it only through a spare gate from the reset net, which a metal-only change must route.
- The timing models leave out the exceptions between the two clocks, and no run has compared them with the unit's flat timing.
- The nets of the cache's bumps over the notch are inferred from the lattice's alternating columns. The cache's own grid is not part of this design.

Acceptance of the notch edge pins by the cache owner, and of the unit by the GPU core's integrator, happens outside this project and is not claimed here.
