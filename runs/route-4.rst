Run route-4: where the top's overflow comes from
================================================

The top starts detailed routing 64 tracks over the router's adjusted capacity (run clock-2, commit fb64d27), none over the real capacity. Every overflowing edge but a few lies at x = 169.3 to 170.4 um, y = 153 to 181 um, in the band just north of the north-east corner of ``u_tile4``, and 48 of the 55 edges are horizontal. That column is the VDD strap on M7 at x = 170.1 um.

Cause
-----

Each M7 strap reaches the M2 rails of its net (one in every two rows) through a via stack, drawn from the strap's full width (0.544 um). At every such rail the stack leaves a pad on M4 (0.508 x 0.024 um) and a pad with fill on M6 (0.522 x 0.054 um), both across the horizontal tracks. The global router's cells are 0.57 um wide, and the pads (x = 169.846 to 170.354 um) cross the cell boundary at x = 169.86 um, so the tracks that they block are lost in two cells, not one. The overflowing edges there have a capacity of 10 to 24 tracks, 16 at the median.

``make top-stack-probe`` (commit b7a6809) loads the clock tree stage of the same layout, takes the rails' via stacks and their fill out of the grid in memory, and routes it once with the flow's settings:

.. code-block:: text

   stack probe: mode none, 0 power shapes taken out, 49 tracks over the adjusted capacity on 44 gcell edges
   stack probe: mode stacks, 112378 power shapes taken out, 23 tracks over the adjusted capacity on 17 gcell edges

Without the stacks the column at x = 170 um is clear, and the 23 tracks left stand at the corners where the band meets the channels beside ``u_tile5`` (x = 171 to 184 um and 264 to 266 um), where the node pins at the tiles' east ends draw their wires. So a little over half of the overflow is the grid's, and the rest is the demand of the tiles' pins at those corners. A grid without the stacks is no layout, since the rails would then carry no current to the straps: the probe only places the cause.

Tried, and not kept
-------------------

- Via arrays from the rails to M7 of two columns instead of seven (``-max_columns 2`` on that connection), so that the pads sit in one router cell: 49 tracks at the first global route and 50 as detailed routing starts (64 with seven columns), setup at SS +65.8 ps and hold at FF +10.1 ps in the flow, 39,272 cells. The overflow moves but stays, and the change takes five of every seven cuts out of each stack.
- Each strap keeping its stacks on every other rail of its net (run clock-2): 47 tracks as detailed routing starts.

Neither ends the overflow, and together they still leave at least the 23 tracks that the probe finds without any stack. The layout of the release run keeps the full stacks, and the row ``overflow`` stays in ``signoff/pending``.

Not run: detailed routing, sign-off and the IR maps of the two-column variant.
