Flat timing and clock balance
=============================

``rtu_top`` holds eight routed copies of ``rtu_tile`` (``u_tile0`` to ``u_tile7``). Sign-off times the top on the tile's Liberty views, so its slack leaves out the paths inside the tiles, and its clock figures count only the top's own registers. The whole unit is therefore also timed flat: the top's netlist with all eight tile netlists, each instance with its own parasitics, in every mode at the slow, typical and fast corners. The same sessions give the clock arrival at every register of the unit, top and tiles together.

Both checks read what the whole sign-off run of each level leaves in its folder, so they judge the same netlists and parasitics as sign-off:

.. list-table::
   :header-rows: 1

   * - File in the run folder
     - Use
   * - ``layout/final.v``
     - netlist of the level, without fill and tap cells
   * - ``parasitics/SS.spef``, ``parasitics/TT.spef``, ``parasitics/FF.spef``
     - extracted parasitics, the tile's read once below each instance
   * - ``report.json``
     - the level's own slack and mean clock arrival, for comparison

Sessions
--------

Each mode (``func``, ``shift``, ``capture``) and corner (SS, TT, FF) is timed in a session of its own, as in sign-off, with the level's committed constraints and the kit's RVT and LVT libraries of that corner. The layout tool's timer links the design from Liberty alone, reads the parasitics, sources the constraints with the clock tree marked as built, propagates every clock, and reads the parasitics again. Recovery, removal and clock gating checks are on, and the constraints' 5% derates apply to cells and nets on both sides.

Every driver that has a load must have parasitics. A session that finds one without stops with an error, so a missing or misnamed file can never pass as a design without wires. Drivers that nothing loads (unused carry outputs of adders, an input that the tile never reads) are let through.

A session writes the worst slack and total negative slack of setup and hold, the worst path to every endpoint, the five worst paths of each group, the 20 worst paths that pass a tile pin, and the early and late clock arrival at every register's clock pin. A ``func`` session also writes the arrival at the first and last point of the worst setup path to every endpoint, for the stage budget.

.. list-table::
   :header-rows: 1

   * - Make target
     - Design
     - Passes when
   * - ``flat-timing-tile``
     - the tile alone
     - every session runs, slack is not negative, and setup and hold slack in every mode and corner is within 3 ps of the tile's own sign-off
   * - ``flat-timing-top``
     - the top with all eight tiles
     - every session runs, and slack is not negative in any mode or corner (``flat-timing`` runs both)
   * - ``clock-balance``
     - the top with all eight tiles (``CLOCK_DESIGN=tile`` for the tile alone)
     - every register is clocked, the insertion delay at SS is within its ceiling, and the two other figures below meet their targets at SS, TT and FF
   * - ``stage-logic``
     - each level
     - a report, not held to a limit: the logic of the worst path into every register at SS against the stage budget

The run folders are the make variables ``TILE_RUN`` and ``TOP_RUN``, by default the folders that sign-off writes when no other is named (``build/signoff/rtu_tile`` and ``build/signoff/rtu_top``). The results go to ``FLAT_BUILD`` (``build/flat``). Each session runs again only when the content of its netlists, parasitics, constraints, script or libraries changes. The figures are written to ``slack.txt``, ``clocks.txt`` and ``stages.txt`` in the design's folder, and the run time and peak memory of every session to ``usage.txt``.

``flat-timing`` also lists how the flat figures differ from the top's own sign-off on the tile views. Differences are expected for these reasons:

- Paths inside the tiles are timed only here.
- A tile pin is timed through the real gates and wires on both sides, not through the arcs of the tile's timing model.
- The port budgets count from the register nearest the mean clock arrival. Flat, that mean is taken over the tiles' registers too, while the top's sign-off sees only the top's own.

Clock targets
-------------

Arrivals are taken midway between the early and late arrival of the rising edge at each register's clock pin, which is the clock's nominal arrival with the derates averaged out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - insertion delay, the latest arrival at any register, judged at SS and reported at TT and FF
     - 450 ps
     - The stage budget of "BOULDER-RTU specification" (Timing budgets) charges 45 ps to the clock, the 5% derates of a 450 ps insertion delay on the launch and capture clocks. The ceiling lies about 7% above the routed unit's 420.5 ps, so that a release that lengthens the tree is caught. A longer tree takes the excess from every stage's logic.
   * - top against tile, the mean arrival at a tile's registers less the mean at the top's registers
     - 58.8 ps
     - Port budgets on both sides of a tile's edge count from the mean arrival at their own level's registers ("BOULDER-RTU specification", Timing budgets, and "Tile implementation flow", Port budgets). A difference between the two means shifts every path across that edge. It is held to the 5% of the period that sign-off allows a port register from the mean.
   * - launch against capture, on the worst setup and hold path to every endpoint between two registers of ``clk``
     - 58.8 ps
     - A path across a tile's edge launches at a register of one level and captures at one of the other, and each level's budgets count from its own mean. The skew between the two registers of any timed path is held to the same 5% of the period. The derates come on top and are judged path by path by the slack check.

