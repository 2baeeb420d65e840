Run clock-1: designed clock distribution in the tile and the top
================================================================

The clock insertion delay over all 65,864 registers was 467.1 ps at SS in run flat-3, against the 300 ps that the stage budget assumes. Both levels had trees from the stock builder, of BUFx12 alone under a skew bound. We replaced them with a designed distribution at both levels, judged three structures at the top and several in the tile at the clock tree stage, and carried the best through routing, the timing sign-off checks and flat timing. The insertion delay falls to 401.9 ps at SS (272.2 ps at FF), and the 300 ps target is still missed.

Cause
-----

In the tile the stock tree had 524 buffers on five or six levels for 7,674 sinks (110 of them clock gates). Each BUFx12 stage took 50 to 60 ps at SS. The root buffer sat under the pin and drove a 78 um wire to a second buffer near the centre, and the fanout of the middle levels was small (2 to 15). Synthesis left the clock gates of ``rtu_clock_gate`` at ICGx1, which needs about 280 ps at SS to drive 40 registers, and they were sized only in the repair after the tree. The gates stood on average 3.8 um from the centre of their registers, the worst (``u_leaf_queue.g_entry[18]``, 33 registers) 18.6 um. The latest register of the tile sat behind a gate, and the routed tile reached its registers at 201.6 to 261.9 ps at SS.

At the top the builder reached the tile pins through five levels (the root at the pin, then buffers at x = 96 um and 184 um) at 222.7 to 240.4 ps at SS on the routed top. It then padded the top's own registers with chains of one- and two-fanout buffers to match the tiles' insertion from the timing model (239 ps), so the top's latest register came at 488.5 ps with the model.

The far tile's clock pin lies 390 um from the clock port along the band, and a repeated line of the top's clock layers costs about 0.45 ps/um at SS. The distance alone therefore takes about 180 ps, and a tile of 146 um height needs at least four buffer stages of 40 to 60 ps. Together they come to about 400 ps, which is what the designed distribution reaches.

Structures
----------

Tile (the clock pin stays on the north edge, 13 um east of the middle):

- T1: root buffer under the pin driving eight branch buffers on a spine down the core's centre line, builder leaves below each branch, gates sized to ICGx8DC and placed at the centre of their registers. The spine fed from its north end put about 50 ps of wire between the near and the far branches.
- T2: as T1, with a buffer at the core's centre feeding the spine from the middle (far branches about 15 ps behind the near ones).
- T3 (chosen): as T2, with every gate of more than 32 registers split in two along the longer side of its group (92 of 110 gates), and a delay buffer in front of each branch whose latest register is more than 25 ps ahead of the tile's latest (three buffers).

Variants came out later at the clock tree stage, before repair: 4 branches without split gates 275.9 ps at SS, 16 branches 273.2 ps, BUFx16f in the builder 260.1 ps, BUFx24 for the centre and branch buffers 264.6 ps, a driver of its own for the gates of each band 336.1 to 455.6 ps, and the stock tree with only the gates sized and split 278.4 ps. A spine with 12 branches was not finished.

Top (the clock pin stays on the west edge):

- P1: root buffer at the pin, a driver at the middle of the five columns of tiles (x = 220 um) on the band's centre line, and a pair driver on the centre line at each column's pins, so both tiles of a pair hang on stubs of equal length. The top's registers hung on the middle driver's net for the builder to balance. The builder put its own buffers in front of the pair drivers and delayed the top's registers to 605 ps.
- P2 (chosen): as P1, with a repeater halfway between the pin and the middle driver, trunk and arms on a rule of double width and spacing, the tiles' path fixed, and the top's registers on a feed buffer beside the middle driver. The builder builds below the feed, and two delay buffers in front of it bring the top's latest register within 25 ps of the tiles' latest, taken from the model's ``max_clock_tree_path``. The top's gates are split to 32 registers each, the register input gate (304 registers) into ten.
- P3: as P2, with a driver for each side (west, centre, east) between the middle driver and the pair drivers.
- P4: as P2, without the repeater.

Results
-------

Insertion delay is the latest register's clock arrival. At the tile's clock tree stage it comes from placement estimates, after routing from the router's extraction, at the top from the tile's timing model, and in flat timing from both levels' netlists and extracted parasitics. Clock power is the clock group of ``report_power`` at SS with default activity. Hold buffers are those of the clock tree stage's hold repair.

.. list-table:: Tile
   :header-rows: 1

   * - Structure
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Clock power (mW)
     - Hold buffers
     - Setup SS / hold FF (ps)
   * - stock, clock tree stage
     - 207.8 to 268.3
     - 126.2 to 162.8
     - 1.69
     - 1,301
     - +20.6 / +10.0
   * - T1, clock tree stage
     - 146.4 to 297.5
     - 95.0 to 216.3
     - 2.02
     - not run
     -
   * - T2, clock tree stage
     - 164.7 to 280.4
     - 104.4 to 188.6
     - 2.01
     - not run
     -
   * - T3, clock tree stage
     - 185.1 to 257.0
     - 116.4 to 169.9
     - 2.43
     - 925
     - +21.2 / +9.9
   * - stock, routed
     - 201.6 to 261.9
     - 122.9 to 160.3
     -
     -
     - +21.1 / +10.1
   * - T3, routed
     - 166.0 to 226.3
     - 101.6 to 142.1
     -
     -
     - +22.1 / +10.1

