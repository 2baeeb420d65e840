Top floorplan and power grid
============================

``rtu_top`` is an L around the BVH cache, which takes the north-east corner of the die. Five tiles stand in a row along the south edge and three more along the north edge, west of the cache. Between the two rows runs a band of top logic, which turns north at the elbow and climbs the cache's west edge. The band carries the node buses from the cache's edges to the tiles, and it holds every unit of the top. The die is the bounding box of the L, and the notch holds no rows, grid or wires of ours.

All sizes below follow from the tile's outline and from the width that the band needs west of the elbow. The flow reads the tile's size from its LEF and computes the die from it, so a new tile abstract moves the figures without a change to the scripts. Only the committed feed points of the sign-off configuration must then be written again (see below). The figures in this note are for the tile's present abstract, 81.216 x 146.34 um (run route-2).

Tile arrangement
----------------

A hardened tile can be mirrored but not turned, so one tile cannot face both legs of the band. Every tile therefore has all its node, ray bus, bound lane and leaf queue pins on its north edge. The node groups take the east end of that edge, because the node ports enter the band from the notch, east of every tile but the two beneath it. The southern tiles stand as drawn with their pins facing north into the band. The northern tiles are mirrored about the x axis (MX), so their pins face south into the band.

Node port p serves tiles 2p and 2p+1, and each pair sits next to the stretch of band that its port's wires take:

.. list-table::
   :header-rows: 1

   * - Instance
     - Node port
     - Row
     - Slot from west
     - Lower left (um)
     - Orientation
   * - ``u_tile0``
     - 0
     - north
     - 2
     - (184.032, 223.02)
     - MX
   * - ``u_tile1``
     - 0
     - north
     - 1
     - (92.016, 223.02)
     - MX
   * - ``u_tile2``
     - 1
     - north
     - 0
     - (0, 223.02)
     - MX
   * - ``u_tile3``
     - 1
     - south
     - 0
     - (0, 6.48)
     - R0
   * - ``u_tile4``
     - 2
     - south
     - 1
     - (92.016, 6.48)
     - R0
   * - ``u_tile5``
     - 2
     - south
     - 2
     - (184.032, 6.48)
     - R0
   * - ``u_tile6``
     - 3
     - south
     - 3
     - (276.048, 6.48)
     - R0
   * - ``u_tile7``
     - 3
     - south
     - 4
     - (368.064, 6.48)
     - R0

Ports 0 and 1 enter on the notch's west edge, so their pairs are the northern tiles and the western end of the southern row. Port 3's pair stands straight below the notch, and port 2's pair stands west of it. Port 1's pair is the farthest from its pins, with about 310 um from the port register to the pins of ``u_tile3``. At about 0.85 ps/um of buffered wire at SS this fits the tile's input budget without a repeater stage.

Band width
----------

The band's horizontal leg is narrowest in wiring terms just west of the elbow, where the traffic of three node ports crosses on its way to six tiles. The wires that cross a north-south cut there, counted from the ports of ``rtu_top``, ``rtu_tile`` and the top's units:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Wires
   * - node ports 0 to 2: 320-bit return shared by a pair, and per tile the return valid, the request valid and ready, and the 24-bit index (3 x 374)
     - 1,122
   * - leaf queues and restart of the six western tiles (6 x 33)
     - 198
   * - ray bus to the two eastern tiles, with their walk bits
     - 74
   * - bound lanes to the six western tiles
     - 46
   * - slot tags, epochs, busy bits and allocation between intake and retire
     - 182
   * - result port, from the retire tracker to the west edge
     - 82
   * - count events to the register block
     - 9
   * - total
     - 1,713

These wires run on the horizontal layers M2, M4 and M6. M2 has six free tracks per 0.27 um row, M4 a pitch of 48 nm and M6 one of 64 nm, which gives 22.2, 20.8 and 15.6 tracks per um. The estimate counts 30% of M2, since the band's own cells use most of it, and 60% of M4 and M6, since the via stacks from the rails to the M7 straps block the tracks at rail height at every strap. That leaves 28.5 wires per um, so the crossing needs 60 um. With the halos along the tiles' pin edges and room for the band's own connections the band is 70.2 um (260 rows).

