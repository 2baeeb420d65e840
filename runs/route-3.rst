Run route-3: crosstalk cures off at the top
==========================================

The top started detailed routing 397 tracks over the router's adjusted capacity on 314 gcell edges (``make routing-overflow`` on the layout of commit 6b540ff), against 48 in the first global route after the clock tree. The rise came from repair on the global routes, which inserted 16,708 buffers in 15,803 nets:

.. code-block:: text

   [INFO RSZ-9914] 2644 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0037] Found 2693 long wires.
   [INFO RSZ-9972] Found 12527 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 16708 buffers in 15803 nets.

Most of these are the layout tool's cures against crosstalk into the tiles' inputs and on wires over the tiles. No limit of the specification or of sign-off asks for them. The top now turns them off in the layout tool's own settings (``tools/top_layout.tcl``, commits c3f6e34 and b6cc3bd), and repair still keeps the slew, capacitance and fanout limits.

.. list-table::
   :header-rows: 1

   * - Figure (routed top)
     - Cures on (6b540ff)
     - Cures off (b6cc3bd)
   * - Buffers from repair on global routes
     - 16,708 in 15,803 nets
     - 397 in 395 nets
   * - Cells
     - 56,300
     - 38,867
   * - Overflow, first global route (tracks)
     - 48 on 45 edges
     - 48 on 45 edges
   * - Overflow as detailed routing starts (tracks)
     - 397 on 314 edges
     - 60 on 51 edges
   * - Setup at SS, hold at FF (router's extraction)
     - +57.0, +10.1 ps
     - +54.4, +10.1 ps
   * - Hold buffers (scan, functional, port, other)
     - 10, 34, 2,683, 0
     - 3, 33, 2,783, 2
   * - Router violations
     - 0
     - 0

No edge was over the real capacity in either. The 60 tracks that remain lie mostly in a strip 6 um wide at x = 169 to 175 um, from the northern edge of ``u_tile4`` (y = 152.8 um) up to y = 175 um, beside its node pins and the channel to ``u_tile5``, on nets of buffer chains. They were not traced further, so the row ``overflow`` stays in ``signoff/pending``. Sign-off figures for this layout come from the whole runs that follow.
