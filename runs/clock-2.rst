Run clock-2: the top's tile columns clocked together
====================================================

The release-1.0 run failed the project's flat timing on hold: the top timed flat with all eight tiles read -2.7 ps at SS (THS -13.2 ps) on the node port inputs into ``u_node_port0`` (``node0_rsp_data[115]`` first), in every mode, where the top's own sign-off passed hold at +5.8 ps. This run finds the cause, changes the top's clock tree stage, and times the new layout flat.

Cause
-----

Port budgets count from the mean clock arrival at the registers. The top's sign-off sees the tiles through their timing models, so its mean is over the top's own 4,472 registers (397.8 ps at SS). Flat timing sees all 65,864 registers, 61,392 of them in the tiles, and their mean was 385.8 ps. The input paths into ``u_node_port0`` therefore started 12 ps earlier in flat timing, against the same capture clock (423.9 ps late at the register).

The tiles' mean lay early because the columns were not balanced. The middle driver drives both arms, 185 um each way, and the tiles behind the middle column's pair driver (x = 209 um) saw the clock about 50 ps before the outer columns (flat timing of release-1.0 at SS):

.. code-block:: text

   group     mean (ps)
   top         397.8
   u_tile0     356.5      u_tile5   356.6
   u_tile1     393.7      u_tile4   393.6
   u_tile2     405.2      u_tile3   405.1
   u_tile6     380.2      u_tile7   388.7
   all         385.8

Change
------

``flow/rtu_top/cts.tcl`` now balances the columns after the tree is built (commit fb64d27). Each column gets BUFx12 delay buffers in front of its pair driver, one at a time, as long as each leaves the column's pins no more than 5 ps after the latest column's by the placement estimate; a buffer that would goes out again. The middle column took two; the others none. The feed of the top's own registers is balanced as before, its latest register within 25 ps of the tiles' latest.

Results
-------

The top was rebuilt from the clock tree stage (``make top-final``, 2 minutes). Sign-off was run on it with ``signoff run signoff/rtu_top.toml --only parasitics,slack --out build/signoff/top-check`` (557 s for the slack check), and flat timing and clock balance read that folder and the tile run of release-1.0 (``make flat-timing clock-balance`` with ``TOP_RUN`` and ``TILE_RUN`` set; 73 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - clock-2
   * - Top sign-off slack, setup / hold at SS/FF (ps)
     - +61.8 / +5.8
     - +48.3 / +4.5 (slack check only)
   * - Flat hold, SS / FF (ps)
     - -2.7 / +9.2
     - +8.5 / +9.2
   * - Flat setup, SS (ps)
     - +23.6 (inside a tile)
     - +23.6 (inside a tile)
   * - Tiles' means at SS (ps)
     - 356.5 to 405.2
     - 379.9 to 405.0
   * - Top's mean / all registers' mean at SS (ps)
     - 397.8 / 385.8
     - 399.2 / 397.2
   * - Insertion delay SS / FF (ps)
     - 421.4 / 283.4
     - 421.1 / 283.4
   * - Top against the widest tile, SS (ps)
     - 41.3
     - 19.3 (``u_tile6``)
   * - Launch against capture, SS / FF (ps)
     - 55.9 / not recorded here
     - 32.2 / 38.0
   * - Hold buffers at the tree stage
     - 2,446
     - 2,436
   * - Cells after routing
     - 38,867
     - 38,751

The clock balance check's faulty copy (one pair driver taken out) fails as it must, launch against capture 85.1 ps at SS. The insertion delay still fails its 300 ps target at SS and stays in ``signoff/pending``; ``u_tile6`` and ``u_tile7`` stay the earliest since their pair drivers each drive one tile.

Also tried, and not kept
------------------------

Each from the same placement, judged at the clock tree stage and global route:

- The feed balanced to the tiles' mean instead of their latest (midpoint of the model's ``min_clock_tree_path`` and ``max_clock_tree_path``, within 0.3 ps of the flat mean per tile). The placement estimate put the tiles' mean 21 ps after the top's with no delay buffer, so none went in, and the extracted top then put the top's mean about 56 ps before the mean of ``u_tile2`` and ``u_tile3`` (estimated from the top's extracted clock arrivals and the release-1.0 tile offsets, not timed flat), close to the 58.8 ps clock balance target.
- A placement density of 0.4 in place of 0.6 with the column balance: 34 tracks over the adjusted capacity at the start of detailed routing (64 at 0.6), but 2,918 hold buffers at the tree stage (2,436), and only one delay buffer in front of the feed.
- Each M7 strap keeping its rail stacks on every other rail of its net (6,384 of 16,054 stacks and their 12,768 pads taken out): 47 tracks over the adjusted capacity at the start of detailed routing, against 64 for the same flow with every stack. The rest still lay on strap columns, and since the change costs the grid a share of its vias without ending the overflow, it was not kept.

Not run: the whole sign-off of this layout (it runs in the next clean ``make signoff``), TT, and the IR maps.
