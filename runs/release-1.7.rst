Release 1.7: commit 3c556aa
===========================

Release 1.7 mends four faults of the top's RTL (run mends-1): the leaf count that wrapped at 4,096 requests of one ray, ``STATUS.CORE_RESET`` at the first read after a register reset, and two places where a reset falling with its pin was sampled at different edges by registers whose state crosses between the clocks. The top was laid out again from its RTL. The tile's RTL did not change, and its layout came out identical to release 1.6's. The specification also takes the 14-cycle node loop, the top's last scan chain as built, and three sentences that the interface had left open.

One clean clone of commit 3c556aa, with an empty build folder, ran::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=3-8 SIGNOFF_CORES=3-14 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the tile (run tile-s12) and then of the top (run top-s15), and the project's own checks, in 5,085 s (1 h 25 min) from 00:17 UTC. Make ended with ``signoff: 21 passed, 0 failed``, and ``signoff/pending`` is empty. This is the first release since 1.4 whose every check passed in one run at the release commit.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 21 passed, 0 failed

The tile's record rows in ``runs/signoff.csv`` came out unchanged. ``signoff run --release`` then ran on the same build, the tile's on cores 0 to 2 beside the top's sign-off and the top's on cores 3 to 14 after it:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (3,969 s)
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (3,313 s)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 candidate (eef3bdd)
     - Release 1.7 (3c556aa)
   * - tile sign-off, setup at SS / hold at FF
     - +27.6 / +10.1 ps (tile-s11)
     - +27.6 / +10.1 ps (tile-s12)
   * - top sign-off, setup at SS / hold at FF
     - +49.9 / +9.6 ps (top-s14)
     - +57.7 / +6.9 ps (top-s15)
   * - flat, setup at SS / hold at SS, TT, FF
     - +26.8 / +17.2, +19.0, +10.1 ps
     - +26.8 / +9.1, +15.8, +10.1 ps
   * - latest ``clk`` arrival at SS, TT, FF
     - 426.8, 331.8, 282.2 ps
     - 413.7, 325.3, 276.5 ps
   * - peak power, unit / top's own cells / each tile
     - 87.965 / 13.358 / 9.326 mW
     - 88.584 / 13.978 / 9.326 mW
   * - top's own cells, synthesized / placed and routed
     - 16,981 / 26,757
     - 18,424 / 29,536
   * - top's tracks over the adjusted capacity as detailed routing starts
     - 41
     - 28, on 27 edges, none over the real capacity
   * - hold buffers, tile / top (port paths)
     - 566 (533) / 1,823 (1,768)
     - 566 (533) / 2,128 (2,074), 164.00 um2 at the top
   * - spare sets, tile / top
     - 8 / 47
     - 8 / 53 (583 cells), farthest logic cell 27.1 and 27.2 um
   * - worst IR drop at 1.25 times peak
     - 1.53% (``u_tile2``, VSS)
     - 1.53% (``u_tile2``, VSS), top's own cells 1.23%
   * - bench coverage, top lines / branches
     - 99.37% / 99.07%
     - 99.38% / 99.09% (1,278 of 1,286, 544 of 549)
   * - mutants caught, top general / control
     - 28 of 30 (+1 proved) / 19 of 20
     - 28 of 30 (+1 proved) / 19 of 20
   * - longest scan line
     - 4,977 flops
     - 5,021 flops

The tile's coverage (98.84% and 98.97%), mutants (30 of 30 and 19 of 20), utilization (57.6%), stage logic (3 of 308 groups over L, at most 927.3 ps) and SLVT share (0%) are those of release 1.6. The top's survivors are the same three as in release 1.6 (``rtu_short_stack.sv:102`` and ``:255``, ``rtu_node_port.sv:80``).

The top's own power rose by 0.62 mW: registers +0.21 mW, clock network +0.10 mW, combinational logic +0.23 mW, port and slew buffers +0.34 mW and setup repeaters -0.28 mW (``make power-split`` against release 1.6's record). The top has 177 flops more (176 bits of the wider leaf counts and the register block's reset register). The rest was not traced to units, because release 1.6's build is not on this machine. The top's port hold buffers rose from 1,768 to 2,074, and hold at FF is 2.7 ps lower than in release 1.6. Neither was traced.

CI
--

``.ci/run`` on a clean clone of commit 3e0ba1c, with an empty ``HOME`` and on cores 0 to 2 beside the top's ``--release`` run, passed its 7 goals in 2,357 s. The later commits change only documents and this record.

Not checked
-----------

- DRC only on the windows that the sign-off draws: 333 of the top's 1,665 and 36 of the tile's 135.
- The rise of the top's port hold buffers was not traced path by path (``make port-hold`` was not run).
- The top-level bench has no case with 4,096 leaf requests of one ray. The unit harness holds them at the arbiter (run mends-1).