.. list-table:: Top, tile registers through the tile's model
   :header-rows: 1

   * - Structure
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Tile pins, SS late (ps)
     - Clock power (mW)
     - Hold buffers
     - Setup SS / hold FF (ps)
   * - stock, clock tree stage
     - 429.3 to 528.6
     - 257.1 to 325.2
     - 246.8 to 271.5
     - 1.71
     - 2,898
     - +29.5 / +10.0
   * - P1, clock tree stage
     - 437.3 to 605.1
     - 287.2 to 380.9
     - 257.7 to 277.3
     - not run
     - 3,675
     - +13.2 / +10.0
   * - P2, clock tree stage
     - 351.4 to 470.3
     - 225.2 to 319.7
     - about 262
     - 1.77
     - 2,653
     - +52.1 / +10.0
   * - P3, clock tree stage
     - 366.8 to 484.5
     - not read
     -
     - not run
     - 2,678
     - +43.6 / +10.0
   * - P4, clock tree stage
     - 358.2 to 476.5
     - not read
     -
     - not run
     - 2,654
     - +52.0 / +10.0
   * - stock, routed
     - 399.6 to 488.5
     - 242.9 to 300.6
     - 222.7 to 240.4
     - 1.69
     - 264 more
     - +35.9 / +10.1
   * - P2, routed
     - 330.8 to 424.5
     - 211.7 to 286.2
     - 188.0 to 220.1
     - 1.75
     - 758 more
     - +55.4 / +10.1

The stock rows at the top are with the stock tile's model (239 ps inside the tile), the P rows with T3's (199 ps). P1 was run on the placement of the stock tile's views, the others on that of T3's. With P2 the middle column's tiles (``u_tile0``, ``u_tile5``) see the clock about 30 ps before the outer ones, since the arms' wire lies between them.

Flat timing and clock balance
-----------------------------

A whole sign-off run of the top does not fit in the time on four cores, so each level was put through ``signoff run ... --only parasitics,slack`` on the routed layouts of T3 and P2 (commit 3eeca1a), into ``build/signoff/clock-tile`` (712 s) and ``build/signoff/clock-top`` (1,123 s), and flat timing read those folders (``TILE_RUN`` and ``TOP_RUN``). Both partial runs passed their slack: the tile +30.0 ps setup and +9.4 ps hold (tile-s2: +28.4 and +8.3), the top on the tile's views +73.5 ps and +8.9 ps (top-s7: +47.6 and +6.2).

.. code-block:: text

   SS: 65864 registers, early 324.1, late 434.8
     group    registers      min     mean      max  mean - top
     top           4472    367.6    382.6    392.1
     u_tile0       7674    351.9    363.6    374.1       -19.0
     u_tile2       7674    379.8    391.4    401.9        +8.8
     u_tile7       7674    378.8    390.5    401.0        +7.9
     FAIL insertion delay: 401.9 ps, target 300.0 ps
     PASS top against u_tile0: 19.0 ps, target 58.8 ps
     PASS launch against capture: 32.0 ps, target 58.8 ps

.. list-table:: Clock balance, func mode
   :header-rows: 1

   * - Figure
     - flat-3, SS / FF
     - clock-1, SS / FF
     - Target
   * - Insertion delay, latest register
     - 467.1 / 293.7 ps
     - 401.9 / 272.2 ps
     - 300 ps
   * - Top's mean against each tile's mean, widest
     - 14.5 / 9.9 ps
     - 19.0 / 21.2 ps
     - 58.8 ps
   * - Launch against capture on timed paths, widest
     - 27.2 / 26.6 ps
     - 32.0 / 34.6 ps
     - 58.8 ps

The tile alone, timed flat, reaches its registers at 184.2 to 206.4 ps at SS, midway between early and late (239.1 ps before). Flat timing of the top with all eight tiles meets setup and hold in every mode: func +26.8 ps at SS (a path inside a tile) and hold +8.9 ps at FF, shift +545.6 ps, capture +163.6 ps.

What failed and what was not run
--------------------------------

- The insertion delay misses 300 ps at SS by 102 ps after three structures at each level. The best figure is 401.9 ps, and its cause is the 390 um from the port to the far tile's pin and the tile's own four stages, as above. It stays in ``signoff/pending``.
- ``make clock-balance`` first failed its own first step. The faulty copy lost the first of the two delay buffers in front of the top's feed, which moved the top's registers by only about 25 ps, so the copy failed on the insertion delay and not on launch against capture as the check expects. ``scripts/flat_timing.py unbuffer`` now passes over such a delay buffer and takes the first branch driver, here the pair driver of ``u_tile2`` and ``u_tile3``. The copy then fails with launch against capture at 59.5 ps at SS, only 0.7 ps over the target, and the check goes on to the figures above. On the stock tree it still takes ``clkbuf_3_0__f_clk``.
- ``make flat-timing`` stops in the tile's agreement with its own sign-off: func and capture setup at SS read 26.8 ps flat against 30.0 ps in ``clock-tile``, 0.2 ps beyond the 3 ps allowed (flat-3 agreed within 0.4 ps). The top's slack figures above come from ``scripts/flat_timing.py slack`` run by hand.
- The tile's routed utilization is 63.9% (63.7% before), since the ICGx8DC gates and their 92 copies are larger than the cells they replace.
- The hold repair after routing adds 758 buffers at the top where it added 264, most of them on scan paths into the tiles.
- No whole sign-off run was made of either level, and TT was not timed. The shift and capture modes were timed flat but not judged by the clock check, which reads func only.
