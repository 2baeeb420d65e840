Release 1.5: commit b8feed2
===========================

Release 1.5 draws 87.98 mW at the peak window, 11.5% less than release 1.4's 99.43 mW, with the same RTL function, clock, throughput and targets. The tile's pipeline registers now sit behind clock gates that open with the valid of the data entering them (run gating-1), where release 1.4 clocked 3,174 of the tile's 7,674 registers on every cycle. The split of release 1.4's power (run power-1) named the cause: the slab test took 56% of the unit's peak power, and its 2,155 registers a tile ran on the free clock while a node entered the slab on about half the cycles of the window.

One clean clone of commit dcfc522, with an empty build folder, ran::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=3-8 SIGNOFF_CORES=3-14 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the tile (run tile-s10) and then of the top (run top-s13), and the project's own checks, in 4,958 s (1 h 23 min) from 04:58 UTC, beside release 1.4's ``--release`` runs. Make ended with ``signoff: 17 passed, 1 failed``: the overflow check failed on its own faulty input, because it took the router's second congestion report for the route before detailed routing, where the router had written a later route into that file. Commit b8feed2 mends the check's script and changes nothing else, and ``make routing-overflow`` then passed on the same build folder. Release 1.5 is therefore commit b8feed2, with the layouts and sign-off runs that ``make signoff`` made from dcfc522. ``signoff run --release`` ran at each level on the same build afterwards.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release``, on the same build, the tile's run taking 1,867 s and the top's 3,286 s side by side. Both judged the record against the figures that this run wrote to ``runs/signoff.csv`` and passed it:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Peak power
----------

Both runs read the power at the TT corner over the bench's peak window, 366.912 to 486.864 ns of the ``workload`` run, with the activity of a zero-delay simulation of the final netlists. The top counts each tile at its own run's figure. ``make power-split`` gives the tables below for release 1.5, and the same script on release 1.4's build gives the other column.

.. list-table:: By level (mW)
   :header-rows: 1

   * - Level
     - Release 1.4 (tile-s9, top-s12)
     - Release 1.5 (tile-s10, top-s13)
     - Change
   * - each tile
     - 10.719
     - 9.297
     - -13.3%
   * - eight tiles
     - 85.755
     - 74.377
     - -13.3%
   * - top's own cells
     - 13.671
     - 13.605
     - -0.5%
   * - unit
     - 99.426
     - 87.982
     - -11.5%

.. list-table:: By group (mW)
   :header-rows: 1

   * - Group
     - Tile, 1.4
     - Tile, 1.5
     - Top's own, 1.4
     - Top's own, 1.5
   * - clock network
     - 2.527
     - 1.955
     - 2.075
     - 2.087
   * - clock gates
     - 0.163
     - 0.739
     - 0.017
     - 0.017
   * - registers
     - 4.103
     - 2.902
     - 5.180
     - 5.163
   * - combinational logic
     - 2.957
     - 2.863
     - 1.733
     - 1.554
   * - port and slew buffers
     - 0.177
     - 0.220
     - 1.679
     - 1.663
   * - setup repeaters
     - 0.709
     - 0.450
     - 2.453
     - 2.628
   * - hold buffers
     - 0.062
     - 0.145
     - 0.526
     - 0.485
   * - leakage
     - 0.022
     - 0.023
     - 0.010
     - 0.010
   * - total
     - 10.719
     - 9.297
     - 13.671
     - 13.605

