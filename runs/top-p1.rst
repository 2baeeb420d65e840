Run top-p1: top placed at SS
============================

The first run of ``rtu_top`` through placement, with the tiles as macros from the abstract of run tile-p1 (placement, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the top's own logic (synthesis)
     - 16,982 (4,557 registers)
   * - Cell area (synthesis)
     - 2,533 um2
   * - Die
     - 414.45 x 367.2 um, notch 35.0% of the width and 39.9% of the height
   * - Band
     - 70.2 um, from 1,713 wires west of the elbow
   * - Channels between tiles
     - 10.8 um
   * - Worst setup slack, register to register on ``clk``
     - +81 ps
   * - Worst setup slack, into the tiles
     - +259 ps
   * - Worst setup slack, all paths
     - -956 ps (``reg_rst_n`` to ``csr_ack``)

The one failing path ran from the ``reg_rst_n`` pin through the register-domain reset synchronizer's clear to ``csr_ack``, because the RTL gated the acknowledge with the synchronized reset. The reset's bound of 1.176 ns less the port's output budget of 2.0 ns against ``reg_clk`` leaves nothing, so no layout could meet it.

Fix: ``csr_ack`` is driven from its register alone (commit "Drive csr_ack from its register alone"). The register has a synchronous reset from the same synchronizer, so the acknowledge still falls at the first ``reg_clk`` edge with the reset low, and the interface note says so. All ten bench runs pass after the change. The placement after the fix is run top-p2.

Not run in top-p1: the early sign-off run, which needs a typical-corner view of the tile that the tile's abstract did not yet write.
