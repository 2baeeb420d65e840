Run release-1.0: one make signoff from a clean checkout
======================================================

Command, in a fresh clone of commit feb97a6 with an empty build folder::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=7-14 SIGNOFF_CORES=7-14 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, the ECO stages of both included, ran the whole sign-off of the tile (run tile-s5) and then of the top with the eight tiles merged into its GDS (run top-s8), and ran the project's own checks. It took 6,496 s (1 h 48 min) on 15 cores, from 05:29:53 UTC. Make ended with status 2, because three of the own checks failed (below). ``make handoff pictures`` then built the hand-off views and pictures from the same build folder.

The record check wrote each level's figures to ``runs/signoff.csv``. The tile's figures are those of runs tile-s3 and tile-s4, since its layout is the same.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check of both levels passed, the lock comparison of the limits included. Lines of the top's run, with its time stamps:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  bench        15 of 15 items passed, 471 s
   PASS  crossings    11 of 11 items passed, 948 s
   PASS  gatesim      22 of 22 items passed, 1598 s
   PASS  power        4 of 4 items passed, 1730 s
   PASS  slack        60 of 60 items passed, 2026 s
   PASS  macros       7 of 7 items passed, 3100 s
   PASS  ir           2 of 2 items passed, 3253 s
   PASS  clocks       24 of 24 items passed, 3501 s
   PASS  mutants      2 of 2 items passed, 3674 s
   PASS  drc          3 of 3 items passed, 4206 s

.. list-table::
   :header-rows: 1

   * - Figure
     - rtu_tile (tile-s5)
     - rtu_top (top-s8)
   * - Setup at SS, hold at FF, worst over the modes
     - +25.3 ps, +5.6 ps
     - +61.8 ps, +5.8 ps
   * - Power at peak (102-cycle window)
     - 10.719 mW
     - 99.61 mW, 85.75 mW of it in the tiles
   * - Static drop at peak (sign-off ir)
     - VSS 1.79 mV (0.26%, share 0.4%)
     - VSS 8.30 mV (1.19%, share 2.0%), VDD 6.25 mV
   * - Placed cells, cell area
     - 40,837, 6,544 um2
     - 28,097 of the top's own, 3,887 um2
   * - Die
     - 81.216 x 146.34 um (11,885 um2)
     - 449.28 x 369.36 um (165,946 um2)
   * - DRC
     - clean on the 36 windows drawn of 135
     - clean on the 333 windows drawn of 1,665
   * - Clock at the top's registers (sign-off clocks)
     -
     - mean 397.8 ps at SS, skew 45.0 ps, port skew 12.2 ps, slew 30.2 ps at TT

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
   overflow: FAIL, 79 tracks as detailed routing starts               (top)
   flat timing, tile: setup 23.6 ps, within 1.7 ps of its sign-off; hold 5.6 ps
   flat timing, top: FAIL func SS: hold slack -2.7 ps (and shift, capture)
   clock balance: FAIL SS: insertion delay 421.4 ps over its target of 300.0 ps

After the hand-off, ``make hold-buffers top-channels`` on the same layouts gave:

.. code-block:: text

   level        cells   setup    hold       scan functional       port      other
   rtu_tile     42709    2519     684         17        376        291          0
   rtu_top      38820    5940    2782          3         12       2765          2
   PASS: 6 channels, widest 10.800 um, limit 12 um

Each check first failed its faulty input, as it must. The IR maps give the worst tile instance as ``u_tile2`` on VSS, 11.42 mV (1.63%) at 1.25 times peak, and the top's own cells 9.05 mV on VDD and 10.21 mV on VSS from the top grid alone. The busiest copy is ``u_tile5`` at 10.723 mW.

The three failures stand in ``signoff/pending``:

- ``overflow``: 79 tracks over the adjusted capacity as detailed routing starts, none over the real capacity, in the band beside the northern edge of ``u_tile4`` (run route-3 gives the cause so far).
- ``flat_hold``: the top timed flat reads hold at SS -2.7 ps on the node port inputs into ``u_node_port0`` (``node0_rsp_data[115]`` first). The flat session's constraints take the port budgets from the mean clock arrival over all 65,864 registers (385.8 ps at SS), 12 ps ahead of the mean over the top's own registers (397.8 ps) that sign-off uses, and the input paths have only their port buffer and one repeater. At FF, where the flow repairs hold, they pass at +9.2 ps. The tiles' paths and the paths across block pins meet hold in the flat run.
- ``insertion_delay``: 421.4 ps at SS over all registers (283.4 ps at FF), against the 300 ps of the stage budget. Top against tiles (41.3 ps) and launch against capture (55.9 ps) pass.

Hand-off
--------

``make handoff pictures`` in the same build folder first started the top's whole run again, because the rule for the top's run report named the layout as a normal prerequisite, and that run empties its folder. It was stopped after its first checks, so ``build/signoff/rtu_top`` no longer holds run top-s8; its lines above are from the run's log, and its figures are in ``runs/signoff.csv``. Commit 00cfc5e makes the layout an order-only prerequisite. The hand-off then took the top's power from a run of the power check alone on the same layout (``signoff run signoff/rtu_top.toml --only power``, 99.605 mW, as in top-s8) and built every view:

.. code-block:: text

   rtu_tile: 514 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   rtu_top: 2105 ports agree in the LEF, the netlist and the Liberty at SS, TT, FF
   views: PASS, 0 of 2 levels disagree

Its IR maps equal those of the make signoff run, line for line.

Earlier attempts
----------------

Two earlier clean runs of the same command did not finish. On commit 6b540ff it was stopped once the top's layout showed 16,708 crosstalk cures in the band (run route-3). On commit b6cc3bd the top's whole run failed its clocks check (``slew/func/TT: 123.45 ps (at most 60), scan_lockup_3_1/CLK``): the scan reorder had put a lockup latch on a new clock leaf without moving it, and commit feb97a6 moves it beside its new launching flop. That run's tile passed, and its top passed ir (2 of 2) and every other check that had finished.

Not run
-------

- ``signoff run --release`` was not run, because ``signoff/pending`` is not empty.
- DRC was judged on the windows that the sign-off draws (a fifth of the top's die), not on the whole die.
- CI's time was measured on commit 05110f7, which differs from the release only in documents: a clean clone under ``.ci/run`` with an empty home passed (6 passed, 0 failed) in 2,224 s on 7 cores that it shared with the hand-off build, against the 20-minute aim. The two bench goals, which build the whole unit's bench three times each, ended last (at 25 and 37 minutes).