.. list-table:: By unit (mW)
   :header-rows: 1

   * - Unit
     - Tile, 1.4
     - Tile, 1.5
     - Top's own, 1.4
     - Top's own, 1.5
   * - slab test
     - 6.944
     - 5.646
     -
     -
   * - intake and ray state
     - 1.319
     - 1.119
     - 1.045
     - 1.044
   * - stacks
     - 0.949
     - 0.867
     -
     -
   * - child sort and push
     - 0.436
     - 0.446
     -
     -
   * - scheduler
     - 0.386
     - 0.391
     -
     -
   * - leaf arbiter and leaf queue
     - 0.383
     - 0.409
     - 1.990
     - 2.016
   * - pop select
     - 0.206
     - 0.200
     -
     -
   * - hit merge
     - 0.090
     - 0.004
     - 1.311
     - 1.325
   * - node port arbiters
     -
     -
     - 8.578
     - 8.467
   * - register port
     -
     -
     - 0.358
     - 0.366
   * - retire tracker
     -
     -
     - 0.265
     - 0.270
   * - other and unassigned
     - 0.006
     - 0.215
     - 0.124
     - 0.118

The bound lane registers moved into a generate block of their own with their gates, whose names the split's unit rules do not match, so in release 1.5 they count as "other" rather than hit merge. In the tile, 6,943 of 7,674 registers sit behind 119 gates (4,500 behind 110 in release 1.4), and 731 remain on the free clock. The registers' power fell by 1.20 mW and the clock network's by 0.57 mW, while the gates' own power rose by 0.58 mW, since 291 gate cells now take the clock on every cycle.

RTL changes
-----------

Each change was made where the power tables named the cause (runs power-1 and gating-1). Every reader of a gated register is qualified by the valid that opens its gate, so a gated register's value on a cycle without it is never read.

- The slab's registers are clocked per stage by the valid of the node entering the stage (four gates). The valid pipeline stays on the free clock.
- The tile's node input register (320 bits) and the ray table's slab read registers are clocked by ``node_rsp_valid``, in place of their enable multiplexers.
- The tile's ray input registers are clocked by ``ray_valid``, and each bound lane's registers by its ``bound_valid``.

The locked bench passes at both levels at 3.241 node tests per cycle, as before. The netlists are proved equal to the new RTL (checks equiv and rtl of both runs). Two conditions of the change were not kept:

- Coverage fell from 98.55% of lines and 95.93% of branches to 98.26% and 94.50% in the tile, and from 98.75% and 96.88% to 98.59% and 96.11% at the top. The points that were lost are the saturation branches of ``under_to`` in ``rtu_slab_axis`` and the low code in ``rtu_slab_plane``. Legal inputs never saturate, so the bench reached them only while the slab computed on the registers' start values before the first node. The locked cases have no node that saturates.
- Each level has one mutant survivor more: the tile 29 of 30 (30 before) and the top 27 of 30 (28 before), with 19 of 20 in control logic at both. The draw follows the netlist, so the two releases drew different mutants. The new survivors are bit 0 of a bound lane's value stuck at 0 (tile) and an inverted compare in the slab's entry maximum (top). Neither touches a gate's enable, and the locked bench cannot be given a better test. Both bars are still met.

Layout changes
--------------

The gates at first made the tile too large for its outline. The trials below ran the flow to GDS on cores 0 to 2, and the power figures come from the sign-off's power check alone on their builds:

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate copies
     - Tile width (um)
     - Routed utilization
     - Tile power (mW)
     - Outcome
   * - copies of at most 32 registers, x8 gates
     - 291
     - 80.784
     - 58.6%
     - 9.25
     - over the 58% limit
   * - copies of at most 64, x8 gates
     - 154
     - 81.216
     - 57.3%
     - 8.80
     - clock slew 117 ps at TT against 60, in the tile's clocks check of a first release attempt at commit 0de7f7d, which was then stopped
   * - at most 32, x5 gates up to 19 registers
     - 291
     - 81.216
     - 58.2%
     -
     - over the limit
   * - every copy x5, at most 19 registers
     - 469
     - 81.216
     - 59.6%
     -
     - over the limit: the tree above the copies and the hold buffers grew
   * - at most 32, x5 up to 19, tile one step wider
     - 291
     - 81.648
     - 57.7%
     - 9.30
     - release 1.5