The vertical leg carries ports 0 and 1 down to the elbow, 748 wires at most, on M3, M5 and M7. With 40% of M3, 70% of M5 and 70% of the M7 tracks that the straps leave, it holds 35.4 wires per um and needs 21.1 um. The leg is 24.84 um (460 sites).

The top's own logic (about 2,500 um2 after synthesis) fills a small part of the band, so the band's width is set by wires alone.

Die
---

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - um
   * - channel between tiles
     - 192 sites, within the 12 um limit. With the tile's 1,512 sites the tile pitch is 1,704 sites (92.016 um), a multiple of 0.432 um
     - 10.368
   * - south strip
     - 24 rows for the intersection ports' buffers and the wires from their pins to the foot of their channel
     - 6.48
   * - band, horizontal leg
     - 260 rows, from the crossing above
     - 70.20
   * - band, vertical leg
     - 460 sites, from the crossing above
     - 24.84
   * - die width
     - five tiles and four channels
     - 449.712
   * - die height
     - south strip, two tile rows and the band
     - 369.36
   * - notch
     - from (290.52, 223.02) to the north-east corner
     - 159.192 x 146.34

The notch is 35.4% of the width and 39.6% of the height. The northern tiles stand against the north edge, so the notch is exactly a tile high, and three tile widths, two channels and the vertical leg set its west edge. The die is 449.712 x 369.36 um (166,106 um2 bounding box), and the outline without the notch is 142,809 um2. Release 1.5 widened the tile by one step to 1,512 sites for its clock gates and narrowed the channels by one step to 192 sites, which keeps the tile pitch and adds 0.432 um to the die. Before it, the tile had 1,504 sites and the channels 200.

The tile pitch is a multiple of 0.432 um, the least common multiple of the site (0.054 um) and the M3 and M5 track pitches (0.036 and 0.048 um). Every tile then has its M3 and M5 pins on the top's tracks, mirrored or not. The tile's width is therefore rounded to whole steps of 8 sites (0.432 um), and the channel of 192 sites is 24 such steps. With the earlier tile of 1,375 sites and the same channel the router found no access point on 2,313 tile pins (run top-r1).

Rows that reach the notch are cut back to its west edge. That includes the band's two top rows. The top row's rail would otherwise lie on the notch's south edge, and the grid's M7 straps end at the rail below the second row, so the rail between the two rows would get no via stack east of the elbow and feed its cells only from the elbow (run ir-3). A placement blockage and a routing blockage on every metal layer cover the notch, and the grid stops short of it. On M4 and M2 the routing blockage starts 0.2 um east of the notch's west edge, and on M5 0.2 um north of its south edge, because the node pins and the rails end on those edges and a blockage that touches a line end breaks the end-of-line spacing (2,801 faults in run top-r1 before the change).

Band contents
-------------

No unit is fenced. The pins and the tiles pull each unit into its part of the band, and a placement of the synthesized top confirmed the arrangement:

- node ports 0 and 1 along the notch's west edge, in the vertical leg, and ports 2 and 3 along its south edge;
- the hit merge, the leaf arbiter and the retire tracker above ``u_tile4`` and the channel between ``u_tile4`` and ``u_tile5``, which carries the intersection ports' wires (most of their registers at x = 108 to 205 um in run route-7);
- the ray intake, its reciprocal unit and the register block at the west end, next to their pins.

During global placement, partial blockages at 30% density cover the channels and the south strip, so that only cells drawn there by tile or port pins land in them. They are removed before legalization.

Channels
--------

Tiles in a row stand 10.368 um apart. A halo of 1.08 um keeps rows off every tile edge, so each channel has 8.208 um of rows, and the rows carry a tap at each end. The channels carry vertical traffic on M3, M5 and M7. The busiest is the one between ``u_tile4`` and ``u_tile5``, which takes the 244 intersection-port wires from the south edge up to the hit merge and the leaf arbiter. Its 10.368 um hold about 365 such wires at the fractions above. Other vertical traffic may also cross the tiles on M7.

