Run route-5: the top's logic spread along the band
==================================================

Run route-4 placed the top's overflow on the rails' via stacks under the M7 straps, where the band's demand is high. This run asks why the demand is high there, and lowers it.

Cause
-----

Read on the clock tree stage of release-1.1 (commit d76f82a) with a script of the layout tool: the top's own cells cover 27 to 40% of the band's area (y = 152.82 to 223.02 um) in each 10 um column from x = 150 to 210 um, and 1 to 9% over most of the rest of the band (x = 30 to 150 um and 220 to 420 um). The top's logic gathers between the tiles' node and hit pins, around the middle of the band. Of the 496 nets on the congestion report's gcell edges, 383 join none of the tiles' pins and no port: they are nets of the top's own logic (flops, AO/OA gates), with a median span of 33 um. The straps' via stacks cost tracks at every strap, but only in this cluster do they meet that many local wires.

Change (commit 0b4b25d)
---------------------------

During global placement a partial blockage over the band's full height from x = 150 to 225 um caps the density there at 25% (``cluster_boxes``), as the steering blockages already do over the channels and the south strip. It is taken out before legalization, like them.

Results
-------

Each variant was placed, given its clock tree and routed by the flow (``make top-route``, about 75 s each, three side by side on five cores each), from the same synthesis, grid and tile views. Overflow is counted by ``scripts/route_overflow.py``; the flow's slack is its own estimate, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Variant
     - First global route (tracks)
     - As detailed routing starts (tracks)
     - Hold buffers at the tree stage
     - Setup at SS after routing, flow (ps)
   * - release-1.1, no cluster blockage
     - 45
     - 64
     - 2,436
     - +38.6
   * - 150 to 225 um at 35%
     - 48
     - 44
     - 2,637
     - +71.5
   * - 150 to 225 um at 25% (kept)
     - 40
     - 36
     - 2,634
     - +59.1
   * - 150 to 225 um at 20%
     - 28
     - 45
     - 2,661
     - +59.8
   * - 140 to 235 um at 25%
     - 46
     - 65
     - 3,013
     - +102.8
   * - 150 to 225 um at 25%, and 10% at the corner east of ``u_tile0`` (x 250 to 290 um, y 195 to 223 um)
     - 40
     - 47
     - 2,576
     - +51.2
   * - 150 to 225 um at 35%, placement density 0.45 instead of 0.6
     - 62
     - 47
     - 3,348
     - +65.0

Every variant routed with no router violations and hold at FF of +10.0 ps or better in the flow. A cap on the cluster takes the overflow down by 17 to 28 tracks in four of the five single-cap variants; the wider blockage pushed the logic into the next strap columns and gained nothing. With the kept variant the overflow left lies again on strap columns: 17 tracks at x = 266 to 267 um, y = 216 to 223 um (the M7 strap at x = 267.3 um, where the band meets the strip between ``u_tile0`` and the notch), 8 at the strap at x = 170.1 um and 7 near x = 135 um. The extra blockage at the corner east of ``u_tile0`` moved those 17 tracks elsewhere and did not remove them.

The kept variant's release run (release-1.3) gave SIGNOFF PASS at both levels with 36 tracks as detailed routing starts, as in the flow above, setup at SS +69.4 ps and hold at FF +5.4 ps by sign-off (+48.3 and +4.5 ps in release 1.2), 22.6 mm less wire, and 621 more hold buffers at the top, on port paths.

The overflow does not reach zero by placement alone: wherever the band's demand is high, the rails' via stacks under a strap take the tracks of two router cells (run route-4). The row ``overflow`` stays in ``signoff/pending``, with the kept variant's figure from the release run.

Not run: sign-off of the variants that were not kept.