The tile is one width step wider (1,512 sites, 81.648 um) and the channels one step narrower (192 sites, 10.368 um), so the tile pitch is unchanged and the die is 449.712 x 369.36 um (166,106 um2). The tile's outline is 11,948 um2 against its limit of 12,000, and the die's bounding box is within the top's limit of 166,500. The notch pin list and the sign-off feed points were written again from the new floorplan. The top's scan stitching now keeps a synchronizer's first stage off the end of a chain, which the new tile views would otherwise have put there.

The narrower channels and the new floorplan raised the top's edges over the router's adjusted capacity as detailed routing starts from 36 tracks to 221, on 178 edges, none over the real capacity, and the router leaves no violation. 144 of the edges lie in the 6.48 um south strip under ``u_tile5``, between x = 185 and 230 um, west of the intersection-port pins, where the strip carries wires under the tile to the channel between ``u_tile5`` and ``u_tile6``. Their cause was not traced further. The router wrote its route after hold repair into the same report file, so the map in ``rtu_top-congestion.png`` comes from a rerun of the route stage's global routes on the same clock tree database (run route-6), which gave the same 208 and 221 tracks as the release run's log.

Own checks
----------

.. code-block:: text

   tile utilization: PASS (52.7% at the floorplan, 54.8% placed, 57.7% routed)
   SLVT share: PASS against at most 32% at each level (0%)
   FLUSH PASS: 4 lines, 3902 shifts                                   (tile)
   RESET PASS: 3 outputs known for 64 cycles after a 16-cycle reset   (tile)
   FLUSH PASS: 16 lines, 10018 shifts                                 (top)
   RESET PASS: 15 outputs known for 64 reg_clk cycles after both resets
   IR maps: PASS, 0 of 16 tile rails and 0 of 2 top rails over 3%
   worst instance: u_tile2 on VSS, 10.26 mV (1.47%) at (42.01, 268.92) um, cell clk_branch_54844
   top's own cells, top grid only, VDD: 7.79 mV (1.11%); VSS: 8.72 mV (1.25%)
   overflow: PASS, no edge over the real capacity and no router violation   (tile and top, make routing-overflow at b8feed2)
   PASS: 6 channels, widest 10.368 um, limit 12 um
   views: PASS, 0 of 2 levels disagree (514 and 2105 ports)
   clock balance, SS: PASS insertion delay 415.4 ps (ceiling 450); top against u_tile0 17.7 ps; launch against capture 44.2 ps
   clock balance, TT: insertion delay 323.6 ps; top against u_tile3 19.7 ps; launch against capture 33.7 ps
   clock balance, FF: insertion delay 275.0 ps; top against u_tile3 24.3 ps; launch against capture 32.5 ps
   stages: 3 of 308 register groups hold more than 912.5 ps of logic, the most 919.7 ps

.. list-table:: Timing (ps)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - tile sign-off, setup at SS / hold at FF
     - +25.3 / +5.6
     - +25.9 / +5.7
   * - top sign-off, setup at SS / hold at FF
     - +69.4 / +5.4
     - +46.7 / +6.4
   * - flat, setup at SS
     - +23.6
     - +25.8
   * - flat, hold at SS / TT / FF
     - +14.0 / +15.6 / +9.2
     - +18.4 / +18.2 / +9.8

The hold buffers on the routed layouts, by the class of their path:

.. code-block:: text

   level        cells   setup    hold       scan functional       port      other
   rtu_tile     43127    3173     809         14         24        771          0
   rtu_top      39730    5767    3592          2          8       3582          0

The tile's port hold buffers rose from 291 to 771, since its input registers are now clocked through gates, later than the mean arrival that the port budgets count from. The top's rose from 3,353 to 3,582. Neither was traced path by path.

Not run
-------

- DRC was judged on the windows that the sign-off draws, not on the whole die.
- ``make signoff`` at commit b8feed2 itself: its own check of routing overflow was run again alone, on the build of dcfc522.
- The power of each tile at its own activity: all eight count at ``u_tile0``'s, as in release 1.4.