``scripts/top_channels.py`` measures every channel of a placed DEF and fails above 12 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layers
     - Placement
   * - ``node0_*``, ``node1_*``
     - 2 x 348
     - notch's west edge, port 0 to the north
     - M4
     - every fourth track, 66.8 um of each 73.2 um half
   * - ``node2_*``, ``node3_*``
     - 2 x 348
     - notch's south edge, port 2 to the west
     - M5
     - every third track, 50.1 um of each 79.6 um half
   * - ray, result, register, clocks, resets, test
     - 469
     - west edge, within the band
     - M4, M6
     - by the pin placer, two tracks apart at least
   * - ``leaf*``, ``hit*``
     - 244
     - south edge, 40 um centred on the channel between ``u_tile4`` and ``u_tile5``
     - M5
     - by the pin placer, two tracks apart at least, 0.3 um clear of each M7 strap

The intersection ports' pins stand at the foot of the channel that carries their wires. Their registers sit in the band above ``u_tile4``, and the repeaters on the way need rows, so the wires climb the channel between ``u_tile4`` and ``u_tile5`` wherever the pins are. Pins placed farther along the south edge send every wire along the 6.48 um strip under a tile to that channel. With the earlier window of 80 um centred on the channel between ``u_tile5`` and ``u_tile6``, the pins lay at x = 231 to 260 um, and the strip under ``u_tile5`` took 183 tracks over the router's adjusted capacity (run route-7).

The window is sized by the pins. At two M5 tracks apart the 244 pins take 23.4 um, and the clearance at the straps, 1.144 um of every 5.4 um, raises that to 29.7 um. The window is 40 um. The pin placer runs before placement and sees none of the ports' cells, so it fills the window from its west end (x = 158.9 to 189.2 um in run route-7).

Node pins follow the cache's bank order: ports 0 and 1 down the notch's west edge from its north end, ports 2 and 3 along its south edge from the elbow east. Within a port the order is request, then return. Each node pin ends on the notch edge, so the cache's pins can abut it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails of the top's rows
     - 0.018
     - 0.54
   * - M7
     - straps over the band and the tiles, joined to the tiles' M6 pins
     - 0.544
     - 10.8
   * - M8
     - straps that spread current east and west from the bump columns
     - 1.6
     - 10.8
   * - M9
     - four straps under each bump column, all of the column's net
     - 1.6
     - 4 um apart within a column

The M7 straps take 2 x (0.544 + 0.064) um of each 10.8 um, so 89% of the M7 tracks stay free for vertical buses. The rails rise to M7 by via stacks. pdngen's default arrays set cuts above M6 closer than the kit's rules allow (V6 cuts 34 nm apart against 45), so every connection that reaches M7 or above has a cut pitch: 0.078 um for the rails' stacks and for M7 to M8, 0.34 x 0.08 um from the tiles' M6 pins to M7, and 0.114 um for M8 to M9.

Bumps sit on a 50 um pitch over the outline except the notch. The array is centred on the die with as many columns and rows as keep every pad inside it, and a bump whose pad would reach into the notch is left out. Columns alternate between VDD and VSS. The nets alternate by column because M9 runs north to south and a pad lies on M9, so every strap under a column must be of the column's net. The die takes 9 columns and 8 rows, of which 63 bumps lie outside the notch (34 VDD and 29 VSS) and 9 sites lie over it. Each bump is a 16 x 16 um pad on M9. It covers the four M9 straps of its column, and sign-off feeds each strap at points 5 um apart under the pad, 944 points in all (504 VDD and 440 VSS). Pads at the ends of a column reach past the straps' ends and get fewer points.

``scripts/top_bumps.py map`` writes the bump map (``build/rtu_top/bumps.csv``: bump, net, centre and pad size) from the floorplan, and the grid script places the M9 straps by it. ``scripts/top_bumps.py sources`` finds the feed points in the grid's DEF, fails if a pad covers no strap of its net or any strap of the other net, and writes the ``[power]`` table.

