Run tile-s1: first whole sign-off of the routed tile
====================================================

``signoff run signoff/rtu_tile.toml -j 6`` on the routed tile of run tile-r1 (commit f072993), every mode (func, shift, capture) at SS, TT and FF. The verdict was SIGNOFF FAIL, with 24 checks passed and three failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  gatesim      0 of 22 items passed
           fail final/test=workload: fails from seed2: BENCH FAIL: 1 errors, after: ERROR cycle 8: csr_ack high during register reset
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rtu_tile: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +28.4 ps
   * - Hold slack, func at FF
     - +8.3 ps
   * - Setup slack, shift and capture at SS
     - +8,852 ps
   * - Clock skew, mean arrival at SS
     - 18 ps, 228 ps
   * - Power on the workload
     - 9.12 mW
   * - Static drop
     - 1.81 mV (0.26%, limit 0.4%)
   * - Placed cells, utilization
     - 42,415, 63.7%
   * - Coverage, lines and branches
     - 98.5%, 95.9%
   * - Mutants caught
     - 90% and 90%
   * - DRC
     - 0 violations, 15,236 markers in 12 rules that stock blocks also break (36 of 120 windows)

Causes and fixes:

- ``test_mode`` reaches the tile with the rest of its test ports, but the tile's resets come from the top, which bypasses its synchronizers in test mode, so the tile never reads it. It is now listed under ``[[allow]]`` with that reason.
- The gate-level simulation starts every register at random and failed every run from seed 2 alone. The bench of that commit held both resets low from time 0, so the reset synchronizers' asynchronous clear never saw a falling edge and kept its random start value until the first ``reg_clk`` edge. From seed 2, ``ack_out`` started at 1 in ``PORT_WAIT_DONE`` and held through the first edge. The design clears it at the first edge of a real reset. The bench now starts both resets high and drops them at 0.01 ns, and all eleven runs then pass from seeds 1, 2 and 3 and from all ones on the routed netlist.
- The record check needs a row in ``runs/signoff.csv``, which the next whole run writes with ``--record``.

Not judged by this run: flat timing, the IR maps of the tile instances and the scan flush, which the project's own scripts cover.
