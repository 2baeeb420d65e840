Release 1.8: commit 841dc9b
===========================

Release 1.8 mends three faults of the top's RTL (run mends-2): the register side, which left a register reset one ``reg_clk`` edge later than the integration notes give, the port's arming, which never took a request raised after the first edge of a register reset, and the leaf count, sized for a quarter of the leaf requests that one ray can have. The top was laid out again from its RTL. The tile's RTL did not change, and its routed DEF came out identical to release 1.7's.

One clean clone of commit 841dc9b, with an empty build folder, ran::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=3-8 SIGNOFF_CORES=3-14 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the tile (run tile-s13) and then of the top (run top-s16), and the project's own checks, in 5,831 s (1 h 37 min) from 03:23 UTC. Make ended with ``signoff: 21 passed, 0 failed``, and ``signoff/pending`` is empty. The commits after 841dc9b extend the ``csr_release`` unit test to the arming, and add documents, these records, the pictures and ``runs/signoff.csv`` as the run wrote it. ``rtl/``, ``constraints/``, ``flow/``, ``tb/``, ``tools/`` and ``signoff/`` are those of 841dc9b.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 21 passed, 0 failed

The tile's record rows in ``runs/signoff.csv`` came out unchanged. ``signoff run --release`` then ran on the same build, the tile's on cores 0 to 2 beside the top's sign-off and the top's on cores 3 to 11 after it, beside CI:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (4,014 s)
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (4,210 s)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (3c556aa)
     - Release 1.8
   * - tile sign-off, setup at SS / hold at FF
     - +27.6 / +10.1 ps (tile-s12)
     - +27.6 / +10.1 ps (tile-s13)
   * - top sign-off, setup at SS / hold at FF
     - +57.7 / +6.9 ps (top-s15)
     - +73.1 / +3.7 ps (top-s16)
   * - flat, setup at SS / hold at SS, TT, FF
     - +26.8 / +9.1, +15.8, +10.1 ps
     - +26.8 / +24.8, +19.2, +10.1 ps
   * - latest ``clk`` arrival at SS, TT, FF
     - 413.7, 325.3, 276.5 ps
     - 421.6, 334.6, 284.9 ps
   * - peak power, unit / top's own cells / each tile
     - 88.584 / 13.978 / 9.326 mW
     - 88.433 / 13.826 / 9.326 mW
   * - top's own cells, synthesized / placed and routed
     - 18,424 / 29,536
     - 18,657 / 28,860
   * - top's tracks over the adjusted capacity as detailed routing starts
     - 28, on 27 edges, none over the real capacity
     - 28, on 25 edges, none over the real capacity
   * - hold buffers, tile / top (port paths)
     - 566 (533) / 2,128 (2,074), 164.00 um2 at the top
     - 566 (533) / 2,476 (2,425), 185.49 um2 at the top
   * - spare sets, tile / top
     - 8 / 53 (583 cells), farthest logic cell 27.1 and 27.2 um
     - 8 / 53 (583 cells), farthest logic cell 27.1 and 27.2 um
   * - worst IR drop at 1.25 times peak
     - 1.53% (``u_tile2``, VSS), top's own cells 1.23%
     - 1.53% (``u_tile2``, VSS), top's own cells 1.41% (VDD) and 1.19% (VSS)
   * - bench coverage, top lines / branches
     - 99.38% / 99.09%
     - 99.38% / 99.09%
   * - mutants caught, top general / control
     - 28 of 30 (+1 proved) / 19 of 20
     - 28 of 30 (+1 proved) / 19 of 20
   * - longest scan line
     - 5,021 flops
     - 5,025 flops

The tile's coverage, mutants, utilization (57.6%), stage logic and SLVT share (0%) are those of release 1.7. The top's survivors are the same three (``rtu_short_stack.sv:102`` and ``:255``, ``rtu_node_port.sv:80``).

The top has 17 flops more, the 16 bits that widen the eight leaf counts and ``req_was_low``; the reset register was renamed, not added. Its own power fell by 0.15 mW (``make power-split`` against release 1.7's build, which is still on this machine): setup repeaters -0.12 mW (952 cells fewer), clock network -0.08 mW, combinational logic -0.07 mW, registers +0.05 mW and hold buffers +0.07 mW. Setup rose by 15.4 ps and the router's tracks over the adjusted capacity stayed at 28, now on 25 edges in the band's west half and at the notch's corner (``rtu_top-congestion.png``).

Hold at FF fell from +6.9 to +3.7 ps, and the top's port hold buffers rose from 2,074 to 2,425. The worst hold path runs from ``node0_rsp_data[181]`` to ``u_node_port0.tile_rsp_data[181]``, whose clock arrives 32 ps after the port's reference register (``u_node_port2.in_use[0]``) at FF, through one rebuffer and one ``HB1xp67`` delay cell. ``make port-hold`` on the builds of both releases gives, per input port group, the hold buffers and their mean delay on the worst path:

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.7
     - Release 1.8
   * - ``nodeN_rsp_data`` (1,280)
     - 1,381 buffers, 30.2 ps, slack 10.1 ps
     - 1,849 buffers, 34.3 ps, slack 10.2 ps
   * - ``hitN_prim`` (64)
     - 71 buffers, 26.8 ps
     - none
   * - ``ray_in_data`` (256)
     - 551 buffers, 59.6 ps
     - 515 buffers, 54.8 ps
   * - all input ports
     - 2,113
     - 2,465

The rise is in the node return data ports. Their registers' clocks stand 12.7 ps after the mean arrival on average, against 14.0 ps in release 1.7, so a later capture clock does not explain it. The ports' paths before hold repair were not compared, and why they need more delay in this layout was not found.

CI
--

``.ci/run`` on a clean clone of commit f19af44, which holds the extended unit tests, with an empty ``HOME`` and on cores 12 to 14 beside the top's ``--release`` run, passed its 7 goals in 2,564 s. The later commits change only documents and these records.

Not checked
-----------

- DRC only on the windows that the sign-off draws.
- The top-level bench has no case with 2^35, or 4,096, leaf requests of one ray; the unit harnesses write the count or hold the requests at the arbiter.
- Metastability of the two registers that sample the register reset's fall as data is not simulated.
