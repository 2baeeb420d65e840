Run power-1: where the peak power goes
======================================

Release 1.3 reports 99.43 mW at the peak window (run top-s11). Of that, 85.75 mW belongs to the eight tiles and 13.67 mW to the top's own cells. This run splits that figure by tile, unit, cell group and clock gate. It also traces the top's port hold buffers to their cause. Nothing in the design was changed. Every figure below comes from the sign-off folders of release 1.3 (commit 0b4b25d). The tile's run is tile-s8 and the top's run is top-s11.

Window, corner and inputs
-------------------------

Both runs read their power over the bench's peak window. That window runs from 366.912 to 486.864 ns of the ``workload`` run: 102 cycles of ``clk`` at 1.176 ns, with 4.000 node returns per cycle and 1 culling hit return. The power step of each run worked at the TT corner (0.7 V, 25 C libraries), in mode ``func``, from the routed netlist and its TT parasitics. The activity of every pin came from a zero-delay simulation of that window, so glitch power is not included, as the sign-off's notes say. 100% of pins were annotated at both levels.

``scripts/power_split.py`` reads the power step's table of instance power, the final netlist, the activity annotation and ``report.json`` of each run. It fails when a file is missing, a line does not parse, a netlist instance has no power line, or the groups do not add up to the table's total and to the report within 0.1%. It was run on the release run's build folder as below, which ``make power-split`` now does for both levels after their whole sign-off runs::

   python3 scripts/power_split.py --signoff build/signoff/rtu_tile --out power/tile-s8
   python3 scripts/power_split.py --signoff build/signoff/rtu_top \
     --block-report build/signoff/rtu_tile/report.json --out power/top-s11

.. code-block:: text

   power split of .../rtu_tile/layout/final.v: 40837 cells, 10.7193 mW own, 10.7193 mW in the report
   power split: PASS, groups and units add up to 10.7193 mW within 0.1%, tables in tile-s8
   power split of .../rtu_top/layout/final.v: 28872 cells, 13.6713 mW own, 99.4259 mW in the report
   power split: PASS, groups and units add up to 13.6713 mW within 0.1%, tables in top-s11

How the tiles are counted
-------------------------

The top's power step does not compute the tiles. Each ``u_tileN`` is an instance of ``rtu_tile`` from ``macro0.lib``, a timing model written by the layout tool, which has pins, timing arcs and capacitances but no internal or leakage power. The tiles therefore have 0 W in the top's ``instances.tsv``. The top's report adds ``macro_power_mw`` = 85.7546 mW and notes that each ``rtu_tile`` counts at the 10.72 mW of its own run. That is exactly 8 x 10.7193 mW from run tile-s8.

The tile's own run simulates the whole top and records the nets of ``u_tile0`` alone. The count above therefore applies ``u_tile0``'s activity to all eight tiles. The RTL trace of the same window (``rtu_top_peak.vcd``, counted with ``scripts/instance_activity.py``) shows how close the other tiles are. Their data toggles are 96.3% to 100.1% of ``u_tile0``'s, and their clock toggles are 97.6% to 103.6%. These are bit toggles, not power, so the per-tile column below is the sign-off's count. It is not a measurement of each tile.

.. list-table::
   :header-rows: 1

   * - Instance
     - Power (mW)
     - Source
     - Data toggles against ``u_tile0`` (RTL trace)
   * - ``u_tile0`` to ``u_tile7``
     - 10.719 each, 85.755 together
     - tile-s8, counted by top-s11
     - 1.000, 0.995, 0.982, 0.984, 0.983, 1.001, 0.963, 0.992
   * - top's own cells
     - 13.671
     - top-s11
     -
   * - total
     - 99.426
     - top-s11
     -

By group
--------

