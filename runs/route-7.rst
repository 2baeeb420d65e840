Run route-7: the intersection pins at the foot of their channel
================================================================

Release 1.5 started the top's detailed routing 221 tracks over the router's adjusted capacity, on 178 edges, against 36 in release 1.4. No edge was over its real capacity. 144 of the edges lay in the 6.48 um south strip under ``u_tile5``. This run reads the nets on those edges, finds the intersection pins too far from the channel that their wires climb, and moves the pins to its foot.

Cause
-----

The router writes its later routes into the report file last named, so the report of the route before detailed routing was rebuilt as in run route-6. The route stage's script, cut off before detailed routing, ran again on release 1.5's clock tree database in ``build/route7-before`` and gave the same 208 and 221 tracks as the release run's log. ``scripts/edge_nets.py`` then read that report with the layout that the route ran on:

.. code-block:: text

   python3 scripts/edge_nets.py --report build/route7-before/reports/route/congestion_repair.rpt \
     --def build/route7-before/global_route.def --lef build/rtu_tile/abstract/rtu_tile.lef \
     --box strip 180 0 235 6.48 --box column 147 150 150 223.02 --box corner 255 205 268 223.02 \
     --ports '^(leaf|hit)\d' --list build/route7-before/edge_nets.tsv

A net's far ends are the pins that it reaches through buffers and inverters. Crossings count each net once on every reported edge that it uses.

