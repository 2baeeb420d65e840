Run top-s6: whole sign-off of layout top-r5
===========================================

``signoff run signoff/rtu_top.toml -j 12 --record`` on layout top-r5 (commit bb8405f: layout top-r4 with the port buffer ECO on the routed top), with the tile's verdict from run tile-s2. Every check ran, drc included; the run took 5,312 s on 12 cores. The verdict line and the checks' lines, with notes trimmed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 107 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 796 s
   PASS  placement    4 of 4 items passed, 842 s
   PASS  bench        15 of 15 items passed, 846 s
   PASS  grid         7 of 7 items passed, 898 s
   PASS  coverage     3 of 3 items passed, 1237 s
   PASS  lvs          7 of 7 items passed, 1295 s
   PASS  crossings    11 of 11 items passed, 1407 s
   PASS  gatesim      22 of 22 items passed, 1629 s
   PASS  power        4 of 4 items passed, 2608 s
   PASS  macros       7 of 7 items passed, 2704 s
   FAIL  electrical   19 of 20 items passed, 2790 s
           fail pending/port_buffers: nothing fails under the pending row rtu_top:electrical:port_buffers: remove the row
   PASS  parasitics   3 of 3 items passed, 2793 s
   PASS  slack        60 of 60 items passed, 2797 s
   PASS  corners      14 of 14 items passed, 2799 s
   PASS  mutants      2 of 2 items passed, 3526 s
   FAIL  drc          3 of 4 items passed, 4259 s
           fail pending/*: nothing fails under the pending row rtu_top:drc: remove the row
   PASS  ir           2 of 2 items passed, 4635 s
   PASS  routing      6 of 6 items passed, 4818 s
   PASS  clocks       24 of 24 items passed, 5307 s
   PASS  exceptions   3 of 3 items passed, 5307 s
   PASS  constrained  26 of 26 items passed, 5307 s
   PASS  sdc          33 of 33 items passed, 5312 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rtu_top (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both failures are pending rows that no longer matched a miss: drc found no marker outside the 18 rules that stock blocks break too (290,613 such markers, not judged) in the 311 windows drawn (a fifth of the die's 1,554), and the electrical check's port buffers passed once the ECO had buffered ``result_ready``. The rows were removed, and run top-s7 repeats the whole run without them.

Figures written to ``runs/signoff.csv``: setup +47.6 ps, hold +6.2 ps, power 90.568 mW over the workload's busiest window (10,387.6 to 11,563.6 ns) with each tile counted at its own run's 9.361 mW, 16,981 synthesized cells of the top, 777,374 um of wire, 39,083 timed endpoints, 28 exceptions.

Run on this run's netlists, parasitics and power: flat timing and clock balance (flat-3) and the IR maps (ir-2).
