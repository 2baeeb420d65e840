Tile implementation flow
========================

``rtu_tile`` is hardened once and placed eight times under ``rtu_top``. It is a tall rectangle with every signal pin on its north edge, so that the same abstract serves the five southern tiles as drawn and the three northern tiles mirrored about the x axis. The flow runs synthesis, floorplan with the scan swap, power grid, and placement with the scan stitch, and then writes the abstract. Each stage saves a database and a DEF under ``build/rtu_tile``, and runs again only when the content of its inputs changes (``scripts/stage_stamp.py``).

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Result
   * - ``tile-synth``
     - ``tools/synth.tcl``
     - ``synth/rtu_tile.v`` at the slow corner, RVT and LVT
   * - ``tile-floorplan``
     - ``flow/rtu_tile/floorplan.tcl``
     - outline, rows, taps, scan flops, pins
   * - ``tile-pdn``
     - ``flow/rtu_tile/pdn.tcl``
     - power grid and M6 power pins
   * - ``tile-place``
     - ``flow/rtu_tile/place.tcl``
     - placement, scan chains, port buffers, spare cells, timing at SS
   * - ``tile-abstract``
     - ``flow/rtu_tile/abstract.tcl``
     - ``abstract/rtu_tile.lef``, ``rtu_tile_SS.lib``, ``rtu_tile_TT.lib``, ``rtu_tile_FF.lib``
   * - ``tile-picture``
     - ``flow/lib/picture.tcl``
     - ``place.png``, the placed tile at 800 pixels high
   * - ``tile-ci``
     - all of the above but the abstract, then the checks below
     - a failing stage or check stops CI

Settings are grouped by stage in ``flow/rtu_tile/setup.tcl``. The shared procedures in ``flow/lib`` read the kit, save and report stages, and swap and stitch the scan flops.

Floorplan
---------

The height of the tile is set by the top and the width by the cell area that the routed tile will hold.

- At the top, three mirrored tiles fill the notch's 40% of the die height, so the die is ``tile_h / 0.4`` high and the band between the two rows of tiles is ``0.5 tile_h``. West of the elbow that band carries about 1,700 horizontal wires on M2, M4 and M6, which needs about 70 um. The floorplan takes ``tile_h`` = 144.18 um of core (534 rows of 0.27 um), which gives a band of 72 um.
- Synthesis gives the cell area, and the floorplan script adds the scan swap by counting every ``DFFHQNxN`` at the area of its twin ``SDFHxN``.
- The clock tree, hold buffers and repair add cells after the floorplan. The script therefore multiplies the area by the growth from floorplan to routed cell area (``routed_growth``, 1.087 as measured on the tile with its chains ordered by clock leaf, and 1.100 since release 1.5, whose clock gates and their hold buffers routed the gated tile at 58.2% on the old outline).
- The core width is that routed area over 57.5%, divided by the height. The die width, with its margins, is rounded to the nearest whole step of 8 sites (0.432 um), so that with channels of 192 sites (200 before release 1.5) every tile pitch at the top keeps the pins on the top's tracks.
- A margin of 1.08 um surrounds the core. The pins sit in it, clear of the M5 and M6 straps, which stop at the core.

For run route-2 the tile held 7,674 flops and 6,024 um2 of cells after the scan swap, which the growth takes to 6,548 um2 once routed. At 57.5% over the 144.18 um core height that needs a core 78.99 um wide and a die 81.15 um wide, or 1,502.7 sites, which round to 1,504 (188 steps of 8 sites). The die is 81.216 x 146.34 um (11,885 um2) and the core 79.056 x 144.18 um (11,398 um2), which the routed area fills to 57.4%. Tap cells stand every 25 um in each row, against the kit's rule of 30 um from a tap, and end caps close every row. The tile has no macros and no keep-outs.

In route-2 the cells, taps and end caps fill 53.3% of the rows at the floorplan, 55.4% once placed and 57.9% once routed, before fill. The 1,872 taps and end caps account for 0.5% at every stage. The floorplan check holds the placed tile between 50% (``utilization_floor``) and 58%, and ``make tile-utilization`` holds the floorplan and the placement to the same band and the routed tile to 57 to 58% (``utilization`` and ``utilization_tolerance``).

Pins
----

All 514 signal pins are on the north edge. The pin slots are every fourth M3 track and every third M5 track, 0.144 um apart on each layer, and the pins are spread evenly over the slots of the edge, about 0.14 um apart. Groups follow each other from west to east in the order that the band at the top needs them:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - leaf queue
     - ``leaf_valid``, ``leaf_ready``, ``leaf_done``, ``leaf_slot``, ``leaf_epoch``, ``leaf_index``, ``restart``
     - 33
   * - bound lanes
     - ``bound_valid``, ``bound_slot``, ``bound_epoch``, ``bound_terminate``, ``bound_value``
     - 46
   * - ray bus
     - ``ray_valid``, ``ray_beat``, ``ray_slot``, ``ray_epoch``, ``ray_walk``, ``ray_data``
     - 73
   * - clock, reset, test, tile number
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``tile_id``
     - 15
   * - node request
     - ``node_req_valid``, ``node_req_ready``, ``node_req_index``
     - 26
   * - node return
     - ``node_rsp_valid``, ``node_rsp_data``
     - 321

