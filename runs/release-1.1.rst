Run release-1.1: one make signoff from a clean checkout
======================================================

Command, in a fresh clone of commit d76f82a with an empty build folder::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=3-14 SIGNOFF_CORES=3-14 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, the ECO stages of both included, ran the whole sign-off of the tile (run tile-s6) and then of the top with the eight tiles merged into its GDS (run top-s9), and ran the project's own checks. It took 7,044 s (1 h 57 min) on 15 cores, from 15:35:53 UTC. Make ended with status 2, because two of the own checks failed (below). ``make handoff pictures hold-buffers top-channels`` then built the hand-off views, the pictures and the hold buffer counts from the same build folder, in 175 s.

Against release 1.0 the tile is the same layout (42,709 cells after its ECO, the same figures), and the top differs by the column balance of its clock tree (commit fb64d27, run clock-2). The record check wrote each level's figures to ``runs/signoff.csv``; only the top's changed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check of both levels passed, the lock comparison of the limits included. Lines of the top's run, with its time stamps:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 811 s
   PASS  bench        15 of 15 items passed, 1626 s
   PASS  gatesim      22 of 22 items passed, 1986 s
   PASS  power        4 of 4 items passed, 2010 s
   PASS  slack        60 of 60 items passed, 2405 s
   PASS  mutants      2 of 2 items passed, 3212 s
   PASS  ir           2 of 2 items passed, 3321 s
   PASS  drc          3 of 3 items passed, 3452 s
   PASS  clocks       24 of 24 items passed, 3944 s
   PASS  routing      6 of 6 items passed, 4360 s

.. list-table::
   :header-rows: 1

   * - Figure
     - rtu_tile (tile-s6)
     - rtu_top (top-s9)
   * - Setup at SS, hold at FF, worst over the modes
     - +25.3 ps, +5.6 ps
     - +48.3 ps, +4.5 ps
   * - Power at peak (102-cycle window)
     - 10.719 mW
     - 99.60 mW, 85.75 mW of it in the tiles
   * - Static drop at peak (sign-off ir)
     - VSS 1.79 mV (0.26%, share 0.4%)
     - VSS 8.30 mV (1.19%, share 2.0%), VDD 6.14 mV
   * - Placed cells, cell area
     - 40,837, 6,544 um2
     - 28,028 of the top's own, 3,872 um2
   * - Die
     - 81.216 x 146.34 um (11,885 um2)
     - 449.28 x 369.36 um (165,946 um2)
   * - DRC
     - clean on the 36 windows drawn of 135
     - clean on the 333 windows drawn of 1,665
   * - Clock at the top's registers (sign-off clocks)
     -
     - mean 399.2 ps at SS, skew 46.6 ps, port skew 12.7 ps, slew 29.6 ps at TT

Own checks
----------

.. code-block:: text

   tile utilization: PASS against 57.0 to 58.0% once routed and 50.0 to 58.0% before (eco 57.9%)
   SLVT share: PASS against at most 32% at each level (0.0% in the tile and in the top)
   FLUSH PASS: 4 lines, 3902 shifts                                   (tile)
   RESET PASS: 3 outputs known for 64 cycles after a 16-cycle reset   (tile)
   FLUSH PASS: 16 lines, 10018 shifts                                 (top, longest line 4,977 flops, 2 lockup latches)
   RESET PASS: 15 outputs known for 64 reg_clk cycles after both resets
   IR maps: PASS, 0 of 16 tile rails and 0 of 2 top rails over 3%
   overflow: PASS, 0 tracks as detailed routing starts                (tile)
   overflow: FAIL, 64 tracks as detailed routing starts               (top)
   flat timing, tile: setup 23.6 ps, within 1.7 ps of its sign-off; hold 5.6 ps
   flat timing, top: setup 23.6 ps (inside a tile); hold 8.5 ps at SS, 9.2 ps at FF, in func, shift and capture
   clock balance: FAIL SS: insertion delay 421.1 ps over its target of 300.0 ps

The clock balance figures at SS: top against tiles 19.3 ps (``u_tile6``) and launch against capture 32.2 ps, both within their 58.8 ps; at FF the insertion is 283.4 ps, top against tiles 22.7 ps and launch against capture 38.0 ps. The hold buffer counts and the channels, on the same layouts:

.. code-block:: text

   level        cells   setup    hold       scan functional       port      other
   rtu_tile     42709    2519     684         17        376        291          0
   rtu_top      38751    5944    2754          3         12       2737          2
   PASS: 6 channels, widest 10.800 um, limit 12 um

Each check first failed its faulty input, as it must (the clock balance check's faulty copy, one pair driver taken out, reads launch against capture 85.1 ps at SS). The IR maps give the worst tile instance as ``u_tile2`` on VSS, 11.42 mV (1.63%) at 1.25 times peak, and the top's own cells 9.12 mV on VDD and 9.40 mV on VSS from the top grid alone. The busiest copy is ``u_tile5`` at 10.723 mW.

The two failures stand in ``signoff/pending``:

- ``overflow``: 64 tracks over the adjusted capacity on 55 gcell edges as detailed routing starts (45 on 40 in the first global route), none over the real capacity. Run route-4 places a little over half of it on the rails' via stacks under the M7 strap at x = 170.1 um and the rest on the pins' demand at the band's corners.
- ``insertion_delay``: 421.1 ps at SS over all registers (283.4 ps at FF), against the 300 ps of the stage budget.

The flat hold at SS that failed in release 1.0 (-2.7 ps) now passes at +8.5 ps, and its row has left ``signoff/pending``.

Hand-off
--------

.. code-block:: text

   rtu_tile: 514 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   rtu_top: 2105 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   views: PASS, 0 of 2 levels disagree

Its IR maps equal those of the make signoff run, line for line.

Earlier attempts
----------------

Two earlier clean runs of the same command did not finish. One, on commit 247e34d, ended when the machine that it ran on was replaced; its tile had passed (27 checks). The other, on commit f80c1b7, on the new machine, was stopped after 16 minutes: the machine lacked the Python packages of ``requirements.txt`` (the overflow check's map failed to draw), and the top's scan flush stopped at the end of line 13, where repair had put one of the kit's clock inverters (``CKINVDCx20``), which the line trace did not count as an inverter. Commit d76f82a counts it, and the flush of the same netlist then passed, as it does above.

Not run
-------

- ``signoff run --release`` was not run, because ``signoff/pending`` is not empty.
- DRC was judged on the windows that the sign-off draws (a fifth of the top's die), not on the whole die.
- Flat timing at TT.

CI
--

A clean clone under ``.ci/run`` with an empty home, on 15 cores and alone on the machine, passed (6 passed, 0 failed) in 3,392 s on commit d76f82a, against the 20-minute aim: the two bench goals, at three jobs each, took 2,456 s for their bench check alone while the load stayed near 3. Commit 21f7555 gives each bench goal half the cores in jobs (7 on 15), and the same trial then passed in 2,203 s (bench checks 824 and 839 s, the tile's mutant check ended at 1,822 s), with the same mutant and coverage results. That is still over the aim, and the item stays open.
