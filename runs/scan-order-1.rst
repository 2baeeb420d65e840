Run scan-order-1: scan chains ordered along the clock leaves
============================================================

The tile and the top were rebuilt at commit 07eb5cd with ``make tile-final`` and ``make top-final`` (eight threads on four cores), where the chains are stitched again right after the clock tree. The placed tile is the one of the earlier runs, so the tile's figures compare directly with tile-r1. The top was placed again on the new tile views, and its layout differs from top-r5 in more than the chains. To separate the two, the top was also taken through the clock tree and routing from the same placement without the new step (column "same placement, old order").

Cause
-----

Before this run the chains were stitched at placement in serpentine strips, so a chain ran through the clock leaves in the order of the strips. Of the tile's 7,670 links between successive flops, 5,627 joined two different leaves. At those links the early arrivals at FF differ by 9.6 ps at most, but the hold check also takes the capture clock late and the launch clock early by 5% on the part of the two clock paths that they do not share. In the path below, which hold repair left at its margin, the capture clock arrives 13.9 ps after the launch clock once the pessimism is removed. That is all the room that the flop's 38.1 ps from clock to QN leaves after the hold time, the 8 ps of uncertainty and the 10 ps margin, so a direct QN-to-SI link across leaves needs a buffer wherever the leaves are a little further apart:

.. code-block:: text

   125.3  125.3   clock network delay (propagated)
    38.1  163.4 v u_ray_table.g_row[4].row_axis_yz[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.1  163.5 v u_ray_table.g_row[6].row_axis_yz[53]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   145.4  145.4   clock network delay (propagated)
    -6.2  147.2   clock reconvergence pessimism
          10.1   slack (MET)

Every one of the 1,143 scan hold buffers of the old tile sat on a link between two leaves, and none on a link within one leaf.

Fix
---

``order_scan_chains`` (``flow/lib/scan.tcl``), called just after ``clock_tree_synthesis`` at both levels, traces each chain back from its ``scan_out`` port and stitches its flops again:

- Flops are grouped by the net on their clock pin. The leaves are visited in serpentine strips of 10.8 um by their centroid, north first, and the flops of a leaf by nearest neighbour.
- The order is cut back into runs of the old lengths, so each chain keeps its length, its ``scan_in`` and ``scan_out`` and the test-bus allocation.
- At the top, the 84 register-clock flops keep their segment in the middle of line 11 between the two lockup latches, ordered the same way within it. Each latch moves to the clock net of the flop that now launches into it, and no run ends on a synchronizer's first stage.
- Buffers that repair had put on old scan links and that lose every load are removed (125 in the tile, 60 at the top).

Each level's ``scan_chains.json`` is rewritten in the new shift order by the clock tree stage (``build/rtu_tile/route/scan_chains.json`` for the tile).

Results
-------

Hold buffers are counted on the routed DEF by ``make tile-hold-buffers top-hold-buffers``, which first failed on a copy of the tile with its hold buffers renamed (``FAIL faulty: no hold buffers named hold\d+``). A buffer is a scan buffer when its chain of buffers ends on an SI pin, a functional one when it ends on another register or tile input, and a port buffer when it starts at an input port or ends at an output port. Slack is from the route log (setup at SS, hold at FF, on extracted wires) and the top's from its ECO log.

.. list-table:: Tile
   :header-rows: 1

   * - Figure
     - tile-r1 (old order)
     - scan-order-1
   * - Links that change clock leaf
     - 5,627 of 7,670
     - 447 of 7,670
   * - Hold buffers
     - 1,878
     - 695
   * - scan / functional / port / other
     - 1,143 / 518 / 217 / 0
     - 68 / 428 / 199 / 0
   * - Cells, routed
     - 44,019
     - 43,327
   * - Utilization, routed before fill
     - 63.7%
     - 63.5%
   * - Setup at SS / hold at FF
     - +21.1 / +10.1 ps
     - +21.3 / +10.1 ps
   * - Router violations
     - 0
     - 0

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - top-r5
     - same placement, old order
     - scan-order-1
   * - Links that change clock leaf
     - 
     - 1,484 of 4,547
     - 136 of 4,547
   * - Hold buffers
     - 3,162
     - 3,434
     - 3,371
   * - scan / functional / port / other
     - 34 / 46 / 3,082 / 0
     - 61 / 47 / 3,325 / 1
     - 6 / 49 / 3,316 / 0
   * - Cells, routed
     - 58,829
     - 58,522
     - 56,621
   * - Setup at SS / hold at FF
     - +35.9 / +10.1 ps
     - +33.8 / +10.1 ps
     - +52.4 / +10.2 ps
   * - Router violations
     - 0
     - 0
     - 0

The scan hold buffers fell from 1,143 to 68 in the tile and from 61 to 6 at the top. On the 7,223 links within one leaf the early arrivals at FF differ by 2.4 ps at most. The tile's utilization moved only from 63.7% to 63.5%, because the setup repair on global routes took out 793 buffers in tile-r1 and none this time, so the cell area fell by 25 um2 where the hold buffers alone gave back 84 um2 (142 to 58 um2). The tile stays above the 58 to 63% of its settings, and its row in ``signoff/pending`` remains.

The top's hold buffers did not fall, because nearly all of them are on input port paths and not on scan links. The ports of ``ray_in_data`` and ``node*_rsp_data`` carry a minimum input delay of 0 at the mean clock arrival (226.3 ps at FF), while the node port and ray intake registers behind them are clocked at 256 to 268 ps. Before hold repair the worst of these paths missed by 52.2 ps (``u_ray_intake.hold_ray[68]``). Scan order cannot remove these buffers. The clock tree or the port budgets must change instead. The 1,900 fewer cells at the top against the same placement come from the electrical and setup repair, which left 1,237 and 570 fewer buffers this time, and not from hold.

The scan flush and reset checks passed on both routed netlists (``make scan-flush-tile reset-x-tile scan-flush-top reset-x-top``), after each had failed on its spoilt netlist:

.. code-block:: text

   FLUSH PASS: 4 lines, 3902 shifts
   RESET PASS: 3 outputs known for 64 cycles after a 16-cycle reset
   scan_in[11]    4977       2      1  u_tile4.3:1919 u_tile5.3:1919 own:1139+2L
   FLUSH PASS: 16 lines, 10018 shifts
   RESET PASS: 15 outputs known for 64 reg_clk cycles after both resets

``signoff run --only slack,electrical`` passed on both new layouts in every mode: the tile at setup +28.1 ps and hold +9.0 ps (+28.4 and +8.3 ps in tile-s2), the top on the new tile views at +69.9 and +10.0 ps (+47.6 and +6.2 ps in top-s6).

The layouts were built again at commit 6c84463, whose change is a comment, and both final DEFs and both ``scan_chains.json`` came out byte for byte the same.

Not run
-------

- The whole sign-off at either level, so neither new layout is signed off. Runs tile-s2 and top-s7 apply to the old layouts.
- Equivalence of the routed netlists, flat timing, the clock balance, the IR maps, the SLVT share and the hand-off views on the new layouts.