Faulty inputs
-------------

Each target first runs its check on a faulty input, which must fail for the expected cause before the real run counts.

- ``flat-timing-tile`` times the tile in ``func`` at SS without its parasitics. The session must stop because loaded drivers have no parasitics.
- ``flat-timing-top`` times the top in ``func`` at SS with the parasitics of ``u_tile7`` left out. The session must stop for the same cause.
- ``clock-balance`` takes a copy of the level's netlist with one clock buffer removed, the first one below the first branch of the tree that is not a delay buffer feeding a single other buffer, and hangs its loads on its input net (``scripts/flat_timing.py unbuffer``). Since that net's parasitics no longer reach every load, this session alone accepts unannotated drivers. The copy is timed at SS, and its launch against capture figure must miss its target.
- ``stage-logic`` reads a copy of the tile's path file with the second line cut short, which it must refuse as unreadable.

Stage logic
-----------

For the worst setup path into every register of ``clk`` at SS, the stage's logic L is its data arrival less the launching register's late clock arrival, divided by the 1.05 late derate, less the budget's 97 ps of clock-to-output. A register with a faster clock-to-output therefore has that time to spare for logic, as in the budget. Registers are grouped by name without bit indices, and the tiles' copies are merged. The report lists the groups with the most logic, with their slack and the capture clock's early arrival less the launch clock's late one. Timing is judged by the slack of the sessions, which removes the derate on the clock path that the two registers share (clock reconvergence pessimism), so a group may hold more than the budget's L and still meet timing.

Results
-------

The tile alone was timed on the run folder of its first whole sign-off. Every session agreed with sign-off to within 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flat (ps)
     - Setup, sign-off (ps)
     - Hold, flat (ps)
     - Hold, sign-off (ps)
   * - func
     - SS
     - +28.0
     - +28.4
     - +26.2
     - +26.0
   * - func
     - FF
     - +206.4
     - +206.1
     - +8.1
     - +8.3
   * - shift, capture
     - SS
     - +8,852.0
     - +8,852.4
     - +26.2
     - +26.0
   * - shift, capture
     - FF
     - +9,030.4
     - +9,030.1
     - +8.1
     - +8.3

No endpoint misses, so the total negative slack is 0 everywhere. The clock figures of the tile alone:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Arrival min / mean / max (ps)
     - Launch against capture (ps)
     - Verdict
   * - SS
     - 7,674
     - 221.0 / 228.5 / 239.1
     - 15.8
     - PASS
   * - FF
     - 7,674
     - 133.0 / 139.4 / 147.4
     - 13.4
     - PASS

The mean arrival (228.5 ps at SS, 139.4 ps at FF) and the spread of the arrivals (18.1 ps at SS) are those that the tile's sign-off reports. With the buffer ``clkbuf_leaf_0_clk`` removed, launch against capture rose to 77.7 ps at SS, over its target, and to 52.2 ps at FF, and the check failed as it must. Hold slack of that copy fell to -21.7 ps at SS.

A session of the tile takes 5 to 7 s and 0.46 GB on three threads, so ``flat-timing-tile`` with its faulty input takes about 40 s. A session of the top takes about 55 s and 2.8 GB, so ``flat-timing`` takes about 5 minutes and ``clock-balance`` about 3.

The top was timed flat on the folder of its first whole sign-off run (``build/signoff/rtu_top``), as soon as that run had written its netlist and parasitics, with the tile's run above. Every loaded driver had parasitics. Slack in ps, by where the worst path to each endpoint starts and ends:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Hold THS
     - Setup, top / tiles / across
     - Hold, top / tiles / across
   * - func
     - SS
     - +28.0
     - +32.3
     - 0
     - +43.0 / +28.0 / +138.3
     - +32.3 / +32.3 / +56.0
   * - func
     - FF
     - +258.4
     - +8.1
     - 0
     - +258.4 / +536.4 / +649.9
     - +11.0 / +8.1 / +19.1
   * - shift
     - SS
     - +4,455.5
     - -306.4
     - -46,218
     - +4,455.5 / +8,852.0 / +8,523.2
     - -306.4 / +32.3 / +56.0
   * - shift
     - FF
     - +4,671.2
     - -206.8
     - -33,958
     - +4,671.2 / +9,360.4 / +8,949.0
     - -206.8 / +8.1 / +19.1
   * - capture
     - SS
     - +85.7
     - +32.3
     - 0
     - +85.7 / +8,852.0 / +248.2
     - +32.3 / +32.3 / +56.0
   * - capture
     - FF
     - +311.5
     - +8.1
     - 0
     - +311.5 / +9,360.4 / +697.1
     - +11.0 / +8.1 / +19.1

