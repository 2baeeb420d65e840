Release 1.9: commit 1935ed1
===========================

Release 1.9 mends one fault of the top's register block (run mends-3): a register reset that fell in the ``reg_clk`` cycle after the previous one's release could be taken by the port's registers at different edges, and the core could then write a held access that the reset had cleared. The held access and the arming lost their reset and the port state is Gray coded. The top was laid out again from its RTL. The tile's RTL did not change, and its routed DEF came out identical to release 1.8's.

One clean clone of commit 1935ed1, with an empty build folder, ran::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=3-10 SIGNOFF_CORES=3-11 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the tile (run tile-s14) and then of the top (run top-s17), and the project's own checks, in 5,093 s (1 h 25 min) from 07:07 UTC. Make ended with ``signoff: 21 passed, 0 failed``, and ``signoff/pending`` is empty. The commits after 1935ed1 extend the ``csr_skew`` unit test, and add documents, these records, the pictures and ``runs/signoff.csv`` as the run wrote it. ``rtl/``, ``constraints/``, ``flow/``, ``tb/``, ``tools/`` and ``signoff/`` are those of 1935ed1.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 21 passed, 0 failed

The tile's record rows in ``runs/signoff.csv`` came out unchanged. ``signoff run --release`` then ran on the same build, the tile's on cores 12 to 14 from the top's flat timing on, and the top's on cores 0 to 11 after the make run:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (3,145 s)
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (2,747 s)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (841dc9b)
     - Release 1.9
   * - tile sign-off, setup at SS / hold at FF
     - +27.6 / +10.1 ps (tile-s13)
     - +27.6 / +10.1 ps (tile-s14)
   * - top sign-off, setup at SS / hold at FF
     - +73.1 / +3.7 ps (top-s16)
     - +60.9 / +7.0 ps (top-s17)
   * - flat, setup at SS / hold at SS, TT, FF
     - +26.8 / +24.8, +19.2, +10.1 ps
     - +26.8 / +22.8, +22.1, +10.1 ps
   * - latest ``clk`` arrival at SS, TT, FF
     - 421.6, 334.6, 284.9 ps
     - 413.2, 321.3, 272.6 ps
   * - peak power, unit / top's own cells / each tile
     - 88.433 / 13.826 / 9.326 mW
     - 88.599 / 13.992 / 9.326 mW
   * - top's own cells, synthesized / placed and routed
     - 18,657 / 28,860
     - 18,166 / 29,686
   * - top's tracks over the adjusted capacity as detailed routing starts
     - 28, on 25 edges, none over the real capacity
     - 28, on 25 edges, none over the real capacity
   * - hold buffers, tile / top (port paths)
     - 566 (533) / 2,476 (2,425), 185.49 um2 at the top
     - 566 (533) / 2,668 (2,617), 204.27 um2 at the top
   * - spare sets, tile / top
     - 8 / 53 (583 cells), farthest logic cell 27.1 and 27.2 um
     - 8 / 52 (572 cells), farthest logic cell 27.1 and 27.2 um
   * - worst IR drop at 1.25 times peak
     - 1.53% (``u_tile2``, VSS), top's own cells 1.41% (VDD) and 1.19% (VSS)
     - 1.53% (``u_tile2``, VSS), top's own cells 1.27% (VDD) and 1.15% (VSS)
   * - bench coverage, top lines / branches
     - 99.38% / 99.09%
     - 99.37% / 99.08%
   * - mutants caught, top general / control
     - 28 of 30 (+1 proved) / 19 of 20
     - 28 of 30 (+1 proved) / 19 of 20
   * - longest scan line
     - 5,025 flops
     - 5,025 flops

The tile's coverage, mutants, utilization (57.6%), stage logic and SLVT share (0%) are those of release 1.8. The top's survivors are the same three (``rtu_short_stack.sv:102`` and ``:255``, ``rtu_node_port.sv:80``). The two unreached branches of the register block are now at ``rtu_csr.sv:151`` and ``:268``, the same branches as before.

The top has 2 flops fewer, ``reset_seen`` and ``req_was_low``, and synthesis gave 491 cells fewer. Its own power rose by 0.17 mW (the power split tables of both release runs): port and slew buffers +0.34 mW (360 cells more), setup repeaters -0.15 mW, registers -0.04 mW, combinational logic -0.03 mW and hold buffers +0.03 mW. Setup fell by 12.2 ps to +60.9 ps, and the router's tracks over the adjusted capacity stayed at 28 on 25 edges. The scan lines of bus 2 now hold 5,022, 5,024, 5,022 and 5,025 flops, so only line 11 inverts.

Hold at FF rose from +3.7 to +7.0 ps, and the top's port hold buffers rose again, from 2,425 to 2,617. The worst hold path runs from ``node2_rsp_data[224]`` to ``u_node_port2.tile_rsp_data[224]``, whose clock arrives 31 ps after the port's reference register (``u_hit_merge.best_prim[110]``) at FF, through the input buffer and one ``HB2xp67`` delay cell. ``make port-hold`` on the builds of both releases gives, per input port group, the hold buffers, their mean delay on the worst path and the capture clock against the mean arrival:

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.8
     - Release 1.9
   * - ``nodeN_rsp_data`` (1,280)
     - 1,849 buffers, 34.3 ps, clock 12.7 ps late, slack 10.2 ps
     - 2,064 buffers, 39.6 ps, clock 17.5 ps late, slack 10.1 ps
   * - ``hitN_distance`` (64)
     - 24 buffers, 8.5 ps
     - none
   * - ``ray_in_data`` (256)
     - 515 buffers, 54.8 ps
     - 513 buffers, 56.7 ps
   * - all input ports
     - 2,465
     - 2,653

This rise is in the node return data ports again, and this time their capture clocks explain it: the registers' clocks stand 17.5 ps after the mean on average, 4.8 ps later than in release 1.8, and the delay on their worst paths grew by 5.3 ps. The rise from release 1.7 to 1.8, when those clocks came earlier, stays unexplained. No ECO or metal-only change was made: the new layout was built from the RTL, and release 1.8 had no patch that would now be left over.

CI
--

``.ci/run`` on a clean clone of commit 094a38a, which holds the extended unit tests, with an empty ``HOME`` and on cores 12 to 14 beside the make run, passed its 7 goals in 2,353 s. The later commits change only documents and these records.

Not checked
-----------

- DRC only on the windows that the sign-off draws.
- The top-level bench has no case with 2^35, or 4,096, leaf requests of one ray; the unit harnesses write the count or hold the requests at the arbiter.
- Metastability of the two registers that sample the register reset's fall as data is not simulated.
- A request held high through a register reset that falls in the cycle after the previous one's release, which the interface lets go either way, is not run by any test.
