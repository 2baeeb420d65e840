Runs flat-1 and flat-2: flat timing and clock balance of the top
================================================================

``make flat-timing clock-balance`` times the top's routed netlist with all eight tile netlists, each tile's parasitics read below its instance, in every mode at SS and FF, and measures the clock arrival at every register of both levels. flat-1 ran on the netlists and parasitics of runs top-s1 and tile-s1, flat-2 on those of runs top-s3 and tile-s2. A tile alone agrees with its own sign-off within 0.5 ps in every mode.

.. list-table:: Worst slack, flat (ps)
   :header-rows: 1

   * - Mode
     - flat-1, SS setup / FF hold
     - flat-2, SS setup / FF hold
     - Sign-off of top-s3 on the tile models
   * - func
     - +28.0 / +8.1
     - +28.0 / +8.1
     - +78.0 / +6.0
   * - shift
     - +4,455.5 / -206.8 (-306.4 at SS)
     - +487.7 / +8.1
     - +495.1 / +6.0
   * - capture
     - +85.7 / +8.1
     - -183.6 / +8.1
     - -183.8 / +6.0

The func figure is a path inside a tile, which the top's sign-off cannot see. The shift-mode hold misses of flat-1 were the functional paths between the two test clocks (mended in the constraints), and the capture-mode miss of flat-2 is ``rst_n`` through the test-mode bypass into the leaf arbiter and the leaf ports (mended in the flow, layout top-r4, not yet timed flat). The top's own register paths read up to 5 ps worse flat, and port paths 6 to 13 ps, because the port budgets count from the mean over all registers.

.. list-table:: Clock balance, flat-2
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - Insertion delay, latest register
     - 477.0 ps (FAIL)
     - 298.6 ps
     - 300 ps, from the stage budget
   * - Top's mean against each tile's mean, widest
     - 24.0 ps
     - 18.5 ps
     - 58.8 ps (5% of the period)
   * - Launch against capture on timed paths, widest
     - 35.4 ps
     - 24.9 ps
     - 58.8 ps

Each check first failed on a faulty input: a tile's parasitics left out stops the session, and a clock buffer removed raises the skew past its target (84.3 ps at SS). TT was not run.
