Run top-s7: whole sign-off of layout top-r5, SIGNOFF PASS
=========================================================

``signoff run signoff/rtu_top.toml -j 10`` on layout top-r5 (commit bb8405f), with the pending rows for drc, the port buffer, the IR maps and flat timing removed (commit 18a28bf), and the tile's verdict from run tile-s2. Every check ran, drc included, in 6,098 s on 10 cores; the record check compared the run's figures with those that run top-s6 wrote to ``runs/signoff.csv``. The checks' lines, with notes trimmed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  rtl          6 of 6 items passed, 720 s
   PASS  crossings    11 of 11 items passed, 758 s
   PASS  bench        15 of 15 items passed, 774 s
   PASS  placement    4 of 4 items passed, 1088 s
   PASS  lvs          7 of 7 items passed, 1523 s
   PASS  coverage     3 of 3 items passed, 1596 s
   PASS  gatesim      22 of 22 items passed, 2195 s
   PASS  power        4 of 4 items passed, 2632 s
   PASS  parasitics   3 of 3 items passed, 2905 s
   PASS  electrical   19 of 19 items passed, 2906 s
   PASS  slack        60 of 60 items passed, 2908 s
   PASS  corners      14 of 14 items passed, 2910 s
   PASS  grid         7 of 7 items passed, 2997 s
   PASS  mutants      2 of 2 items passed, 4798 s
   PASS  macros       7 of 7 items passed, 4862 s
   PASS  ir           2 of 2 items passed, 5352 s
   PASS  routing      6 of 6 items passed, 5493 s
   PASS  drc          3 of 3 items passed, 5905 s
   PASS  clocks       24 of 24 items passed, 6093 s
   PASS  exceptions   3 of 3 items passed, 6094 s
   PASS  constrained  26 of 26 items passed, 6094 s
   PASS  sdc          33 of 33 items passed, 6098 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

drc ran on the 311 windows that the command draws (a fifth of the die's 1,554); the rest of the die was not checked by this run.