The node ports enter the band from the notch, east of every tile but the two beneath it, so the node groups take the east end of the edge and the wide returns do not run along the other groups' pins (run route-2). The clock, reset and test pins follow the ray bus, at 24.5 um from the west end of the 81.2 um edge, and the tile's clock spine starts at a buffer under the pin that feeds the core's centre. Within a group the bits of a bus rise from west to east. Mirroring a northern tile about the x axis keeps this order. Each pin is 0.3 um deep and as wide as its layer's minimum, so the top's router can reach it from above.

Power grid
----------

- M1 and M2 rails follow every row, 0.018 um wide.
- M5 straps, 0.12 um wide, and M6 straps, 0.288 um wide, run in VDD and VSS pairs on a pitch of 5.4 um, joined by vias to the rails and to each other.
- The M6 straps are the tile's power pins. The top lands its M7 straps on them, so the tile uses no layer above M6.

The tile's share of the static drop is 0.4% at peak power. It has not been computed yet, since it needs the routed tile and the workload's activity.

Scan
----

Every flop is a mux-D scan flop. The floorplan script replaces each ``DFFHQNxN`` by ``SDFHxN`` of the same threshold flavour and drive, under the same instance name, and ties ``SE`` to ``scan_en``. After global placement the flops are cut into four horizontal bands of equal count, one chain each, with chain 0 in the north. Each band is walked in strips 10.8 um high, alternately east and west. A chain starts at ``scan_in[k]`` and ends through a buffer at ``scan_out[k]``, which replaces the tie cell of synthesis. In ``tile-p1`` the chains hold 1,918 and 1,919 flops. Right after the clock tree is built, the flops are stitched again leaf by leaf (``order_scan_chains``), keeping each chain's length and ports, so that successive flops share a clock leaf and their scan connections need no hold buffers. The shift order is then written to ``build/rtu_tile/route/scan_chains.json``. All flops are on the rising edge of ``clk``, partly behind the clock gates of ``rtu_clock_gate``, so no chain needs a lockup latch. By the cells' Liberty functions ``QN`` follows ``D`` and ``SI``, so a chain shifts its data without inversion.

The flow times the functional constraints with ``scan_en`` and ``test_mode`` free, so that shift paths are timed and get hold repair. Sign-off holds them by case analysis in each mode.

Port budgets
------------

Every data port of the tile meets a register of the top over up to 350 um of buffered wire, which costs about 300 ps at SS. Between the two registers the period of 1,176 ps loses the clock-to-output of a scan flop (97 ps), its setup time (36 ps), the setup uncertainty (35 ps) and the wire. That leaves 708 ps of logic, which is split evenly, 354 ps on each side of the tile's edge.

.. list-table::
   :header-rows: 1

   * - Budget
     - Outside the tile
     - Delay in the SDC
   * - input, ``-max``
     - clock-to-output 97 + top logic 354 + wire 300
     - 750 ps
   * - output, ``-max``
     - wire 300 + top logic 354 + setup 36
     - 690 ps
   * - input and output, ``-min``
     - none taken
     - 0 ps

The same budgets hold in the shift and capture modes. The node return, which the top registers at its port and sends straight to the tile's input register, has more slack than the budget gives. The budgets count from the mean clock arrival at the tile's registers. ``tile_id`` is tied at each instance and gets the input budget only so that its fan-out is timed.

Abstract
--------

The LEF abstract has the tile's outline, its signal pins on M3 and M5 at the north edge, the M6 straps as VDD and VSS pins, and an obstruction over every layer that the tile uses, M1 to M6. The top therefore crosses a tile only on M7 and above.

A timing model is written for the slow, typical and fast corners (SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, FF at 0.77 V and 0 C), each by a session that loads only that corner's libraries, because with several loaded every view would get the slow clock-to-output. The top's sign-off reads all three, and its drop and power analysis takes the typical one. The models are written from the functional constraints without the ``set_driving_cell`` line, which the model would otherwise count into every arc, and with ``scan_en`` and ``test_mode`` free, so that the top can time its own scan modes. At present they come from the placed tile with ideal clocks, so their arcs hold no clock insertion delay, and every figure the top takes from them is an estimate until the tile's clock tree is built.

Checks
------

``make tile-ci`` runs the flow through placement and then these checks:

