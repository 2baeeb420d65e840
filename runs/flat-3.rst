Run flat-3: flat timing and clock balance of layout top-r5
==========================================================

``make flat-timing clock-balance`` on the netlists and parasitics of runs top-s6 (layout top-r5, commit bb8405f) and tile-s2: the top's routed netlist with all eight tile netlists, each tile's parasitics read below its instance, one session per mode and corner. The tile alone agreed with its own sign-off within 0.4 ps in every mode, and both checks first failed on their faulty inputs (u_tile7's parasitics left out; a clock buffer taken out).

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode
     - Flat, SS setup / FF hold
     - Sign-off top-s6 on the tile models
     - Within the top / within one tile / across a tile's pins, SS setup
   * - func
     - +28.0 / +3.7
     - +47.6 / +6.2
     - +47.0 / +28.0 / +130.3
   * - shift
     - +464.6 / +3.7
     - +472.2 / +6.2
     - +464.6 / +8,852.0 / +8,528.4
   * - capture
     - +135.7 / +3.7
     - +135.6 / +6.2
     - +135.7 / +8,852.0 / +254.8

Every mode meets setup and hold flat at SS and FF, and the capture-mode miss of flat-2 (-183.6 ps from ``rst_n`` through the test-mode bypass) is gone. The func figure is a path inside a tile, which the top's sign-off does not see. Hold at FF reads 2.5 ps worse flat than in sign-off, on the top's own registers. TT was not run.

.. list-table:: Clock balance, func mode
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - Insertion delay, latest register
     - 467.1 ps (FAIL)
     - 293.7 ps
     - 300 ps, from the stage budget
   * - Top's mean against each tile's mean, widest
     - 14.5 ps
     - 9.9 ps
     - 58.8 ps (5% of the period)
   * - Launch against capture on timed paths, widest
     - 27.2 ps
     - 26.6 ps
     - 58.8 ps

The mean arrival at the top's own registers is 450.8 ps at SS flat, against 451.0 ps in sign-off. ``make clock-balance`` ends in a failure on the insertion delay at SS, which stays in ``signoff/pending``.