.. list-table:: Nets on the edges over the adjusted capacity, release 1.5, global route 2
   :header-rows: 1

   * - Place
     - Edges, tracks over
     - Nets
     - Ports (x, um)
     - Far ends
     - Crossings
   * - south strip, x = 185 to 230 um
     - 144, 183
     - 301 of the intersection ports (``leaf0_req_data`` 53, ``hit0_distance`` 48, ``leaf1_req_data`` 45 and the rest), 6 of the top's own
     - 231 to 260
     - ``u_hit_merge`` and ``u_leaf_arb`` registers at x = 128 to 221 um, y up to 183 um
     - 2,936 and 53
   * - column at x = 148 um, y = 153 to 171 and 209 to 220 um
     - 23, 25
     - 130 on tile pins (``node_rsp_data`` 109 to ``u_tile4``, ``u_tile5`` and ``u_tile2``), 68 of the top's own, 23 of node port 1, 18 intersection ports, 13 of clock and test
     - 290 (node port 1), 247 to 259 (intersection ports)
     - the band's lower edge above ``u_tile4``, and the node 1 wires along the northern tiles
     - 201, 101, 28, 29, 19
   * - notch corner, x = 261 to 267 um, y = 214 to 223 um
     - 10, 12
     - 82 on tile pins (``node_rsp_data`` to ``u_tile0`` and ``u_tile1``), 44 of node ports 0 to 2, 6 others
     - 290 to 322 (notch's west and south edges)
     - ``u_tile0``'s node pins, at the corner of the band and the vertical leg beside the M7 strap at x = 267.3 um
     - 90, 48, 6

Nearly every intersection port runs from its pin straight west along the strip. 223 of the 244 port chains climb the channel between ``u_tile4`` and ``u_tile5`` (their middle repeater at x = 170 to 190 um), 6 the channel between ``u_tile5`` and ``u_tile6``, and 15 have no repeater in the tile rows. The strip is 11 rows of router cells high, and each row's edges took one to three wires more than their adjusted capacity of 18 to 22.

The cause is the pin window. The floorplan placed the 244 pins within 80 um centred on the channel between ``u_tile5`` and ``u_tile6`` (x = 230.9 to 310.9 um). The pin placer runs before placement, sees none of the ports' cells, and filled the window from its west end, at x = 231 to 260 um. The ports' registers sit in the band above ``u_tile4``, and their repeaters need rows, so placement put them in the channel between ``u_tile4`` and ``u_tile5``, 47 to 86 um west of the pins. Every wire then ran under ``u_tile5`` through the strip, which holds about 215 wires side by side at the adjusted capacity.

The column at x = 148 um and the notch corner are of another kind. Both lie on an M7 strap, where the rails' via stacks take tracks (run route-4), at the band's lower edge above ``u_tile4``'s node pins and beside ``u_tile0``'s. Intersection ports make up 18 of the column's 252 nets and none of the corner's. Together they hold 37 of release 1.5's tracks. Release 1.4's 36 lay on the same kind of strap columns (run route-5).

Change
------

The intersection pins now stand in a window of 40 um centred on the channel between ``u_tile4`` and ``u_tile5``. The floorplan finds the channel from the two placed tiles named in ``south_port_channel``. The pins keep their layer (M5), their spacing of two tracks and their clearance of 0.3 um on each side of every M7 strap. At that spacing and clearance they need 29.7 um, and the placer put them at x = 158.9 to 189.2 um. The floorplan note's pin table gives the sizes.

Results
-------

The top's flow ran from the floorplan with ``make top-final`` on two cores, on the same synthesis and tile views. The global route before detailed routing was rebuilt in ``build/route7-after`` in the same way as above, and it equals the route stage's own report, since the global route after the last hold repair ended with no edge over the adjusted capacity and wrote no report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Route-7
   * - first global route, tracks over the adjusted capacity
     - 208
     - 55
   * - as detailed routing starts, tracks over (edges)
     - 221 (178)
     - 45 (38)
   * - in the south strip
     - 183 (144)
     - 0
   * - in the band at x = 136 to 150 um, on strap columns
     - 25 (23), all at x = 148.5 um
     - 24 (23), 22 of them at x = 137.7 um
   * - in the channel between ``u_tile4`` and ``u_tile5`` and at its top
     - 1 (1)
     - 10 (9)
   * - at the notch corner
     - 12 (10)
     - 11 (6)
   * - over the real capacity, router violations
     - 0, 0
     - 0, 0
   * - signal wire after detailed routing
     - 693.3 mm
     - 685.1 mm
   * - cells after routing
     - 39,720
     - 38,492
   * - setup at SS, hold at FF, flow after routing (ps)
     - +38.0, +10.1
     - +53.9, +10.1
   * - setup at SS, hold at FF, sign-off (ps)
     - +46.7, +6.4 (top-s13, whole run)
     - +63.5, +8.2 (``--only slack``)

``make routing-overflow`` on the new layout:

.. code-block:: text

   global route 1 (before detailed routing): 55 tracks over the adjusted capacity, router: all have free tracks.
   global route 2 (before detailed routing): 45 tracks over the adjusted capacity, router: all have free tracks.
   global route 3 (after detailed routing): none over the adjusted capacity
   router violations after detailed routing: 0
   as detailed routing starts: 45 tracks over the adjusted capacity (global route 2)
   overflow: PASS, no edge over the real capacity and no router violation

The nets on the edges of the new route, in the same way:

.. code-block:: text

   python3 scripts/edge_nets.py --report build/route7-after/reports/route/congestion_repair.rpt \
     --def build/route7-after/global_route.def --lef build/rtu_tile/abstract/rtu_tile.lef \
     --box strip 0 0 450 6.48 --box column 136 150 150 175 --box channel-top 169 150 177 175 \
     --box corner 255 205 268 223.02 --ports '^(leaf|hit)\d' --list build/route7-after/edge_nets.tsv

The strip carries no overflow. The 45 tracks left lie in the same kinds of places as release 1.5's other 38, at strap columns on the band's lower edge and at the notch corner, with 10 new tracks where the intersection wires leave their channel into the band. At x = 136 to 150 um the nets on those edges are mostly of the top's own logic (113 of 254) and on tile pins (112, most of them node returns to ``u_tile4`` and ``u_tile5``), and 10 are intersection ports. At the channel's top 61 of 152 are intersection ports. Of the 244 port chains, 235 now climb the channel between ``u_tile4`` and ``u_tile5`` and 9 have no repeater in the tile rows.

Sign-off timed the new layout in all three modes at SS, TT and FF (``signoff run signoff/rtu_top.toml --only slack -j 2 --out build/signoff/strip-top``, 553 s):

.. code-block:: text

   PASS  slack        60 of 60 items passed, 553 s
   figures: period_ns=1.176 setup_slack_ns=0.063472 hold_slack_ns=0.008205

Setup is 16.8 ps and hold 1.8 ps better than in release 1.5's whole run. Which paths gained was not traced.

The map is ``runs/rtu_top-congestion.png``, drawn by ``make routing-overflow`` from global route 2 of this layout. Release 1.5's map is the same file at commit 781ba32.

Variants
--------

Each variant changed ``south_port_span`` and ``south_port_channel`` in the top's settings and was taken through the top's flow from the floorplan to detailed routing (``make top-route``, about 80 s on two cores). The strip had no edge over the adjusted capacity in any of them.

.. list-table::
   :header-rows: 1

   * - Pin window
     - First global route (tracks)
     - As detailed routing starts (tracks)
     - Setup at SS after routing, flow (ps)
   * - 80 um on the channel between ``u_tile5`` and ``u_tile6`` (release 1.5)
     - 208
     - 221
     - +38.0
   * - 40 um on the channel between ``u_tile4`` and ``u_tile5`` (kept)
     - 55
     - 45
     - +53.9
   * - 32 um on the same channel
     - 42
     - 59
     - +56.6
   * - 48 um on the same channel
     - 33
     - 48
     - +65.2
   * - 60 um on the same channel
     - 50
     - 38
     - +60.7
   * - 40 um on the channel between ``u_tile5`` and ``u_tile6``
     - 54
     - 52
     - +42.9

With the pins at the foot of the channel between ``u_tile5`` and ``u_tile6`` the wires climb that channel and turn west along the band, and all 52 tracks lie at x = 260 to 270 um, from the channel's top to the notch corner. Across the four windows on the channel between ``u_tile4`` and ``u_tile5`` the route before detailed routing ranged from 38 to 59 tracks, with no trend in the window's width. The kept window is the one sized from the pins, not the one with the lowest figure, since the spread comes from the band and not from the pins.

Open
----

- Release 1.4's 36 tracks are not reached: 45 as detailed routing starts. What is left lies on the band's strap columns, at the notch corner and where the intersection wires enter the band. Moving the pins along the south edge shifts it but does not remove it (see the variants). Node pins, placement caps and the band's straps were not changed here.
- The 6.48 um strip is now larger than its wires need. It was left as it is, since the die, the bump map and the committed feed points depend on it.
- The notch pins did not move (``make top-notch-check`` passed against ``doc/notch_pins.csv``). The floorplan, channel and feed point checks passed on the new placement (``make top-floorplan-check top-channels top-power-check``), and so did the early sign-off run (``make top-early``, 5 of 5).
- Sign-off was run for slack and for the electrical checks (``signoff run signoff/rtu_top.toml --only electrical -j 2 --out build/signoff/strip-electrical``, 19 of 19 passed in 573 s). The whole sign-off, DRC, IR drop, flat timing and ``make signoff`` were not run on this layout.