The table stands in ``signoff/rtu_top.power.toml``, which the top's sign-off configuration includes. Because the feed points move with the die, and the die with the tile's width, the table is never typed in. ``make top-power-sources`` writes it from the grid of the last run, and the file is committed with the change that moved it. ``make top-power-check`` compares the committed points with the grid point by point, as a set for each net, and fails on any point missing or extra. It must first reject a copy of the table in which one point is moved to M8.

IR drop
-------

The specification's limit is 3% per rail at 1.25 times peak. The top grid has 2.0% at peak and 2.5% at 1.25 times peak (17.5 mV of the 0.7 V typical supply at which the drop is judged). The tile's own grid has 0.4% and 0.5%.

Peak is estimated at 0.63 W/mm2. The estimate and the analysis below were made on the earlier die of run top-p1, with 8 columns of bumps, where this gave 82 mW over the outline, and 103 mW or 147 mA at 1.25 times peak, so that its 29 VDD bumps carried about 5.1 mA each. The drop of the top grid at 1.25 times peak adds up as follows:

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Drop (mV)
   * - M9 along a column, from a pad halfway to the next
     - 6.4 um of M9 at 0.36 ohm/sq, 113 uA per um of column, 25 um
     - 2.0
   * - M8 sideways from a VDD column, up to 50 um
     - 1.6 um in 10.8 um at 0.34 ohm/sq (2.3 ohm/sq for one net), 1.13 uA/um2
     - 3.2
   * - M7 into a tile, up to 5.4 um from an M8 strap
     - 0.544 um strap, 12 uA per um
     - 0.1
   * - total
     -
     - 5.3

That is 0.8% against the 2.5% share. The edge columns feed the die's corners from one side only, and the three columns east of the notch's west edge lose their bumps beside it. With the even number of columns of that die the west edge column is VDD and the east one VSS, so the western tiles see the longer VSS path and the eastern tiles the longer VDD path. The die of route-2 has 9 columns, so both edge columns are VDD, and the first VSS column stands 74.64 um from the west edge.

``make top-ir`` checks the estimate on the placed layout. Each tile draws 0.63 W/mm2 over its outline and the top's cells draw it over their area at the tile's 58% utilization, all at 1.25 times, and the sources are the pads of the bump map. The analysis of run top-p1 gave:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD drop (mV)
     - VSS rise (mV)
     - Worst (%)
   * - ``u_tile0``
     - 2.74
     - 4.10
     - 0.59
   * - ``u_tile1``
     - 2.33
     - 2.90
     - 0.41
   * - ``u_tile2``
     - 1.91
     - 7.35
     - 1.05
   * - ``u_tile3``
     - 1.94
     - 6.56
     - 0.94
   * - ``u_tile4``
     - 2.37
     - 2.57
     - 0.37
   * - ``u_tile5``
     - 2.81
     - 2.34
     - 0.40
   * - ``u_tile6``
     - 2.69
     - 2.06
     - 0.38
   * - ``u_tile7``
     - 6.50
     - 2.10
     - 0.93

The worst instance is ``u_tile2`` in the north-west corner, on VSS, whose nearest VSS column lies 82 um east of the die's edge. Its 1.05% is under half of the 2.5% share. These are estimates from the planned power density and the tile's abstract, whose current enters at its pins. The sign-off drop check and these per-instance maps replace them once the workload's power exists.

Spare cells
-----------

Both levels carry sets of spare cells, so that a late fix can be made in the metal layers alone. Every set holds the same RVT cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any logic, with the inverters
   * - ``INVx1``
     - 2
     - inversion, and the select of the multiplexer
   * - ``BUFx2``
     - 1
     - a repeater or a delay
   * - ``AO22x1``
     - 1
     - two-to-one multiplexer, since the kit has no mux cell
   * - ``AO21x1``
     - 1
     - AND-OR, and the reset gate of a spare register
   * - ``SDFHx1``
     - 1
     - register
   * - ``TIELOx1``
     - 1
     - holds every input of the set at 0

