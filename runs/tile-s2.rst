Run tile-s2: whole sign-off of the routed tile, SIGNOFF PASS
============================================================

``signoff run signoff/rtu_tile.toml -j 6 --record`` on the routed tile (the layout of run tile-r1, rebuilt unchanged from commit b8031f5 with its chains written out), with the bench of commit cdc6e3c, every mode at SS, TT and FF. The verdict:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The record check wrote its 20 figures to ``runs/signoff.csv`` and compared nothing, since the file had no row for the tile before.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-s1
     - tile-s2
   * - Setup slack, func at SS
     - +28.4 ps
     - +28.4 ps
   * - Hold slack at FF, every mode
     - +8.3 ps
     - +8.3 ps
   * - Clock skew, mean arrival at SS
     - 18 ps, 228 ps
     - 18 ps, 228 ps
   * - Power over the busiest window (10,387.6 to 11,563.6 ns)
     - 9.12 mW (whole run)
     - 9.36 mW
   * - Static drop
     - 0.26%
     - 0.26% (1.82 mV, limit 0.4%)
   * - Coverage, lines and branches
     - 98.5%, 95.9%
     - 98.5%, 95.9%
   * - Mutants caught, general and control
     - 90%, 90%
     - 86.7%, 90%
   * - gatesim
     - 0 of 22
     - 22 of 22
   * - structure
     - 5 of 6
     - 7 of 7

What changed between the two runs: the bench starts both resets high and drops them at 0.01 ns, the unread ``test_mode`` is listed under ``[[allow]]``, and the power check reads the workload's busiest window. The general mutant draw caught one fewer than the bench's own mutant run (27 of 30, run mutants-3), and still passes the bar of 26.

Not judged by this run: flat timing, the IR maps of the tile instances, scan flush and tile utilization, which the project's own scripts cover (utilization stays at 63.7% routed, against the specification's 58%).
