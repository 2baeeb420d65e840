Run top-s5: sign-off of layout top-r4, without drc
==================================================

``signoff run signoff/rtu_top.toml -D top=... --only`` every check but drc, bench, coverage, mutants and gatesim (which CI or run top-s2 covered), with ``--record``, on layout top-r4 (commit 4d4e6fe: test mode free in the flow, so the reset pins' paths through the bypass are repaired). The run was still going at the time of this record. The checks that had reported:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, rtl, placement, crossings (11 of 11), grid,
         lvs (7 of 7), macros, parasitics, slack (60 of 60), corners, power (4 of 4)
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: result_ready

Slack now passes in every mode at every corner, so the capture-mode miss of run top-s3 (-183.8 ps from ``rst_n``) is gone. Power was read over the workload's busiest window (10,387.6 to 11,563.6 ns), with each tile at the 9.361 mW of its own run (tile-s2).

The new miss: repair after the port buffers were placed has left ``result_ready`` driving logic directly. A buffer placed by an ECO on the routed top is the next step. Not reported at the time of this record: ir, routing, clocks, electrical's other figures, sdc, constrained, exceptions, levels, goals and record. Not run: drc, and flat timing and the IR maps on this layout.
