Run top-s1: first whole sign-off of the routed top
==================================================

``signoff run signoff/rtu_top.toml -j 6`` on the routed top of run top-r1 (commit 8c961d6), every mode (func, shift, capture) at SS, TT and FF, with the tile's views and the tile's whole run tile-s1. The run was stopped after 2 h 10 min, inside the drc check: the deck covers 311 windows of 10 um (a fifth of the die) at about 7 minutes a window, and 76 were done. The ir, routing, clocks, sdc, constrained, exceptions, mutants, levels, goals and record checks had not reported. Those that had:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, rtl, placement, bench, coverage,
         gatesim (22 of 22), grid, parasitics, electrical, corners, macros, power
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 6 cells differ between the GDS and the database: u_tile0 (rtu_tile) is not
           at its place in the GDS, ... only the GDS has a rtu_tile at 85.104 220.860 um ...
   FAIL  crossings    7 of 11 items passed
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_csr.csr_rdata[16] (reg_clk)
           to scan_out[11] (clk), u_reset.unit_rst_n[8] (clk) to u_csr.u_core_state_sync.stage1 (reg_clk)
   FAIL  slack        56 of 60 items passed
           fail hold/shift/SS: -0.30654 ns, u_csr.request_level$_DFFE_PP_/QN to
           u_csr.u_request_sync.stage1$_DFF_P_/D; 195 of 12687 endpoints miss
           fail output_hold/shift/SS: -0.17464 ns, u_csr.csr_rdata[16]$_DFFE_PP_/QN to scan_out[11]

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - func
     - +91.3
     - +7.5
   * - capture
     - +91.3
     - +7.5
   * - shift
     - +4,618
     - -206.8 (-306.5 at SS)

These figures time each tile by its model. Flat timing with the tiles' netlists finds +28.0 ps at func SS, on a path inside a tile.

Causes and fixes, all in the layout or the constraints:

- lvs: the GDS merge read the tile's LEF by a relative path, which the reader looks for from the DEF's folder. Without it the three mirrored tiles were placed without their height, 146.34 um too low. Every LEF is now given by its absolute path, and a missing one stops the merge.
- crossings: the top's last chain ended on a ``reg_clk`` flop (``u_csr.csr_rdata[16]``), so ``scan_out[11]``, timed against ``clk``, crossed the clocks. The register-clock segment now stands in the middle of that chain between two lockup latches, and every chain ends on a core flop. The synchroniser entry for STATUS.CORE_RESET named the register of an earlier netlist and now names ``u_reset.unit_rst_n[8]``.
- slack: in shift mode the two test clocks were timed in phase with no exception, and the functional paths between them (which end on D pins that nothing reads while ``scan_en`` is high) met 250 ps of skew between the trees. They now keep the functional bound of one core period and no hold check, as in capture mode. The output hold miss at ``scan_out[11]`` goes with the chain change above.

The fixed top is run top-r2, and its sign-off run top-s2.
