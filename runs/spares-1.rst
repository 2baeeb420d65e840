Run spares-1: spare cells at both levels
========================================

Both levels were built from synthesis to GDS with ``make top-final`` (which builds the tile first) on three cores with three threads, once on commit 781ba32 without spares and once on commit 2ae4a7f with the spare stage of ``flow/lib/spares.tcl``. The figures without spares come from that first build, not from the release 1.5 records, so that both sides ran at the same thread count. Each level then went through the sign-off checks that spares can touch, each run into a folder of its own:

.. code-block:: sh

   signoff run signoff/rtu_tile.toml --only slack,electrical,lvs,placement,structure,rtl -j 3 --out build/signoff/sp-tile
   signoff run signoff/rtu_top.toml --only slack,electrical,lvs,placement,structure,rtl -j 3 --out build/signoff/sp-top

The own checks run were ``tile-spares``, ``top-spares``, ``tile-utilization``, ``tile-floorplan-check``, ``scan-flush-tile``, ``scan-flush-top``, ``reset-x-tile``, ``reset-x-top``, ``tile-equiv`` and ``handoff-scan``.

Sets before the port buffers
----------------------------

In the first build the sets were placed right after global placement, before ``buffer_ports``. The top's spare check then failed:

.. code-block:: text

   reach: 28690 logic cells, median 12.5 um, worst 45.9 um (input10123), 145 beyond 30 um
   FAIL reach: 145 logic cells lie beyond 30 um from every set, worst input10123 at 45.9 um
   spares rtu_top: FAIL, 1 faults

Of the 145 cells, 144 were input buffers of ``node3_*`` at the east end of the notch's south edge (x 401 to 421 um, y 222 um). The port buffers are added after global placement, and no top logic had stood there before, so no grid point there found logic. The spare stage now runs after the port buffers and the electrical repair, still before legalization. The top then got 56 sets in place of 54, and the check passed with its worst cell at 27.2 um.

Results
-------

.. code-block:: text

   rtu_tile: 8 sets, 88 cells, 9.10 um2
   ties: 168 inputs on tie cells, 0 not
   reach: 41359 logic cells, median 14.4 um, worst 27.1 um (u_ray_table.g_row[7].row_tmax[1]$_DFF_P_), 0 beyond 30 um
   spares rtu_tile: PASS
   rtu_top: 56 sets, 616 cells, 63.69 um2
   ties: 1176 inputs on tie cells, 0 not
   reach: 27230 logic cells, median 12.2 um, worst 27.2 um (input10172), 0 beyond 30 um
   unit u_csr: 298 cells, centre (14.8, 182.8) um, set 0 at 1.2 um, its flop 1.0 um from a reset load
   unit u_hit_merge: 774 cells, centre (138.2, 189.4) um, set 1 at 2.4 um, its flop 9.8 um from a reset load
   spares rtu_top: PASS

Every spare flop reaches ``clk`` through the tree, five or six cells in the tile and nine at the top, and none is behind a clock gate. The check first failed the faulty copy of the tile, on both of its faults:

.. code-block:: text

   FAIL clock: spare_0_flop/CLK does not reach port clk
   FAIL reach: 780 logic cells lie beyond 30 um from every set, worst _39530_ at 38.6 um

Slack is from the ECO logs (setup at SS, hold at FF, on extracted wires). Utilization is by ``make tile-utilization``: cells, taps and end caps over the rows, after the ECO and before fill.

.. list-table:: Tile
   :header-rows: 1

   * - Figure
     - without spares
     - spares-1
   * - Cells, routed
     - 43,127
     - 43,322
   * - Utilization, routed before fill
     - 57.7%
     - 57.9%
   * - Outline (um)
     - 81.648 x 146.34
     - 81.648 x 146.34
   * - Setup at SS / hold at FF (ps)
     - +18.5 / +10.1
     - +19.1 / +10.2
   * - Hold buffers of the clock tree stage
     - 738
     - 720
   * - Global routes over the adjusted capacity
     - none
     - none
   * - Router violations
     - 0
     - 0

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - without spares
     - spares-1
   * - Cells after detailed routing
     - 39,720
     - 38,595
   * - Setup at SS / hold at FF (ps)
     - +38.0 / +10.1
     - +51.1 / +10.1
   * - Hold buffers of the clock tree stage
     - 2,482
     - 2,534
   * - Tracks over the adjusted capacity, first and second global route
     - 208, 221
     - 187, 184
   * - Router violations
     - 0
     - 0

The spares add 194 cells to the routed tile, of which 88 are spares. The rest is repair that followed a slightly different placement. The top's figures move by more than its spares, since its placement and the tree's hold repair differ from build to build. Two builds of the spare stage whose scripts differed only in comments gave 57 and 56 sets at the top, and 43,321 and 43,322 routed cells in the tile, so the layouts do not repeat exactly at a fixed thread count. The build of commit 2ae4a7f repeated the second of them in every figure above.

Sign-off
--------

Five of the six checks passed at both levels. The top's slack check failed on hold at FF, in all three modes, by 0.014 ps:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 39 s
   PASS  rtl          6 of 6 items passed, 52 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 524 s
   PASS  electrical   19 of 19 items passed, 706 s
   FAIL  slack        57 of 60 items passed, 706 s
           fail hold/func/FF: -1.4e-05 ns (at least 0), node2_rsp_data[35] to u_node_port2.tile_rsp_data[35]$_DFF_P_/D; 1 of 12695 endpoints miss, by 1.4e-05 ns in all

The top without spares, from the same build on three threads, passed the same check with hold at +6.4 ps (``--only slack``, run in a copy of commit 781ba32), which equals the release 1.5 record. Its worst hold path was of the same kind, an input of the node 2 return port into its register. Input budgets count from the register whose clock arrives closest to the mean arrival over all the top's registers, and the spare flops are registers on that clock. With them, and with the tree built anew, the reference register at FF changed from ``u_node_port3.tile_rsp_data[299]`` (225.9 ps) to ``u_leaf_arb.leaf_req_data[6]`` (217.6 ps), so every input's hold check at FF lost 8.3 ps. The flow's hold repair reads the same budgets with the slow and fast corners loaded together, where the reference is chosen over both, and saw these paths at +10.1 ps or more. Five node 2 return inputs now lie within 3 ps of zero at sign-off. The miss was not fixed in this run. The top's flow now names the fast corner's reference register for its constraints (run hold-1, commit 350aece), and the release 1.6 candidate's top sign-off passed hold at +9.6 ps (run top-s14), so no pending row was kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
   * - placement, structure, lvs, electrical, rtl
     - PASS
     - PASS
   * - slack
     - PASS, setup +25.8 ps, hold +10.3 ps
     - FAIL, setup +60.5 ps, hold -0.014 ps
   * - spares (own)
     - PASS
     - PASS
   * - scan flush and reset from unknown (own)
     - PASS, 8 spare flops off the lines
     - PASS, 120 spare flops off the lines
   * - equivalence of the placed netlist (own)
     - PASS, both steps equivalent
     - no such target
   * - utilization (own)
     - PASS, 57.9%
     -

The release 1.5 record, on eight threads, has setup +25.9 ps and hold +5.7 ps for the tile with 6,553.7 um2 of cells, against 6,584.1 um2 here. The top's cell area at sign-off is 3,830.5 um2 against 3,951.8 um2.

Not run: the whole sign-off runs, the bench and gate-level simulation, DRC, the IR maps, flat timing across the hierarchy, and the hand-off views other than the scan description, which lists the 8 spare flops of the tile and the 56 of the top under "Flops off the lines". The top without spares went through the slack check alone.
