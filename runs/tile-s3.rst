Run tile-s3: whole sign-off of the tile on its new outline, SIGNOFF PASS
========================================================================

``make tile-signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` (``signoff run signoff/rtu_tile.toml -j 12 --record``) at commit d31fa31, on the tile of run route-2: the outline sized for 57.5% routed, the chains ordered by clock leaf, the designed clock tree of run clock-1, the ECO stage, and the bench with the peak window of run peak-1. Its last check finished after 3,131 s on 12 cores.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  equiv        5 of 5 items passed
   PASS  bench        14 of 14 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 135 windows; --seed draws others
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
           note: activity is counted from 366.912 to 486.864 ns of the run's 35639.4
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check wrote the tile's figures to ``runs/signoff.csv`` (committed with commit 690a5a2, whose message names only its Makefile change).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-s2
     - tile-s3
   * - Outline (um2)
     - 10,865.7
     - 11,885.1 (ceiling 12,000)
   * - Cell area (um2)
     - 6,575.9
     - 6,543.6
   * - Setup slack, func at SS
     - +28.4 ps
     - +25.3 ps
   * - Hold slack at FF, every mode
     - +8.3 ps
     - +5.6 ps
   * - Power
     - 9.361 mW (busiest 1,000 cycles)
     - 10.719 mW (peak window, 102 cycles at 4.0 node returns a cycle)
   * - Wire length
     - 233,047 um
     - 222,702 um
   * - Timed endpoints
     - 46,548
     - 46,824

The tile's power at the peak window was 9.847 mW with the old clock tree (run peak-1). The designed tree's larger clock gates (ICGx8DC, 92 of them split in two) account for most of the rest, as run clock-1 found at the clock tree stage (1.69 to 2.43 mW of clock power at default activity).

The five mutant survivors are listed in the run's notes. Both bars are met (the check passed), and no test was added for them in this run.

The top's sign-off rule then ran the same check a second time (run tile-s4, commit 6ca499c, its last check done after 3,202 s on 10 cores), since it still named the tile's run as a step of its own; the rule now takes the tile's run from its folder. Run tile-s4 passed with the same verdict, and its record left ``runs/signoff.csv`` unchanged, so its figures equal those above. ``build/signoff/rtu_tile`` holds run tile-s4.