Setup TNS is 0 everywhere. The worst paths inside a tile have the slack that the tile alone gives them (+28.0 ps for setup at SS, +8.1 ps for hold at FF), since the tile's whole tree shifts together. The worst setup path across a tile pin runs from ``u_node_port0`` into the node return register of ``u_tile1`` (+138.3 ps at SS), and the worst hold path across one from ``scan_in[5]`` into the first scan flop of a chain in ``u_tile2`` (+19.1 ps at FF).

``flat-timing`` fails on the shift mode. Its hold misses lie in the top's own logic, on paths from ``reg_clk`` registers of ``u_csr`` into ``clk`` registers (``u_csr.request_level`` into ``u_csr.u_request_sync.stage1``, -306.4 ps at SS). The shift constraints time both clocks in phase with no exception, while ``clk`` reaches the top's registers 367 ps after ``reg_clk`` at SS (a mean of 432.7 against 65.8 ps).

The top's sign-off had not written its report yet, so ``flat-timing`` could not compare the figures itself. Its timing sessions had finished, except ``capture`` at SS, and their worst slack against the flat run's is:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flat (ps)
     - Setup, sign-off (ps)
     - Hold, flat (ps)
     - Hold, sign-off (ps)
   * - func
     - SS
     - +28.0
     - +48.0
     - +32.3
     - +26.2
   * - func
     - FF
     - +258.4
     - +271.1
     - +8.1
     - +7.5
   * - shift
     - SS
     - +4,455.5
     - +4,455.4
     - -306.4
     - -306.5
   * - shift
     - FF
     - +4,671.2
     - +4,671.2
     - -206.8
     - -206.8
   * - capture
     - FF
     - +311.5
     - +315.5
     - +8.1
     - +7.5

The worst setup path at SS lies inside the tiles, which sign-off does not see. The top's own register paths read up to 5 ps worse flat: ``u_ray_intake.hold_ray[128]`` into ``u_ray_intake.u_recip.remainder[22]`` has +43.0 ps against +48.4 ps, and ``u_leaf_arb.head_valid[4]`` into ``u_leaf_arb.leaf_req_data[86]`` +46.8 ps against +48.0 ps. The cause of that was not analysed. The other differences are on port paths (from ``leaf1_req_ready``, and into the node port registers for hold), which differ by the port budgets' reference register. The flat mean arrival lies 8.7 ps (SS) and 9.2 ps (FF) after the mean at the top's own registers. The shift hold misses are the same in both.

Clock figures of the flat top:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, min / mean / max (ps)
     - Tiles' means (ps)
     - Latest arrival (ps)
     - Widest tile against top (ps)
     - Launch against capture (ps)
   * - SS
     - 422.0 / 432.7 / 450.5
     - 431.6 to 458.0
     - 468.6, FAIL
     - +25.3 (``u_tile7``), PASS
     - 40.5, PASS
   * - FF
     - 255.5 / 263.1 / 278.4
     - 265.1 to 286.2
     - 294.3, PASS
     - +23.1 (``u_tile7``), PASS
     - 34.5, PASS

The top's tree comes ahead of each tile's own, so the insertion delay at SS is 469 ps against the 300 ps that the stage budget assumes, and ``clock-balance`` fails on it. With the top's buffer ``clkbuf_3_0__f_clk`` removed, launch against capture rose to 84.3 ps at SS and 63.3 ps at FF, over its target, as it must.

Results on layout top-r5
------------------------

The figures above are those of the first routed top (run flat-1). On layout top-r5, with the shift constraints mended and the reset pins' paths through the test-mode bypass repaired in the flow, run flat-3 timed the netlists and parasitics of the top's whole run top-s6 and the tile's run tile-s2. Every mode meets setup and hold flat:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, flat / sign-off (ps)
     - Hold at FF, flat / sign-off (ps)
   * - func
     - +28.0 / +47.6
     - +3.7 / +6.2
   * - shift
     - +464.6 / +472.2
     - +3.7 / +6.2
   * - capture
     - +135.7 / +135.6
     - +3.7 / +6.2

The func setup figure is a path inside a tile. Hold on the top's own registers reads 2.5 ps worse flat than in sign-off on the tile views. The clock check still fails on the insertion delay, 467.1 ps at SS (293.7 ps at FF), while the widest tile against the top is 14.5 ps and launch against capture 27.2 ps. The record of the run is in ``runs/``.