Clock network means the buffers and inverters on clock nets, which are found by tracing back from every clock pin to a port. Registers means the flops and the two lockup latches, and their figure holds their internal power (the clock pin included) and the switching of their outputs. Setup repeaters and hold buffers are picked out by the repair's names (``rebuffer``, ``split`` and ``clone``, and ``hold``), as ``scripts/hold_buffers.py`` does. Port and slew buffers are the flow's port buffers and slew repair buffers (``input``, ``output``, ``load_slew``, ``eco_port_buffer`` and ``scan_out_buffer``), which would otherwise fall into combinational logic. Power is in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Tile cells
     - Tile (tile-s8)
     - Share
     - Top cells
     - Top's own (top-s11)
     - Share
   * - clock network
     - 204
     - 2.527
     - 23.6%
     - 136
     - 2.075
     - 15.2%
   * - clock gates
     - 202
     - 0.163
     - 1.5%
     - 20
     - 0.017
     - 0.1%
   * - registers
     - 7,674
     - 4.103
     - 38.3%
     - 4,559
     - 5.180
     - 37.9%
   * - combinational logic
     - 29,056
     - 2.957
     - 27.6%
     - 12,370
     - 1.733
     - 12.7%
   * - port and slew buffers
     - 498
     - 0.177
     - 1.6%
     - 2,664
     - 1.679
     - 12.3%
   * - setup repeaters
     - 2,519
     - 0.709
     - 6.6%
     - 5,748
     - 2.453
     - 17.9%
   * - hold buffers
     - 684
     - 0.062
     - 0.6%
     - 3,375
     - 0.526
     - 3.8%
   * - leakage, all cells
     - 40,837
     - 0.022
     - 0.2%
     - 28,872
     - 0.009
     - 0.1%
   * - total
     - 40,837
     - 10.719
     - 100%
     - 28,872
     - 13.671
     - 100%

The clock network and the clock gates together come to 2.690 mW in the tile and 2.092 mW in the top. These match the reports' ``clock_power_mw`` (2.692 and 2.092 mW) except for the leakage of those cells, which the groups above leave out. Of the registers' 4.103 mW in the tile, 3.817 mW is internal power and 0.286 mW is output switching, so a register's own clock pin dominates its power.

By unit
-------

Registers and clock gates take their unit from their instance name, which keeps the RTL hierarchy. A few of the tile's own registers are counted with the unit that reads them:

- ``node_data`` and the slot pipeline go to the slab test.
- ``ray_in_*`` goes to intake and ray state.
- ``lane_*`` (the bound lanes) goes to the hit merge.
- The tile's reset register and ``tile_number`` go to other.

Every other cell carries no unit in its name. This covers synthesis cells, clock tree cells and repair buffers. Such a cell is split over the units of the registers and gates that it drives, with each branch of its fan-out counting equally, through any number of unnamed cells. Where it drives only ports or tile pins, it takes the units of the registers that drive it. Where neither can be found, it is "unassigned". The last column gives the part of each unit's figure that was found through fan-out or fan-in rather than by name.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (gated)
     - Tile (tile-s8)
     - Eight tiles
     - Top's own (top-s11)
     - Unit total
     - Share of 99.43 mW
     - Tile part by cone
   * - slab test
     - 2,155 (0)
     - 6.944
     - 55.55
     -
     - 55.55
     - 55.9%
     - 4.170
   * - intake and ray state
     - 2,177 (1,728), top 872 (432)
     - 1.319
     - 10.55
     - 1.045
     - 11.59
     - 11.7%
     - 0.766
   * - node port arbiters
     - top 1,564 (0)
     -
     -
     - 8.578
     - 8.58
     - 8.6%
     -
   * - stacks
     - 1,984 (1,864)
     - 0.949
     - 7.59
     -
     - 7.59
     - 7.6%
     - 0.674
   * - leaf arbiter and leaf queue
     - 742 (689), top 861 (0)
     - 0.383
     - 3.06
     - 1.990
     - 5.05
     - 5.1%
     - 0.245
   * - child sort and push
     - 195 (0)
     - 0.436
     - 3.49
     -
     - 3.49
     - 3.5%
     - 0.207
   * - scheduler
     - 317 (219)
     - 0.386
     - 3.09
     -
     - 3.09
     - 3.1%
     - 0.208
   * - hit merge
     - 46 (0), top 774 (0)
     - 0.090
     - 0.72
     - 1.311
     - 2.03
     - 2.0%
     - 0.038
   * - pop select
     - 54 (0)
     - 0.206
     - 1.65
     -
     - 1.65
     - 1.7%
     - 0.138
   * - register port (``u_csr``)
     - top 296 (33)
     -
     -
     - 0.358
     - 0.36
     - 0.4%
     -
   * - retire tracker
     - top 168 (0)
     -
     -
     - 0.265
     - 0.27
     - 0.3%
     -
   * - other
     - 4, top 24
     - 0.006
     - 0.05
     - 0.040
     - 0.09
     - 0.1%
     - 0.002
   * - unassigned
     -
     -
     -
     - 0.084
     - 0.08
     - 0.1%
     -

