Design review
=============

The plan was reviewed twice before design work, by reading and arithmetic, against the requirements alone. Each fault below was shown with a failing case. The table keeps the case, its severity, the fix that went into the specification, and the test or run that covers it. Bench runs are named by their plusargs (``test=edge``), unit tests by their folder.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A ray with a zero direction component and a box around its origin on that axis. With the reciprocal replaced by the largest float, base and plane distances overflow to infinities of opposite sign and the child is missed, so every axis-parallel ray loses hits.
     - Serious
     - Intake flags small components (below 2^-32, zero and subnormals included). On a small axis the tile compares the origin with the planes in coordinates, widened by the travel along that axis. Coordinates and grid steps are bounded so that other axes stay finite.
     - ``test=edge``, ``model/test_slab.py``, ``tests/unit/slab``
   * - DR-2
     - A ray with t_max = +inf was retired as a miss, and one with t_min = -1 lost a box behind the origin inside its interval.
     - Serious
     - Only rays with a NaN, an infinite origin or direction, or t_min > t_max are retired at once. t_max = +inf maps to the top code. A negative t_min becomes 0.
     - ``test=edge``, ``model/test_slab.py``
   * - DR-3
     - Both leaf ports stall for 12 cycles while a tile's nodes return with several leaf children. Node returns can't wait, so the queue overflows and leaf requests are lost uncounted.
     - Serious
     - The scheduler reserves leaf-queue room before each node request, and the child sort releases what it does not use.
     - ``test=stalls``
   * - DR-4
     - The loop budget left out the two-cycle pop, which follows a third to a half of all steps. The loop then took 15 to 17 cycles and the rate fell to 2.85 to 2.90.
     - Serious
     - The pop select runs during the last two slab stages. The repeater stage is dropped. Intake prepares the next ray. Subtrees are balanced and the workload's leaf ratio is reported.
     - ``test=workload`` (``FIGURE node_tests_per_cycle``), ``model/throughput.py``
   * - DR-5
     - A terminate arrives while a ray's last node is in a tile's slab pipeline. The tile reports done, the slot is reused, and the node's leaf requests leave with the old tag.
     - Serious
     - A context stays busy until its last node leaves the child sort, and a stopped context makes no leaf request or push.
     - ``test=inflight_terminate``, tag check in every run
   * - DR-6
     - With a toggle handshake, a reset of one clock domain alone makes the other side see a new request and repeat the last register access.
     - Serious
     - Four-phase level handshake whose idle state is the reset state on both sides. The register reset clears the held address and data.
     - ``test=reset_reg``, ``test=reset_sweep``
   * - DR-7
     - A write to ``SCENE_MASK`` in the first register cycle after the core reset ends was acknowledged and dropped.
     - Serious
     - Register-domain addresses are answered at once. A core access waits with ``csr_ack`` low until the core is out of reset and has performed it.
     - ``test=reset_core``
   * - DR-8
     - A first synthesis 9% over the estimate would choose 6 rays by cell count, and 6 rays cannot reach 3.0 node tests per cycle.
     - Serious
     - ``NUM_RAYS`` is the value nearest the planned size among those that reach 3.0 on the sustained workload.
     - Sizing run record in runs/, ``test=workload``
   * - DR-9
     - Entries clamped to t_min tie often. Breaking ties by stack position lets a restart revisit or skip a sibling.
     - Minor
     - Child order, pop and drop all use one order: kind, entry distance, child index.
     - ``test=edge``, ``test=deep``
   * - DR-10
     - After a later sibling is dropped, a pop can't tell whether its entry was the last of its node.
     - Minor
     - Every stack entry carries a last bit.
     - ``test=deep``
   * - DR-11
     - A terminate at 5.0 and a found hit at 3.0 for one slot in one cycle. The plan said both that the nearest is kept and that the terminate's hit is carried.
     - Minor
     - The nearest merged hit wins and the terminate stops the ray. For a terminated ray any of its reported hits within its interval is accepted.
     - ``test=occlusion``, ``tests/unit/top``
   * - DR-12
     - Strict alternation between the two tiles of a port halves a tile's rate while its partner is idle.
     - Minor
     - The port alternates only when both tiles request.
     - ``test=workload``, ``tests/unit/top``
   * - DR-13
     - With t_min rounded up, t_min = t_max = 1 + 2^-12 rejected a box whose exact exit 1.0010 holds the hit.
     - Minor
     - t_min rounds down and the far bound rounds up.
     - ``model/test_slab.py``
   * - DR-14
     - The stage budget of 1,080 ps left out clock-to-output, setup and clock OCV.
     - Minor
     - About 925 ps of logic per stage. The slab split is checked against it.
     - Placement timing of both levels (runs/)
   * - DR-15
     - A point-fed top grid reads about 3.0% at 1.25 times peak, above a 2.0% top share.
     - Minor
     - 2.0% top and 0.4% tile at peak. Each bump is fed over its pad on M9.
     - IR runs of the first full pass (open)
   * - DR-16
     - The 300 x 330 um die left no margin for the 70 um band that 1,700 horizontal wires need.
     - Minor
     - The die is derived from the band's width and the tile size.
     - Floorplan derivation, top placement (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A ray overflows its stack, then software writes ``SCENE_BASE`` for the next frame. The restart reads the new base and follows the old trail into another scene.
     - Serious
     - Every ray takes a copy of ``SCENE_BASE`` and ``SCENE_MASK`` at acceptance, and the tile's root is that copy plus its tile number. A write affects only later rays.
     - ``test=registers``, ``test=deep``
   * - R2-2
     - One hardened tile can't face both legs of the band, since it can be mirrored but not turned, and square tiles don't fit the L.
     - Serious
     - Tall tiles with their node pins on the north edge. Five stand south of the horizontal leg and three north of it, mirrored.
     - Floorplan check script, top placement (runs/)
   * - R2-3
     - Reserving four leaf-queue entries per node request limits a tile to about 2.7 node tests per cycle overall whenever leaf requests back up.
     - Serious
     - The queue holds one entry per node (slot, child base, leaf mask), expanded into leaf requests at its output, so a node request reserves one entry.
     - ``test=workload``, ``test=stalls``
   * - R2-4
     - A ray with t_min = -2 and t_max = -1 passes the check, its t_min becomes 0, and a hit behind the origin is accepted.
     - Serious
     - The clamp of t_min comes before the check, so every ray with a negative t_max is a miss.
     - ``test=edge``
   * - R2-5
     - The plan both accepts a ray only with a free slot and has intake prepare the next ray while every slot is busy.
     - Minor
     - One ray beyond ``NUM_RAYS`` is held in a holding register and prepared there. ``IN_FLIGHT`` counts it.
     - ``test=registers``, ``test=workload``