- The place stage fails on an untimed endpoint or port, a combinational loop, an illegal or unplaced cell, and a supply net that is not joined up. Its log must hold no warning of a constraint that names nothing.
- ``scripts/check_floorplan.py`` holds the placed DEF and the settings to the utilization, keep-outs, pin edge and order, macro orientation, the four chains (every scan flop but the spare flops on exactly one) and the routing layers. It first has to reject the faulty block in ``tests/cases/floorplan_bad``, which ``make_case.py`` writes.
- The placed netlist is proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs left out. The proof runs in two steps: the RTL against the synthesized netlist, then that netlist against the placed one, register by register. Glitches are not judged in the second step, since the inserted scan multiplexers would be taken for them.
- ``signoff run signoff/rtu_tile.toml --early`` judges the constraints of all three modes and the taps on the placed DEF.

``make tile-picture`` draws the placed tile into ``build/rtu_tile/place.png`` and fails if the file reaches 300 KB.

Continuous integration
----------------------

``make ci`` runs the benches of both levels, ``tile-ci`` and ``top-ci`` (the latter is described in the note on the top floorplan and power grid) as parallel make jobs. Each group of jobs is pinned to cores of its own by ``taskset``, and the flow and check groups take a lock so that they run one job at a time. The groups are cut from the cores that make itself may run on (``scripts/core_sets.py``), so the jobs never ask for more than the machine or its container grants. On 15 cores the sets are these:

.. list-table::
   :header-rows: 1

   * - Set
     - Cores
     - Threads
     - Jobs
   * - flow
     - the first half, rounded up (0 to 7)
     - 8
     - synthesis, layout, abstracts, pictures, drop estimate, early sign-off runs
   * - check
     - the first three of the rest (8 to 10)
     - 3
     - equivalence and floorplan checks
   * - bench
     - the rest (8 to 14)
     - 3 for each bench
     - the two benches, side by side

A single core serves all three sets. The sets are make variables (``FLOW_CORES``, ``CHECK_CORES``, ``BENCH_CORES``) and can be set from the environment. The layout's thread count stays at 8 on any machine, because a layout run repeats exactly only at a fixed thread count.

Each target was also timed alone from empty build folders, one after the other, in an earlier layout of the cores that gave the early sign-off runs 4 cores and the benches 3:

.. list-table::
   :header-rows: 1

   * - Target
     - Time (s)
     - Target
     - Time (s)
   * - ``tile-synth``
     - 9
     - ``top-synth``
     - 4
   * - ``tile-floorplan``
     - 1
     - ``top-floorplan``
     - 2
   * - ``tile-pdn``
     - 1
     - ``top-pdn``
     - 3
   * - ``tile-place``
     - 12
     - ``top-place``
     - 14
   * - ``tile-floorplan-check``
     - 2
     - ``top-channels``
     - 3
   * - ``tile-equiv``
     - 44
     - ``top-floorplan-check``
     - 6
   * - ``tile-early``
     - 166
     - ``top-power-check``
     - 3
   * - ``tile-abstract``
     - 9
     - ``top-ir``
     - 5
   * - ``bench-rtu_tile``
     - 213
     - ``top-early``
     - 106
   * - ``tile-picture``
     - 5
     - ``bench-rtu_top``
     - 203
   * -
     -
     - ``top-picture``
     - 5

In the parallel run the early sign-off runs took 130 s (tile) and 75 s (top) on 8 cores, and the benches 246 and 253 s. Other work shared the machine during these runs (load averages of 4 to 8), so the times can vary by a few tens of seconds.

Results
-------

Run ``tile-p2`` started from an empty build folder, on the RTL of commit 6f25399, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Time (s)
   * - synthesis
     - 36,934
     - 5,465
     -
     - -84 (estimate)
     - -6,489 (estimate)
     - 9
   * - floorplan and scan swap
     - 36,934
     - 6,024
     - 58.0%
     -
     -
     - 1
   * - power grid
     -
     -
     -
     -
     -
     - 1
   * - placement
     - 41,620
     - 6,318
     - 60.8%
     - +29.6
     - 0
     - 12

The placed cells include 1,604 taps and end caps. Setup is timed at SS with ideal clocks, 35 ps of uncertainty and 5% derates on cells and nets, with ``scan_en`` and ``test_mode`` free. Of the placed cells, 65% are RVT, 35% LVT and none SLVT. The worst path runs inside the slab test, from ``u_slab.g_axis[1].u_axis.s1_length[2]`` to ``u_slab.g_axis[1].u_axis.far_base[14]`` through 29 cells of ``rtu_slab_axis``, and the next ones are of the same kind. The checks of ``tile-ci`` passed, and the abstract took 9 s for its three corners. Run ``tile-p1``, on the RTL of commit c2c921f, had placed at +30.8 ps and 61.4%. Hold, the clock tree, routing and static drop are not run yet, and the abstract's clock pins carry no insertion delay until the tree is built.
