Release 1.2: commit 049cdde
===========================

Release 1.2 is the layout of release 1.1 with the bench's faster build (run bench-build-1). One clean clone of commit 049cdde, with an empty build folder, ran::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=3-14 SIGNOFF_CORES=3-14 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, the ECO stages of both included, ran the whole sign-off of the tile (run tile-s7) and then of the top with the eight tiles merged into its GDS (run top-s10), and ran the project's own checks. It took 4,414 s (1 h 14 min) on 15 cores, from 20:54:12 UTC, against 7,044 s for release 1.1, since each sign-off run's bench, coverage and mutant builds now take about a minute. Make ended with status 2, because two of the own checks failed (below). ``make handoff pictures hold-buffers top-channels`` then built the hand-off views, the pictures and the hold buffer counts from the same build folder, in 171 s.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the top's run, with its time stamps:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 82 s
   PASS  rtl          6 of 6 items passed, 180 s
   PASS  bench        15 of 15 items passed, 232 s
   PASS  gatesim      22 of 22 items passed, 290 s
   PASS  power        4 of 4 items passed, 895 s
   PASS  mutants      2 of 2 items passed, 969 s
   PASS  slack        60 of 60 items passed, 1308 s
   PASS  ir           2 of 2 items passed, 1457 s
   PASS  drc          3 of 3 items passed, 2428 s
   PASS  routing      6 of 6 items passed, 3186 s

Against release 1.1, every figure that the two runs' reports hold (122 of the tile's, 133 of the top's) is the same, except the bench's simulation time: the same slack, power, IR, clock, coverage and mutant figures, and the same DRC windows (36 of the tile's 135, 333 of the top's 1,665). ``--record`` rewrote ``runs/signoff.csv`` with the same content. The layouts are those of release 1.1, since nothing that the flow reads changed.

Own checks
----------

.. code-block:: text

   tile utilization: PASS against 57.0 to 58.0% once routed and 50.0 to 58.0% before (cells, taps and end caps over the rows' area)
   SLVT share: PASS against at most 32% at each level
   FLUSH PASS: 4 lines, 3902 shifts                                   (tile)
   RESET PASS: 3 outputs known for 64 cycles after a 16-cycle reset   (tile)
   FLUSH PASS: 16 lines, 10018 shifts                                 (top)
   RESET PASS: 15 outputs known for 64 reg_clk cycles after both resets
   IR maps: PASS, 0 of 16 tile rails and 0 of 2 top rails over 3%
   worst instance: u_tile2 on VSS, 11.42 mV (1.63%) at (57.02, 226.80) um, cell rebuffer840
   overflow: PASS, 0 tracks as detailed routing starts                (tile)
   overflow: FAIL, 64 tracks as detailed routing starts               (top)
   Flat timing of rtu_tile: func SS setup WNS 23.6 ps (sign-off 25.3), hold WNS 5.6 ps at FF, in func, shift and capture
   Flat timing of rtu_top:  func SS setup WNS 23.6 ps, hold WNS 8.5 ps at SS and 9.2 ps at FF, in func, shift and capture
   FAIL SS: insertion delay 421.1 ps over its target of 300.0 ps      (clock balance)

   rtu_tile: 514 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   rtu_top: 2105 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   views: PASS, 0 of 2 levels disagree
   PASS: 6 channels, widest 10.800 um, limit 12 um

The sorted own-check verdict lines of the two releases are the same, line for line, and so are the hold buffer counts (top 2,754, 2,737 of them on port paths; tile 684). Each check first failed its faulty input, as it must. The two failures stand in ``signoff/pending`` with their causes, as in release 1.1.

Not run
-------

- ``signoff run --release`` was not run, because ``signoff/pending`` is not empty.
- DRC was judged on the windows that the sign-off draws (a fifth of the top's die), not on the whole die.
- Flat timing at TT.

CI
--

The clean-clone trial of commit 049cdde under ``.ci/run`` passed in 778 s (run bench-build-1), under the 20-minute aim.