The top's unassigned 0.084 mW is the end of its clock tree that drives only the tiles' clock pins (0.077 mW) and a few cells between ports. In the top, 6.069 of the node port arbiters' 8.578 mW was found through fan-in. That part is the repeaters, port buffers and hold buffers that carry each node return from the notch's pins into ``u_node_portN`` and on to the tiles. The eight-tile and unit-total columns are arithmetic on the two runs, as the sign-off's own count is.

Clock gating
------------

The flow resized every gate of ``rtu_clock_gate`` to ``ICGx8DC`` and split most of them into copies (``u_icg_copy``). The copies of a gate read the same enable, so each gate is counted once below. The enable duty is the share of the window in which the gate's ``ENA`` pin is high, taken from the activity annotation. The mean duty is weighted by the number of registers behind each gate.

.. list-table::
   :header-rows: 1

   * - Level and unit
     - Gates (cells)
     - Registers behind them
     - Mean enable duty
     - Gates never enabled in the window
   * - tile, intake and ray state (``u_ray_table``)
     - 40 (72)
     - 1,728
     - 0.21%
     - 31
   * - tile, stacks (``u_short_stack``)
     - 40 (80)
     - 1,864
     - 1.68%
     - 15
   * - tile, leaf queue
     - 21 (41)
     - 689
     - 4.96%
     - 4
   * - tile, scheduler
     - 9 (9)
     - 219
     - 14.29%
     - 0
   * - top, ray intake
     - 9 (18)
     - 432
     - 1.42%
     - 7
   * - top, register port
     - 1 (2)
     - 33
     - 0%
     - 1

In the tile, 4,500 of 7,674 registers (58.6%) sit behind a gate, with a mean enable duty of 2.2%. Together they take 0.198 mW. The other 3,174 registers are on the free-running ``clk`` and take 3.908 mW. In the top, 465 of 4,559 registers are gated (mean duty 1.3%, 0.008 mW). Of the rest, 4,007 run on ``clk`` and 87 on ``reg_clk``, and together they take 5.173 mW. Every gate is on ``clk``. A free-running register is "idle" when none of its outputs toggles in the window:

.. list-table::
   :header-rows: 1

   * - Free-running registers
     - Count
     - Power (mW)
     - Idle in the window
     - Their power (mW)
   * - tile, slab test
     - 2,155
     - 2.774
     - 459
     - 0.477
   * - tile, intake and ray state
     - 449
     - 0.485
     - 286
     - 0.296
   * - tile, all units
     - 3,174
     - 3.908
     - 1,023
     - 1.061
   * - top, node port arbiters
     - 1,564
     - 2.509
     - 288
     - 0.296
   * - top, hit merge
     - 774
     - 0.804
     - 576
     - 0.592
   * - top, all units
     - 4,094
     - 5.173
     - 1,961
     - 1.948

Largest contributors
--------------------

No single cell is large. The five largest instances of the tile are clock buffers of 0.018 to 0.021 mW each (``clkbuf_leaf_10_clk_branch_14224`` at 0.0205 mW is the largest), and the top's are ``clk_middle14237`` (0.033 mW) and four leaf buffers of its clock feed at 0.021 to 0.022 mW. Taken by unit and group over the whole unit, with the tiles at eight times run tile-s8 and the top from run top-s11, the five largest items are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Power (mW)
     - Share of 99.43 mW
   * - slab test registers (8 x 2,155, none gated)
     - 22.18
     - 22.3%
   * - slab test combinational logic
     - 19.77
     - 19.9%
   * - slab test clock network
     - 8.57
     - 8.6%
   * - intake and ray state clock network (tiles 4.48, top 0.28)
     - 4.76
     - 4.8%
   * - intake and ray state registers (tiles 4.07, top 0.48)
     - 4.55
     - 4.6%

The largest register banks are the tile's ``node_data`` (320 flops, 0.405 mW a tile, 3.24 mW for eight) and the top's four ``u_node_portN.tile_rsp_data`` (320 flops each, 0.503 to 0.544 mW).

Where the figures point
-----------------------

- The slab test takes 56% of the unit's peak power. Its 2,155 registers a tile are all on the free-running clock, and 459 of them do not toggle in the window.
- Free-running registers take 3.91 of the tile's 4.10 mW of register power, about 1.2 uW each at 850 MHz whether their data moves or not.
- At the top, setup repeaters, port and slew buffers and hold buffers take 4.66 of the top's own 13.67 mW. Most of that is on the node return path from the notch.

