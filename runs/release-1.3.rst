Release 1.3: commit 0b4b25d
===========================

Release 1.3 is release 1.2 with the top's logic capped at 25% of the band from x = 150 to 225 um during global placement (run route-5). One clean clone of commit 0b4b25d, with an empty build folder, ran::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=3-14 SIGNOFF_CORES=3-14 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, the ECO stages of both included, ran the whole sign-off of the tile (run tile-s8) and then of the top with the eight tiles merged into its GDS (run top-s11), and ran the project's own checks. It took 4,270 s (1 h 11 min) on 15 cores, from 22:35:45 UTC. Make ended with status 2, because two of the own checks failed (below). ``make handoff pictures hold-buffers top-channels`` then built the hand-off views, the pictures and the hold buffer counts from the same build folder.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the top's run, with its time stamps:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 56 s
   PASS  rtl          6 of 6 items passed, 82 s
   PASS  bench        15 of 15 items passed, 225 s
   PASS  gatesim      22 of 22 items passed, 286 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  mutants      2 of 2 items passed, 913 s
   PASS  slack        60 of 60 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 2409 s
   PASS  routing      6 of 6 items passed, 2875 s

The tile is the same layout as in release 1.2: every figure of its report is the same but the bench's simulation time, and its picture is the same file. The top's figures that changed, read from the two runs' reports:

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - release-1.2 (top-s10)
     - release-1.3 (top-s11)
   * - Setup slack at SS, func (ps)
     - +48.3
     - +69.4
   * - Hold slack at FF (ps)
     - +4.5
     - +5.4
   * - Hold slack at SS (ps)
     - +12.3
     - +18.1
   * - Placed cells (top's own)
     - 28,028
     - 28,872
   * - Cell area (um2)
     - 3,872
     - 3,918
   * - Wire length (um)
     - 726,450
     - 703,898
   * - Power at peak (mW)
     - 99.60
     - 99.43
   * - Clock power (mW)
     - 2.28
     - 2.09
   * - Clock: mean arrival at SS, skew, slew at TT
     - 399.2 ps, 46.6 ps, 29.6 ps
     - 391.1 ps, 43.0 ps, 34.6 ps
   * - IR drop at peak, VDD / VSS
     - 6.14 mV / 8.30 mV
     - 6.41 mV / 8.29 mV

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
   top's own cells, top grid only, VDD: 9.71 mV (1.39%) at (271.30, 261.09) um, cell clkbuf_leaf_100_clk_feed13810  PASS
   top's own cells, top grid only, VSS: 8.73 mV (1.25%) at (8.86, 162.54) um, cell clkbuf_leaf_13_clk_feed13810  PASS
   overflow: PASS, 0 tracks as detailed routing starts                (tile)
   overflow: FAIL, 36 tracks as detailed routing starts               (top; 40 in the first global route)
   Flat timing of rtu_tile: func SS setup WNS 23.6 ps (sign-off 25.3), hold WNS 5.6 ps at FF, in func, shift and capture
   Flat timing of rtu_top:  func SS setup WNS 23.6 ps, hold WNS 14.0 ps at SS and 9.2 ps at FF, in func, shift and capture
   clock balance, SS: FAIL insertion delay 420.5 ps, target 300.0 ps; PASS top against u_tile0 13.2 ps; PASS launch against capture 31.1 ps
   clock balance, FF: PASS insertion delay 275.7 ps; PASS top against u_tile3 19.9 ps; PASS launch against capture 33.0 ps

   rtu_tile: 514 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   rtu_top: 2105 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   views: PASS, 0 of 2 levels disagree
   PASS: 6 channels, widest 10.800 um, limit 12 um

Each check first failed its faulty input, as it must (the clock balance check's faulty copy, one pair driver taken out, reads launch against capture 74.6 ps at SS). The two failures stand in ``signoff/pending``.

The hold buffers, counted by the class of their path on the routed layouts:

.. code-block:: text

   level        cells   setup    hold       scan functional       port      other
   rtu_tile     42709    2519     684         17        376        291          0
   rtu_top      39595    5748    3375          9         13       3353          0

The top has 621 more hold buffers than in release 1.2 (2,754), nearly all on port paths; the tree stage already showed the rise (2,634 against 2,436 in the flow). Why spreading the logic adds hold buffers on port paths was not traced path by path.

Not run
-------

- ``signoff run --release`` was not run, because ``signoff/pending`` is not empty.
- DRC was judged on the windows that the sign-off draws (333 of the top's 1,665 and 36 of the tile's 135), not on the whole die.
- Flat timing at TT.
- The cause of the rise in port hold buffers.

CI
--

A clean clone of commit 87eafc2 (this record's commit, less this paragraph) under ``.ci/run`` with an empty home, on 15 cores and alone on the machine, passed in 808 s (6 passed, 0 failed), under the 20-minute aim.
