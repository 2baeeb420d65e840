Run handoff-1: hand-off views of layout top-r5
==============================================

``make handoff FLOW_CORES=8-9 CHECK_CORES=8-9 BENCH_CORES=8-9`` at commit 83f0971, on layout top-r5 (commit bb8405f) and the routed tile of run tile-s2. Every stage stamp was current, so no layout stage ran again. The new ``top-abstract`` wrote the unit's LEF and its timing models at SS, TT and FF in three sessions of under a minute each, and the IR maps and the peak-activity file were made again by their own rules. The folder holds 52 views (528 MB) with their checksums.

Before this run the hand-off carried the tile's abstract and models only, the top's netlist with the SPEF of the routing stage (the port buffer ECO rewrote the wires after it), and no grid note, bump picture, scan description or check that the views agree.

The view check first failed on the faulty copy, as it must:

.. code-block:: text

   FAIL rtu_top: result_ready of the netlist is not in the LEF
   FAIL rtu_top: the LEF has 2104 ports, the netlist 2105
   views: FAIL, 1 of 2 levels disagree

and then passed on the views:

.. code-block:: text

   rtu_tile: 514 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   rtu_top: 2105 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   rtu_top SS clk: clock tree path 405.6 to 462.9 ps, spread 57.2 ps
   rtu_top TT clk: clock tree path 306.1 to 352.9 ps, spread 46.8 ps
   rtu_top FF clk: clock tree path 248.3 to 291.0 ps, spread 42.8 ps
   rtu_top SS reg_clk: clock tree path 122.9 to 131.6 ps, spread 8.7 ps
   views: PASS, 0 of 2 levels disagree

.. list-table:: Figures of the hand-off
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` insertion at the unit's pin, SS / TT / FF (latest register, at an ideal edge)
     - 462.9 / 352.9 / 291.0 ps
   * - ``clk`` insertion at the tile's pin, SS / TT / FF
     - 239.2 / 180.5 / 148.0 ps
   * - Bumps
     - 55 of the unit (29 VDD, 26 VSS), 9 sites of the cache over the notch
   * - Scan
     - 4 buses of 4 lines, longest line 4,977 flops, 2 lockup latches on line 11, which inverts
   * - IR maps at 1.25 times peak
     - 1.82% worst (``u_tile2``, VSS), the same as run ir-2

Every write of a timing model warned that path exceptions with ``-to`` are left out (the bounds between ``clk`` and ``reg_clk`` and their hold exclusions), so the models may be tighter than the unit on those arcs. The models have not been compared with the unit's flat timing. The views' GDS was not checked again beyond runs top-s7 and tile-s2, whose drc covered only the windows that the sign-off draws.