Port hold buffers of the top
----------------------------

``scripts/hold_buffers.py`` finds 3,353 hold buffers on port paths in the top's ``final.def`` of release 1.3. Its own functions (read the DEF, trace each chain, classify) were reused by a script outside the project, which grouped each port buffer by the port at the start of its chain. The same grouping was run on release 1.2's layout (commit 049cdde), where it finds 2,737 port hold buffers:

.. list-table::
   :header-rows: 1

   * - Port group
     - Release 1.2
     - Release 1.3
     - Port bits with hold buffers (1.3)
   * - node ports (``node0`` to ``node3_rsp_data``)
     - 1,445 (node0 439, node1 6, node2 359, node3 641)
     - 2,466 (node0 512, node1 410, node2 446, node3 1,098)
     - 1,079
   * - ray (``ray_in_data``, ``ray_in_tag``)
     - 1,285
     - 879
     - 272
   * - scan (``scan_in``, ``scan_en``)
     - 7
     - 8
     - 4
   * - result, intersection ports, register port
     - 0
     - 0
     - 0

Every port hold buffer is on an input path. The node returns gained 1,021 buffers and the ray data lost 406, so this count rose by 616. The release record gives 621 more hold buffers in all.

OpenSTA (``openroad``, 4 threads on cores 3 to 6) read the top's ``final.odb``, its FF parasitics, the FF libraries, the tile's FF timing model and the sign-off's resolved form of ``constraints/rtu_top.func.sdc`` (``timing/func/FF/effective.sdc``). It ran in on-chip variation mode, with the derates of 0.95 and 1.05. Its worst hold slack, +5.4 ps on ``node2_rsp_data[70]``, matches run top-s11. Every port input delay counts from one reference register clock pin, which the constraints choose at the mean clock arrival (``u_leaf_arb.head_entry[176]``). The hold check therefore compares the early arrival at that pin with the late arrival at the capture register, with no common path credit. Means over the port bits that carry hold buffers, in ps at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Node ports (1,079 paths)
     - Ray (272 paths)
   * - reference arrival, early
     - 229.8
     - 229.8
   * - capture arrival, late
     - 261.6 (255.1 to 269.4)
     - 260.7 (258.5 to 262.3)
   * - capture later than the reference, without derates
     - 7.3
     - 6.4
   * - on-chip variation on both clock paths
     - 24.6
     - 24.5
   * - hold uncertainty
     - 8.0
     - 8.0
   * - register hold time
     - 7.5
     - 6.5
   * - need in all
     - 47.3
     - 45.3
   * - port to register without hold buffers (wire and port buffer)
     - 20.2
     - 13.5
   * - added by hold buffers
     - 45.2
     - 46.3
   * - slack left
     - 18.0 (least 5.4)
     - 14.5 (least 10.3)

The capture registers of the ports are clocked only 6 to 7 ps later than the mean. The largest term is the clock's on-chip variation, 5% on each side of a 230 to 260 ps insertion delay. With the uncertainty and the hold time, it leaves a need that a short port path of 13 to 20 ps cannot cover. The hold buffers then add more than that need, by 14 to 18 ps on average. Between the node ports, the shortest paths carry the most buffers: ``node3`` has 16.2 ps of path and 3.4 buffers a bit, and ``node0`` has 23.0 ps and 1.7 buffers a bit. The four scan paths end on ``u_tile2``'s scan inputs and carry 7 buffers. The tile's macro model gives them a hold time of 81 ps.

What was not measured
---------------------

- Each tile's own power. All eight count at ``u_tile0``'s activity, and only RTL toggles compare the tiles.
- Glitch power, which the zero-delay activity leaves out, and power at any corner other than TT.
- The unit split of cells without a unit in their name rests on the fan-out rule above. It is a way of sharing, not a measurement, and it affects 4.17 of the slab test's 6.94 mW.
- Why release 1.3's placement gives ``node1`` 410 port hold buffers against 6 in release 1.2. Its paths were not timed on release 1.2's layout.
- The hold need by port group at SS, and hold buffers on the tile's 291 port paths, which were not traced.
- The STA run used the stock FF register libraries, while the sign-off reads its own copies of them. Its worst slack matches run top-s11, but the two were not compared path by path.
