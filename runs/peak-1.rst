Run peak-1: power at the peak window, and a shorter bench
========================================================

The specification's peak load is the sustained workload's busiest window, with every node port returning a node in each cycle while hits keep culling. Until this run the bench reported the busiest 1,000 cycles of the workload run (10,387.6 to 11,563.6 ns), which held 3.47 node returns per cycle and 36 found hit returns, and both levels read their power over it. That window is not at full rate.

Peak window
-----------

The workload run now marks every cycle in which all four node ports return a node, and keeps the longest unbroken stretch of such cycles that holds at least one culling hit return (a found return nearer than every earlier found return of its ray, so that it lowers the ray's bound in every tile). The run fails when that stretch is shorter than 100 cycles. It prints:

.. code-block:: text

   peak window: 102 cycles to cycle 414, 408 node returns, 1 culling hit returns
   FIGURE peak_from_ns 366.912
   FIGURE peak_to_ns 486.864
   FIGURE peak_cycles 102
   FIGURE peak_node_returns_per_cycle 4.000
   FIGURE peak_culling_hits 1

The stretch lies in the start of the run, cycles 313 to 414, when the first eight slots have filled and all their rays walk at once. In the steady state no stretch reaches 100 cycles. The longest there is 92 cycles, with three culling hit returns, and eleven others last 63 to 74 cycles. The workload run itself therefore gives the window, and no run was added. We also tried the workload with the cache answering at its shortest latency (one cycle, which the interface allows): its longest stretch was 195 cycles with 7 culling hit returns, but that is not the specified 6-cycle return, so it was not kept.

The power sections of both levels read ``peak_from_ns`` and ``peak_to_ns``. ``make peak-activity`` writes the trace of the same window (29,068 signals, 7.2 MB, 24 s for both four-state runs), and the four-state run gave the same window as Verilator. The window's times, node returns per cycle and culling hit returns stand in a comment at the head of ``rtu_top_peak.vcd`` and in ``rtu_top_peak.txt`` beside it. Each new check was seen to fail once on a faulty input: the bench with the limit raised to 103 cycles (``BENCH FAIL``), and the window reader on copies of the run's output with 3.990 node returns per cycle and with no culling hit return.

Bench run time
--------------

The sign-off counts the time of the eleven runs together. Since every simulated cycle costs about the same, busy or idle, cycles were cut where a check does not need them:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Change
   * - ``deep``
     - 21,083
     - 11,287
     - the set keeps its first 60 rays of 120, still with 4,104 restarts
   * - ``reset_sweep``
     - 38,437
     - 34,381
     - one ``RAY_COUNT`` read after each burst, against the value the reset left plus the results since
   * - ``exact``
     - 74,442
     - 73,885
     - counters read every eight rays without waiting for results
   * - all eleven
     - 220,553
     - 206,144
     -

The bench check's ``rtl_simulation_s`` went from 39.2 s (``--only lock,design,bench``, alone on three cores) to 37.7 s in the CI goal's run below, whose coverage build shared the same three cores. Run tile-s2 had counted 46.6 s on a loaded machine.

Bench, coverage and mutants
---------------------------

``signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci-rtu_top`` and the same for ``signoff/rtu_tile.toml``, on commit 31097c9:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - General mutants (26 needed)
     - Control mutants (14 needed)
   * - top, mutants-3
     - 11 of 11
     - 98.75%, 96.70%
     - 27 of 30
     - 18 of 20
   * - top, peak-1
     - 11 of 11
     - 98.75%, 96.88%
     - 27 of 30
     - 18 of 20
   * - tile, mutants-3
     - 11 of 11
     - 98.55%, 95.93%
     - 27 of 30
     - 18 of 20
   * - tile, peak-1
     - not finished
     - not finished
     - not finished
     - not finished

The top's survivors are the five of run mutants-3, with their reasons in the testbench note, so no test was added. The tile's run had not finished when this record was written.

Power
-----

``signoff run signoff/rtu_tile.toml --only power -j 3 --out build/signoff/power-tile`` and then the same for the top (``--out build/signoff/power-top``), on the copied layouts of runs tile-s2 and top-s6. Each instance's power is in ``power/instances.tsv`` of those folders.

.. list-table::
   :header-rows: 1

   * - Level and window
     - Total (mW)
     - Internal
     - Switching
     - Leakage
     - Tiles
   * - tile, busiest 1,000 cycles (run tile-s2)
     - 9.361
     - 5.729
     - 3.610
     - 0.023
     -
   * - tile, peak window
     - 9.847
     - 5.941
     - 3.883
     - 0.023
     -
   * - top, busiest 1,000 cycles (run top-s6)
     - 90.568
     - 8.275
     - 7.385
     - 0.020
     - 74.889 (8 x 9.361)
   * - top, peak window
     - 92.071
     - 8.824
     - 8.337
     - 0.021
     - 74.889 (8 x 9.361)

Internal, switching and leakage power are the level's own cells, and the top's total adds the tiles. The tile's power rose by 5.2% and the top's own cells by 9.6% (15.680 to 17.182 mW), with 100% of the pins annotated at both levels. The tile run took 53 minutes and the top run 30, both while other runs shared the three cores.

The top counts each tile at the figure of ``build/signoff/rtu_tile/report.json``, which is still the copy of run tile-s2 (9.361 mW over the old window), so the top's figure above holds the tiles at the old window. With the tile's new 9.847 mW the top would count 17.182 + 8 x 9.847 = 95.96 mW. That figure is arithmetic, not a run, and it takes every tile instance at the figure of ``u_tile0``, as the sign-off does.

Not run
-------

- The whole sign-off of either level. ``runs/signoff.csv`` still holds the old window's figures (``bench_busy_from_ns`` and ``bench_busy_to_ns``), so the record check of the next whole run will not find them until it is run with ``--record``.
- The IR maps and the sign-off drop check at the new power.
- The gate-level bench (gatesim) with the changed bench.