The flop is the design's own register cell. After synthesis 95% of the tile's registers and 99% of the top's are ``DFFHQNx1`` in RVT, those with a reset as well, because every reset is synchronous and reaches D through a gate. The floorplan swaps each for ``SDFHx1`` of the same flavour, so a spare register with a reset takes that flop and the set's ``AO21x1`` as its gate. The four flops of the two reset synchronizers are the only registers with an asynchronous reset (``DFFASRHQNx1``). A metal-only fix needs no new synchronizer, so the sets carry none.

We size the sets for a late change of about ten gates and two flops at one level. Such a change lies beside the logic that it mends. Sets stand 40 um apart, so every logic cell has one set within 30 um and the next within about 60 um. The two nearest sets hold 18 gates and two flops, which covers ten gates even where their mix does not match one set.

``flow/lib/spares.tcl`` places the sets after global placement and the port buffers, before legalization. Each point of a 40 um grid over the core that has logic within 20 um gets a set at the nearest logic. At the top the register block (``u_csr``) and the hit merge (``u_hit_merge``) first get a set at the logic nearest their centre, and the grid skips points within 20 um of these. Any logic that is then more than 27 um from every set gets a set of its own. The 3 um below the 30 um limit allow for legalization and for the cells that repair adds later.

Every input of a set, the flop's D, SI and SE included, is on the set's tie cell, and every output is open. The logic, the tie cells and their nets are dont_touch from the start. The flops join ``clk`` before the clock tree is built, so that the tree reaches them as it reaches the design's registers, outside every clock gate. They are set dont_touch only from the route stage on, because the tree builder stops at a sink that it may not touch. With SI and SE tied low the spare flops are outside the scan chains.

.. list-table:: Spare cells in run spares-1
   :header-rows: 1

   * - Level
     - Sets
     - Cells
     - Area (um2)
     - Farthest logic cell from a set (um)
   * - ``rtu_tile``
     - 8 (2 x 4 grid)
     - 88
     - 9.10
     - 27.1
   * - ``rtu_top``
     - 56
     - 616
     - 63.69
     - 27.2

The tile's sets take 0.08% of its rows. The routed tile's utilization went from 57.7% to 57.9%, within its band of 57 to 58%, on the same outline. At the top, the set by ``u_csr`` stands 1.2 um from the unit's centre, and its flop 1.0 um from a load of the unit reset tree (the outputs of ``u_reset.unit_rst_n`` and ``u_reset.tile_rst_n`` through their buffers). The set by ``u_hit_merge`` stands 2.4 um from that unit's centre, and its flop 9.8 um from a reset load. Every spare flop of the top reaches ``clk`` through nine cells of the tree (nine or ten in run release-1.9), and every one of the tile through five or six. Note that the spare flops count among the registers whose mean clock arrival sets the port budgets. At the top, with the tree built anew, that moved the budgets' reference at FF 8.3 ps earlier and left the node 2 return inputs 0.014 ps short of hold at sign-off (run spares-1). Budgets taken from the register that sign-off's fast-corner timing picks mended it, and no pending row was kept.

``make tile-spares`` and ``make top-spares`` hold the routed DEF of each level to these rules with ``scripts/check_spares.py``. The check fails on a set whose cells differ from ``flow/lib/spares.tcl``, an input that is not on a tie cell, a scan enable tied high, an output with a load, a spare flop whose clock does not reach ``clk`` through buffers and inverters alone, a logic cell more than 30 um from every set, and, at the top, a named unit without a set within 30 um or whose set's flop has no reset load within 30 um. It must first reject a copy of the routed tile with set 1 removed and the clock pin of ``spare_0_flop`` cut, for both faults.

Checks
------

``make top-place`` runs synthesis with the tiles as black boxes, then the floorplan, the grid and the placement, each saving its database and DEF under ``build/rtu_top/``. The floorplan needs the tile's abstract, so on a clean checkout the tile is built first. ``make top-ci`` adds these checks:

- ``scripts/top_channels.py`` measures every channel between tiles of a row and fails above 12 um.
- ``scripts/check_floorplan.py`` holds the placed DEF and ``flow/rtu_top/setup.tcl`` to the notch, the pin sides, the tiles' orientations and the routing layers. The notch must lie in the north-east corner, span 35% of the width and 40% of the height within 2%, carry a placement blockage and a routing blockage on M1 to M9, and hold no row, cell or supply wire. Every signal pin must lie on its side (the west or south edge of the die, or the west or south edge of the notch), every tile must have the orientation in ``macro_orientations`` (MX for ``u_tile0`` to ``u_tile2``), and no signal pin may lie above M7. The top has no utilization target and no scan chains yet, so those two checks are left out, and the script says so.
- Both scripts must first reject ``build/rtu_top/faulty.def``, which ``scripts/top_faulty_def.py`` copies from the placed DEF with four faults: ``u_tile0`` not mirrored, ``u_tile4`` 5 um further east (a channel of 15.8 um), ``node0_req_valid`` 10 um inside the band and a buffer in the notch. The channel check must fail, and the floorplan check must report exactly its three faults.
- ``make top-power-check`` compares the committed feed points with the grid, as described above.
- ``make top-ir`` estimates the drop at each tile, as described above.
- ``signoff run signoff/rtu_top.toml --early`` judges the constraints of all three modes and the taps on the placed DEF, with the tile's views at SS, TT and FF.

``make top-picture`` draws the placed top into ``build/rtu_top/place.png`` and fails if the file reaches 300 KB.

Results
-------

Run ``top-p1`` started from empty build folders at both levels, on the RTL of commit 6f25399, with 8 threads, and with the views of tile run ``tile-p2`` (LEF, and Liberty at SS, TT and FF, from the placed tile with ideal clocks).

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
     - 16,980
     - 2,540
     -
     - -59.7 (estimate)
     - -3,818 (estimate)
     - 4
   * - floorplan, grid
     -
     -
     -
     -
     -
     - 5
   * - placement
     - 33,896
     - 4,339
     - 10.6%
     - +73.5
     - 0
     - 14

Cells and area count the top's own cells and its 10,360 taps and end caps, and leave out the eight tiles (86,926 um2). Utilization is that area over the rows of the band, channels and south strip (40,842 um2), which the wires size and not the cells. Of the placed cells, 87% are RVT, 13% LVT and none SLVT. Setup is timed at SS with ideal clocks, 35 ps of uncertainty and 5% derates, with ``scan_en`` free. The worst paths after placement are:

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Slack (ps)
   * - inside the top
     - ``u_ray_intake.u_recip.divisor_significand[2]``
     - ``u_ray_intake.u_recip.quotient[0]``, 31 cells in ``rtu_recip``
     - +73.5
   * - into a tile
     - ``u_ray_intake.ray_data[52]``
     - ``u_tile7/ray_data[52]``, over 13 buffers
     - +143.0
   * - reset gating of an output
     - ``rst_n``
     - ``leaf0_req_valid``, within the 1,176 ps bound less the 590 ps output budget
     - +118.9
   * - out of a tile
     - ``u_tile7/restart``
     - ``u_csr.increment[14]``
     - +242.5

The path from ``reg_rst_n`` to ``csr_ack`` that failed by 956 ps in the previous placement is gone, since ``csr_ack`` now comes straight from its register. The only path into ``csr_ack`` starts at that register and keeps +2,824 ps. Every channel measured 10.8 um, the floorplan check passed, all 55 pads found straps of their own net, the committed feed points equal the grid's, the drop estimate gave 1.05% at ``u_tile2``, and the early sign-off run gave SIGNOFF PARTIAL with its five checks passed (lock, taps, SDC, constraints and exceptions). The tile's paths are not in these figures, since the top times each tile by its abstract.

The kit's KLayout deck, run earlier on the grid's layers from M5 up, found 104,461 V6 spacing markers in the rails' via stacks before they had a cut pitch, and none after. What remains there is only the class of vias under wide straps that stock blocks show as well. The lower layers of the grid were not checked this way, and the deck was not run again for ``top-p1``.

Scan insertion, the clock tree and routing at the top have not been run yet.
